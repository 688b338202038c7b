set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# The band lies below the LLR store and the reorder buffer, where the edge registers can sit.
set band_top 1e9
foreach inst [$block getInsts] {
  if {[regexp {(u_llr_store|u_rob)[./]u_bank\d[./]u_macro$} [$inst getName]]} {
    set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}

# line and chain: west inputs, east outputs at the same height and layer
set west_ports {}
foreach pattern {line_in_data line_in_valid line_in_start chain_in_data chain_in_valid chain_in_start chain_in_uncorr} {
  foreach port [lsort -dictionary [get_ports -quiet ${pattern}*]] {
    lappend west_ports [get_name $port]
  }
}

set band_pitch 0.24
set band_height [expr {[llength $west_ports] * $band_pitch}]
set band_bottom [expr {$core_bottom + ($band_top - $core_bottom - $band_height) / 2.0}]

set index 0
foreach west $west_ports {
  set east [string map {_in_ _out_} $west]
  set y [expr {$band_bottom + $index * $band_pitch}]

  # alternate layers so that neighbours on one layer are two band pitches apart
  if {$index % 2 == 0} {
    set layer M4
    set y [on_track $y 0.012 0.048]
    set size {0.192 0.024}
  } else {
    set layer M6
    set y [on_track $y 0.016 0.064]
    set size {0.256 0.032}
  }
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $die_width $y] -pin_size $size -force_to_die_boundary
  incr index
}

# south edge on M5, spread over one channel each
proc place_south {ports from to} {
  set step [expr {($to - $from) / double([llength $ports] + 1)}]
  set x $from
  foreach port $ports {
    set x [expr {$x + $step}]
    place_pin -pin_name $port -layer M5 -location [list [on_track $x 0.012 0.048] 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

proc macro_edge {pattern side} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "${pattern}\[./\]u_macro\$" [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [expr {double([$box $side]) / $dbu}]
    }
  }
}

# core clock, reset and scan between the posterior columns, under the lanes
set lane_west [expr {[macro_edge {u_post0} xMax] + 2.0}]
set lane_east [expr {[macro_edge {u_post3} xMin] - 2.0}]
set lane_ports {}
for {set i 0} {$i < 16} {incr i} {
  lappend lane_ports scan_in[$i]
}
lappend lane_ports test_mode core_rst_n core_clk scan_en
for {set i 0} {$i < 16} {incr i} {
  lappend lane_ports scan_out[$i]
}
place_south $lane_ports $lane_west $lane_east

# fabric clock, reset and AHB in the south-east, under the chain insertion
set ahb_west [expr {[macro_edge {u_msg2} xMax] + 2.0}]
set ahb_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set ahb_ports {}
foreach pattern {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr*} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    lappend ahb_ports [get_name $port]
  }
}
foreach port [lsort -dictionary [get_ports ahb_hwdata*]] {
  lappend ahb_ports [get_name $port]
}
lappend ahb_ports fabric_rst_n fabric_clk
foreach port [lsort -dictionary [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]] {
  lappend ahb_ports [get_name $port]
}
place_south $ahb_ports $ahb_west $ahb_east
