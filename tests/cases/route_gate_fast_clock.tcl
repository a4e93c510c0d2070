# Bad input for the detailed-routing gate: the global route timed at a core clock 20% faster
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
create_clock -name clk -period 940 [get_ports clk]
set_propagated_clock [get_clocks clk]
source $::env(ROUTE_GATE_TCL)
