include = "signoff/pia_top.limits.toml"
design = "design.json"
# The top holds 16 tiles beside its own cells and eight SRAMs; every tool gets three times its usual time-out.
patience = 3

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pia_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pia_top_shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry no functional data, so their ports have no budget in func beyond the locked driver and
# load, and their requirement is the shift mode's. The core chains' ports are bounded like quasi-static
# inputs and outputs in the SDC. The ring chain stays on ring_clk at 100 MHz, so it keeps the shift mode's
# 5 ns in func as well.
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# FILES
[files]
synth = "build/pia_top/orfs/results/asap7/pia_top/base/1_2_yosys.v"
odb = "build/pia_top/results/6_final.odb"
gds = "build/pia_top/results/6_final.gds"

# HARDENED TILE
# The views are the routed tile's; a run of the top against other views names their folder with -D tile_views=.
[vars]
tile_views = "build/pia_tile/views"

[[macro]]
name = "pia_tile"
lef = "$tile_views/pia_tile.lef"
gds = "build/pia_tile/6_final.gds"
lib = { slow = "$tile_views/pia_tile_SS.lib", typical = "$tile_views/pia_tile_TT.lib", fast = "$tile_views/pia_tile_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains through the tiles and the top's own flops are stitched in the layout; the RTL ties scan_out low"

# STRUCTURE
# Both follow the interface specification's table of ports: the force word is {8'b0, fz, fy, fx}, and the
# atom record's reserved bits 63:48 are ignored.
[[allow]]
what = "constant_output"
names = ["force_out_data[120]", "force_out_data[121]", "force_out_data[122]", "force_out_data[123]", "force_out_data[124]", "force_out_data[125]", "force_out_data[126]", "force_out_data[127]"]
reason = "the force word's top eight bits are zero by definition of the interface"

[[allow]]
what = "unread_input"
names = ["atom_in_data[48]", "atom_in_data[49]", "atom_in_data[50]", "atom_in_data[51]", "atom_in_data[52]", "atom_in_data[53]", "atom_in_data[54]", "atom_in_data[55]", "atom_in_data[56]", "atom_in_data[57]", "atom_in_data[58]", "atom_in_data[59]", "atom_in_data[60]", "atom_in_data[61]", "atom_in_data[62]", "atom_in_data[63]"]
reason = "the atom record's bits 63:48 are reserved and ignored by definition of the interface"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter only the two-flop synchronizers of pia_reset_sync"

# Sign-off searches the shift mode for nothing but the chains, so the resets need no entry there: one for the
# shift mode matched nothing in the first whole run of the routed top and failed.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "the ring node's write request into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_in_reset", "u_ring_node.accept_ack", "u_ring_node.refuse_ack", "u_sequencer.busy"]
reason = "core reset, acknowledge and busy state back into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_address", "u_ring_node.hold_data"]
reason = "held stable while the request is up; captured under a clock gate enabled from the synchronized request"

# The core chains' inputs are bounded in func instead of timed, which makes them asynchronous inputs there.
[[crossing]]
scheme = "static"
from = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
reason = "scan_en is held low in func, so the core chains' inputs reach only scan inputs of tile 0 that are not selected, and the shift mode times them"

