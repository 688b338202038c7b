source [file join [file dirname [info script]] load_kit.tcl]

set corner $::env(CORNER)
set results $::env(RESULTS)
set spef $::env(SPEF)
set activity_file $::env(ACTIVITY)
set minimum_share $::env(MIN_ANNOTATED)

foreach input [list $results/6_final.odb $spef $::env(SDC) $activity_file] {
  if {![file readable $input]} {
    puts "FAIL missing input $input"
    exit 1
  }
}

read_kit_libs $corner
read_db $results/6_final.odb

# the port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# activity of every bit of the simulation
set activity [dict create]
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#"} {
    if {[regexp {^# window (\d+) to (\d+) ps, ([0-9.]+) periods} $line -> begin end periods]} {
      puts "activity window $begin to $end ps, $periods core cycles"
    }
    continue
  }
  if {[llength $line] != 3} {
    puts "FAIL unparsed activity line: $line"
    exit 1
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $handle
if {![info exists periods]} {
  puts "FAIL $activity_file has no window line"
  exit 1
}

# Registers keep their RTL names up to the mapping suffix, so each one takes the activity of its
# RTL bit. A QN output is high while the bit is low.
set annotated 0
set missing {}
set registers [get_cells -filter "ref_name !~ fakeram*" [all_registers -cells]]
foreach cell $registers {
  set name [regsub {\$_.*$} [get_full_name $cell] ""]
  if {![dict exists $activity $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] toggles duty
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
    set_power_activity -pins $pin -activity $toggles -duty $pin_duty -clock core_clk
  }
  incr annotated
}

# SRAM pins under the instance names of the macro models
set macros [get_cells -filter "ref_name =~ fakeram*"]
set macro_pins 0
set macro_annotated 0
foreach pin [get_pins -of_objects $macros] {
  set pin_name [lindex [split [get_full_name $pin] /] end]
  if {$pin_name eq "clk" || [get_property $pin direction] ni {input output}} {
    continue
  }
  incr macro_pins
  set bit "[get_full_name [get_cells -of_objects $pin]].$pin_name"
  if {[dict exists $activity $bit]} {
    lassign [dict get $activity $bit] toggles duty
    set_power_activity -pins $pin -activity $toggles -duty $duty -clock core_clk
    incr macro_annotated
  }
}

# Input ports other than the clocks, which the constraints give.
set port_count 0
set port_annotated 0
foreach port [all_inputs -no_clocks] {
  incr port_count
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] toggles duty
    set_power_activity -input_ports $port -activity $toggles -duty $duty -clock core_clk
    incr port_annotated
  }
}

report_activity_annotation

set register_count [llength $registers]
set register_share [expr {100.0 * $annotated / $register_count}]
set macro_share [expr {$macro_pins ? 100.0 * $macro_annotated / $macro_pins : 0.0}]
set port_share [expr {100.0 * $port_annotated / $port_count}]
puts [format "annotated registers %d of %d (%.2f%%)" $annotated $register_count $register_share]
puts [format "annotated SRAM pins %d of %d (%.2f%%)" $macro_annotated $macro_pins $macro_share]
puts [format "annotated input ports %d of %d (%.2f%%)" $port_annotated $port_count $port_share]
foreach name [lrange $missing 0 19] {
  puts "unannotated register $name"
}

report_power -digits 3
report_power -instances $macros -digits 3

# totals in mW, for the summary line
proc group_power {json group field} {
  set pattern [string map [list GROUP $group FIELD $field] {"GROUP": \{[^\}]*"FIELD": ([-0-9.e+]+)}]
  if {![regexp $pattern $json -> value]} {
    puts "FAIL no $field power of $group in the power report"
    exit 1
  }
  return [expr {$value * 1000.0}]
}

set json_file [file join $::env(OUT_DIR) power_$corner.json]
report_power -format json -digits 4 > $json_file
set handle [open $json_file]
set json [read $handle]
close $handle

set total [group_power $json Total total]
set internal [group_power $json Total internal]
set switching [group_power $json Total switching]
set leakage [group_power $json Total leakage]
set macro_total [group_power $json Macro total]
puts [format "power %s: total %.1f mW, internal %.1f, switching %.1f, leakage %.2f, SRAM macros %.1f (%.1f%%)" \
  $corner $total $internal $switching $leakage $macro_total [expr {100.0 * $macro_total / $total}]]

if {$register_share < $minimum_share || $macro_share < $minimum_share || $port_share < $minimum_share} {
  puts [format "FAIL annotation below %s%% of registers, SRAM pins or input ports" $minimum_share]
  exit 1
}
puts "power $corner: pass"
