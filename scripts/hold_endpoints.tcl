# Endpoints by hold slack at one corner, from a routed layout and its extracted parasitics, with
# the 5% early and late derates of sign-off.
# usage: ODB=... SPEF=... SDC=... CORNER=FF OUT=... $(OPENROAD_EXE) -exit -no_init scripts/hold_endpoints.tcl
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
set_timing_derate -early 0.95
set_timing_derate -late 1.05
read_spef $::env(SPEF)

set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 15.0]
set counts [dict create 5 0 8 0 10 0 15 0]
set worst 1e9
set groups {}
foreach path $paths {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  foreach bound {5 8 10 15} {
    if {$slack < $bound} {
      dict incr counts $bound
    }
  }
  if {$slack < 10.0} {
    set name [get_full_name [get_property $path endpoint]]
    regsub -all {\\?\[[0-9]+\\?\]} $name {[N]} name
    regsub {\$[^/]*} $name {} name
    dict incr groups $name
  }
}

set out [open $::env(OUT) w]
puts $out [format "worst hold slack %.1f ps" $worst]
foreach bound {5 8 10 15} {
  puts $out "endpoints with hold slack below $bound ps: [dict get $counts $bound]"
}
set rows {}
dict for {name count} $groups {
  lappend rows [list $name $count]
}
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 19] {
  puts $out [format "  below 10 ps %5d  %s" [lindex $row 1] [lindex $row 0]]
}
close $out
