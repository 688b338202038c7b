set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(BAGUIO_MACRO_HALO) * $dbu)}]

proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {/ .} [$inst getName]] eq "$name.u_macro"} {
      return $inst
    }
  }
  utl::error FLW 50 "no macro $name"
}

# cells on a macro's own data pins, leaving out the shared address, enables and clock
proc data_cells {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 3} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
  }
  return [lsort -unique $cells]
}

# Each LLR pair faces a channel with its pins on the side, and the placer otherwise pulls the
# data registers of the east bank towards capture and the engine, around its back. The data
# registers of both banks are kept in the channel.
foreach {west east} {u_llr_store.u_bank0 u_llr_store.u_bank1 u_llr_store.u_bank2 u_llr_store.u_bank3} {
  set west_box [[find_macro $west] getBBox]
  set east_box [[find_macro $east] getBBox]
  set x0 [expr {[$west_box xMax] + $halo}]
  set x1 [expr {[$east_box xMin] - $halo}]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]

  set name [string map {u_llr_store. llr_ u_bank {}} "${west}_$east"]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]

  set cells [concat [data_cells [find_macro $west]] [data_cells [find_macro $east]]]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "%s: %d data registers in the channel from x %.1f to %.1f um" $name [llength $cells] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}
