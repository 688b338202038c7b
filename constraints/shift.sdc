create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the tester holds both ports high for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their own delays carry 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# chains 0 to 14 shift on core_clk and chain 15 on fabric_clk
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# core side
set core_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports [concat {line_in_* chain_in_*} $core_scan_in]]
set core_outputs [get_ports [concat {line_out_* chain_out_*} $core_scan_out]]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# fabric side
set fabric_arrival [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq scan_out[15]}]
set_input_delay {*}$fabric_arrival -max 4000 $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max 4000 $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# test_mode bypasses the reset synchronizer, so core_rst_n reaches the reset logic of every core
# flop directly. The tester holds it released for the whole shift and changes it only with the
# clocks stopped, so it keeps the functional bound of one core period and has no hold check.
set_max_delay 723 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# No chain crosses between the clocks, but the functional crossings stay in the netlist and the
# tester does not align the two shift clocks. They keep the functional bound of one core period
# and lose hold, as in functional mode.
set_max_delay 723 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 723 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
