set block [ord::get_db_block]

# Trunk buffers of the tree, those that drive other clock buffers or clock gates, become the
# largest buffer. The builder sized them for their load alone, and the trees behind the engine's
# nested clock gates came out with x8 buffers driving 90 um spans, the latest branches of the
# block (383.6 ps at SS in r55 against 380).
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunks 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getMaster] eq $trunk_master} {
    continue
  }
  set drives_tree 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {![$load isOutputSignal] && ([string match clkbuf_* [[$load getInst] getName]] || [string match ICG* [$master getName]])} {
      set drives_tree 1
      break
    }
  }
  if {$drives_tree} {
    $inst swapMaster $trunk_master
    incr trunks
  }
}
puts "clock trunk buffers made BUFx16f: $trunks"

# Register leaves are then brought within a window of the latest register (flow/clock_trim.tcl).
set_propagated_clock [all_clocks]
source [file join $::env(BAGUIO_FLOW) clock_trim.tcl]

# Follow a net back through buffers to its port. A clock gate ends the search, so no gated net
# is ever picked for an SRAM.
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

# Each SRAM clock pin gets a clock buffer of its own, fed from the net above the leaf buffer
# nearest to the pin and placed beside that leaf buffer. flow/sram_clock.tcl later moves the feed
# to where the SRAM's own paths want its clock. The fakeram views need 50 ps of hold on
# every input, so an SRAM must not be clocked later than the registers that launch into it. Hung
# straight on a leaf net with its long wire added, it came up to 80 ps after them, and its load
# delayed the registers on that net as well.
set feeds {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf_net [[$inst findITerm CLK] getNet]
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set input [$buffer findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && ![dict exists $feeds [$buffer getName]]} {
      lassign [$buffer getLocation] x y
      dict set feeds [$buffer getName] [list [$input getNet] $x $y]
    }
  }
}

# Distance counts from the clk pin itself, which sits at the top of the macro's pin edge.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  dict for {name feed} $feeds {
    lassign $feed net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance && [clock_root $net] eq $root} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 30 "no clock buffer near [[$iterm getInst] getName]"
  }

  lassign $best feed_net x y
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  incr index
}

# Cells made here get no supply connection of their own, unlike those of the tree builder.
global_connect

# Port budgets count from the mean arrival, which the SDC takes from the built tree.
set ::clock_tree_built 1
read_sdc $::env(BAGUIO_SDC)
estimate_parasitics -placement
source [file join $::env(BAGUIO_FLOW) scan_order.tcl]
estimate_parasitics -placement
# Setup is repaired first, so that each SRAM's clock is chosen from repaired paths; hold repair
# follows once the SRAM clocks are set.
repair_timing_helper -setup
source [file join $::env(BAGUIO_FLOW) sram_clock.tcl]

# Hold repair here may use the kit's hold delay cells, which the platform bars with the other
# weak cells. One of them gives a short path the delay of about three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
detailed_placement
