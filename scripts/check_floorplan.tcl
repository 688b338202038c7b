# usage: CHECK_DEF=placed.def openroad -exit scripts/check_floorplan.tcl
set repo [file dirname [file dirname [file normalize [info script]]]]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_2048x39.lef
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

# flow settings, read from the config
set settings {}
set config [open $repo/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

set halo [dict get $settings BAGUIO_MACRO_HALO]
set period [dict get $settings BAGUIO_M7_PERIOD]

# outline and utilization
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
result aspect_ratio [expr {abs($aspect - 1.3) <= 0.01}] [format "%.3f (%.3f x %.3f um)" $aspect $die_width $die_height]

set periods [expr {$die_width / $period}]
result die_width_periods [expr {abs($periods - round($periods)) < 1e-6}] [format "%.4f periods of %s um" $periods $period]

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {$utilization >= 55.0 && $utilization <= 70.0}] [format "%.1f%% (55 to 70)" $utilization]

# macros: inside the core, apart, halos clear, pins facing their logic
result macro_count [expr {[llength $macros] == 20}] "[llength $macros] of 20"
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside} {
    result macro_inside 0 $name
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      result macro_overlap 0 "$name and $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # Logic side: mean x of the cells on the macro's own data nets. Clock, address and enables
  # are shared between banks and are left out.
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 3} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock]} {
        set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        incr count
      }
    }
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set orient [$macro getOrient]
  if {$count == 0} {
    result macro_orientation 0 "$name has no logic"
  } else {
    set logic_x [expr {$sum / $count}]
    # fakeram pins are on the left edge in R0, so MY puts them on the right
    set facing [expr {($orient eq "R0" && $logic_x < $center) || ($orient eq "MY" && $logic_x > $center)}]
    if {!$facing} {
      result macro_orientation 0 [format "%s %s, logic at x %.1f, macro centre %.1f" $name $orient [um $logic_x] [um $center]]
    }
  }
}
result macros_placed [expr {$failures == 0}] "inside the core, apart, pins facing their logic"

set halo_dbu [expr {round($halo * $dbu)}]
set intruders 0
foreach cell $cells {
  set box [$cell getBBox]
  foreach {name macro_box} $boxes {
    lassign $macro_box x0 y0 x1 y1
    if {[$box xMin] < $x1 + $halo_dbu && $x0 - $halo_dbu < [$box xMax] && [$box yMin] < $y1 + $halo_dbu && $y0 - $halo_dbu < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies in the halo of $name"
      }
    }
  }
}
result macro_halos [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# pins: sides and layers
proc pin_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set side_errors {}
set partner_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [pin_shape $bterm]
  if {$shape eq ""} {
    lappend side_errors "$name unplaced"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if {[regexp {^(line|chain)_in_} $name]} {
    set ok [expr {$x0 == [$die xMin] && $layer in {M4 M6}}]
  } elseif {[regexp {^(line|chain)_out_} $name]} {
    set ok [expr {$x1 == [$die xMax] && $layer in {M4 M6}}]
    set partner [$block findBTerm [string map {_out_ _in_} $name]]
    lassign [pin_shape $partner] partner_layer px0 py0 px1 py1
    if {$partner_layer ne $layer || $py0 != $y0 || $py1 != $y1} {
      lappend partner_errors "$name ($layer, $y0) against ($partner_layer, $py0)"
    }
  } elseif {[regexp {^(core_clk|fabric_clk|core_rst_n|fabric_rst_n)$} $name]} {
    set ok [expr {$y0 == [$die yMin] && $layer in {M5 M7}}]
  } else {
    set ok [expr {$y0 == [$die yMin] && $layer eq "M5"}]
  }
  if {!$ok} {
    lappend side_errors "$name on $layer at ([um $x0], [um $y0])"
  }
}
result pin_sides [expr {[llength $side_errors] == 0}] "[llength $side_errors] misplaced [lrange $side_errors 0 4]"
result pin_partners [expr {[llength $partner_errors] == 0}] "[llength $partner_errors] east pins off their west partner [lrange $partner_errors 0 4]"

# line pipe registers: west edge, core centre (the chain's a fifteenth of the width east of it) and
# east edge, each near the height of its pin
set stage_targets {
  tap_        {west   line_in_}
  chain_west_ {west   chain_in_}
  line_mid_   {middle line_in_}
  chain_mid_  {chain_middle chain_in_}
  line_out_   {east   line_out_}
  chain_out_  {east   chain_out_}
}
set target_x [dict create \
  west [um [$core xMin]] \
  middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}] \
  chain_middle [expr {(17.0 * [um [$core xMax]] + 13.0 * [um [$core xMin]]) / 30.0}] \
  east [um [$core xMax]]]
