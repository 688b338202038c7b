set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# row segments {y height x_min x_max site orient}
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box dy] [$box xMin] [$box xMax] \
    [[$row getSite] getWidth] [$row getOrient]]
}

# sites already taken: taps, end caps and the registers that were held in global placement
set ::spare_taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set held [expr {[info exists ::edge_registers] && [lsearch -exact $::edge_registers $inst] >= 0}]
  if {[$master getType] eq "CORE_WELLTAP" || $held} {
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc spare_free {y from to} {
  if {![dict exists $::spare_taken $y]} {
    return 1
  }
  foreach span [dict get $::spare_taken $y] {
    if {$from < [lindex $span 1] && $to > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Put the cell on the free site nearest to (x, y) within the window around the cluster's point,
# and hold it there.
proc spare_place {inst segments x y half_width half_height} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e18
  foreach segment $segments {
    lassign $segment row_y height x_min x_max site orient
    set row_distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$row_distance > $half_height || $row_distance >= $best_distance} {
      continue
    }
    set left [expr {max($x_min, $x - $half_width)}]
    set right [expr {min($x_max, $x + $half_width)}]
    set slot [expr {$x_min + (($left - $x_min + $site - 1) / $site) * $site}]
    for {} {$slot + $width <= $right} {incr slot $site} {
      set distance [expr {$row_distance + abs($slot + $width / 2 - $x)}]
      if {$distance < $best_distance && [spare_free $row_y $slot [expr {$slot + $width}]]} {
        set best [list $slot $row_y $orient]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best slot row_y orient
  $inst setOrient $orient
  $inst setLocation $slot $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::spare_taken $row_y [list $slot [expr {$slot + $width}]]
  return 1
}

# grid points, spread evenly at no more than the pitch
set pitch [expr {double($::env(BAGUIO_SPARE_PITCH)) * $dbu}]
set reach [expr {double($::env(BAGUIO_SPARE_REACH)) * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set rows [expr {int(ceil([$core dy] / $pitch))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($rows)}]

# A point off the rows, such as one on a macro or its halo, moves to the nearest row segment
# of 3 um or more, at least half a cluster's width inside its ends where it is that long.
set cluster_width [expr {round(6.0 * $dbu)}]
set narrowest [expr {round(3.0 * $dbu)}]
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set best ""
    set best_distance 1e18
    foreach segment $::spare_rows {
      lassign $segment row_y height x_min x_max
      if {$x_max - $x_min < $narrowest} {
        continue
      }
      set inset [expr {min($cluster_width / 2, ($x_max - $x_min) / 2)}]
      set px [expr {min(max($x, $x_min + $inset), $x_max - $inset)}]
      set py [expr {$row_y + $height / 2}]
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $best_distance} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
    lappend clusters [list "c${column}_r$row" {*}$best $best_distance]
  }
}

# sample points of the standard-cell area, 2 um apart
set samples {}
set sample_step [expr {round(2.0 * $dbu)}]
foreach segment $::spare_rows {
  lassign $segment row_y height x_min x_max
  if {($row_y - [$core yMin]) % $sample_step >= $height} {
    continue
  }
  for {set x $x_min} {$x <= $x_max} {incr x $sample_step} {
    lappend samples [list $x [expr {$row_y + $height / 2}]]
  }
}

proc spare_reach {samples clusters} {
  set farthest 0.0
  foreach sample $samples {
    lassign $sample sx sy
    set nearest 1e18
    foreach cluster $clusters {
      set nearest [expr {min($nearest, hypot([lindex $cluster 1] - $sx, [lindex $cluster 2] - $sy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

# A moved cluster is dropped where the others still reach every sample point within the reach,
# the farthest moved first. Only the sample points that it could serve are measured again.
set moved {}
foreach cluster $clusters {
  if {[lindex $cluster 3] > $narrowest} {
    lappend moved $cluster
  }
}
set moved [lsort -real -decreasing -index 3 $moved]
set dropped 0
foreach candidate $moved {
  lassign $candidate name cx cy
  set near {}
  foreach sample $samples {
    if {hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy) <= $reach + $pitch} {
      lappend near $sample
    }
  }
  set others [lsearch -all -inline -not -exact -index 0 $clusters $name]
  if {[spare_reach $near $others] <= $reach} {
    set clusters $others
    incr dropped
  }
}

# cluster contents
set suffix $::env(BAGUIO_SPARE_SUFFIX)
set contents $::env(BAGUIO_SPARE_CELLS)
set tie_fanout $::env(BAGUIO_SPARE_TIE_FANOUT)
set tie_low [$db findMaster TIELOx1_$suffix]
set tie_high [$db findMaster TIEHIx1_$suffix]
set half_width [expr {round(4.0 * $dbu)}]
set half_height [expr {round(3.0 * $dbu)}]

set counts {}
foreach cluster $clusters {
  lassign $cluster name cx cy
  set gates {}
  dict for {cell count} $contents {
    set master [$db findMaster ${cell}_$suffix]
    if {$master eq "NULL"} {
      utl::error FLW 60 "no master ${cell}_$suffix for the spare cells"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "spare_${name}_[string tolower $cell]_$index"]
      lappend gates $inst
      dict incr counts $cell
    }
  }

  # NAND2 inputs go high and all others low, flops' clocks too, so that each cluster offers a
  # live tie of either value to the change that takes it.
  set low_pins {}
  set high_pins {}
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match NAND2* [[$inst getMaster] getName]]} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set ties {}
  foreach {pins master label pin} [list $low_pins $tie_low low L $high_pins $tie_high high H] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set index [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block $master "spare_${name}_tie${label}_$index"]
      set net [odb::dbNet_create $block "spare_${name}_${label}_$index"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
      dict incr counts [string map [list _$suffix {}] [$master getName]]
    }
  }

  set segments {}
  foreach segment $::spare_rows {
    if {abs([lindex $segment 0] - $cy) <= 2 * $half_height} {
      lappend segments $segment
    }
  }

  # Gates and ties keep dont_touch against removal and sizing. Flops go without it, because the
  # clock tree builder stops at a dont_touch flop.
  foreach inst [concat $ties $gates] {
    if {![spare_place $inst $segments $cx $cy $half_width $half_height]} {
      utl::error FLW 61 "no free site for [$inst getName] near [expr {$cx / $dbu}] [expr {$cy / $dbu}]"
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

global_connect

set total 0
set summary {}
dict for {cell count} $counts {
  incr total $count
  lappend summary "$count $cell"
}
puts [format "spare cells: %d in %d clusters on a %d x %d grid of %.1f x %.1f um, %d moved off macros, %d dropped" \
  $total [llength $clusters] $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
  [llength $moved] $dropped]
puts "spare cells by kind: [join $summary {, }]"
set farthest [spare_reach $samples $clusters]
puts [format "spare cells: every row point within %.1f um of a cluster" [expr {$farthest / $dbu}]]
if {$farthest > $reach} {
  utl::warn FLW 62 [format "a row point lies %.1f um from the nearest spare cluster" [expr {$farthest / $dbu}]]
}
