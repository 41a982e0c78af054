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

# CLOCK ON THE ROUTE
# The clock stage matched the tiles' leaves and the two levels' insertion on estimated wires. Routed, the fifth
# pass's tile pins came 395.5 to 444.0 ps at SS, against the registers' mean of 713 ps and the 238 ps of the tile's
# view, and the leaves spread again to 48 ps. Both are measured again here on the global route's wires.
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
# None here. On the force-column spine the resizer's electrical repair strung buffers along wires in the plain
# channels and stopped in its own legalizer (DPL-0036: 107 buffers at a slew margin of 30%, 41 at 20%, 26 with
# the nets into the tiles left out), and a repair cut short so left the parasitics inconsistent for the timing
# repair after it (EST-0104). The placement's last repair, which buffers every net longer than 100 um, stands, and
# the slew misses that remain after the detailed route are listed there (runs/pia_top_route.rst, closure pass).
# The clock's balance is measured here and not changed. A delay buffer added here needs a route of its own ahead
# of the timing repair, which stopped that repair with EST-0104 as well. The ECO corrects the levels on the
# routed top.
foreach clock {core_clk ring_clk} {
  puts [format "%s insertion difference on the global route: %.1f ps" $clock [lindex [insertion_gap $clock] 0]]
}

# TIMING REPAIR
# Setup fell by 42 ps from here to the routed top on the second closure pass, and after routing only VT swaps
# recover it, so the repair aims 40 ps above the target. Hold fell by 25 ps at FF, but every hold buffer here
# costs an incremental route (two buffers a minute), so hold keeps 3 ps and the ECO repairs it on routed wires.
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 3 -verbose
global_route -start_incremental
detailed_placement -max_displacement [list $reach $reach]
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair_timing.rpt -verbose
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
