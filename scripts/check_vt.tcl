set results $::env(RESULTS)
set share_limit 25.0

source [file join [file dirname [info script]] load_kit.tcl]
read_kit_lefs
set def [lindex [lsort [glob -nocomplain $results/3_place.def $results/6_final.def]] end]
if {$def eq ""} {
  puts "FAIL no placed or routed DEF in $results"
  exit 1
}
read_def $def

# fill, decaps and taps carry no logic
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL no standard cells in $def"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s: %d standard cells, %d SLVT (%.2f%%, limit %.0f%%)" [file tail $def] $cells $slvt $share $share_limit]
if {$share > $share_limit} {
  puts "FAIL SLVT share over the limit"
  exit 1
}
puts "vt: pass"
