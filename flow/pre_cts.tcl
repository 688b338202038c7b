# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder, which would put them on a macro tree of their own.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
