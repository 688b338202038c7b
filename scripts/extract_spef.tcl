source [file join [file dirname [info script]] load_kit.tcl]

set corner $::env(CORNER)
read_db $::env(RESULTS)/6_final.odb

# The kit's extraction rules hold one model (index 0), the one the flow's 6_final.spef is
# extracted with, so every corner takes it. Wire resistance is not scaled with temperature.
set rc_models {SS 0 TT 0 FF 0}
if {![dict exists $rc_models $corner]} {
  error "no RC model for corner $corner"
}
define_process_corner -ext_model_index [dict get $rc_models $corner] $corner
extract_parasitics -ext_model_file $kit_rc_rules
write_spef $::env(SPEF)
