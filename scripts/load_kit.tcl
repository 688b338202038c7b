set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_rc_rules $kit_dir/rcx_patterns.rules

proc read_kit_lefs {} {
  global kit_dir
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $kit_dir/lef/fakeram7_2048x39.lef
  read_lef $kit_dir/lef/fakeram_256x128.lef
}

# Cell libraries go first because the first library sets the time unit (ps). The fakeram views
# exist at one corner only and are read at every corner.
proc read_kit_libs {corner} {
  global kit_dir
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner, expected SS, TT or FF"
  }
  foreach lib [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_2*.lib*]] {
    if {[regexp {_(LVT|SLVT)_} $lib]} {
      read_liberty $lib
    }
  }
  read_liberty $kit_dir/lib/NLDM/fakeram7_2048x39.lib
  read_liberty $kit_dir/lib/NLDM/fakeram_256x128.lib
}
