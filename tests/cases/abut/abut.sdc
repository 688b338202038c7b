create_clock -name core_clk -period 723 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation, as in the block
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The block's timing model holds its delay arcs without derates and its check arcs with them, so
# the derates above reach its arcs as they reach the cells of the netlists. The fakeram lines only
# match when the netlists are read.
set memories [get_lib_cells -quiet */fakeram*]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

# Only the paths between the two instances are judged here, so the ports of the pair carry no
# budgets and stay untimed.
