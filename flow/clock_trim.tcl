# Leaf trimming of the core_clk register tree, after the tree is built and before timing repair.
#
# The tree builder balances the branches behind clock gates against the free ones only coarsely:
# in run r65 the registers behind two gates were clocked 29 ps later on average than those behind
# none (339.7 against 310.3 ps at SS after routing), and the registers' arrivals spread over
# 73.0 ps at SS. Here each leaf buffer, one that drives register clock pins alone, is judged by
# its sinks' estimated arrivals at the slow corner (placement parasitics, clock wires on M5):
#
#   late leaves   within BAGUIO_TRIM_LATE ps of the latest register take the largest buffer,
#                 kept only where that makes the leaf earlier;
#   gated leaves  registers driven by a clock gate itself are first given a leaf buffer, so that
#                 they can be delayed like the others;
#   early leaves  those whose earliest sink lies more than BAGUIO_TRIM_WINDOW ps before the
#                 latest register are delayed, by a smaller leaf buffer, or by one or two
#                 buffers put ahead of it, whichever first brings the earliest sink inside the
#                 window; an option that would make any sink later than the latest register, or
#                 raise the sinks' slew above BAGUIO_TRIM_SLEW ps (or the leaf's own slew, if
#                 higher), is refused.
#
# With the slow and the fast corner loaded, the early arrival is the fast corner's, so an
# arrival here is the late arrival of the rising edge, which is the slow corner's; the
# constraints' late derate scales every arrival alike. Only clock buffers change: no register
# moves and no gate is touched.

set trim_window [expr {double($::env(BAGUIO_TRIM_WINDOW))}]
set trim_late [expr {double($::env(BAGUIO_TRIM_LATE))}]
set trim_slew [expr {double($::env(BAGUIO_TRIM_SLEW))}]
set trim_sizes {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f}
set trim_stage BUFx4f_ASAP7_75t_SL

proc trim_master {size} {
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    utl::error FLW 40 "clock trim: no master ${size}_ASAP7_75t_SL"
  }
  return $master
}

# {min max slew} of a leaf's sinks, in ps
proc trim_leaf_figures {pins} {
  set low 1e9
  set high -1e9
  set slew 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      utl::error FLW 41 "clock trim: no arrival at [get_full_name $pin]"
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  list $low $high $slew
}

# Puts a buffer between a leaf buffer's input and the net that fed it. Returns the buffer.
proc trim_insert {leaf index} {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  set feed [$input getNet]
  set stage [odb::dbInst_create $block [trim_master BUFx4f] clkbuf_trim_$index]
  lassign [$leaf getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_trim_$index]
  $net setSigType CLOCK
  $input disconnect
  [$stage findITerm A] connect $feed
  [$stage findITerm Y] connect $net
  $input connect $net
  return $stage
}

# Takes out a buffer that trim_insert put in.
proc trim_remove {leaf stage} {
  set input [$leaf findITerm A]
  set net [$input getNet]
  set feed [[$stage findITerm A] getNet]
  $input disconnect
  [$stage findITerm A] disconnect
  [$stage findITerm Y] disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  $input connect $feed
}

# Puts a buffer between a clock gate and the registers that it drives, which then become that
# buffer's leaf. Returns the buffer.
proc trim_split {gate index} {
  set block [ord::get_db_block]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set buffer [odb::dbInst_create $block [trim_master BUFx8] clkbuf_trim_leaf_$index]
  set loads {}
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_trim_leaf_$index]
  $leaf_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $leaf_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  return $buffer
}

# Takes out a buffer that trim_split put in.
proc trim_unsplit {buffer} {
  set net [[$buffer findITerm A] getNet]
  set leaf_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach load [$leaf_net getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf_net
}

set block [ord::get_db_block]
set core_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  dict set core_pins [sta::sta_to_db_pin $pin] $pin
}
set leaves {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match clkbuf_* [$inst getName]] && [string match BUF* $master_name]} {
    set output [$inst findITerm Y]
  } else {
    continue
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set pins {}
  set registers_only 1
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || ![dict exists $core_pins $load]} {
      set registers_only 0
      break
    }
    lappend pins [dict get $core_pins $load]
  }
  if {$registers_only && [llength $pins] > 0} {
    lappend leaves [list $inst $pins]
  }
}

