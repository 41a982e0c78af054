source [file dirname [info script]]/top_load.tcl
top_read_stage 4_place

# CONSTRAINTS AND PARASITICS
read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7
top_routing_adjustments

# GLOBAL ROUTE
# Overflow is allowed after ten rip-up passes, so that the congestion report shows where the channels run short.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(TOP_RESULTS)/5_global_route_congestion.rpt
top_write_stage 5_global_route

# REPORTS
estimate_parasitics -global_routing
puts "== global route, SS"
report_worst_slack -max -digits 1
report_tns -digits 1
