source [file join [file dirname [info script]] load_kit.tcl]

set sdc $::env(SDC)
set channel [open $sdc]
set text [read $channel]
close $channel
set failed 0
if {[regexp -line {^\s*source\s} $text]} {
  puts "FAIL $sdc: sources another file"
  set failed 1
}
if {[string first /opt $text] >= 0} {
  puts "FAIL $sdc: names a path under /opt"
  set failed 1
}
if {$failed} {
  exit 1
}

read_kit_libs SS
read_verilog $::env(NETLIST)
link_design baguio_ldpc

# marks for the warning check
puts "sdc read begins"
read_sdc $sdc
puts "sdc read ends"

puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
