# Figures of the placed design: area, slack at the slow corner, congestion estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

report_design_area
report_units

# Setup binds at the slow corner and hold at the fast one
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -format end

# Congestion from a global route that may overflow
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
