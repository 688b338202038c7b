# usage: ODB=... SDC=... OUT=... $(OPENROAD_EXE) -exit -no_init scripts/report_timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/*_SS_*.lib*] {
  if {[regexp {_(L|SL)VT_} $lib] || [regexp {SEQ_(LVT|SLVT)_SS} $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(OUT) w]
puts $out "worst setup slack [sta::worst_slack -max]"
puts $out "total negative slack [sta::total_negative_slack -max]"
close $out
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -format end >> $::env(OUT)
report_checks -path_delay max -group_path_count 8 -fields {fanout cap slew} -digits 1 >> $::env(OUT)
