# Plain flops become scan flops of the same drive
#
# The reset synchronizer's flops have an asynchronous reset (DFFASRHQN), which no scan flop has,
# so they keep their master and stay off the chains.

set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "no scan flop SDFH${drive}_$flavor for [$inst getName]"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  $scan_flop setLocation {*}$location
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $master_name
}

dict for {master count} $swapped {
  puts "scan flops: $count from $master"
}
if {[dict size $swapped] == 0} {
  utl::error FLW 911 "no DFFHQN flop found to make a scan flop"
}

# The scan controls leave the functional case analysis from here on, so that later steps also time
# the shift paths (their hold repair comes with the clock tree). Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]
