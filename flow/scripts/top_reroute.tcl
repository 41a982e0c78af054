source [file dirname [info script]]/top_backend_load.tcl
source [file dirname [info script]]/top_drt.tcl
top_backend_load 5_4_eco
set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports

# ROUTER MARKERS
# The nets named by the detailed route's last markers lose their wires and are routed again on the swapped top,
# with every other wire kept. The router's last passes can leave a marker that they no longer move, such as a
# short at a tile pin with only a few tracks between the tile edge and an M5 strap. The VT swaps keep each
# cell's footprint and pins, so the markers still stand where the router left them.
set marker_file $reports/5_3_route_drc.rpt
if {![file exists $marker_file]} {
  utl::error FLW 1101 "no marker report $marker_file of the detailed route"
}

# Marker nets
set stream [open $marker_file]
set lines [split [read $stream] "\n"]
close $stream
set markers 0
set nets {}
foreach line $lines {
  if {[string match "violation type:*" $line]} { incr markers }
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
  }
}
puts "reroute: $markers markers of the detailed route on [dict size $nets] nets: [dict keys $nets]"

# RIP-UP AND REROUTE
# Only signal nets are opened, because a supply net's wires belong to the power grid.
if {$markers} {
  set opened 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 1103 "marker net $name is not in the database" }
    if {[$net isSpecial]} {
      puts "reroute: $name is a supply net and keeps its wires"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr opened
  }
  if {!$opened} { utl::error FLW 1102 "the detailed route's $markers markers name no signal net" }
  lassign [top_detailed_route_again 5_5_reroute] history reopened
  puts "reroute: $opened nets routed again, $reopened more opened (tile edge strips, pin access)"
  check_antennas -report_file $reports/5_5_reroute_antennas.rpt
}

top_write_stage 5_5_reroute
