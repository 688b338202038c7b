source [file join [file dirname [info script]] load_kit.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set results $::env(RESULTS)
set views_dir $::env(VIEWS_DIR)
set case_dir $::env(CASE_DIR)
set limit 10.0

read_kit_libs $corner
if {$mode eq "flat"} {
  read_verilog $results/6_final.v
} elseif {$mode eq "model"} {
  read_liberty $views_dir/baguio_ldpc_[string tolower $corner].lib
} else {
  error "MODE must be flat or model"
}
read_verilog $case_dir/abut_top.v
link_design abut_top
read_sdc $case_dir/abut.sdc

# The wires between the instances are zero, as the pins abut. Each instance takes the
# parasitics extracted for this corner.
if {$mode eq "flat"} {
  set spef $views_dir/baguio_ldpc_[string tolower $corner].spef
  read_spef -path u_west $spef
  read_spef -path u_east $spef
}

# Each boundary pin of u_east carries the worst path from a register of u_west to a register of
# u_east that passes it.
set table [open $views_dir/abut_${mode}_$corner.txt w]
set worst_setup ""
set worst_hold ""
foreach pin [get_pins {u_east/line_in_* u_east/chain_in_*}] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
    puts "FAIL [get_full_name $pin]: no path from u_west"
    exit 1
  }
  puts $table [format "%s %.2f %.2f" [get_full_name $pin] $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}
close $table
puts [format "%s %s: %d boundary pins, worst setup %.1f ps, worst hold %.1f ps" \
  $mode $corner [llength [get_pins {u_east/line_in_* u_east/chain_in_*}]] $worst_setup $worst_hold]

if {$mode eq "flat"} {
  report_checks -through [get_pins {u_east/line_in_* u_east/chain_in_*}] -path_delay max -format full_clock_expanded
  report_checks -through [get_pins {u_east/line_in_* u_east/chain_in_*}] -path_delay min -format full_clock_expanded
  exit 0
}

# compare with the flat run of the same corner
set flat {}
set source [open $views_dir/abut_flat_$corner.txt]
while {[gets $source line] >= 0} {
  lassign $line pin setup hold
  dict set flat $pin [list $setup $hold]
}
close $source

set largest 0.0
set largest_pin ""
set failed 0
set source [open $views_dir/abut_model_$corner.txt]
while {[gets $source line] >= 0} {
  lassign $line pin setup hold
  if {![dict exists $flat $pin]} {
    puts "FAIL $pin: missing from the flat run"
    set failed 1
    continue
  }
  lassign [dict get $flat $pin] flat_setup flat_hold
  foreach {check model_slack flat_slack} [list setup $setup $flat_setup hold $hold $flat_hold] {
    set difference [expr {abs($model_slack - $flat_slack)}]
    if {$difference > $largest} {
      set largest $difference
      set largest_pin "$pin $check"
    }
    if {$difference > $limit} {
      puts [format "FAIL %s %s: model %.1f ps, flat %.1f ps" $pin $check $model_slack $flat_slack]
      set failed 1
    }
  }
}
close $source
puts [format "%s: largest difference %.1f ps (%s), limit %.0f ps" $corner $largest $largest_pin $limit]
if {$failed} {
  exit 1
}
puts "abutment $corner: pass"
