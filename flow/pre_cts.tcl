# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder, which would put them on a macro tree of their own.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# Synthesis splits the registers of one enable among clock gates of about 15 registers each,
# without regard to place, so one gate can clock registers 150 um apart, and the branches behind
# such gates were the latest of the tree. Gates with the same clock, enable and test enable are
# interchangeable, so their registers are shared out again by place, in halves split across the
# longer side, and each gate moves to the middle of its own share.
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master] || [string match TIEHI* $master]} {
      return $master
    }
    set input [$driver findITerm A]
    if {![string match BUF* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

proc clock_class {net} {
  if {[dict exists $::clock_classes [$net getName]]} {
    return [dict get $::clock_classes [$net getName]]
  }
  set class [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set class [list [clock_class [[$driver findITerm CLK] getNet]] \
        [source_net [[$driver findITerm ENA] getNet]] [source_net [[$driver findITerm SE] getNet]]]
    }
  }
  dict set ::clock_classes [$net getName] $class
  return $class
}

proc sink_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc half_perimeter {sinks} {
  if {[llength $sinks] == 0} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# sinks are {iterm x y}; returns one list of sinks for each gate
proc share_out {sinks gates} {
  if {$gates == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set low_gates [expr {$gates / 2}]
  set split [expr {int(round(double([llength $sinks]) * $low_gates / $gates))}]
  concat [share_out [lrange $sorted 0 [expr {$split - 1}]] $low_gates] \
    [share_out [lrange $sorted $split end] [expr {$gates - $low_gates}]]
}

set block [ord::get_db_block]
set ::clock_classes {}
set gate_groups {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gate_groups [clock_class [[$inst findITerm GCLK] getNet]] $inst
  }
}

set groups_changed 0
set span_before 0
set span_after 0
dict for {class gates} $gate_groups {
  if {[llength $gates] < 2} {
    continue
  }
  set sinks {}
  foreach gate $gates {
    set gate_sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend gate_sinks [list $iterm {*}[sink_center $iterm]]
      }
    }
    set span_before [expr {$span_before + [half_perimeter $gate_sinks]}]
    lappend sinks {*}$gate_sinks
  }
  incr groups_changed

  foreach gate $gates share [share_out $sinks [llength $gates]] {
    set gate_net [[$gate findITerm GCLK] getNet]
    foreach sink $share {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne $gate_net} {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
    set xs [lmap sink $share {lindex $sink 1}]
    set ys [lmap sink $share {lindex $sink 2}]
    $gate setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $gate setPlacementStatus PLACED
    set span_after [expr {$span_after + [half_perimeter $share]}]
  }
}
puts [format "clock gate groups shared out again: %d, gated register span %.0f um before, %.0f um after" \
  $groups_changed [expr {$span_before / 1000.0}] [expr {$span_after / 1000.0}]]
detailed_placement
