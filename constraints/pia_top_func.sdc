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

# ring scan chain
# Chain 8 runs on ring_clk, which keeps 100 MHz in both modes, so its ports keep the shift mode's 5 ns here.
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# RESETS
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Both resets are asynchronous at the pins and enter only their two-flop synchronizers, so they are bounded
# instead of timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CORE SCAN PORTS
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock core_clk 0 $core_scan_in
set_output_delay -clock core_clk 0 $core_scan_out

# The core chains carry no functional data and shift only in the shift mode, which times them at 100 MHz.
# Here scan_en is low and their ports are quasi-static, so they are bounded to one core period from and to
# the pin and left out of hold. The delays above count from the clock edge at the pin, not from the mean
# register arrival, because the bound ignores clock latency on the capture side.
set_max_delay 1000 -ignore_clock_latency -from $core_scan_in
set_false_path -hold -from $core_scan_in
set_max_delay 1000 -ignore_clock_latency -to $core_scan_out
set_false_path -hold -to $core_scan_out

# CLOCK CROSSINGS
# The ring node's request reaches core_clk through a two-flop synchronizer. The path into its first stage
# is bounded to one core period, so that the stage sees a settled level within a cycle, and is left out of
# hold, which has no meaning between asynchronous clocks.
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
