add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only layer that runs east to west over the macros, so its straps stand 16.2 um
# apart and leave the tracks to the nets that cross the posterior columns.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 16.2 -offset 0.513

# The M7 pair sits in the free part of each 12.288 um period, between 5.0 and 7.6 um from the
# die edge, because the reserved stripes cover the first 4.096 um and the last one at the east edge.
set margin $::env(CORE_MARGIN)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.5 -pitch $::env(BAGUIO_M7_PERIOD) \
  -offset [expr {5.0 - $margin}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default vias between M6 and M7 stand 34 nm apart, below the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs join over their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
