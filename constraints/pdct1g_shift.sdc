# pdct 1 GHz grade, scan shift mode (ps, fF)

# Core clock from the tester, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Fabric clock from the tester, 100 MHz
create_clock -name hclk -period 10000 [get_ports hclk]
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

# Every flop takes its scan input while the tester shifts.
set_case_analysis 1 [get_ports scan_en]
# Test mode on: the core reset comes straight from rst_n, past the synchronizer.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core ports, a quarter of the tester period each way
set core_inputs [get_ports {ev_valid ev_data[*] res_ready exp_ready tick scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {ev_ready res_valid res_data[*] exp_valid exp_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports and scan chain 7, a quarter of the tester period each way
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[7]}]
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core reset
# In test mode rst_n bypasses the synchronizer and reaches the synchronous reset of every
# core flop. We keep the functional bound of one core period on that fan-out.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1000
# The tester holds rst_n still while it shifts, so no hold check is needed from the pin.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Every path from clk to hclk ends at a synchronizer or at a holding register that a
# synchronized handshake enables, so a data path of one core period settles in time.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1000
# Likewise from hclk to clk; no chain crosses, since chain 7 alone holds hclk flops.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1000
# The tester clocks are asynchronous, so a hold check from clk to hclk compares unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