estimate_parasitics -placement
proc trim_latest {leaves} {
  set latest -1e9
  set earliest 1e9
  foreach leaf $leaves {
    lassign [trim_leaf_figures [lindex $leaf 1]] low high
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
  }
  list $earliest $latest
}
lassign [trim_latest $leaves] earliest latest
puts [format "clock trim: %d leaves, registers from %.1f to %.1f ps (%.1f) before" \
  [llength $leaves] $earliest $latest [expr {$latest - $earliest}]]

# late leaves first: the largest buffer, kept where it helps
set upsized 0
set biggest [trim_master [lindex $trim_sizes 0]]
foreach leaf $leaves {
  lassign $leaf inst pins
  lassign [trim_leaf_figures $pins] low high
  if {$high < $latest - $trim_late || [$inst getMaster] eq $biggest || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set before [$inst getMaster]
  $inst swapMaster $biggest
  lassign [trim_leaf_figures $pins] new_low new_high
  if {$new_high < $high} {
    incr upsized
  } else {
    $inst swapMaster $before
  }
}
lassign [trim_latest $leaves] earliest latest
set floor [expr {$latest - $trim_window}]

# early leaves: the smallest delay that brings the earliest sink inside the window
set delayed 0
set inserted 0
set splits 0
set short 0
set index 0
foreach leaf $leaves {
  lassign $leaf inst pins
  lassign [trim_leaf_figures $pins] low high slew
  if {$low >= $floor} {
    continue
  }
  set slew_cap [expr {max($trim_slew, $slew)}]
  # a clock gate's registers get a leaf buffer of their own first
  set split ""
  set low_before $low
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set split [trim_split $inst $index]
    incr index
    incr splits
    set inst $split
    lassign [trim_leaf_figures $pins] low high slew
    if {$high > $latest || $slew > $slew_cap} {
      trim_unsplit $split
      incr splits -1
      incr short
      continue
    }
  }
  set original [$inst getMaster]
  set size [lsearch $trim_sizes [regsub {_ASAP7_75t_.*} [$original getName] {}]]
  if {$size < 0} {
    set size 3
  }
  set sizes [list [$original getName]]
  foreach step {1 2} {
    if {$size + $step < [llength $trim_sizes]} {
      lappend sizes [lindex $trim_sizes [expr {$size + $step}]]_ASAP7_75t_SL
    }
  }
  # the best option so far: {low stages master}
  set best [list $low 0 [$original getName]]
  set stages {}
  set done 0
  foreach count {0 1 2} {
    if {$count > 0} {
      lappend stages [trim_insert $inst $index]
      incr index
    }
    foreach master $sizes {
      if {$count == 0 && $master eq [$original getName]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      lassign [trim_leaf_figures $pins] new_low new_high new_slew
      if {$new_high > $latest || $new_slew > $slew_cap} {
        continue
      }
      if {$new_low > [lindex $best 0]} {
        set best [list $new_low $count $master]
      }
      if {$new_low >= $floor} {
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  # keep the best option: take out the stages beyond it and set its leaf size
  lassign $best best_low best_count best_master
  while {[llength $stages] > $best_count} {
    trim_remove $inst [lindex $stages end]
    set stages [lrange $stages 0 end-1]
  }
  $inst swapMaster [[ord::get_db] findMaster $best_master]
  if {$best_count > 0 || $best_master ne [$original getName] || $split ne ""} {
    incr delayed
    incr inserted $best_count
  }
  if {$best_low < $floor} {
    incr short
  }
}
global_connect
lassign [trim_latest $leaves] earliest latest
puts [format "clock trim: %d leaves made larger, %d delayed (%d buffers put ahead, %d clock gates given a leaf buffer), %d still early" \
  $upsized $delayed $inserted $splits $short]
puts [format "clock trim: registers from %.1f to %.1f ps (%.1f) after, window %.0f ps" \
  $earliest $latest [expr {$latest - $earliest}] $trim_window]
