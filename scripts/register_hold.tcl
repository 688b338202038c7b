# Hold cells that delay register data inputs alone, by the registers at each end of the path.
# usage: ODB=... SPEF=... SDC=... CORNER=FF OUT=... $(OPENROAD_EXE) -exit -no_init scripts/register_hold.tcl
# Writes one CELLS line for each pair of launch and capture register groups (a register's name
# with indices taken out) with the hold cells, the endpoints, and the mean and range of the
# capture clock's arrival less the launch clock's, then one LEAVES line for each pair of leaf
# clock nets, and a SUMMARY.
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

proc register_group {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[N]} name
  regsub {\$.*$} $name {} name
  return $name
}

proc is_register {master} {
  regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]
}

proc clock_arrival {inst} {
  set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no clock arrival at [$inst getName]/CLK"
  }
  return $value
}

# ends of each hold cell's chain: register D pins, or anything else
set endpoints {}
set cells 0
set other_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(hold|eco_hold)[0-9]+$} [$inst getName]]} {
    continue
  }
  incr cells
  set seen [dict create [$inst getName] 1]
  set frontier [list $inst]
  set ends {}
  set other 0
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        set other 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        set pin [[$load getMTerm] getName]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          set other 1
        } elseif {[is_register $master]} {
          if {$pin eq "D"} {
            lappend ends $load
          } else {
            set other 1
          }
        } elseif {![dict exists $seen [$load_inst getName]]} {
          dict set seen [$load_inst getName] 1
          lappend frontier $load_inst
        }
      }
    }
  }
  if {$other || [llength $ends] == 0} {
    incr other_cells
    continue
  }
  set first [lindex [lsort [lmap end $ends {$end getInst}]] 0]
  foreach end $ends {
    if {[$end getInst] eq $first} {
      dict lappend endpoints "[[$end getInst] getName]/D" [$inst getName]
      break
    }
  }
}

set pairs {}
set leaf_pairs {}
set slack_counts [dict create 10 0 15 0 20 0 30 0]
foreach pin_name [dict keys $endpoints] {
  set count [llength [dict get $endpoints $pin_name]]
  set capture [$block findInst [file dirname $pin_name]]
  if {$capture eq "NULL"} {
    set capture [$block findInst [string range $pin_name 0 end-2]]
  }
  set path [find_timing_paths -to [get_pins $pin_name] -path_delay min -group_path_count 1]
  if {[llength $path] == 0} {
    error "no hold path to $pin_name"
  }
  set start [get_property $path startpoint]
  set start_name [get_full_name $start]
  set launch [$block findInst [string range $start_name 0 [expr {[string last / $start_name] - 1}]]]
  if {$launch eq "NULL"} {
    set launch_group "port $start_name"
    set difference 0.0
    set launch_leaf "port"
  } else {
    set launch_group [register_group [$launch getName]]
    set difference [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
    set launch_leaf [[[$launch findITerm CLK] getNet] getName]
  }
  set capture_leaf [[[$capture findITerm CLK] getNet] getName]
  set key [list $launch_group [register_group [$capture getName]]]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 0 0.0 1e9 -1e9 0.0]
  }
  set slack [get_property $path slack]
  lassign [dict get $pairs $key] pair_cells pair_ends sum low high slack_sum
  dict set pairs $key [list [expr {$pair_cells + $count}] [expr {$pair_ends + 1}] [expr {$sum + $difference}] \
    [expr {min($low, $difference)}] [expr {max($high, $difference)}] [expr {$slack_sum + $slack}]]
  foreach bound {10 15 20 30} {
    if {$slack >= $bound} {
      dict incr slack_counts $bound $count
    }
  }
  set leaf_key [list $launch_leaf $capture_leaf]
  if {![dict exists $leaf_pairs $leaf_key]} {
    dict set leaf_pairs $leaf_key [list 0 0.0]
  }
  lassign [dict get $leaf_pairs $leaf_key] leaf_cells leaf_sum
  dict set leaf_pairs $leaf_key [list [expr {$leaf_cells + $count}] [expr {$leaf_sum + $difference * $count}]]
}

set out [open $::env(OUT) w]
set rows {}
dict for {key value} $pairs {
  lappend rows [list {*}$key {*}$value]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row launch capture pair_cells pair_ends sum low high slack_sum
  puts $out [format "CELLS %5d ends %5d capture-launch mean %6.1f from %6.1f to %6.1f ps, hold slack mean %6.1f ps  %s -> %s" \
    $pair_cells $pair_ends [expr {$sum / $pair_ends}] $low $high [expr {$slack_sum / $pair_ends}] $launch $capture]
}
set rows {}
dict for {key value} $leaf_pairs {
  lappend rows [list {*}$key {*}$value]
}
foreach row [lrange [lsort -integer -decreasing -index 2 $rows] 0 39] {
  lassign $row launch capture leaf_cells leaf_sum
  puts $out [format "LEAVES %5d capture-launch mean %6.1f ps  %s -> %s" $leaf_cells [expr {$leaf_sum / $leaf_cells}] \
    $launch $capture]
}
dict for {bound count} $slack_counts {
  puts $out "SUMMARY hold cells on register data inputs whose endpoint keeps $bound ps of hold slack or more: $count"
}
puts $out "SUMMARY hold cells $cells, on register data inputs alone [expr {$cells - $other_cells}], endpoints [dict size $endpoints]"
close $out
