source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_3_route
source [file dirname [info script]]/top_geometry.tcl
set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/5_4_eco_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_RESULTS)/5_4_eco_before.spef
}
top_timing_summary "routed, before the ECO"

# HOPS BETWEEN TILES
# A hop's hold rests on the skew between the two tiles' clock pins. Where the next tile's clock comes too late,
# the launching tile's clock pin gets a buffer of its own, one at a time, until the hop holds at FF. The new
# clock nets have no parasitics until they are routed, so the final extraction has the last word.
proc hop_hold_slack {from} {
  set launch [get_cells "g_tile\\\[$from\\\].u_tile"]
  set capture [get_cells "g_tile\\\[[expr {$from + 1}]\\\].u_tile"]
  set ends [find_timing_paths -from $launch -to $capture -path_delay min -scenes fast -path_group core_clk -group_path_count 1]
  if {![llength $ends]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set added {}
for {set tile 0} {$tile < 15} {incr tile} {
  for {set step 0} {$step < 4} {incr step} {
    set slack [hop_hold_slack $tile]
    if {$slack >= $::env(TOP_HOLD_MARGIN)} break
    set pin [get_pins "g_tile\\\[$tile\\\].u_tile/core_clk"]
    set name tile_${tile}_clock_delay_$step
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name $name -net_name $name
    lappend added [$block findInst $name]
    puts [format "hop %d to %d: hold %.1f ps, clock buffer %s added" $tile [expr {$tile + 1}] $slack $name]
  }
  puts [format "hop %d to %d: hold %.1f ps at FF" $tile [expr {$tile + 1}] [hop_hold_slack $tile]]
}

# REPAIR
# Only cells that the repair adds or resizes may move. The hop nets stay as routed.
top_protect_hops
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] || $inst in $added} {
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
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 704 "nets are left unrouted after the ECO"
}

top_write_stage 5_4_eco
