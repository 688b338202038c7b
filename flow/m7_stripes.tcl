set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]

set period [expr {round($::env(BAGUIO_M7_PERIOD) * $dbu)}]
set reserved [expr {round($::env(BAGUIO_M7_RESERVED) * $dbu)}]
set x_min [$die xMin]
set x_max [$die xMax]

# One stripe starts at the west edge of every period, and one more ends at the east edge,
# so the reserved share stays at a third or above for any die width.
set stripes {}
for {set x $x_min} {$x < $x_max} {incr x $period} {
  lappend stripes $x [expr {min($x + $reserved, $x_max)}]
}
lappend stripes [expr {$x_max - $reserved}] $x_max

foreach {from to} $stripes {
  set obstruction [odb::dbObstruction_create $block $layer $from [$die yMin] $to [$die yMax]]
}

puts "M7 reservation: [expr {[llength $stripes] / 2}] stripes of [expr {double($reserved) / $dbu}] um"
