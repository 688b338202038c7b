set block [ord::get_db_block]

# Each SRAM clock pin hangs on the leaf net of the nearest register of the same clock.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [[[$iterm getInst] getBBox] xMin] pin_x
  set pin_y [[[$iterm getInst] getBBox] yMin]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [clock_root $net] eq $root} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "no register leaf for [[$iterm getInst] getName]"
  }
  $iterm connect $best
}

# Port budgets count from the mean arrival, which the SDC takes from the built tree.
set ::clock_tree_built 1
read_sdc $::env(BAGUIO_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
