name,figure,value
baguio_ldpc,bench_codeword_cycles,1920
baguio_ldpc,bench_cycles,73200
baguio_ldpc,bench_lanes,32
baguio_ldpc,bench_slot_overflows,0
baguio_ldpc,bench_spill_pct,10
baguio_ldpc,cell_area_um2,27378.6
baguio_ldpc,core_area_um2,94952
baguio_ldpc,die_area_um2,97658.3
baguio_ldpc,excepted_endpoints,5088
baguio_ldpc,exceptions,20
baguio_ldpc,hold_slack_ns,0.003715
baguio_ldpc,max_delays_ns,0.723
baguio_ldpc,period_ns,0.723
baguio_ldpc,power_mw,150.818
baguio_ldpc,setup_slack_ns,0.031666
baguio_ldpc,spill_share_margin_pct,0
baguio_ldpc,synth_cells,138216
baguio_ldpc,timed_endpoints,156165
baguio_ldpc,wire_length_um,1.81563e+06
