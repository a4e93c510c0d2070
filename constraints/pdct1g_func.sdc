# pdct 1 GHz grade, functional mode (ps, fF)

# Core clock, 1 GHz
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock, 400 MHz
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the cells' margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan shift off and the core reset through its synchronizer, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode off: the reset synchronizer drives the core reset.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Event port and the ready inputs of the result and expiry ports
set core_inputs [get_ports {ev_valid ev_data[*] res_ready exp_ready}]
set_input_delay {*}$core -max 400 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Result and expiry ports and the event ready
set core_outputs [get_ports {ev_ready res_valid res_data[*] exp_valid exp_data[*]}]
set_output_delay {*}$core -max 450 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Wheel tick
set_input_delay {*}$core -max 500 [get_ports tick]
set_input_delay {*}$core -min 0 [get_ports tick]

# AHB-Lite slave, with the fabric reset released on an hclk edge
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1250 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_output_delay {*}$fabric -max 1250 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports
# The chains rest in this mode, but their first and last flops are still timed, so the
# ports keep the tester's quarter of the period. Chains 0 to 6 are on clk, chain 7 on hclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 250 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 250 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 625 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asynchronous at the pin. It clears the two flops of the reset synchronizer, and through
# their clear it closes the ev_ready, res_valid and exp_valid gates at once. We bound those paths to
# one core period and leave removal to the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# Removal at the synchronizer has no fixed edge to be checked against.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Every path from clk to hclk ends at a synchronizer or at a holding register that a
# synchronized handshake enables, so a data path of one core period settles in time.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1000
# Likewise from hclk to clk; the core period is the shorter of the two.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1000
# The clocks are asynchronous, so a hold check from clk to hclk compares unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
