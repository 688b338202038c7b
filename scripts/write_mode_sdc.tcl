source [file join [file dirname [info script]] load_kit.tcl]

read_kit_libs SS
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival of the built tree, which the sign-off helper
# turns into a reference pin. The written file names that pin and needs no helper.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
write_sdc -digits 4 $::env(OUT)
