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

# ELECTRICAL REPAIR
# With the global route's parasitics the repair met the 320 ps limit, and the routed top still had 151 pins over it
# at SS (worst 442.1 ps, fourth pass), so the repair keeps a fifth of the limit in hand.
top_protect_hops
repair_design -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement -max_displacement [list $reach $reach]
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair_design.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
# Hold is repaired to the uncertainty alone here. With global-route parasitics every buffer costs an incremental
# route, and repairing 512 endpoints to the clock stage's margin ran at two buffers a minute.
repair_timing -hold -verbose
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
