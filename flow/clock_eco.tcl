# Clock ECO on the routed design, ahead of the hold ECO: threshold-voltage swaps of clock buffers
# alone, which keep every cell's footprint, pins and wires.
#
# The tree is trimmed before routing from the placement's estimate (flow/clock_trim.tcl), and the
# SRAM clocks are set from it too (flow/sram_clock.tcl). After routing, the SRAM chains came 10
# to 28 ps earlier than estimated and single register leaves up to 15 ps off (trial t09), which
# alone put the skew over every sink at 71.2 ps at SS against the registers' 56.6. Here, with
# the routed parasitics, every core_clk sink group, the clock pin of one SRAM behind its chain,
# or the registers of one leaf buffer, whose earliest late arrival at the slow corner lies more
# than BAGUIO_CLOCK_ECO_WINDOW ps before the latest register's gets the LVT flavour of its
# buffers, the leaf's own first and then those ahead of it up to the first clock gate, one at a
# time, until it lies inside. A swap that makes any sink of the group, or, for a buffer that
# also drives other sinks, any register, later than the latest register is undone and ends the
# group; one that raises the group's clock slew above BAGUIO_CLOCK_ECO_SLEW ps (or the group's
# own, if higher) is undone, and the next buffer ahead is tried. The hold ECO that follows repairs the hold that a later clock takes away.

set eco_window [expr {double($::env(BAGUIO_CLOCK_ECO_WINDOW))}]
set eco_slew [expr {double($::env(BAGUIO_CLOCK_ECO_SLEW))}]

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# {min max slew} of some clock pins, late arrivals in ps
proc eco_figures {pins} {
  set low 1e9
  set high -1e9
  set slew 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      utl::error FLW 60 "clock ECO: no arrival at [get_full_name $pin]"
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  list $low $high $slew
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The buffers ahead of one group, from the driver of the group's net up to the first clock gate
# or the port: {buffer shared}, shared being 1 from the first buffer that drives more than the
# group's own path.
proc eco_chain {net} {
  set chain {}
  set shared 0
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend chain [list $driver $shared]
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[llength [$net getITerms]] != 2} {
      set shared 1
    }
  }
  return $chain
}

# the latest late arrival over every register clock pin
proc eco_latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set block [ord::get_db_block]
set groups {}
set register_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend groups [[$iterm getNet] getName] $pin
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}
set latest [eco_latest $register_pins]
set floor [expr {$latest - $eco_window}]

proc eco_span {groups} {
  set low 1e9
  set high -1e9
  dict for {name pins} $groups {
    lassign [eco_figures $pins] group_low group_high
    set low [expr {min($low, $group_low)}]
    set high [expr {max($high, $group_high)}]
  }
  list $low $high
}
lassign [eco_span $groups] low high
puts [format "clock ECO: %d sink groups, sinks from %.1f to %.1f ps (%.1f), latest register %.1f, floor %.1f" \
  [dict size $groups] $low $high [expr {$high - $low}] $latest $floor]

set swapped 0
set groups_changed 0
set short 0
dict for {name pins} $groups {
  lassign [eco_figures $pins] group_low group_high group_slew
  if {$group_low >= $floor} {
    continue
  }
  set slew_cap [expr {max($eco_slew, $group_slew)}]
  set changed 0
  foreach link [eco_chain [$block findNet $name]] {
    lassign $link buffer shared
    set master [[$buffer getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set slower [[ord::get_db] findMaster [regsub {_SL$} $master {_L}]]
    if {$slower eq "NULL"} {
      continue
    }
    set before [$buffer getMaster]
    $buffer swapMaster $slower
    lassign [eco_figures $pins] new_low new_high new_slew
    if {$new_high > $latest || ($shared && [eco_latest $register_pins] > $latest)} {
      $buffer swapMaster $before
      break
    }
    if {$new_slew > $slew_cap} {
      $buffer swapMaster $before
      continue
    }
    incr swapped
    set changed 1
    set group_low $new_low
    if {$group_low >= $floor} {
      break
    }
  }
  incr groups_changed $changed
  if {$group_low < $floor} {
    incr short
    lassign [eco_figures $pins] group_low group_high group_slew
    puts [format "  still early: %s, %d sinks, %.1f to %.1f ps, slew %.1f ps, buffers %s" $name [llength $pins] \
      $group_low $group_high $group_slew [lmap link [eco_chain [$block findNet $name]] {[[lindex $link 0] getMaster] getName}]]
  }
}
lassign [eco_span $groups] low high
puts [format "clock ECO: %d buffers made LVT in %d groups, %d groups still early; sinks from %.1f to %.1f ps (%.1f)" \
  $swapped $groups_changed $short $low $high [expr {$high - $low}]]
