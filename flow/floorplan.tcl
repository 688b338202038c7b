set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# area as placed after the scan swap
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin ne "NULL"} {
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect [expr {round(10.0 / $::env(CORE_ASPECT_RATIO)) / 10.0}]
set margin $::env(CORE_MARGIN)
set period $::env(BAGUIO_M7_PERIOD)
set halo $::env(BAGUIO_MACRO_HALO)
set row_height 0.27

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set area_width [expr {sqrt($core_area * $aspect) + 2 * $margin}]

# Three posterior macros are stacked in one column, so the core can be no lower than that.
set stack_height [expr {3 * 84.0 + 4 * $halo}]
set stack_width [expr {($stack_height + 2 * $margin) * $aspect}]

set die_width [snap_up [expr {max($area_width, $stack_width)}] $period]

# The outline stays that of the RTL freeze, whatever the cells that later RTL adds.
if {[info exists ::env(BAGUIO_M7_PERIODS)]} {
  set die_width [expr {$::env(BAGUIO_M7_PERIODS) * $period}]
}
set core_height [snap_down [expr {$die_width / $aspect - 2 * $margin}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, %d M7 periods, %.1f%% utilization" \
  $cell_area $macro_area $die_width $die_height [expr {round($die_width / $period)}] \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * $core_height)}]]

# macros
proc find_sram {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "${pattern}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 1 "no SRAM macro matches $pattern"
}

# Macros go on the M4 track grid in y, so that their left-edge pins line up with the tracks.
proc place_sram {pattern x y orient} {
  set inst [find_sram $pattern]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap_down $x 0.048] * $dbu)}] [expr {round([snap_down $y 0.048] * $dbu)}]
  $inst setPlacementStatus FIRM
}

# the rows end on whole sites, a little inside the requested core
set core [$block getCoreArea]
set left [um [$core xMin]]
set right [um [$core xMax]]
set bottom [um [$core yMin]]
set top [um [$core yMax]]

set llr_width 20.33
set llr_height 166.6
set sram_width 16.72
set sram_height 84.0
set llr_channel 20.0
set sram_channel 24.0
set back_gap [expr {2 * $halo}]
set pin_gap 8.0

# LLR store: two facing pairs in the north-west
set llr_y [expr {$top - $llr_height}]
set x $left
place_sram {u_llr_store[./]u_bank0} $x $llr_y MY
set x [expr {$x + $llr_width + $llr_channel}]
place_sram {u_llr_store[./]u_bank1} $x $llr_y MY
set x [expr {$x + $llr_width + $pin_gap}]
place_sram {u_llr_store[./]u_bank2} $x $llr_y MY
set x [expr {$x + $llr_width + $llr_channel}]
place_sram {u_llr_store[./]u_bank3} $x $llr_y R0
set llr_east [expr {$x + $llr_width}]

# hard decisions and weak flags: a facing pair in the south-west, clear of the west pin band
set x [expr {$left + 30.0}]
place_sram {u_bf_decoder[./]u_hd_store} $x $bottom R0
set x [expr {$x + $sram_width + 28.0}]
place_sram {u_bf_decoder[./]u_weak_store} $x $bottom R0

# posteriors: a column on each side of the lanes, pins facing inward
set stack_pitch [expr {($top - $bottom - $sram_height) / 2.0}]
set post_west [expr {$llr_east + $back_gap}]

# reorder buffer in the north-east and messages beside the engine, laid out from the east edge
set rob_east [expr {$right - $sram_width}]
set rob_west [expr {$rob_east - $sram_channel - $sram_width}]
set msg_east [expr {$rob_west - $back_gap - $sram_width}]
set msg_west [expr {$msg_east - $sram_channel - $sram_width}]
set post_east [expr {$msg_west - $back_gap - $sram_width}]

set lane_channel [expr {$post_east - $post_west - $sram_width}]
if {$lane_channel < 30.0} {
  utl::error FLW 2 [format "lane channel of %.1f um is too narrow" $lane_channel]
}

# The east column keeps its lower pair together, so that its whole free height makes one gap,
# level with the top of the message store's west column. Lanes placed beside the message store
# cross to the lane channel there. With three even gaps, 663 of the first global route's 707
# overflowing tracks (r60) lay at this column's pin edge.
set east_stack [list $bottom [expr {$bottom + $sram_height + $back_gap}] [expr {$top - $sram_height}]]
foreach index {0 1 2} {
  set y [expr {$bottom + $index * $stack_pitch}]
  place_sram "u_ms_engine\[./\].*u_post$index" $post_west $y MY
  place_sram "u_ms_engine\[./\].*u_post[expr {$index + 3}]" $post_east [lindex $east_stack $index] R0
}

set upper [expr {$bottom + $sram_height + $back_gap}]
place_sram {u_ms_engine[./].*u_msg0} $msg_west $bottom MY
place_sram {u_ms_engine[./].*u_msg1} $msg_west $upper MY
place_sram {u_ms_engine[./].*u_msg2} $msg_east $bottom R0
place_sram {u_ms_engine[./].*u_msg3} $msg_east $upper R0

set rob_top [expr {$top - $sram_height}]
set rob_lower [expr {$rob_top - $back_gap - $sram_height}]
place_sram {u_rob[./]u_bank0} $rob_west $rob_top MY
place_sram {u_rob[./]u_bank1} $rob_west $rob_lower MY
place_sram {u_rob[./]u_bank2} $rob_east $rob_top R0
place_sram {u_rob[./]u_bank3} $rob_east $rob_lower R0

puts [format "macros: LLR pairs end at %.1f, lane channel %.1f um, reorder buffer from %.1f" \
  $llr_east $lane_channel $rob_west]

source [file join $::env(BAGUIO_FLOW) pins.tcl]
