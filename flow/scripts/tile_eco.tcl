source $::env(TILE_SCRIPTS)/tile_backend_load.tcl
tile_backend_load $::env(TILE_INPUT)
set reports $::env(TILE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# ROUTED TIMING
# Setup and hold are judged on the extracted routing, with the same margins as the repairs before it.
# The routed wires' parasitics come from a session of their own, because extraction drops the router's patches
# from the database in memory, and the ECO's route then met a million markers and crashed.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TILE_DIR)/5_4_eco_before.spef
}
tile_timing_summary "routed, before the ECO"
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold_worst [sta::time_sta_ui [tcl::mathfunc::min [sta::worst_slack_scene $slow min] [sta::worst_slack_scene $fast min]]]

# REPAIR
# Only a real miss starts the repair. Only cells that the repair adds or resizes may move; every other instance
# stays where the router saw it. In this pass the routed tile held hold at FF with 4.3 ps, short of the margin
# but met, and a repair to the margin ended in a detailed route that reported 438,419 violations at 40% of its
# first iteration, so the ECO is kept for real misses until that route is understood.
# Setup is repaired to a 10 ps margin: on the repaired RTL's tile a repair to 0 ps read +4.4 ps on this
# session's parasitics and -1.8 ps once routed and extracted, on the same endpoint of the lane's deepest stage
# through another of its start points.
if {$setup_worst < 0 || $hold_worst < 0} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "ECO: [llength $changed] cells added or resized"

  # The touched nets lose their wires and are routed again from incremental guides.
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {![design_is_routed]} {
    utl::error FLW 601 "nets are left unrouted after the ECO"
  }
  tile_write $::env(TILE_OUTPUT)
} else {
  # Extraction has dropped the router's patches from the database in memory, so the routed file is copied.
  puts "ECO: nothing to repair"
  file copy -force $::env(TILE_INPUT) $::env(TILE_OUTPUT)
  file mtime $::env(TILE_OUTPUT) [clock seconds]
}
