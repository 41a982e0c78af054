# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Scan shift: the enable is held high, so every scan flop takes its scan input and the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM models come with one typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports {atom_in_valid atom_in_data[*] force_out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {atom_in_ready force_out_valid force_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data[*] scan_out[8]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Both resets are asynchronous at the pins and enter only their two-flop synchronizers, so they are bounded
# instead of timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift, and no chain crosses between them. The ring node's request keeps
# the functional mode's bound of one core period into its synchronizer's first stage, and no hold check.
set ring_to_core [get_cells {u_ring_node.u_core_sync.stage1*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Core reset, acknowledge and sequencer busy flops feed the ring side's synchronizer, with the same bound.
set core_to_ring [get_cells {u_ring_node.u_ring_sync.stage1*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring

# The hold register is stable while the request is up, and the core's copy is loaded under a gate that
# opens only after the request has passed its synchronizer, so the held address and data get the same bound.
set held_write [get_cells {u_ring_node.config_address* u_ring_node.config_data*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $held_write
set_false_path -hold -from [get_clocks ring_clk] -to $held_write

# TILE CROSSINGS IN FLAT TIMING
# Sign-off and the flow see the tiles as macros, and none of these cells exist there. Flat timing reads the
# tiles' netlists with this file, so each tile's synchronizers and held registers get the tile's own bounds.
set tile_ring_to_core [get_cells -quiet -hierarchical {u_ring_node/u_core_sync/stage1*}]
set tile_core_to_ring [get_cells -quiet -hierarchical {u_ring_node/u_ring_sync/stage1*}]
set tile_held_write [get_cells -quiet -hierarchical {u_ring_node/config_address* u_ring_node/config_data*}]
if {[llength $tile_ring_to_core] && [llength $tile_core_to_ring] && [llength $tile_held_write]} {
  # Each tile's request into its synchronizer, bounded as at the top.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $tile_ring_to_core
  set_false_path -hold -from [get_clocks ring_clk] -to $tile_ring_to_core

  # Each tile's core-side status into its ring-side synchronizer.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $tile_core_to_ring
  set_false_path -hold -from [get_clocks core_clk] -to $tile_core_to_ring

  # Each tile's hold register into its core-side copy, loaded only after the synchronized request.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $tile_held_write
  set_false_path -hold -from [get_clocks ring_clk] -to $tile_held_write
}
