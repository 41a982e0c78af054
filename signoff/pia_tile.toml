include = "signoff/pia_tile.limits.toml"
design = "designs/pia_tile.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pia_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_tile_shift.sdc"]

# PORT BUDGETS
# Every core_clk data port is registered in this tile and in its neighbour. The hop's period is split 40%
# inside each tile and 20% for the channel and the skew between tiles, so 60% lies outside each port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# FILES
[files]
synth = "build/pia_tile/results/asap7/pia_tile/base/1_2_yosys.v"
odb = "build/pia_tile/6_final.odb"
gds = "build/pia_tile/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops at the floorplan and are stitched by location after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the ring node's write request into core_clk through u_ring_node.u_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_in_reset", "u_ring_node.accept_ack", "u_ring_node.refuse_ack", "busy", "u_stationary_control.overflow"]
reason = "core reset, acknowledge, busy and overflow state back into ring_clk through u_ring_node.u_ring_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_address", "u_ring_node.hold_data"]
reason = "held stable while the request is up and captured under a clock gate that the synchronized request enables"

# POWER
# Activity of the workload's sustained phase only, leaving out reset, ring configuration and the final drain.
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
