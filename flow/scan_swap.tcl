set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizers and synchronizer first stages stay plain flops and are never stitched.
proc scan_excluded {name} {
  return [regexp {u_core_reset_sync|sync[^./]*[./]stage1} $name]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[scan_excluded $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 10 "no scan twin for [[$inst getMaster] getName]"
  }

  # SDFH has D, CLK and QN like DFFHQN, plus SE and SI
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low. They must pass the
# clock in shift, so their SE goes to scan_en and the tie cells that drove it are removed.
set gates 0
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
set tie_nets {}
foreach inst $clock_gates {
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr gates
  if {$tie_net ne "NULL" && [lsearch -exact $tie_nets $tie_net] < 0} {
    lappend tie_nets $tie_net
  }
}
foreach tie_net $tie_nets {
  if {[llength [$tie_net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$tie_net getITerms] 0] getInst]
  if {[string match TIELO* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}

puts "scan swap: $swapped flops to SDFH, $kept synchronizer flops kept, $gates clock gates on scan_en"
