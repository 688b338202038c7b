source [file join [file dirname [info script]] load_kit.tcl]

set corner $::env(CORNER)
set results $::env(RESULTS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_kit_lefs
read_kit_libs $corner
read_def $results/6_final.def
read_spef $::env(SPEF)

# The SDC has no set_driving_cell, which would add the clock port's driver to every arc of the
# model. Propagated clocks put the tree's latency into the clock-to-output and check arcs.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set name [string tolower $corner]
write_timing_model -library_name baguio_ldpc_$name -cell_name baguio_ldpc $out_dir/baguio_ldpc_$name.lib

if {$corner eq "SS"} {
  write_abstract_lef $out_dir/baguio_ldpc.lef
}
