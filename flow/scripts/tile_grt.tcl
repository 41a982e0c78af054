source $::env(TILE_SCRIPTS)/tile_backend_load.tcl
tile_backend_load $::env(TILE_INPUT)
set reports $::env(TILE_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# Signals on M2 to M6 and the clock on M4 to M6, as set by the loader. The router stops on overflow.
# pin_access is left to the detailed router: once it has run, every legalization below updates the
# router's shapes for all 45,000 cells and took 8 minutes a pass.
# M2 keeps half its tracks free: the cells' pins crowd it, and the detailed router's last markers in the first
# pass were end-of-line spacing on M2.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -congestion_report_file $reports/5_2_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
tile_timing_summary "after global route, before repair"

# ELECTRICAL REPAIR
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair_design.rpt
estimate_parasitics -global_routing

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair_timing.rpt -verbose
estimate_parasitics -global_routing

# REPORTS
check_placement -verbose
tile_area_summary
tile_timing_summary "after global route repair"
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_2_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_2_grt_hold.rpt
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

tile_write $::env(TILE_OUTPUT)
