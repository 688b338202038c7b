name,figure,value
baguio_ldpc,bench_codeword_cycles,1920
baguio_ldpc,bench_cycles,73200
baguio_ldpc,bench_lanes,32
baguio_ldpc,bench_slot_overflows,0
baguio_ldpc,bench_spill_pct,10
baguio_ldpc,cell_area_um2,24415.2
baguio_ldpc,core_area_um2,94952
baguio_ldpc,die_area_um2,97658.3
baguio_ldpc,excepted_endpoints,5040
baguio_ldpc,exceptions,20
baguio_ldpc,hold_slack_ns,0.007028
baguio_ldpc,max_delays_ns,0.723
baguio_ldpc,period_ns,0.723
baguio_ldpc,power_mw,152.385
baguio_ldpc,setup_slack_ns,0.052618
baguio_ldpc,spill_share_margin_pct,0
baguio_ldpc,synth_cells,126266
baguio_ldpc,timed_endpoints,143991
baguio_ldpc,wire_length_um,1.65711e+06
