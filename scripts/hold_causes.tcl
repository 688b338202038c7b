# Hold repair by cause on a routed layout, at one corner: the scan chain hops and the SRAM clocks.
# usage: ODB=... SPEF=... SDC=... CORNER=SS|TT|FF OUT=... $(OPENROAD_EXE) -exit -no_init \
#        scripts/hold_causes.tcl
# Writes, for the corner given:
#  - one line a chain hop: launch and capture register, whether they share a leaf clock net, the
#    cells between QN and SI, the two clock pin arrivals and the SI hold slack;
#  - one line an SRAM: its clock pin arrival, the arrivals of the registers that launch into its
#    inputs, the hold cells on those inputs, the worst hold and setup slack of its inputs and the
#    worst setup slack of the paths its outputs start.
# Lines start with HOP, SRAM or SUMMARY; the run records quote their summaries.
source [file join [file dirname [info script]] load_kit.tcl]
foreach name {ODB SPEF SDC CORNER OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_kit_libs $::env(CORNER)
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The single signal input of a buffer, inverter or delay cell, or "" for any other cell.
proc through_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [is_register $inst]} {
    return ""
  }
  return [lindex $inputs 0]
}

proc hold_cell {inst} {
  return [regexp {^(hold\d|eco_hold)} [$inst getName]]
}

proc pin_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  return $value
}

proc pin_slack {iterm kind} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set value [get_property $pin $kind]
  return $value
}

proc fmt {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return "-"
  }
  return [format %.1f $value]
}

# chain hops, from each scan register's SI back through single-input cells
set hops 0
set same_leaf 0
set cells_same 0
set cells_cross 0
set hist_cross {}
set tightest_shared ""
set tightest_slack 1e30
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  set cells 0
  set hold_cells 0
  set launch ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set launch "port"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[is_register $source]} {
      set launch $source
      break
    }
    set input [through_input $source]
    if {$input eq ""} {
      break
    }
    incr cells
    if {[hold_cell $source]} {
      incr hold_cells
    }
    set net [$input getNet]
  }
  if {$launch eq ""} {
    puts $out "HOP [$inst getName] untraced"
    continue
  }
  if {$launch eq "port"} {
    continue
  }
  incr hops
  set launch_clock [[$launch findITerm CLK] getNet]
  set capture_clock [[$inst findITerm CLK] getNet]
  set shared [expr {$launch_clock eq $capture_clock}]
  set launch_arrival [pin_arrival [$launch findITerm CLK]]
  set capture_arrival [pin_arrival [$inst findITerm CLK]]
  set slack [pin_slack $si slack_min]
  if {$shared && $cells == 0 && $slack ne "" && $slack < $tightest_slack} {
    set tightest_slack $slack
    set tightest_shared [get_full_name [get_pins [$inst getName]/SI]]
  }
  if {$shared} {
    incr same_leaf
    incr cells_same $hold_cells
  } else {
    incr cells_cross $hold_cells
    if {$launch_arrival ne "" && $capture_arrival ne ""} {
      set late [expr {$capture_arrival - $launch_arrival}]
      set bin [expr {$late <= 0 ? "<=0" : $late <= 10 ? "0-10" : $late <= 20 ? "10-20" : $late <= 30 ? "20-30" : ">30"}]
      dict incr hist_cross $bin
    }
  }
  puts $out "HOP [$launch getName] [$inst getName] shared_leaf=$shared cells=$cells hold_cells=$hold_cells\
launch=[fmt $launch_arrival] capture=[fmt $capture_arrival] si_hold_slack=[fmt $slack]"
}
puts $out "SUMMARY hops $hops, sharing a leaf clock net $same_leaf, between leaves [expr {$hops - $same_leaf}]"
puts $out "SUMMARY hold cells on hops sharing a leaf $cells_same, on hops between leaves $cells_cross"
foreach bin {<=0 0-10 10-20 20-30 >30} {
  set count [expr {[dict exists $hist_cross $bin] ? [dict get $hist_cross $bin] : 0}]
  puts $out "SUMMARY hops between leaves, capture clock later than launch by $bin ps: $count"
}
# the hop between two registers of one leaf, without a cell, with the least hold slack
if {$tightest_shared ne ""} {
  puts $out "SUMMARY tightest hop within one leaf and without a cell: $tightest_shared, hold slack [fmt $tightest_slack] ps"
  close $out
  report_checks -path_delay min -to [get_pins $tightest_shared] -format full_clock_expanded -digits 1 >> $::env(OUT)
  set out [open $::env(OUT) a]
}

# SRAMs: a hold cell belongs to an SRAM when every pin its output reaches, through any cells
# that are not registers, is an input of that SRAM.
set macro_hold_cells {}
foreach inst [$block getInsts] {
  if {![hold_cell $inst]} {
    continue
  }
  set ends {}
  set seen [list $inst]
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set cell [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        dict set ends port 1
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set target [$load getInst]
        if {[[$target getMaster] isBlock]} {
          dict set ends [$target getName] 1
        } elseif {[is_register $target] || [string match ICG* [[$target getMaster] getName]]} {
          dict set ends register 1
        } elseif {[lsearch -exact $seen $target] < 0} {
          lappend seen $target
          lappend frontier $target
        }
      }
    }
  }
  if {[dict size $ends] == 1 && [lindex [dict keys $ends] 0] ni {port register}} {
    dict incr macro_hold_cells [lindex [dict keys $ends] 0]
  }
}
set total 0
dict for {name count} $macro_hold_cells {
  incr total $count
}
puts $out "SUMMARY hold cells that delay the inputs of one SRAM alone: $total"

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock [pin_arrival [$inst findITerm clk]]
  set launches {}
  set hold_cells [expr {[dict exists $macro_hold_cells $name] ? [dict get $macro_hold_cells $name] : 0}]
  set worst_hold 1e30
  set worst_setup 1e30
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr inputs
    set hold [pin_slack $iterm slack_min]
    set setup [pin_slack $iterm slack_max]
    if {$hold ne "" && $hold < $worst_hold} { set worst_hold $hold }
    if {$setup ne "" && $setup < $worst_setup} { set worst_setup $setup }
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {![regexp {/CLK$} [get_full_name $start]]} {
      continue
    }
    set arrival [get_property $start arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real -unique $arrivals]
  set read_setup 1e30
  foreach path [find_timing_paths -from [get_pins $name/clk] -path_delay max -group_path_count 1] {
    set read_setup [get_property $path slack]
  }
  if {[llength $arrivals] == 0} {
    puts $out "SRAM $name clock=[fmt $clock] inputs=$inputs no launching register found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out "SRAM $name clock=[fmt $clock] launch_min=[fmt [lindex $arrivals 0]] launch_mean=[fmt $mean]\
launch_max=[fmt [lindex $arrivals end]] inputs=$inputs hold_cells=$hold_cells worst_input_hold=[fmt $worst_hold]\
worst_input_setup=[fmt $worst_setup] worst_read_setup=[fmt $read_setup]"
}
close $out