# POWER
# Activity of the workload's compute phase of N = 1024 only, at 16 pair slots a cycle, leaving out reset, ring
# configuration, import and export. Bump points on M9, written by the power grid step
# (build/pia_top/results/bumps.toml).
[power]
workload = "test=workload"
from_ns = "compute_start_ns"
to_ns = "compute_end_ns"
sources.VDD = [["M9", 17.600, 25.000], ["M9", 24.000, 25.000], ["M9", 30.400, 25.000], ["M9", 68.800, 25.000], ["M9", 75.200, 25.000], ["M9", 81.600, 25.000], ["M9", 120.000, 25.000], ["M9", 126.400, 25.000], ["M9", 132.800, 25.000], ["M9", 171.200, 25.000], ["M9", 177.600, 25.000], ["M9", 222.400, 25.000], ["M9", 228.800, 25.000], ["M9", 267.200, 25.000], ["M9", 273.600, 25.000], ["M9", 280.000, 25.000], ["M9", 318.400, 25.000], ["M9", 324.800, 25.000], ["M9", 331.200, 25.000], ["M9", 369.600, 25.000], ["M9", 376.000, 25.000], ["M9", 382.400, 25.000], ["M9", 420.800, 25.000], ["M9", 427.200, 25.000], ["M9", 472.000, 25.000], ["M9", 478.400, 25.000], ["M9", 523.200, 25.000], ["M9", 529.600, 25.000], ["M9", 568.000, 25.000], ["M9", 574.400, 25.000], ["M9", 580.800, 25.000], ["M9", 17.600, 75.000], ["M9", 24.000, 75.000], ["M9", 30.400, 75.000], ["M9", 68.800, 75.000], ["M9", 75.200, 75.000], ["M9", 81.600, 75.000], ["M9", 120.000, 75.000], ["M9", 126.400, 75.000], ["M9", 132.800, 75.000], ["M9", 171.200, 75.000], ["M9", 177.600, 75.000], ["M9", 222.400, 75.000], ["M9", 228.800, 75.000], ["M9", 267.200, 75.000], ["M9", 273.600, 75.000], ["M9", 280.000, 75.000], ["M9", 318.400, 75.000], ["M9", 324.800, 75.000], ["M9", 331.200, 75.000], ["M9", 369.600, 75.000], ["M9", 376.000, 75.000], ["M9", 382.400, 75.000], ["M9", 420.800, 75.000], ["M9", 427.200, 75.000], ["M9", 472.000, 75.000], ["M9", 478.400, 75.000], ["M9", 523.200, 75.000], ["M9", 529.600, 75.000], ["M9", 568.000, 75.000], ["M9", 574.400, 75.000], ["M9", 580.800, 75.000], ["M9", 17.600, 125.000], ["M9", 24.000, 125.000], ["M9", 30.400, 125.000], ["M9", 68.800, 125.000], ["M9", 75.200, 125.000], ["M9", 81.600, 125.000], ["M9", 120.000, 125.000], ["M9", 126.400, 125.000], ["M9", 132.800, 125.000], ["M9", 171.200, 125.000], ["M9", 177.600, 125.000], ["M9", 222.400, 125.000], ["M9", 228.800, 125.000], ["M9", 267.200, 125.000], ["M9", 273.600, 125.000], ["M9", 280.000, 125.000], ["M9", 318.400, 125.000], ["M9", 324.800, 125.000], ["M9", 331.200, 125.000], ["M9", 369.600, 125.000], ["M9", 376.000, 125.000], ["M9", 382.400, 125.000], ["M9", 420.800, 125.000], ["M9", 427.200, 125.000], ["M9", 472.000, 125.000], ["M9", 478.400, 125.000], ["M9", 523.200, 125.000], ["M9", 529.600, 125.000], ["M9", 568.000, 125.000], ["M9", 574.400, 125.000], ["M9", 580.800, 125.000], ["M9", 17.600, 175.000], ["M9", 24.000, 175.000], ["M9", 30.400, 175.000], ["M9", 68.800, 175.000], ["M9", 75.200, 175.000], ["M9", 81.600, 175.000], ["M9", 120.000, 175.000], ["M9", 126.400, 175.000], ["M9", 132.800, 175.000], ["M9", 171.200, 175.000], ["M9", 177.600, 175.000], ["M9", 222.400, 175.000], ["M9", 228.800, 175.000], ["M9", 267.200, 175.000], ["M9", 273.600, 175.000], ["M9", 280.000, 175.000], ["M9", 318.400, 175.000], ["M9", 324.800, 175.000], ["M9", 331.200, 175.000], ["M9", 369.600, 175.000], ["M9", 376.000, 175.000], ["M9", 382.400, 175.000], ["M9", 420.800, 175.000], ["M9", 427.200, 175.000], ["M9", 472.000, 175.000], ["M9", 478.400, 175.000], ["M9", 523.200, 175.000], ["M9", 529.600, 175.000], ["M9", 568.000, 175.000], ["M9", 574.400, 175.000], ["M9", 580.800, 175.000], ["M9", 17.600, 225.000], ["M9", 24.000, 225.000], ["M9", 30.400, 225.000], ["M9", 68.800, 225.000], ["M9", 75.200, 225.000], ["M9", 81.600, 225.000], ["M9", 120.000, 225.000], ["M9", 126.400, 225.000], ["M9", 132.800, 225.000], ["M9", 171.200, 225.000], ["M9", 177.600, 225.000], ["M9", 222.400, 225.000], ["M9", 228.800, 225.000], ["M9", 267.200, 225.000], ["M9", 273.600, 225.000], ["M9", 280.000, 225.000], ["M9", 318.400, 225.000], ["M9", 324.800, 225.000], ["M9", 331.200, 225.000], ["M9", 369.600, 225.000], ["M9", 376.000, 225.000], ["M9", 382.400, 225.000], ["M9", 17.600, 275.000], ["M9", 24.000, 275.000], ["M9", 30.400, 275.000], ["M9", 68.800, 275.000], ["M9", 75.200, 275.000], ["M9", 81.600, 275.000], ["M9", 120.000, 275.000], ["M9", 126.400, 275.000], ["M9", 132.800, 275.000], ["M9", 171.200, 275.000], ["M9", 177.600, 275.000], ["M9", 222.400, 275.000], ["M9", 228.800, 275.000], ["M9", 267.200, 275.000], ["M9", 273.600, 275.000], ["M9", 280.000, 275.000], ["M9", 318.400, 275.000], ["M9", 324.800, 275.000], ["M9", 331.200, 275.000], ["M9", 369.600, 275.000], ["M9", 376.000, 275.000], ["M9", 382.400, 275.000], ["M9", 17.600, 325.000], ["M9", 24.000, 325.000], ["M9", 30.400, 325.000], ["M9", 68.800, 325.000], ["M9", 75.200, 325.000], ["M9", 81.600, 325.000], ["M9", 120.000, 325.000], ["M9", 126.400, 325.000], ["M9", 132.800, 325.000], ["M9", 171.200, 325.000], ["M9", 177.600, 325.000], ["M9", 222.400, 325.000], ["M9", 228.800, 325.000], ["M9", 267.200, 325.000], ["M9", 273.600, 325.000], ["M9", 280.000, 325.000], ["M9", 318.400, 325.000], ["M9", 324.800, 325.000], ["M9", 331.200, 325.000], ["M9", 369.600, 325.000], ["M9", 376.000, 325.000], ["M9", 382.400, 325.000], ["M9", 17.600, 375.000], ["M9", 24.000, 375.000], ["M9", 30.400, 375.000], ["M9", 68.800, 375.000], ["M9", 75.200, 375.000], ["M9", 81.600, 375.000], ["M9", 120.000, 375.000], ["M9", 126.400, 375.000], ["M9", 132.800, 375.000], ["M9", 171.200, 375.000], ["M9", 177.600, 375.000], ["M9", 222.400, 375.000], ["M9", 228.800, 375.000], ["M9", 267.200, 375.000], ["M9", 273.600, 375.000], ["M9", 280.000, 375.000], ["M9", 318.400, 375.000], ["M9", 324.800, 375.000], ["M9", 331.200, 375.000], ["M9", 369.600, 375.000], ["M9", 376.000, 375.000], ["M9", 382.400, 375.000], ["M9", 17.600, 425.000], ["M9", 24.000, 425.000], ["M9", 30.400, 425.000], ["M9", 68.800, 425.000], ["M9", 75.200, 425.000], ["M9", 81.600, 425.000], ["M9", 120.000, 425.000], ["M9", 126.400, 425.000], ["M9", 132.800, 425.000], ["M9", 171.200, 425.000], ["M9", 177.600, 425.000], ["M9", 222.400, 425.000], ["M9", 228.800, 425.000], ["M9", 267.200, 425.000], ["M9", 273.600, 425.000], ["M9", 280.000, 425.000], ["M9", 318.400, 425.000], ["M9", 324.800, 425.000], ["M9", 331.200, 425.000], ["M9", 369.600, 425.000], ["M9", 376.000, 425.000], ["M9", 382.400, 425.000]]
sources.VSS = [["M9", 46.400, 50.000], ["M9", 52.800, 50.000], ["M9", 104.000, 50.000], ["M9", 97.600, 50.000], ["M9", 142.400, 50.000], ["M9", 148.800, 50.000], ["M9", 155.200, 50.000], ["M9", 193.600, 50.000], ["M9", 200.000, 50.000], ["M9", 206.400, 50.000], ["M9", 244.800, 50.000], ["M9", 251.200, 50.000], ["M9", 257.600, 50.000], ["M9", 296.000, 50.000], ["M9", 302.400, 50.000], ["M9", 347.200, 50.000], ["M9", 353.600, 50.000], ["M9", 392.000, 50.000], ["M9", 398.400, 50.000], ["M9", 404.800, 50.000], ["M9", 443.200, 50.000], ["M9", 449.600, 50.000], ["M9", 456.000, 50.000], ["M9", 494.400, 50.000], ["M9", 500.800, 50.000], ["M9", 507.200, 50.000], ["M9", 545.600, 50.000], ["M9", 552.000, 50.000], ["M9", 596.800, 50.000], ["M9", 603.200, 50.000], ["M9", 46.400, 100.000], ["M9", 52.800, 100.000], ["M9", 104.000, 100.000], ["M9", 97.600, 100.000], ["M9", 142.400, 100.000], ["M9", 148.800, 100.000], ["M9", 155.200, 100.000], ["M9", 193.600, 100.000], ["M9", 200.000, 100.000], ["M9", 206.400, 100.000], ["M9", 244.800, 100.000], ["M9", 251.200, 100.000], ["M9", 257.600, 100.000], ["M9", 296.000, 100.000], ["M9", 302.400, 100.000], ["M9", 347.200, 100.000], ["M9", 353.600, 100.000], ["M9", 392.000, 100.000], ["M9", 398.400, 100.000], ["M9", 404.800, 100.000], ["M9", 443.200, 100.000], ["M9", 449.600, 100.000], ["M9", 456.000, 100.000], ["M9", 494.400, 100.000], ["M9", 500.800, 100.000], ["M9", 507.200, 100.000], ["M9", 545.600, 100.000], ["M9", 552.000, 100.000], ["M9", 596.800, 100.000], ["M9", 603.200, 100.000], ["M9", 46.400, 150.000], ["M9", 52.800, 150.000], ["M9", 104.000, 150.000], ["M9", 97.600, 150.000], ["M9", 142.400, 150.000], ["M9", 148.800, 150.000], ["M9", 155.200, 150.000], ["M9", 193.600, 150.000], ["M9", 200.000, 150.000], ["M9", 206.400, 150.000], ["M9", 244.800, 150.000], ["M9", 251.200, 150.000], ["M9", 257.600, 150.000], ["M9", 296.000, 150.000], ["M9", 302.400, 150.000], ["M9", 347.200, 150.000], ["M9", 353.600, 150.000], ["M9", 392.000, 150.000], ["M9", 398.400, 150.000], ["M9", 404.800, 150.000], ["M9", 443.200, 150.000], ["M9", 449.600, 150.000], ["M9", 456.000, 150.000], ["M9", 494.400, 150.000], ["M9", 500.800, 150.000], ["M9", 507.200, 150.000], ["M9", 545.600, 150.000], ["M9", 552.000, 150.000], ["M9", 596.800, 150.000], ["M9", 603.200, 150.000], ["M9", 46.400, 200.000], ["M9", 52.800, 200.000], ["M9", 104.000, 200.000], ["M9", 97.600, 200.000], ["M9", 142.400, 200.000], ["M9", 148.800, 200.000], ["M9", 155.200, 200.000], ["M9", 193.600, 200.000], ["M9", 200.000, 200.000], ["M9", 206.400, 200.000], ["M9", 244.800, 200.000], ["M9", 251.200, 200.000], ["M9", 257.600, 200.000], ["M9", 296.000, 200.000], ["M9", 302.400, 200.000], ["M9", 347.200, 200.000], ["M9", 353.600, 200.000], ["M9", 392.000, 200.000], ["M9", 398.400, 200.000], ["M9", 404.800, 200.000], ["M9", 443.200, 200.000], ["M9", 449.600, 200.000], ["M9", 456.000, 200.000], ["M9", 494.400, 200.000], ["M9", 500.800, 200.000], ["M9", 507.200, 200.000], ["M9", 545.600, 200.000], ["M9", 552.000, 200.000], ["M9", 596.800, 200.000], ["M9", 603.200, 200.000], ["M9", 46.400, 250.000], ["M9", 52.800, 250.000], ["M9", 104.000, 250.000], ["M9", 97.600, 250.000], ["M9", 142.400, 250.000], ["M9", 148.800, 250.000], ["M9", 155.200, 250.000], ["M9", 193.600, 250.000], ["M9", 200.000, 250.000], ["M9", 206.400, 250.000], ["M9", 244.800, 250.000], ["M9", 251.200, 250.000], ["M9", 257.600, 250.000], ["M9", 296.000, 250.000], ["M9", 302.400, 250.000], ["M9", 347.200, 250.000], ["M9", 353.600, 250.000], ["M9", 46.400, 300.000], ["M9", 52.800, 300.000], ["M9", 104.000, 300.000], ["M9", 97.600, 300.000], ["M9", 142.400, 300.000], ["M9", 148.800, 300.000], ["M9", 155.200, 300.000], ["M9", 193.600, 300.000], ["M9", 200.000, 300.000], ["M9", 206.400, 300.000], ["M9", 244.800, 300.000], ["M9", 251.200, 300.000], ["M9", 257.600, 300.000], ["M9", 296.000, 300.000], ["M9", 302.400, 300.000], ["M9", 347.200, 300.000], ["M9", 353.600, 300.000], ["M9", 46.400, 350.000], ["M9", 52.800, 350.000], ["M9", 104.000, 350.000], ["M9", 97.600, 350.000], ["M9", 142.400, 350.000], ["M9", 148.800, 350.000], ["M9", 155.200, 350.000], ["M9", 193.600, 350.000], ["M9", 200.000, 350.000], ["M9", 206.400, 350.000], ["M9", 244.800, 350.000], ["M9", 251.200, 350.000], ["M9", 257.600, 350.000], ["M9", 296.000, 350.000], ["M9", 302.400, 350.000], ["M9", 347.200, 350.000], ["M9", 353.600, 350.000], ["M9", 46.400, 400.000], ["M9", 52.800, 400.000], ["M9", 104.000, 400.000], ["M9", 97.600, 400.000], ["M9", 142.400, 400.000], ["M9", 148.800, 400.000], ["M9", 155.200, 400.000], ["M9", 193.600, 400.000], ["M9", 200.000, 400.000], ["M9", 206.400, 400.000], ["M9", 244.800, 400.000], ["M9", 251.200, 400.000], ["M9", 257.600, 400.000], ["M9", 296.000, 400.000], ["M9", 302.400, 400.000], ["M9", 347.200, 400.000], ["M9", 353.600, 400.000]]
