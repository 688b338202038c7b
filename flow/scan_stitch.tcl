set block [ord::get_db_block]

# Follow a clock pin back through buffers and clock gates to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_qn_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  odb::dbNet_destroy $net
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# scan flops by clock domain
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_port [$inst findITerm CLK]] {
    core_clk { lappend core_flops $entry }
    fabric_clk { lappend fabric_flops $entry }
    default { utl::error FLW 20 "[$inst getName] has no clock port" }
  }
}

# Core flops are cut into vertical strips of equal count, one chain each, ordered north to
# south and back in alternate strips. The fabric flops make the last chain.
set core_chains [expr {$::env(BAGUIO_SCAN_CHAINS) - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [expr {$chain % 2 ? "-decreasing" : "-increasing"}]
  lappend chains [lsort -integer -index 2 $order $strip]
}
lappend chains [lsort -integer -index 2 [lsort -integer -index 1 $fabric_flops]]

# stitch: scan_in[i], then QN to SI from flop to flop, then scan_out[i]
set chain 0
foreach flops $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }

  # The RTL ties the scan outputs low: the tie cell and any port buffer after it go.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dangling $old
  }
  $port connect $net
  puts "scan chain $chain: [llength $flops] flops"
  incr chain
}

# Every port that switches needs its own buffer: one beside each scan_in and scan_out pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
    continue
  }
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_buffer_$index"]
  set inner_net [odb::dbNet_create $block "scan_${direction}_buffered_$index"]
  if {$direction eq "in"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $port disconnect
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
    $port connect $inner_net
  }
  set box [lindex [$port getBPins] 0]
  set pin_box [$box getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}

global_connect
