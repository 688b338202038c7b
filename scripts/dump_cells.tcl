if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  source [file join [file dirname [info script]] load_kit.tcl]
  read_kit_lefs
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "FAIL no instances read"
  exit 1
}

# one line a port, then one a cell with its master, master type and signal pins
set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $out "p [$bterm getName] [$bterm getIoType] [$net getId]"
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set line "c [$inst getName] [$master getName] [$master getType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    append line " [string index [$iterm getIoType] 0]:[[$iterm getMTerm] getName]:[$net getId]"
  }
  puts $out $line
}
close $out
puts "dump: [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports"
