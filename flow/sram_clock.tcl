# Each SRAM's clock arrival, chosen from its own paths once the tree is built and setup repaired,
# ahead of hold repair.
#
# The fakeram views ask 50 ps of hold on every input at every corner. Clocked at the arrival of
# the registers that launch into it, an SRAM needed about five delay cells on most inputs. An
# earlier SRAM clock moves margin from the write side's setup to its hold, and to the read side's
# setup. For each SRAM, from the slack of its inputs before hold repair:
#   hold advance   the largest shortfall of an input's fast-corner hold slack against the
#                  flow's hold margin, turned into slow-corner time by the ratio of the tree's
#                  fast to slow insertion (BAGUIO_SRAM_FAST_RATIO);
#   setup advance  the smallest slow-corner setup slack of an input after setup repair, less a
#                  reserve (BAGUIO_SRAM_SETUP_RESERVE, none by default: the repair that follows
#                  runs setup first, and hold repair keeps setup);
# and the advance is the smaller of the two. The target, the arrival before less the advance, is
# then held from BAGUIO_SRAM_EARLY before to BAGUIO_SRAM_LATE after the registers' median clock
# arrival, so that the skew over every sink stays within its 60 ps limit. The SRAM's clock buffer is then fed from the clock
# tree net, at one of its buffers' inputs, that brings the clock pin nearest to the target
# arrival, an arrival earlier than the target counting three times its distance: the nets of the
# ungated tree within 300 um, the eight whose estimate is nearest measured one at a time. The read
# side's setup is checked on the result and reported.

set block [ord::get_db_block]
set fast_ratio [expr {[info exists ::env(BAGUIO_SRAM_FAST_RATIO)] ? $::env(BAGUIO_SRAM_FAST_RATIO) : 0.69}]
set setup_reserve [expr {[info exists ::env(BAGUIO_SRAM_SETUP_RESERVE)] ? $::env(BAGUIO_SRAM_SETUP_RESERVE) : 0.0}]
# At SS the registers' latest arrival after routing lies about 30 ps after their median, and an
# SRAM held 25 ps before the median here came 35 ps before it after routing (trial t06).
set sram_early [expr {[info exists ::env(BAGUIO_SRAM_EARLY)] ? $::env(BAGUIO_SRAM_EARLY) : 15.0}]
set sram_late [expr {[info exists ::env(BAGUIO_SRAM_LATE)] ? $::env(BAGUIO_SRAM_LATE) : 25.0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10.0}]
# From a tap to the pin the clock runs through a chain of buffers, one every 50 um or less on the
# straight line between them, the SRAM's own buffer being the last. A long wire driven by one
# buffer was up to 90 ps later in the placement's estimate than after routing, and hold repair
# before routing then delayed that SRAM's inputs for nothing. A tap's estimate is its arrival,
# 25 ps and 32 ps a buffer (slow corner), as measured on trial t76 against the placement's
# parasitics. Lines that cross a macro are not taken.
set tap_reach 300000
set tap_tries 8
set segment 50000
set chain_delay 25.0
set repeater_delay 32.0

proc sram_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sram_value {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return 1e6
  }
  return $value
}

proc sram_crosses_macro {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set step 1} {$step < 40} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / 40.0}]
      set y [expr {$y0 + ($y1 - $y0) * $step / 40.0}]
      if {$x > [$box xMin] + 500 && $x < [$box xMax] - 500 && $y > [$box yMin] + 500 && $y < [$box yMax] - 500} {
        return 1
      }
    }
  }
  return 0
}

# The SRAM's buffer and the repeaters before it, fed from tap_net at (x, y): repeaters are named
# after the SRAM's buffer and made or removed as the count needs.
proc sram_chain {buffer tap_net x y pin_x pin_y count} {
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  set name [$buffer getName]
  for {set index 1} {1} {incr index} {
    set extra [$block findInst ${name}_r$index]
    if {$extra eq "NULL"} {
      break
    }
    set net [[$extra findITerm Y] getNet]
    odb::dbInst_destroy $extra
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  [$buffer findITerm A] disconnect
  set net $tap_net
  # repeaters 1 .. count-1 from the tap, then the SRAM's own buffer
  for {set index 1} {$index < $count} {incr index} {
    set extra [odb::dbInst_create $block $master ${name}_r$index]
    set fraction [expr {double($index - 1) / $count}]
    $extra setLocation [expr {int($x + ($pin_x - $x) * $fraction)}] [expr {int($y + ($pin_y - $y) * $fraction)}]
    $extra setPlacementStatus PLACED
    [$extra findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_r${index}_net]
    $net setSigType CLOCK
    [$extra findITerm Y] connect $net
  }
  set fraction [expr {double($count - 1) / $count}]
  $buffer setLocation [expr {int($x + ($pin_x - $x) * $fraction)}] [expr {int($y + ($pin_y - $y) * $fraction)}]
  [$buffer findITerm A] connect $net
}

proc sram_error {arrival target} {
  expr {$arrival < $target ? 3.0 * ($target - $arrival) : $arrival - $target}
}

proc sram_arrival {iterm} {
  sram_value [get_property [sram_pin $iterm] arrival_max_rise]
}

# Clock buffers of the ungated tree whose input nets may feed an SRAM: {buffer_inst net x y}
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [string match clkbuf_sram_* $name]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list $inst [$input getNet] $x $y [clock_root [$input getNet]]]
}

