set block [ord::get_db_block]

# occupied sites by row, taps first
set ::row_segments {}
foreach row [$block getRows] {
  dict lappend ::row_segments [[$row getBBox] yMin] $row
}
set ::occupied {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {y from to} {
  if {![dict exists $::occupied $y]} {
    return 1
  }
  foreach span [dict get $::occupied $y] {
    lassign $span left right
    if {$from < $right && $to > $left} {
      return 0
    }
  }
  return 1
}

# Put the register in the row that holds y, on the first free site from x towards the
# given side (1 east, -1 west), or else towards the other side, and hold it there.
proc place_near {inst x y direction} {
  if {![place_towards $inst $x $y $direction]} {
    if {![place_towards $inst $x $y [expr {-$direction}]]} {
      utl::error FLW 41 "no free site near x [expr {$x / 1000.0}] y [expr {$y / 1000.0}] for [$inst getName]"
    }
  }
}

proc place_towards {inst x y direction} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  foreach row_y [dict keys $::row_segments] {
    if {$y >= $row_y && $y < $row_y + $height} {
      set best $row_y
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no row at y [expr {$y / 1000.0}] for [$inst getName]"
  }
  foreach row [dict get $::row_segments $best] {
    set box [$row getBBox]
    if {$x < [$box xMin] - $width || $x > [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set slot [expr {$origin + (($x - $origin) / $site) * $site}]
    while {$slot >= [$box xMin] && $slot + $width <= [$box xMax]} {
      if {[free_at $best $slot [expr {$slot + $width}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $slot $best
        $inst setPlacementStatus FIRM
        dict lappend ::occupied $best [list $slot [expr {$slot + $width}]]
        return 1
      }
      incr slot [expr {$direction * $site}]
    }
  }
  return 0
}

# Each register takes the row of its own pin, so that the port stubs stay short and the crossing
# runs straight along the pin band. The line's middle stage starts at the core centre in x. The
# chain's starts a fifteenth of the width east of it, short of the next macro column, because its
# last stage also takes the multiplexer for the own words.
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set chain_centre [expr {$centre + ([$core xMax] - [$core xMin]) / 15}]
set stages {
  tap_        {west   line_in_}
  chain_west_ {west   chain_in_}
  line_mid_   {middle line_in_}
  chain_mid_  {chain_middle chain_in_}
  line_out_   {east   line_out_}
  chain_out_  {east   chain_out_}
}

set ::edge_registers {}
set counts {west 0 middle 0 east 0}
foreach inst [$block getInsts] {
  if {![regexp {^u_line_pipe[./]((?:tap|chain_west|line_mid|chain_mid|line_out|chain_out)_)(\w+)(\\?\[\d+\\?\])?} \
      [$inst getName] -> prefix field bit]} {
    continue
  }
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }

  lassign [dict get $stages $prefix] stage port_prefix
  set port_name $port_prefix$field[string map {\\ {}} $bit]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 42 "no port $port_name for [$inst getName]"
  }
  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  switch $stage {
    west { place_near $inst [$core xMin] $y 1 }
    middle { place_near $inst $centre $y 1 }
    chain_middle { place_near $inst $chain_centre $y 1 }
    east { place_near $inst [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $y -1 }
  }
  lappend ::edge_registers $inst
  dict incr counts [string map {chain_middle middle} $stage]
}

puts "line pipe registers held: [dict get $counts west] west, [dict get $counts middle] middle, [dict get $counts east] east"
if {[dict get $counts west] != 181 || [dict get $counts middle] != 181 || [dict get $counts east] != 181} {
  utl::error FLW 43 "expected 181 west, 181 middle and 181 east line pipe registers"
}

# The pre-decoder's transfer FIFO drives the write data of all four reorder-buffer banks, whose
# pins face the channel between them, and is loaded from one landing register beside the
# pre-decoder's stores. Its entries start in that channel, spread along it by bit and across it by
# entry, so that the crossing of the core falls on the landing register's path, which has a cycle
# of its own. They are released after global placement with the line pipe registers.
set rob_left {}
set rob_right {}
set rob_low {}
set rob_high {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_rob.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend rob_low [$box yMin]
  lappend rob_high [$box yMax]
  # the pins lie on the west edge of an unmirrored bank and on the east edge of a mirrored one
  if {[$inst getOrient] eq "MY"} {
    lappend rob_left [$box xMax]
  } else {
    lappend rob_right [$box xMin]
  }
}
if {[llength $rob_left] != 2 || [llength $rob_right] != 2} {
  utl::error FLW 44 "expected two mirrored and two unmirrored reorder-buffer banks"
}
set channel_left [tcl::mathfunc::max {*}$rob_left]
set channel_right [tcl::mathfunc::min {*}$rob_right]
set channel_low [tcl::mathfunc::min {*}$rob_low]
set channel_high [tcl::mathfunc::max {*}$rob_high]

set fifo_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_bf_decoder[./]fifo\\?\[(\d)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> entry bit]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set x [expr {$channel_left + ($entry + 1) * ($channel_right - $channel_left) / 5}]
  set y [expr {$channel_low + int(($bit + 0.5) * ($channel_high - $channel_low) / 128)}]
  place_near $inst $x $y 1
  lappend ::edge_registers $inst
  incr fifo_count
}
puts "transfer FIFO registers held: $fifo_count, channel x [expr {$channel_left / 1000.0}] to [expr {$channel_right / 1000.0}] um"
if {$fifo_count != 512} {
  utl::error FLW 45 "expected 512 transfer FIFO registers, found $fifo_count"
}

# The store pin behind a net, through buffers, inverters and the store wrapper's read register.
proc store_driver {net} {
  set registers 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return $driver
    }
    if {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      set input [$cell findITerm A]
    } elseif {$registers == 0 && [$cell findITerm CLK] ne "NULL"} {
      set input [$cell findITerm D]
      incr registers
    } else {
      return ""
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The landing register of the transfer takes the hard-decision store's registered read word and
# loads the FIFO in the reorder buffer's channel, across most of the core's width. Each bit starts
# half way between its store pin and its FIFO entries, so that the read register's path and the
# FIFO load share the crossing: at placement the first had 338 ps and more to spare (run r37),
# while the load missed by 68 ps with the register beside the store. They are released with the
# others.
set landed_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_bf_decoder[./]landed_word\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    continue
  }
  set d_pin [$inst findITerm D]
  if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
    continue
  }
  set store_pin [store_driver [$d_pin getNet]]
  if {$store_pin eq ""} {
    utl::error FLW 51 "no store pin behind [$inst getName]"
  }
  set pin_box [$store_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set fifo_y [expr {$channel_low + int(($bit + 0.5) * ($channel_high - $channel_low) / 128)}]
  place_near $inst [expr {($pin_x + $channel_left) / 2}] [expr {($pin_y + $fifo_y) / 2}] 1
  lappend ::edge_registers $inst
  incr landed_count
}
puts "transfer landing registers held: $landed_count"
if {$landed_count != 128} {
  utl::error FLW 52 "expected 128 transfer landing registers, found $landed_count"
}

# The slot manager serves capture's start decision at the west edge, the pre-decoder, the engine's
# loader and the reorder buffer and chain insertion in the east. Left free, it was placed beside
# the reorder buffer (runs r37 to r41) or in the north-east (r38), and its free-slot flag then
# crossed the core to capture. Its registers start in a block half way from the core's west edge
# to the reorder buffer's channel, at 40% of the core's height, where the loader lies, eight to a
# row in name order. They are released with the others.
set slot_x [expr {([$core xMin] + $channel_left) / 2}]
set slot_y [expr {[$core yMin] + int(0.4 * ([$core yMax] - [$core yMin]))}]
set slot_registers {}
foreach inst [$block getInsts] {
  if {[string match u_slot_manager.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend slot_registers $inst
  }
}
set slot_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                        $slot_registers]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach inst $slot_registers {
  set x [expr {$slot_x + ($index % 8) * 1512}]
  set y [expr {$slot_y + ($index / 8) * $row_height}]
  place_near $inst $x $y 1
  lappend ::edge_registers $inst
  incr index
}
puts "slot manager registers held: $index at x [expr {$slot_x / 1000.0}] y [expr {$slot_y / 1000.0}] um"
if {$index < 300} {
  utl::error FLW 53 "expected at least 300 slot manager registers, found $index"
}

# The pre-decoder's syndrome registers start beside its two stores, in the free width from the west
# store's pins to the posterior column east of them, since the stores' words enter and leave the
# pre-decoder a column at a time. Left free, the pre-decoder was placed across the posterior column
# from its stores, and global routing overflowed on M6 over that column. They are released after
# global placement with the others.
set margin 3000
set stores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_bf_decoder.* [$inst getName]]} {
    lappend stores [$inst getBBox]
  }
}
if {[llength $stores] != 2} {
  utl::error FLW 48 "expected the pre-decoder's two stores"
}
set stores [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $stores]
lassign $stores west_store east_store
set syndrome_low [expr {min([$west_store yMin], [$east_store yMin]) + $margin}]
set syndrome_high [expr {max([$west_store yMax], [$east_store yMax]) - $margin}]
set column_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ms_engine.u_post* [$inst getName]]} {
    set box [$inst getBBox]
    if {[$box yMin] < $syndrome_high && [$box xMin] > [$east_store xMax]} {
      if {$column_left eq "" || [$box xMin] < $column_left} {
        set column_left [$box xMin]
      }
    }
  }
}
if {$column_left eq ""} {
  utl::error FLW 50 "no posterior macro east of the pre-decoder's stores"
}
set spans [list [list [expr {[$west_store xMax] + $margin}] [expr {[$east_store xMin] - $margin}]] \
               [list [expr {[$east_store xMax] + $margin}] [expr {$column_left - $margin}]]]
