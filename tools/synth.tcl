# usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL...
lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
file mkdir $out_dir

# libraries: LVT first, then SLVT, macros last because the first library sets the time unit (ps)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_2048x39.lib]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN*, which the layout swaps to SDFH*.
# Scan flops themselves are left to that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF*}

# registers must pair by name with the RTL for the sign-off RTL check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count 8
read_rtl -top baguio_ldpc {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# the reset synchronizer's scan bypass stays as drawn
set_dont_touch [get_cells -quiet *u_bypass_*]

# An ICG whose enable is tied on would otherwise be removed.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# register enables become clock gates, so that the lane FIFOs carry no enable multiplexers
set_clock_gating -cells ICGx2_ASAP7_75t_L

synthesize -stages $out_dir/stages
write_netlist $out_dir/baguio_ldpc.v

# The equivalence check needs the hints on gated registers as well as the stages.
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt

# counts by kind and threshold voltage
array set count {cells 0 flops 0 clock_gates 0 macros 0 LVT 0 SLVT 0 other_vt 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(cells)
    switch -glob -- $master {
        fakeram* { incr count(macros); continue }
        ICG* { incr count(clock_gates) }
        DFF* - SDF* - ASYNC_DFF* - DHL* - DLL* { incr count(flops) }
    }
    switch -glob -- $master {
        *_ASAP7_75t_L { incr count(LVT) }
        *_ASAP7_75t_SL { incr count(SLVT) }
        default { incr count(other_vt) }
    }
}
set logic [expr {$count(cells) - $count(macros)}]
set slvt_share [expr {$logic ? 100.0 * $count(SLVT) / $logic : 0.0}]
set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-12s %8d" cells $count(cells)]
puts $report [format "%-12s %8d" macros $count(macros)]
puts $report [format "%-12s %8d" flops $count(flops)]
puts $report [format "%-12s %8d" clock_gates $count(clock_gates)]
puts $report [format "%-12s %8d" lvt $count(LVT)]
puts $report [format "%-12s %8d" slvt $count(SLVT)]
puts $report [format "%-12s %8d" other_vt $count(other_vt)]
puts $report [format "%-12s %8.1f" slvt_pct $slvt_share]
close $report
puts [format "cells %d, flops %d, SLVT %.1f%% of logic" $count(cells) $count(flops) $slvt_share]