set pipe_count 0
set pipe_errors {}
set worst_x 0.0
set worst_y 0.0
foreach inst $cells {
  if {![regexp {^u_line_pipe[./]((?:tap|chain_west|line_mid|chain_mid|line_out|chain_out)_)(\w+)(\\?\[\d+\\?\])?} \
      [$inst getName] -> prefix field bit] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  incr pipe_count
  lassign [dict get $stage_targets $prefix] stage port_prefix
  set port [$block findBTerm $port_prefix$field[string map {\\ {}} $bit]]
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set off_x [expr {abs($x - [dict get $target_x $stage])}]
  set off_y 1e9
  if {$port ne "NULL"} {
    lassign [pin_shape $port] layer px0 py0 px1 py1
    set off_y [expr {abs($y - ([um $py0] + [um $py1]) / 2.0)}]
  }
  set worst_x [expr {max($worst_x, $off_x)}]
  set worst_y [expr {max($worst_y, $off_y)}]
  if {$off_x > 10.0 || $off_y > 5.0} {
    lappend pipe_errors [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
  }
}
result edge_registers [expr {$pipe_count == 543 && [llength $pipe_errors] == 0}] \
  [format "%d of 543, worst %.1f um from the target x and %.1f um from the pin y %s" \
    $pipe_count $worst_x $worst_y [lrange $pipe_errors 0 3]]

# M7 tracks left to the row: reserved tracks over all tracks, from the blockages
set m7 [[ord::get_db_tech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set reserved 0
foreach track $tracks {
  foreach span $spans {
    if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {[llength $tracks] ? double($reserved) / [llength $tracks] : 0.0}]
result m7_reserved [expr {3 * $reserved >= [llength $tracks] && [llength $tracks] > 0}] \
  [format "%d of %d tracks (%.1f%%) in %d blockages" $reserved [llength $tracks] [expr {100 * $share}] [llength $spans]]

# supply straps on M7 stay out of the reservation
set strap_hits 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      foreach span $spans {
        if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
          incr strap_hits
        }
      }
    }
  }
}
result m7_straps [expr {$strap_hits == 0}] "$strap_hits M7 supply shapes in reserved stripes"

# routing layers in the flow settings
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
result routing_layers [expr {[regexp {^M[1-7]$} $min_layer] && $max_layer eq "M7"}] "$min_layer to $max_layer"

# scan chains: scan_in[i] through buffers and flops to scan_out[i]
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set stitched {}
set chain_errors {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $chain forks or stops after $length flops ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $stitched [$object getName]]} {
      lappend chain_errors "chain $chain meets [$object getName] again"
      break
    }
    dict set stitched [$object getName] $chain
    if {[regexp {u_core_reset_sync|sync.*stage1} [$object getName]]} {
      lappend chain_errors "chain $chain passes synchronizer [$object getName]"
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_errors "chain $chain ends at '$end'"
  }
  lappend lengths $length
}
set unstitched 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
    incr unstitched
  }
}
result scan_chains [expr {[llength $chain_errors] == 0}] "lengths $lengths [lrange $chain_errors 0 3]"
result scan_coverage [expr {$unstitched == 0 && [dict size $stitched] > 0}] "[dict size $stitched] scan flops stitched, $unstitched left over"

# spare cells: every cluster whole and tied, no spare on a chain, every row point within reach
set spare_kinds {}
foreach {kind count} [dict get $settings BAGUIO_SPARE_CELLS] {
  dict set spare_kinds [string tolower $kind] $count
}
set reach [dict get $settings BAGUIO_SPARE_REACH]
set spare_clusters {}
set spare_errors {}
set spare_count 0
foreach inst $cells {
  if {![regexp {^spare_(c\d+_r\d+)_(\w+?)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  incr spare_count
  dict lappend spare_clusters $cluster $inst
  if {[dict exists $stitched [$inst getName]]} {
    lappend spare_errors "[$inst getName] is on a scan chain"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      if {[$iterm isInputSignal]} {
        lappend spare_errors "[$inst getName]/[[$iterm getMTerm] getName] is open"
      }
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied [expr {[string match spare_* [$net getName]] && [llength [$net getBTerms]] == 0}]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && ![regexp {^spare_.*_tie(low|high)_\d+$} [[$other getInst] getName]]} {
          set tied 0
        }
      }
      if {!$tied} {
        lappend spare_errors "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
    } elseif {![string match tie* $kind] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend spare_errors "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
set centres {}
dict for {cluster members} $spare_clusters {
  set found {}
  set xs {}
  set ys {}
  foreach inst $members {
    regexp {^spare_c\d+_r\d+_(\w+?)_\d+$} [$inst getName] -> kind
    dict incr found $kind
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  dict for {kind count} $spare_kinds {
    if {![dict exists $found $kind] || [dict get $found $kind] != $count} {
      lappend spare_errors "cluster $cluster holds [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}] $kind of $count"
    }
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
result spare_cells [expr {[dict size $spare_clusters] > 0 && [llength $spare_errors] == 0}] \
  "$spare_count in [dict size $spare_clusters] clusters [lrange $spare_errors 0 3]"

# row points 2 um apart, as the flow samples them
set step [expr {round(2.0 * $dbu)}]
set farthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) % $step >= [$box dy]} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set nearest 1e18
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
}
result spare_reach [expr {[llength $centres] > 0 && [um $farthest] <= $reach}] \
  [format "every row point within %.1f um of a spare cluster (%s allowed)" [um $farthest] $reach]

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
