source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_1_cts
source [file dirname [info script]]/top_geometry.tcl
set reports $::env(TOP_RESULTS)/reports
set reach [expr {int([um $tile_width])}]

# GLOBAL ROUTE
# Signals on M2 to M7, clock on M4 to M7
top_routing_adjustments
global_route -congestion_report_file $reports/5_2_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
top_timing_summary "after global route, before repair"

# CLOCK ON THE ROUTE
# The tiles' clock pin arrivals and the two levels' insertion are measured again on the global route's wires,
# because the clock stage balanced them on estimated wires and they drift apart once routed.
source [file dirname [info script]]/top_clock.tcl
clock_buffers_setup

# Tile clock pin arrivals
proc tile_clock_arrivals {label} {
  foreach clock {core_clk ring_clk} {
    set pins [lmap inst $::tiles { get_pins "[$inst getName]/$clock" }]
    puts "tile $clock pins at SS $label (ps): [lmap pin $pins { format %.1f [get_property $pin arrival_max_rise] }]"
  }
}
tile_clock_arrivals "on the global route"

# ELECTRICAL REPAIR
# No electrical repair runs here, and the placement's last repair stands. On this floorplan the resizer strings
# buffers along wires in the plain channels, stops in its own legalizer (DPL-0036) and leaves the parasitics
# inconsistent for the timing repair (EST-0104).

# Clock level balance
# The balance is only reported, because a delay buffer added here needs a route of its own ahead of the timing
# repair and stops it with EST-0104 as well. The ECO corrects the levels on the routed top.
foreach clock {core_clk ring_clk} {
  puts [format "%s insertion difference on the global route: %.1f ps" $clock [lindex [insertion_gap $clock] 0]]
}

# TIMING REPAIR
# Setup keeps a 40 ps margin, because it drifted by 42 ps from here to the routed top and after routing only VT
# swaps recover it. Hold keeps only 3 ps, because every hold buffer here costs an incremental route, and the ECO
# repairs hold on routed wires.
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 3 -verbose

# Incremental route of the repairs
global_route -start_incremental
detailed_placement -max_displacement [list $reach $reach]
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair_timing.rpt -verbose
estimate_parasitics -global_routing

# ANTENNAS
# The hops run up to two tiles' height on M5 and M7 into tile pins whose abstract has no antenna area.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# REPORTS
report_design_area
top_timing_summary "after global route repair"
top_stage_reports 5_2_grt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators

top_write_stage 5_2_grt
