source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_1_cts
source [file dirname [info script]]/top_geometry.tcl
set reports $::env(TOP_RESULTS)/reports
set reach [expr {int([um $tile_width])}]

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock on M4 to M7. The router stops on overflow.
top_routing_adjustments
global_route -congestion_report_file $reports/5_2_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
top_timing_summary "after global route, before repair"

# CLOCK BALANCE ON THE ROUTE
# The clock stage matched the tiles' leaves and the two levels' insertion on estimated wires. Routed, the fifth
# pass's tile pins came 395.5 to 444.0 ps at SS, against the registers' mean of 713 ps and the 238 ps of the tile's
# view, and the leaves spread again to 48 ps. Both are matched again here on the global route's wires.
source [file dirname [info script]]/top_clock.tcl
clock_buffers_setup
proc tile_clock_arrivals {label} {
  foreach clock {core_clk ring_clk} {
    set pins [lmap inst $::tiles { get_pins "[$inst getName]/$clock" }]
    puts "tile $clock pins at SS $label (ps): [lmap pin $pins { format %.1f [get_property $pin arrival_max_rise] }]"
  }
}
tile_clock_arrivals "on the global route"

# ELECTRICAL REPAIR
# With the global route's parasitics the repair met the 320 ps limit, and the routed top still had 151 pins over it
# at SS (worst 442.1 ps, fourth pass). With a fifth of the limit in hand the fifth pass kept 15 pins over it, the
# worst at 372 ps: tile 15's drain outputs into the force accumulate (138 to 150 um from pin to pin) and the
# sequencer's chain position flops that also drive the scan chain (114 to 118 um). The placement's last repair now
# buffers every net longer than 100 um (a wire length limit here stops the repair with EST-0104), and the ECO
# after the detailed route buffers what is left.
# Nets into a tile are left out of this repair: a tile's view gives its pins no slew limit, so sign-off judges none
# there, and on the force-column spine the repair strung buffers along such nets in the plain channels (41 at a
# margin of 20%, 107 at 30%), further from any row than its own legalizer reaches (DPL-0036 inside repair_design).
set block [ord::get_db_block]
top_protect_hops
set tile_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "pia_tile"} {
      $net setDoNotTouch 1
      lappend tile_nets $net
      break
    }
  }
}
puts "nets into the tiles left out of the electrical repair: [llength $tile_nets]"
# Should the repair's legalizer still fail, its buffers stay where the repair put them, and the legalization
# below, which may move a cell a tile's width, places them; the log says so.
if {[catch {repair_design -slew_margin 20 -cap_margin 20 -verbose} message]} {
  utl::warn FLW 705 "the electrical repair stopped in its own legalization ($message); the stage's legalization places its buffers"
}
foreach net $tile_nets { $net setDoNotTouch 0 }

# The clock's delay buffers are placed with the repair's buffers, and every net is routed again after each
# repair. An incremental route left the parasitics inconsistent for the next repair (EST-0104) when it came
# before the electrical repair, and when it ended with overflow (GRT-0116: the legalization below moved 26 of the
# repair's buffers up to 58 um) and a full route followed.
delay_early_leaves 20.0
match_insertion_at_once
fix_clock_buffers
detailed_placement -max_displacement [list $reach $reach]
global_route -congestion_report_file $reports/5_2_congestion_repair_design.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
tile_clock_arrivals "after the balance"
puts [format "insertion difference after the balance: %.1f ps" [lindex [insertion_gap] 0]]

# TIMING REPAIR
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
# With global-route parasitics every buffer costs an incremental route, and repairing 512 endpoints to the clock
# stage's margin ran at two buffers a minute. The fifth pass ended this repair at +0.3 ps at FF and was -1.4 ps
# once routed, so hold keeps 3 ps beyond the uncertainty here.
repair_timing -hold -hold_margin 3 -verbose
detailed_placement -max_displacement [list $reach $reach]
global_route -congestion_report_file $reports/5_2_congestion_repair_timing.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The hops run up to two tiles' height on M5 and M7 into pins whose abstract has no antenna area.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# REPORTS
report_design_area
top_timing_summary "after global route repair"
top_stage_reports 5_2_grt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

top_write_stage 5_2_grt
