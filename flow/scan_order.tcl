# Scan chains ordered again once the clock tree is built, ahead of hold repair.
#
# The chains were linked after global placement, in strips, before any tree existed, so
# consecutive registers hung on different leaf clock nets and most hops took the tree's skew in
# shift-mode hold at the fast corner. Here each chain keeps its ports and its length, the
# registers of one leaf net follow one another, and the leaf groups are taken in an order in which
# no hop's capture clock arrives more than BAGUIO_SCAN_WINDOW ps (slow corner) after its launch
# clock. A hop between two registers of one leaf then needs no delay cell: at the fast corner
# clock to QN is about 30 ps against an SI hold of about -4 ps.
#
# Each chain is built from its scan_out end backwards: groups are taken by rising clock arrival,
# the nearest one among those within the window of the earliest left, and the registers of a group
# by nearest neighbour from the point reached. Core registers are dealt out to the 15 core chains
# in equal numbers by the x of their leaf net's centre, as the strips were; the fabric registers
# make the last chain.

set block [ord::get_db_block]
set scan_window [expr {[info exists ::env(BAGUIO_SCAN_WINDOW)] ? $::env(BAGUIO_SCAN_WINDOW) : 15.0}]

proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# registers {inst x y} in nearest-neighbour order from point
proc scan_walk {registers point} {
  set order {}
  while {[llength $registers] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach register $registers {
      set distance [scan_distance [lrange $register 1 2] $point]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set register [lindex $registers $best]
    lappend order $register
    set point [lrange $register 1 2]
    set registers [lreplace $registers $best $best]
  }
  return $order
}

# groups: dict leaf -> {arrival registers}; returns registers from the scan_out end backwards
proc scan_chain_backwards {groups point window} {
  set order {}
  while {[dict size $groups] > 0} {
    set earliest 1e18
    dict for {leaf group} $groups {
      set earliest [expr {min($earliest, [lindex $group 0])}]
    }
    set best ""
    set best_distance 1e18
    dict for {leaf group} $groups {
      if {[lindex $group 0] > $earliest + $window} {
        continue
      }
      foreach register [lindex $group 1] {
        set distance [scan_distance [lrange $register 1 2] $point]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set walked [scan_walk [lindex [dict get $groups $best] 1] $point]
    lappend order {*}$walked
    set point [lrange [lindex $walked end] 1 2]
    dict unset groups $best
  }
  return $order
}

proc scan_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 40 "[$inst getName] has no clock arrival"
  }
  return $arrival
}

# scan registers by clock port and leaf net
set core_registers {}
set fabric_registers {}
set leaf_arrival {}
set leaf_x {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set name [$leaf getName]
  lassign [scan_center $inst] x y
  if {![dict exists $leaf_arrival $name]} {
    dict set leaf_arrival $name [scan_arrival $inst]
  }
  dict lappend leaf_x $name $x
  switch [scan_clock_port [$inst findITerm CLK]] {
    core_clk { lappend core_registers [list $inst $x $y $name] }
    fabric_clk { lappend fabric_registers [list $inst $x $y $name] }
    default { utl::error FLW 41 "[$inst getName] has no clock port" }
  }
}
set leaf_center {}
dict for {name xs} $leaf_x {
  dict set leaf_center $name [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
}

set core_chains [expr {$::env(BAGUIO_SCAN_CHAINS) - 1}]
set keyed {}
foreach register $core_registers {
  lappend keyed [list [dict get $leaf_center [lindex $register 3]] [lindex $register 3] [lindex $register 1] $register]
}
set keyed [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]
set per_chain [expr {int(ceil([llength $keyed] / double($core_chains)))}]
set members {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend members [lmap entry [lrange $keyed [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {lindex $entry 3}]
}
lappend members $fabric_registers

# Old SI nets are kept to remove the buffers that served only them.
set old_nets {}
foreach register [concat $core_registers $fabric_registers] {
  set si [[lindex $register 0] findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set old_nets [[$si getNet] getName] [$si getNet]
  }
  $si disconnect
}

proc scan_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_qn_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

set hops_total 0
set hops_late 0
set wire_total 0
set chain 0
foreach chain_registers $members {
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  if {$out_buffer eq "NULL" || $in_buffer eq "NULL"} {
    utl::error FLW 42 "scan chain $chain has no port buffers"
  }
  set groups {}
  foreach register $chain_registers {
    set leaf [lindex $register 3]
    if {![dict exists $groups $leaf]} {
      dict set groups $leaf [list [dict get $leaf_arrival $leaf] {}]
    }
    dict set groups $leaf [list [dict get $leaf_arrival $leaf] [concat [lindex [dict get $groups $leaf] 1] [list $register]]]
  }
  set order [lreverse [scan_chain_backwards $groups [scan_center $out_buffer] $scan_window]]

  set net [[$in_buffer findITerm Y] getNet]
  set previous ""
  foreach register $order {
    set inst [lindex $register 0]
    [$inst findITerm SI] connect $net
    if {$previous ne ""} {
      incr hops_total
      set late [expr {[dict get $leaf_arrival [lindex $register 3]] - [dict get $leaf_arrival [lindex $previous 3]]}]
      if {$late > 0} {
        incr hops_late
      }
      set wire_total [expr {$wire_total + [scan_distance [lrange $register 1 2] [lrange $previous 1 2]]}]
    }
    set net [scan_qn_net $inst]
    set previous $register
  }
  set out_pin [$out_buffer findITerm A]
  set old [$out_pin getNet]
  $out_pin disconnect
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] $old
  }
  $out_pin connect $net
  puts "scan chain $chain: [llength $order] registers in [dict size $groups] leaf groups"
  incr chain
}

# Buffers that the repairs had put on a scan hop alone now drive nothing.
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return 0
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return 0
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    return [expr {1 + [scan_remove_unloaded $input]}]
  }
  return 1
}
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr removed [scan_remove_unloaded $net]
  }
}
puts [format "scan chains ordered after the tree: %d hops, %d with a later capture clock, %.0f um between\
  registers, %d buffers removed" $hops_total $hops_late [expr {$wire_total / 1000.0}] $removed]
