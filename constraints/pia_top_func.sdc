# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Functional mode: the scan enable is held low, so shift paths are timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM models come with one typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {force_out_valid force_out_data[*] ring_out_*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# atom import
set_input_delay {*}$core -max 350 [get_ports {atom_in_valid atom_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {atom_in_valid atom_in_data[*]}]
set_output_delay {*}$core -max 350 [get_ports atom_in_ready]
set_output_delay {*}$core -min 0 [get_ports atom_in_ready]

# force export
set_input_delay {*}$core -max 500 [get_ports force_out_ready]
set_input_delay {*}$core -min 0 [get_ports force_out_ready]
set_output_delay {*}$core -max 500 [get_ports {force_out_valid force_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {force_out_valid force_out_data[*]}]

# configuration ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]

# scan chains 0 to 7 on core_clk, chain 8 on ring_clk
# The chain heads sit in tile 0, next to the spine's south end and about 300 um from the west edge, so the
# core chains' ports keep 200 ps outside the block.
set_input_delay {*}$core -max 200 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max 200 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# RESETS
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Both resets are asynchronous at the pins and enter only their two-flop synchronizers, so they are bounded
# instead of timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The top's ring node hands configuration writes to core_clk by a four-phase handshake with two-flop synchronizers
# each way, and holds its data stable while the request is up. Its crossing paths are bounded, not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
