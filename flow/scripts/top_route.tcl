source [file dirname [info script]]/top_backend_load.tcl
source [file dirname [info script]]/top_drt.tcl
top_backend_load 5_2_grt
set reports $::env(TOP_RESULTS)/reports

# ENTRY CHECK
# The stage stops when setup at SS is worse than -50 ps at global route, so that such a top goes back to
# placement before the long detailed route. Paths from input ports are listed but not held to that bar, because
# the scan-in paths to tile 0 run 450 um and more through the crossings and miss it at global route.
if {![grt::have_routes]} {
  utl::error FLW 701 "the database holds no global route"
}
estimate_parasitics -global_routing
top_timing_summary "entering detailed route"

# Worst setup path from inside the block
set inputs {}
foreach port [all_inputs] { dict set inputs [get_full_name $port] 1 }
set worst ""
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if {[dict exists $inputs [get_full_name $start]]} {
    if {$slack < 0} { puts [format "entry: port path %.1f ps from %s to %s" $slack [get_full_name $start] \
      [get_full_name [get_property $path endpoint]]] }
    continue
  }
  if {$worst eq "" || $slack < $worst} { set worst $slack }
}
if {$worst eq ""} {
  utl::error FLW 704 "no setup path from inside the block was found"
}
puts [format "entry: worst setup slack from inside the block %.1f ps" $worst]
if {$worst < -50} {
  utl::error FLW 702 "setup WNS at SS is $worst ps at global route, beyond -50 ps"
}

# PIN ACCESS
# Port shapes off their layer's tracks are moved onto the nearest track. The floorplan counts the import pins
# from the notch corner, which lies off the track grid, and the router can leave such a pin unconnected
# (DRT-0206).
set block [ord::get_db_block]
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set grid [$block findTrackGrid $layer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      lassign [expr {$horizontal ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}] origin count step
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set off [expr {(($horizontal ? $y : $x) - $origin) % $step}]
      if {$off == 0} continue
      set shift [expr {$off > $step / 2 ? $step - $off : -$off}]
      if {$horizontal} { incr y $shift } else { incr x $shift }
      lappend off_track [list [$bterm getName] [$layer getName] $x $y [$box getDX] [$box getDY]]
    }
  }
}
set microns [$block getDbUnitsPerMicron]
foreach pin $off_track {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -pin_size [list [expr {double($width) / $microns}] [expr {double($height) / $microns}]]
}
puts "port shapes moved onto their tracks: [llength $off_track]"

# DETAILED ROUTE
# Tracks beside the tile edges that can hold a wire but not its via are blocked by strips during the route.
set strips [top_tile_edge_obstructions]
detailed_route \
  -output_drc $reports/5_3_route_drc.rpt \
  -output_maze $::env(TOP_RESULTS)/5_3_maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 1 \
  -verbose 1
foreach strip $strips { odb::dbObstruction_destroy $strip }

# Completion and antennas
if {![design_is_routed]} {
  utl::error FLW 703 "nets are left unrouted"
}
check_antennas -report_file $reports/5_3_antennas.rpt
report_design_area

top_write_stage 5_3_route
