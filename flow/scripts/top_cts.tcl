source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 4_place
source [file dirname [info script]]/top_geometry.tcl
set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on the macro tree with the tiles, balanced against the tiles' insertion
# delay, which would clock them far from the flops that talk to them. They leave the clock net here and
# join a leaf of the register tree below.
set sram_clock_pins {}
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram_256x128]] {
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# CLOCK TREE
# The tiles are sinks whose views carry their own insertion delay, so the builder starts their branches
# that much earlier than the top's flops. The tree is built against M5, as in the tile.
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $::env(TOP_CLOCK_BUFFER) \
  -buf_list $::env(TOP_CLOCK_BUFFER) \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# Each SRAM takes the leaf of its own clock's register tree that clocks the most flops within 30 um of its
# clock pin. The leaves are found through the tree's buffers only, so a gated branch is never taken.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [sta::find_liberty_cell [$master getName]]
      if {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops > 0} { lappend leaves $net $flops }
  }
  return $leaves
}

foreach {pin root} $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_flops 0
  foreach {net flops} [register_leaves $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
    }
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > [dbu 30.0]} continue
    if {$flops > $best_flops} { set best $net; set best_flops $flops }
  }
  if {$best eq ""} { utl::error FLW 601 "no leaf of [$root getName] within 30 um of [[$pin getInst] getName]" }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName] ($best_flops flops)"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach [expr {int([um $tile_width])}]
detailed_placement -max_displacement [list $reach $reach]

foreach scene {slow fast} {
  report_clock_skew -setup -scenes $scene
  report_clock_latency -clocks {core_clk ring_clk} -scenes $scene > $reports/5_1_cts_latency_$scene.rpt
}

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
top_backend_constraints
estimate_parasitics -placement
top_timing_summary "after clock tree, before repair"

# TIMING REPAIR
top_protect_hops
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
detailed_placement -max_displacement [list $reach $reach]
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_design_area
top_timing_summary "after clock tree repair"
top_stage_reports 5_1_cts 5

# TILE CLOCK BALANCE
# The tree builder balances the tiles' clock pins only coarsely, and on the global route's wires adjacent tiles
# were up to 340 ps apart at FF, more than a hop's hold allows, while the hop nets cannot take hold buffers.
# Every tile whose clock pin is more than 30 ps ahead of the latest tile at SS gets a buffer on its clock pin
# for every 35 ps. The arrivals are read on a global route with the next stage's settings. Buffers made and
# then repaired in one session stopped the repair (EST-0104), so the next stage routes them afresh.
top_routing_adjustments
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set arrivals {}
for {set tile 0} {$tile < 16} {incr tile} {
  lappend arrivals [get_property [get_pins "g_tile\\\[$tile\\\].u_tile/core_clk"] arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}$arrivals]
puts "tile clock pins at SS: [lmap arrival $arrivals { format %.0f $arrival }]"
for {set tile 0} {$tile < 16} {incr tile} {
  set early [expr {$latest - [lindex $arrivals $tile]}]
  if {$early <= 30} continue
  # A buffer and its wire to the next crossing took 35 ps at SS in a trial. Each buffer is made in odb and starts
  # in the channel beside the pin, because insert_buffer crashed in the legalizer here, and detailed placement
  # takes it to the next crossing.
  set inst [$block findInst "g_tile\\\[$tile\\\].u_tile"]
  set pin [$inst findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? 1 : -1}]
  for {set step 0} {$step < round($early / 35.0)} {incr step} {
    set name tile_${tile}_clock_balance_$step
    set source [$pin getNet]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x [expr {$pin_y + $side * [dbu 5.0]}]
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement -max_displacement [list $reach $reach]

top_write_stage 5_1_cts
