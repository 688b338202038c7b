# The routed clock tree is no longer evened out here. Since the SRAMs are clocked early on purpose
# (flow/sram_clock.tcl), repair_clock_tree counted them as skew and delayed the registers' tree to
# meet them: SS insertion 352.0 -> 376.7 ps on trial t72. On r58 its rounds were all undone.

# Hold misses that the repairs before routing left, mostly at SRAM data pins whose clocks come
# late, get a delay cell each on the routed design, where the routed parasitics show them. An
# endpoint is taken only where the cell's delay leaves its setup slack whole.
set hold_margin 5.0
set setup_reserve 45.0
set delay_cell HB1xp67_ASAP7_75t_L

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
follow_edits

set added 0
set skipped {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin slack_max] < $setup_reserve} {
    lappend skipped $name
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [list $name] -buffer_name eco_hold -net_name eco_hold
  incr added
}

set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
global_route -end_incremental
puts "hold ECO: $added delay cells, [llength $skipped] endpoints left for setup ([lrange $skipped 0 4]), $result"
