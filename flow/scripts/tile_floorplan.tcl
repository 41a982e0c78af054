source $::env(TILE_SCRIPTS)/tile_load.tcl
tile_load $::env(TILE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set synth_area [tile_cell_area]

# SCAN FLOPS
# Synthesis maps every flop to DFFHQN, which has a scan twin of the same drive and threshold (SDFH,
# QN = !D with SE low). The twin has more pins, so each flop is created again under its own name and
# module. The chains are stitched after global placement, when the flops have places. The swap comes
# first, because the core is sized for the cells as placed.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { utl::error FLW 104 "[$inst getName] ($name) has no scan twin" }
  set inst_name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name 0 $module]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    utl::error FLW 105 "[$inst getName] ([$master getName]) is a flop without scan"
  }
}
puts "Scan flops: $swapped"
puts [format "Cell area %.1f um2 synthesized, %.1f um2 with scan flops" $synth_area [tile_cell_area]]

# CORE SIZE
# The core is a square of rows that holds the cells with their scan flops at the target utilization.
# Taps, port buffers and repair add less than a point before the clock tree.
set cell_area [tile_cell_area]
foreach library [$db getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [tile_um [$site getWidth]]
set row_height [tile_um [$site getHeight]]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set side [expr {sqrt($cell_area / $target)}]
set rows [expr {int(round($side / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($cell_area / $target / $core_height / $site_width) * $site_width}]
puts [format "Core by area %.3f x %.3f um (%d rows)" $core_width $core_height $rows]
if {[info exists ::env(TILE_CORE_ROWS)]} {
  set rows $::env(TILE_CORE_ROWS)
  set core_height [expr {$rows * $row_height}]
  set core_width $::env(TILE_CORE_WIDTH)
  set held [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  if {abs($held - 100.0 * $target) > 1.0} {
    utl::error FLW 106 [format "the held outline gives %.1f%% utilization, outside %.0f%% +- 1" $held [expr {100.0 * $target}]]
  }
}

# The margin is a whole number of rows and sites, so the platform's tracks stay on the rows.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
tile_routing_layers

# The sizing area stays in the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
puts [format "Core %.3f x %.3f um (%d rows), utilization %.1f%%" \
  $core_width $core_height $rows [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# PINS
# Ports are found by name and laid out along the data flow. Each output on the east edge sits at the
# height of its input on the west edge, so a hop between two tiles of one row is a straight wire.
proc tile_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern || [string match "$pattern\\\[*" $name]} { lappend group $name }
    }
    if {![llength $group]} { utl::error FLW 102 "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc tile_slots {count low high pitch offset} {
  set step [expr {($high - $low) / $count}]
  set slots {}
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$low + ($i + 0.5) * $step}]
    lappend slots [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  }
  return $slots
}

set west [tile_ports {drain_in_force drain_in_index drain_in_valid chain_in_force chain_in_position chain_in_index
  chain_in_last chain_in_first chain_in_valid chain_in_slot ring_in_data ring_in_start ring_in_valid}]
lappend west scan_in\[8\]
# Chain c starts on the west edge at the height of its own band of flops.
set core_chains $::env(SCAN_CORE_CHAINS)
set functional [llength $west]
for {set chain [expr {$core_chains - 1}]} {$chain >= 0} {incr chain -1} {
  set west [linsert $west [expr {int(round(($chain + 0.5) * $functional / $core_chains))}] scan_in\[$chain\]]
}
set east [string map {_in_ _out_ scan_in scan_out} $west]

set north [tile_ports {ring_rst_n ring_clk scan_en load_busy load_valid load_entry load_atom_valid load_index load_position}]
# The core clock enters at the middle of the north edge, the root of a balanced tree.
set middle [expr {[llength $north] / 2}]
set north [linsert $north $middle core_rst_n core_clk]

set horizontal_layer M4
set vertical_layer M5
set west_y [tile_slots [llength $west] $margin_y [expr {$margin_y + $core_height}] 0.048 0.012]
foreach name $west y $west_y {
  place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
}
foreach name $east y $west_y {
  place_pin -pin_name $name -layer $horizontal_layer -location [list $die_width $y] -pin_size {0.240 0.024} -force_to_die_boundary
}
set north_x [tile_slots [llength $north] $margin_x [expr {$margin_x + $core_width}] 0.048 0.012]
foreach name $north x $north_x {
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 103 "port [$bterm getName] has no place on the tile's edges"
  }
}

# TAPS
source $::env(TAPCELL_TCL)

# TIES
set tie_lo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_hi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout [get_lib_pins */$tie_lo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout [get_lib_pins */$tie_hi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]


check_setup -verbose
tile_write $::env(TILE_OUTPUT)
