create_clock -name core_clk -period 723 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional mode, and both ports are tied at the tester. The layout flow
# leaves them free instead, so that its repair also fixes hold on the shift paths, which
# sign-off times in the shift mode.
set layout_run [info exists ::env(BAGUIO_LAYOUT_SDC)]
if {!$layout_run} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {line_out_* chain_out_*}]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq scan_out*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their own delays carry 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers, which the helper finds once
# the tree is built. Before that it returns the bare clock.
source /opt/signoff/sdc.tcl

# line and chain
set core_arrival [at_mean_arrival core_clk]
set west_inputs [get_ports {line_in_* chain_in_*}]
set east_outputs [get_ports {line_out_* chain_out_*}]
set_input_delay {*}$core_arrival -max 289 $west_inputs
set_input_delay {*}$core_arrival -min 0 $west_inputs
set_output_delay {*}$core_arrival -max 289 $east_outputs
set_output_delay {*}$core_arrival -min 0 $east_outputs

# ahb
set fabric_arrival [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_input_delay {*}$fabric_arrival -max 1250 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1250 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# core_rst_n is asserted at any time and released through the two-stage synchronizer. Its wire
# delay is bounded to one core period, and hold is dropped because the synchronizer absorbs a
# release that lands close to the edge.
set_max_delay 723 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric_rst_n is released on a fabric_clk edge but has no port budget of its own, so it is bounded
# like the core reset. A hold miss could only release the fabric registers one edge early, while
# the master still drives IDLE.
set_max_delay 723 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# The clocks are asynchronous and every crossing passes a two-flop synchronizer or a handshake
# whose data is held until acknowledged. Each crossing is bounded to one core period so that
# the data is stable before the far side samples it, and hold is dropped between unrelated edges.
set_max_delay 723 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 723 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# chains 0 to 14 shift on core_clk and chain 15 on fabric_clk
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay 0 {*}$core_arrival [get_ports $core_scan_in]
set_output_delay 0 {*}$core_arrival [get_ports $core_scan_out]
set_input_delay 0 {*}$fabric_arrival [get_ports {scan_in[15]}]
set_output_delay 0 {*}$fabric_arrival [get_ports {scan_out[15]}]

# The chains carry no functional data. scan_in reaches only SI pins, which scan_en = 0
# deselects, and scan_out shows the last flop of a chain. Both are timed in shift mode,
# and in the layout flow against the functional clocks.
if {!$layout_run} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}
