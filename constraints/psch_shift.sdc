# psch scan shift mode (ps, fF)
set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# token clock
create_clock -name token_clk -period 10000 [get_ports token_clk]
set_clock_uncertainty -setup 30 [get_clocks token_clk]
set_clock_uncertainty -hold 8 [get_clocks token_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays get 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports {hdr_ready desc_ready scan_out[*]}]
set_load 10 [get_ports {tok_valid tok_data[*] txd_valid txd_data[*]}]

# budgets count from the mean clock arrival at the registers, 30% of the period on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set token [at_mean_arrival token_clk]

# clk: stream ports, west and east
set core_inputs [get_ports {hdr_valid hdr_data[*] desc_valid desc_data[*] tok_ready txd_ready}]
set core_outputs [get_ports {hdr_ready desc_ready tok_valid tok_data[*] txd_valid txd_data[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clk: scan chains 0 to 7 and scan enable
# scan_en is left free here, with the same 30% budget as the chains. The tester switches it between
# the last shift edge and the capture edge, so its tree to the scan flops' SE pins and the clock
# gates' test enables must be timed, and both the SI and the D input of every scan flop are timed too.
# Its paths to the token_clk scan flops are timed from clk, because both clocks come from the same
# tester cycle in this mode.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# token_clk: scan chain 8
set_input_delay {*}$token -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$token -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$token -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$token -min 0 [get_ports {scan_out[8]}]

# rst_n is asynchronous at its pin and released through a two-stage synchronizer.
# We bound it by one core period instead of timing it to a clock, and drop its hold check.
# The input delay of 0 only gives the port a clock, because the bound replaces its budget.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# token_rst_n is asynchronous too and reaches synchronizers in both domains.
set_input_delay {*}$token 0 [get_ports token_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports token_rst_n]
set_false_path -hold -from [get_ports token_rst_n]

# The Gray-coded tick counter into its synchronizers is the only path from token_clk to clk. It keeps
# its bound of one core period in shift mode too, and has no hold check because the clocks are asynchronous.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks token_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks token_clk] -to [get_clocks clk]
