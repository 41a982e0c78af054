source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_3_route
source [file dirname [info script]]/top_geometry.tcl
set reports $::env(TOP_RESULTS)/reports
set block [ord::get_db_block]

# ROUTED TIMING
# Setup, hold and slew are judged on the extracted routing, one SPEF read for each corner. The routed top of the
# fourth pass missed setup by 13.4 ps at SS, hold by 22.3 ps at FF and the 320 ps slew limit on 151 pins at SS,
# with no stage to mend them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/5_4_eco_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_RESULTS)/5_4_eco_before.spef
}
top_timing_summary "routed, before the ECO"
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
  set hold [sta::time_sta_ui [tcl::mathfunc::min [sta::worst_slack_scene $::slow min] [sta::worst_slack_scene $::fast min]]]
  set slew [sta::max_slew_violation_count]
  puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slew]
  return [list $setup $hold $slew]
}
lassign [eco_misses] setup_worst hold_worst slew_violations

# REPAIR
# Only a real miss starts the repair. Only cells that the repair adds or resizes may move; every other instance
# stays where the router put it. The touched nets lose their wires and are routed again from incremental guides.
if {$setup_worst < 0 || $hold_worst < 0 || $slew_violations > 0} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
  top_protect_hops
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin 5 -verbose
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose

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

  set reach [expr {int([um $tile_width])}]
  detailed_placement -max_displacement [list $reach $reach]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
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
    utl::error FLW 901 "nets are left unrouted after the ECO"
  }
  check_antennas -report_file $reports/5_4_antennas.rpt
  top_write_stage 5_4_eco
} else {
  # Extraction has dropped the router's patches from the database in memory, so the routed file is copied.
  puts "ECO: nothing to repair"
  file copy -force $::env(TOP_RESULTS)/5_3_route.odb $::env(TOP_RESULTS)/5_4_eco.odb
  file mtime $::env(TOP_RESULTS)/5_4_eco.odb [clock seconds]
}