# register clock arrivals of the tree as estimated now
set register_arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [sram_value [get_property $pin arrival_max_rise]]
  if {$arrival < 1e5} {
    lappend register_arrivals $arrival
  }
}
set register_arrivals [lsort -real $register_arrivals]
set register_count [llength $register_arrivals]
set register_median [lindex $register_arrivals [expr {$register_count / 2}]]
puts [format "register clock arrivals: %d, 1%% %.1f, median %.1f, 99%% %.1f, latest %.1f ps" $register_count \
  [lindex $register_arrivals [expr {$register_count / 100}]] $register_median \
  [lindex $register_arrivals [expr {$register_count * 99 / 100}]] [lindex $register_arrivals end]]
set earliest [expr {$register_median - $sram_early}]
set latest [expr {$register_median + $sram_late}]

puts [format "%-46s %8s %8s %8s %8s %8s %8s %8s" sram hold_adv setup_adv target before after read_ss feed]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm clk]
  set clock_net [$clock getNet]
  set buffer ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match clkbuf_sram_* [$buffer getName]]} {
    utl::error FLW 50 "[$inst getName] has no clock buffer of its own"
  }
  set feed [[$buffer findITerm A] getNet]
  set root [clock_root $feed]

  set worst_hold 1e6
  set worst_setup 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $clock || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sram_pin $iterm]
    set worst_hold [expr {min($worst_hold, [sram_value [get_property $pin slack_min]])}]
    set worst_setup [expr {min($worst_setup, [sram_value [get_property $pin slack_max]])}]
  }
  set hold_advance [expr {max(0.0, ($hold_margin - $worst_hold) / $fast_ratio)}]
  set setup_advance [expr {max(0.0, $worst_setup - $setup_reserve)}]
  set before [sram_arrival $clock]
  set advance [expr {min($hold_advance, $setup_advance)}]
  set target [expr {min(max($before - $advance, $earliest), $latest)}]

  set chosen "[$feed getName] 1"
  if {abs($before - $target) >= 5.0} {
    set pin_box [$clock getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$buffer getLocation] old_x old_y
    set ranked {}
    foreach tap $taps {
      lassign $tap tap_inst tap_net x y tap_root
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$tap_root ne $root || $distance > $tap_reach || [sram_crosses_macro $x $y $pin_x $pin_y]} {
        continue
      }
      set repeaters [expr {max(1, int(ceil(double($distance) / $segment)))}]
      set estimate [expr {[sram_arrival [$tap_inst findITerm A]] + $chain_delay + $repeaters * $repeater_delay}]
      lappend ranked [list [expr {abs($estimate - $target)}] $tap_net $x $y $repeaters $estimate]
    }
    set best [list [sram_error $before $target] $feed $old_x $old_y 1]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tap_tries - 1}]] {
      lassign $candidate - tap_net x y repeaters estimate
      sram_chain $buffer $tap_net $x $y $pin_x $pin_y $repeaters
      estimate_parasitics -placement
      set arrival [sram_arrival $clock]
      puts [format "  tap %s, %d buffers, estimate %.1f ps, measured %.1f ps" [$tap_net getName] $repeaters \
        $estimate $arrival]
      set error [sram_error $arrival $target]
      if {$error < [lindex $best 0]} {
        set best [list $error $tap_net $x $y $repeaters]
      }
    }
    lassign $best - tap_net x y repeaters
    sram_chain $buffer $tap_net $x $y $pin_x $pin_y $repeaters
    estimate_parasitics -placement
    set chosen "[$tap_net getName] $repeaters"
  }
  set read_setup 1e6
  foreach path [find_timing_paths -from [sram_pin $clock] -path_delay max -group_path_count 1] {
    set read_setup [get_property $path slack]
  }
  puts [format "%-46s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s" [$inst getName] $hold_advance $setup_advance \
    $target $before [sram_arrival $clock] [sram_value $read_setup] $chosen]
}

# The repeaters get no supply connection of their own.
global_connect
