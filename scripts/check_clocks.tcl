source [file join [file dirname [info script]] load_kit.tcl]

set corner $::env(CORNER)
set results $::env(RESULTS)
set insertion_limit 380.0
set skew_limit 60.0

read_kit_lefs
read_kit_libs $corner
read_def $results/6_final.def

# the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The extraction only warns where metal misses a pin, and the timer then sees no wire at all.
# Every clock pin must therefore lie within the routed extent of its net.
set failed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL [$net getName]: clock net not routed"
    set failed 1
    continue
  }
  set extent [$wire getBBox]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box xMax] < [$extent xMin] || [$box xMin] > [$extent xMax]
        || [$box yMax] < [$extent yMin] || [$box yMin] > [$extent yMax]} {
      puts "FAIL [$net getName]: wire does not reach [[$iterm getInst] getName]"
      set failed 1
    }
  }
}

extract_parasitics -for_timing -ext_model_file $kit_rc_rules

# An arrival is taken midway between the early and the late arrival of the rising edge, so that
# the OCV derates of the constraints do not count as insertion or skew. The limits hold over every
# sink, the SRAM clock pins included, and the register pins alone are shown beside them.
proc arrival_row {corner clock sinks arrivals} {
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-6s %-11s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $corner $clock $sinks $count $mean $low $high [expr {$high - $low}]]
  return [list $high [expr {$high - $low}]]
}

puts [format "%-6s %-11s %-10s %7s %9s %9s %9s %9s" corner clock sinks count mean_ps min_ps max_ps skew_ps]
foreach clock {core_clk fabric_clk} {
  set register_arrivals {}
  set macro_arrivals {}
  set unclocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      incr unclocked
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend macro_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
    }
  }

  if {[llength $register_arrivals] == 0} {
    puts "$clock: no register reached"
    set failed 1
    continue
  }
  arrival_row $corner $clock registers $register_arrivals
  if {[llength $macro_arrivals] > 0} {
    arrival_row $corner $clock macros $macro_arrivals
  }
  lassign [arrival_row $corner $clock all [concat $register_arrivals $macro_arrivals]] high skew

  if {$unclocked > 0} {
    puts "FAIL $clock: $unclocked sinks without a clock arrival"
    set failed 1
  }
  if {$high > $insertion_limit} {
    puts [format "FAIL %s: insertion %.1f ps over %.0f ps" $clock $high $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s: skew %.1f ps over every sink, over %.0f ps" $clock $skew $skew_limit]
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "clocks $corner: pass"
