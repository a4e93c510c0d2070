# Final timing on extracted parasitics, read for each corner

foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}

foreach scene [sta::scenes] {
  set name [$scene name]
  puts [format "final %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $name \
    [worst_slack -max -corner $name] [total_negative_slack -max -corner $name] \
    [worst_slack -min -corner $name] [total_negative_slack -min -corner $name]]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
