# Setup paths of a routed database against another SDC, at the slow corner on its own parasitics:
# one line per failing endpoint with its start, end, slack and logic depth, for grouping by cause

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(PATHS_SPEF)
read_spef -corner fast $::env(PATHS_SPEF)

puts [format "paths: setup WNS %.1f TNS %.1f ps" [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -digits 1

set out [open $::env(PATHS_FILE) w]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path_end $ends {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  puts $out [format "%.1f %d %s %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $out
puts "paths: [llength $ends] failing endpoints"

# Worst slack of each port group and at each SRAM's pins
proc worst {args} {
  set paths [find_timing_paths -path_delay max -corner slow {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
foreach {group ports} {
  events_in {ev_valid ev_data[*] res_ready exp_ready}
  core_out {ev_ready res_valid res_data[*] exp_valid exp_data[*]}
  tick {tick}
} {
  set objects [get_ports $ports]
  if {[get_property [lindex $objects 0] direction] eq "input"} {
    puts "port $group: [worst -from $objects]"
  } else {
    puts "port $group: [worst -to $objects]"
  }
}
puts "port fabric: in [worst -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]] out [worst -to [get_ports {hreadyout hrdata[*] hresp}]]"
puts "max_delay rst_n: [worst -from [get_ports rst_n]]"
puts "max_delay clk to hclk: [worst -from [get_clocks clk] -to [get_clocks hclk]]"
puts "max_delay hclk to clk: [worst -from [get_clocks hclk] -to [get_clocks clk]]"
set hold [find_timing_paths -path_delay min -corner fast]
puts [format "hold fast: %.1f ps, %d endpoints under 5 ps" [get_property [lindex $hold 0] slack] \
  [llength [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 5]]]
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_2048x39} {
  set macros [get_cells -hierarchical -filter "ref_name == $master"]
  puts "macro $master: from [worst -from [get_pins -of_objects $macros -filter {direction == output}]] to [worst -to [get_pins -of_objects $macros -filter {direction == input}]]"
}

# Worst path to each named endpoint, for the Vt estimate
if {[info exists ::env(PATHS_DETAIL)]} {
  foreach endpoint $::env(PATHS_DETAIL) {
    puts "detail $endpoint"
    report_checks -path_delay max -corner slow -to [get_pins $endpoint] -format full -digits 1
  }
}