set free_width 0
foreach span $spans {
  set free_width [expr {$free_width + [lindex $span 1] - [lindex $span 0]}]
}

# Four bits share each of 32 places across the free width, and stack with the 21 rows in 84 places
# up the height, so that no two registers start on the same site.
proc syndrome_x {bit spans free_width} {
  set offset [expr {($bit / 4 + 0.5) * $free_width / 32}]
  foreach span $spans {
    lassign $span left right
    if {$offset < $right - $left} {
      return [expr {int($left + $offset)}]
    }
    set offset [expr {$offset - ($right - $left)}]
  }
  return [expr {int([lindex $spans end 1]) - 1}]
}

set syndrome_count 0
foreach inst [$block getInsts] {
  if {![regexp {^u_bf_decoder[./]syndrome\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> row bit]} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set x [syndrome_x $bit $spans $free_width]
  set y [expr {$syndrome_low + int(($row * 4 + $bit % 4 + 0.5) * ($syndrome_high - $syndrome_low) / 84)}]
  place_near $inst $x $y 1
  lappend ::edge_registers $inst
  incr syndrome_count
}
puts "syndrome registers held: $syndrome_count over [expr {$free_width / 1000.0}] um of free width"
if {$syndrome_count != 2688} {
  utl::error FLW 49 "expected 2688 syndrome registers, found $syndrome_count"
}

