# Worst setup and hold slack of each port group, on the routed netlist or on a timing model in a wrapper

set failures 0
proc fail {message} {
  global failures
  puts "timing: $message"
  incr failures
}
proc stop_on_failures {} {
  global failures
  if {$failures} {
    puts "timing FAIL: $failures findings"
    exit 1
  }
}

# A hand-off SDC must stand alone.
set sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_STANDALONE)]} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set number 0
  foreach line [split $text \n] {
    incr number
    set code [regsub {#.*} $line ""]
    if {[regexp {(^|[;\[\{])\s*(source|read_sdc|include|load|package|exec|open)\s} $code -> -> command]} {
      fail "$sdc line $number runs $command: [string trim $line]"
    }
    if {[regexp {(^|[\s\"'\{\[=])/[A-Za-z0-9_.+-]+/\S*} $line path]} {
      fail "$sdc line $number names the path [string trim $path]: [string trim $line]"
    }
  }
}
stop_on_failures

foreach lef $::env(TIMING_LEF) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)

# Parasitics
# A driver without a load has no wire, so the extraction has nothing for it. Every other net must be annotated.
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
  report_parasitic_annotation -report_unannotated > $::env(TIMING_ANNOTATION)
  set file [open $::env(TIMING_ANNOTATION)]
  set annotation [read $file]
  close $file
  set unloaded 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$partial ne ""} {
      fail "$name is partially annotated"
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      fail "$name is reported without parasitics but found neither as a pin nor as a port"
      continue
    }
    set loads {}
    if {[llength $net]} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      fail "$name drives [llength $loads] loads without parasitics"
    } else {
      incr unloaded
    }
  }
  puts "timing: $unloaded drivers without a load have no parasitics in $::env(TIMING_SPEF)"
}
stop_on_failures

# Constraints, on propagated clocks
# The flag lets budgets that count from the mean clock arrival resolve it after the tree.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
  fail "$sdc does not read: $message"
} elseif {[string trim $messages] ne ""} {
  foreach line [split [string trim $messages] \n] {
    fail "$sdc does not read cleanly: $line"
  }
}
stop_on_failures
set_propagated_clock [all_clocks]

# Constraints of every port as the timer holds them: the clocks of its input and output delays,
# case analysis, path bounds, and how many loads an input has
if {[info exists ::env(TIMING_PORTS)]} {
  set normalized $::env(TIMING_PORTS).sdc
  write_sdc -no_timestamp $normalized
  set file [open $normalized]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set constraints {}
  foreach line [split $text \n] {
    if {![regexp {\[get_ports \{([^\}]+)\}\]} $line -> names]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> kind clock]} {
      foreach name $names {
        dict set constraints $name $kind $clock 1
      }
    } elseif {[regexp {^create_clock .*-name (\S+)} $line -> clock]} {
      foreach name $names {
        dict set constraints $name clock $clock 1
      }
    } elseif {[regexp {^set_case_analysis (\S+)} $line -> value]} {
      foreach name $names {
        dict set constraints $name case $value 1
      }
    } elseif {[regexp {^set_max_delay .*-from \[get_ports} $line]} {
      foreach name $names {
        dict set constraints $name bound max 1
      }
    }
  }
  set table [open $::env(TIMING_PORTS) w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set loads 0
    if {$direction eq "input"} {
      set net [get_nets -quiet $name]
      if {[llength $net]} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      }
    }
    set fields [list $name $direction $loads]
    foreach kind {clock input output case bound} {
      set values {}
      if {[dict exists $constraints $name $kind]} {
        set values [dict keys [dict get $constraints $name $kind]]
      }
      lappend fields $kind $values
    }
    puts $table $fields
  }
  close $table
}

# Port groups
set groups {
  core_inputs     from {ev_valid ev_data[*] res_ready exp_ready}
  core_outputs    to   {ev_ready res_valid res_data[*] exp_valid exp_data[*]}
  tick            from {tick}
  fabric_inputs   from {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
  fabric_outputs  to   {hreadyout hrdata[*] hresp}
  core_scan_in    from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  core_scan_out   to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  fabric_scan_in  from {scan_in[7]}
  fabric_scan_out to   {scan_out[7]}
  rst_n           from {rst_n}
}

set results [open $::env(TIMING_RESULTS) w]
close [open $::env(TIMING_PATHS) w]
foreach {group side patterns} $groups {
  set ports [get_ports $patterns]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $results [list $group $check none]
      continue
    }
    set worst [lindex $ends 0]
    set clock [get_property $worst [expr {$side eq "from" ? "startpoint_clock" : "endpoint_clock"}]]
    puts $results [list $group $check [format %.2f [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
      $side [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]]
    set paths [open $::env(TIMING_PATHS) a]
    puts $paths "$group $check"
    close $paths
    report_checks -$side $ports -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2 >> $::env(TIMING_PATHS)
  }
}
close $results
puts "timing: port slack of [expr {[llength $groups] / 3}] groups with $sdc"

# Against the slack that other constraints give the same groups
if {[info exists ::env(TIMING_AGAINST)]} {
  set tolerance $::env(TIMING_TOLERANCE)
  set file [open $::env(TIMING_AGAINST)]
  while {[gets $file line] >= 0} {
    lassign $line group check slack
    dict set against $group $check $slack
  }
  close $file
  set largest 0.0
  set file [open $::env(TIMING_RESULTS)]
  while {[gets $file line] >= 0} {
    lassign $line group check slack
    set other [dict get $against $group $check]
    if {$slack eq "none" || $other eq "none"} {
      if {$slack ne $other} {
        fail "$group $check has slack $slack here and $other against $::env(TIMING_AGAINST)"
      }
      continue
    }
    set difference [expr {$slack - $other}]
    set largest [expr {max($largest, abs($difference))}]
    if {abs($difference) > $tolerance} {
      fail [format "%s %s slack %.2f ps is %+.2f ps from %.2f ps, more than %s ps" \
        $group $check $slack $difference $other $tolerance]
    }
  }
  close $file
  puts [format "timing: largest difference from %s %.2f ps, tolerance %s ps" $::env(TIMING_AGAINST) $largest $tolerance]
}

# Clock arrival of every register clock pin, the mean that the budgets count from, and the
# register that the constraints took as the reference of the budgets
if {[info exists ::env(TIMING_ARRIVALS)]} {
  set arrivals [open $::env(TIMING_ARRIVALS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    set unclocked 0
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {abs($early) > 1e9 || abs($late) > 1e9} {
        incr unclocked
        continue
      }
      puts $arrivals [list pin $name [get_full_name $pin] $early $late]
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
    set mean [mean_clock_arrival $name]
    if {!$count || abs($sum / $count - $mean) > 0.01} {
      fail [format "the %d register pins of %s are not those of the mean clock arrival %.2f ps" $count $name $mean]
    }
    puts $arrivals [list mean $name $mean]

    set budget [at_mean_arrival $name]
    if {![dict exists $budget -reference_pin]} {
      fail "the budgets of $name have no reference pin"
      continue
    }
    set pin [dict get $budget -reference_pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $arrivals [list reference $name [get_full_name $pin] $early $late]
    puts [format "timing: %s reaches %d registers at a mean of %.2f ps, budgets from %s at %.2f to %.2f ps" \
      $name $count $mean [get_full_name $pin] $early $late]
    if {$unclocked} {
      puts "timing: $unclocked registers of $name get no clock in this mode"
    }
  }
  close $arrivals
}

stop_on_failures
puts "timing PASS"
