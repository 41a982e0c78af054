source [file dirname [info script]]/top_load.tcl
top_read_lefs
top_read_libs
source [file dirname [info script]]/top_geometry.tcl

read_verilog $::env(TOP_NETLIST)
link_design pia_top
source [file dirname [info script]]/top_scan.tcl
top_scan_replace

# SPINE WIDTH
# The spine is sized for the SRAMs and the scan netlist's cells at the planned utilization. The floorplan stops
# when the locked die goal allows less, because a narrower spine would run above the utilization target.
set export_pins [concat {force_out_valid force_out_ready core_clk core_rst_n} [bus_bits force_out_data]]
# Cell and SRAM area
set block [ord::get_db_block]
set cell_area 0
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master getName] in {fakeram_256x64 fakeram_256x128}} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set spine_height [expr {4 * $tile_height + 3 * $channel}]
set spine_by_area [snap_up [expr {($cell_area + $sram_area) / ($spine_utilization * $spine_height)}] $site_width]

# Die height
# The core starts one row inside the die, so that the outermost rails and their vias lie within it. One spare
# row at the top takes the last row of tiles if place_macro lifts it onto the tracks.
set edge $row_height
set die_height [snap_up [expr {$edge + $spine_height + $row_height + $edge}] $row_height]

# Widest spine within the die goal
set limits_file [expr {[info exists ::env(TOP_LIMITS)] ? $::env(TOP_LIMITS) : "signoff/pia_top.limits.toml"}]
set limits [open $limits_file]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> die_area_goal]} {
  error "no die_area_um2 goal in $limits_file"
}
close $limits
set widest_die [snap_down [expr {$die_area_goal * $dbu * $dbu / $die_height}] $site_width]
set spine_by_goal [snap_down [expr {$widest_die - 2 * $margin - 5 * $tile_width - 3 * $channel}] $site_width]
if {$spine_by_goal < $spine_by_area} {
  error [format "die goal of %.0f um2 caps the spine at %.2f um, under the %.2f um that %.0f%% utilization needs" \
    $die_area_goal [um $spine_by_goal] [um $spine_by_area] [expr {100 * $spine_utilization}]]
}
set spine_width $spine_by_area

# Room for the SRAM columns
set sram_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set sram_gap [expr {2 * $macro_halo_x}]
if {$spine_width < 2 * ($sram_gap + $sram_width + $macro_halo_x)} {
  error "spine of [um $spine_width] um leaves no centre between the SRAM columns"
}
puts [format "spine: cells %.0f um2, SRAMs %.0f um2, %.2f um by area, %.2f um by the die goal, width %.2f um, %.1f%%" \
  [um2 $cell_area] [um2 $sram_area] [um $spine_by_area] [um $spine_by_goal] [um $spine_width] \
  [expr {100.0 * ($cell_area + $sram_area) / ($spine_width * $spine_height)}]]

# DIE
# Tile columns and rows
set column_x [list $margin]
foreach gap [list $channel $spine_width $channel $channel] {
  lappend column_x [expr {[lindex $column_x end] + $tile_width + $gap}]
}
set row_y [list $edge]
foreach gap [list $channel $channel $channel] {
  lappend row_y [expr {[lindex $row_y end] + $tile_height + $gap}]
}
set die_width [snap_up [expr {[lindex $column_x 4] + $tile_width + $margin}] $site_width]
set spine_x0 [expr {[lindex $column_x 1] + $tile_width}]
set spine_x1 [lindex $column_x 2]
set notch_x0 [lindex $column_x 3]
set notch_y0 [lindex $row_y 2]

# Die, core and tracks
initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 [um $edge] [um $die_width] [um [expr {$die_height - $edge}]]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die: %.3f x %.3f um, spine %.3f to %.3f um" [um $die_width] [um $die_height] [um $spine_x0] [um $spine_x1]]

# TILES
# The chain starts at the spine, and tile k of the RTL stands at the grid position (column, row) k of this list.
# The order gives every vertical hop a channel or margin of its own. Tiles in rows 0 and 2 are R0 and take
# their input from the west, those in rows 1 and 3 are R180 and take it from the east.
set chain_grid {{2 0} {3 0} {4 0} {4 1} {3 1} {2 1} {2 2} {2 3} {1 3} {0 3} {0 2} {1 2} {1 1} {0 1} {0 0} {1 0}}

# Tile placement
set tiles [instances_of pia_tile]
if {[llength $tiles] != [llength $chain_grid]} {
  error "found [llength $tiles] pia_tile instances, the floorplan has [llength $chain_grid]"
}
set tile_at {}
foreach inst $tiles {
  set position [lindex $chain_grid [name_index [$inst getName]]]
  dict set tile_at $position $inst
  lassign $position column row
  set orientation [expr {$row % 2 ? "R180" : "R0"}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [um [lindex $column_x $column]] [um [lindex $row_y $row]]]
  $inst setPlacementStatus FIRM
}

# SRAMS
# Force banks and two position banks stack in the west column from the south edge, pins to the east, so that
# each faces an open bay over its own height. The other two position banks stand at the north end of the east
# column, and only these face the west column across the centre. The west hop and the tail and drain buses
# cross the west column above M4, where the SRAMs have no obstruction.
# West column from the south edge
set sram_x [list [expr {$spine_x0 + $sram_gap}] [expr {$spine_x1 - $sram_gap - $sram_width}]]
set position_banks [instances_of fakeram_256x64]
set y $edge
foreach inst [concat [instances_of fakeram_256x128] [lrange $position_banks 0 1]] {
  place_macro -macro_name [$inst getName] -orientation MY -location [list [um [lindex $sram_x 0]] [um $y]]
  $inst setPlacementStatus FIRM
  set y [snap_up [expr {$y + [[$inst getMaster] getHeight] + 2 * $macro_halo_y}] $row_height]
}

# East column from the north edge
set y [expr {$die_height - $edge}]
foreach inst [lreverse [lrange $position_banks 2 3]] {
  set y [snap_down [expr {$y - [[$inst getMaster] getHeight]}] $row_height]
  place_macro -macro_name [$inst getName] -orientation R0 -location [list [um [lindex $sram_x 1]] [um $y]]
  $inst setPlacementStatus FIRM
  set y [expr {$y - 2 * $macro_halo_y}]
}
set bay_x0 [expr {[lindex $sram_x 0] + $sram_width + $macro_halo_x}]

# NOTCH
# Nothing of the top is placed or routed where the node router sits.
set notch [list $notch_x0 $notch_y0 $die_width $die_height]
odb::dbIntProperty_create $block notch_x0 $notch_x0
odb::dbIntProperty_create $block notch_y0 $notch_y0
odb::dbBlockage_create $block {*}$notch
remove_rows {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# CLOCK LEAF ROWS
# The tiles' clock pins face the plain channels, and their last clock buffers stand on a short row in the
# channel's middle beside each pin, because from the nearest crossing the pin slew exceeds the 60 ps held
# at the registers. A stretch of 8.64 um holds up to nine clock buffers, leaves and channel repeaters, and
# stretches that overlap are merged.
# Leaf row stretches
set leaf_row_width [snap_up [dbu 8.64] $site_width]
set leaf_row_count 0
set core [$block getCoreArea]
proc clock_leaf_rows {insts x0 x1} {
  set spans {}
  foreach inst $insts {
    foreach pin {core_clk ring_clk} {
      set box [[$inst findITerm $pin] getBBox]
      set left [snap_down [expr {([$box xMin] + [$box xMax] - $::leaf_row_width) / 2}] $::site_width]
      if {$left < $x0} { set left [snap_up $x0 $::site_width] }
      if {$left + $::leaf_row_width > $x1} { set left [snap_down [expr {$x1 - $::leaf_row_width}] $::site_width] }
      lappend spans [list $left [expr {$left + $::leaf_row_width}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {[llength $merged] && $left <= [lindex $merged end]} {
      lset merged end [expr {max([lindex $merged end], $right)}]
    } else {
      lappend merged $left $right
    }
  }
  return $merged
}

# PLAIN CHANNELS
# Only the load bus, clock, reset and hops cross a channel between two facing tiles, so the channels are
# blocked and top cells stand at crossings, in the margins and in the spine.
set occupied {}
foreach position $chain_grid { dict set occupied $position 1 }
foreach position $chain_grid {
  lassign $position column row
  set x0 [expr {[lindex $column_x $column] + $tile_width}]
  set y0 [expr {[lindex $row_y $row] + $tile_height}]
  if {$column != 1 && [dict exists $occupied [list [expr {$column + 1}] $row]]} {
    set segment [list $x0 [lindex $row_y $row] [lindex $column_x [expr {$column + 1}]] $y0]
    odb::dbBlockage_create $block {*}$segment
    remove_rows {*}$segment
  }
  if {[dict exists $occupied [list $column [expr {$row + 1}]]]} {
    set y1 [lindex $row_y [expr {$row + 1}]]
    set segment [list [lindex $column_x $column] $y0 $x0 $y1]
    set leaf_y [expr {[$core yMin] + [snap_down [expr {($y0 + $y1) / 2 - [$core yMin]}] $row_height]}]
    set leaf_orientation ""
    foreach existing [$block getRows] {
      if {[[$existing getBBox] yMin] == $leaf_y} { set leaf_orientation [$existing getOrient] }
    }
    remove_rows {*}$segment
    set leaf_rows [clock_leaf_rows [list [dict get $tile_at $position] \
      [dict get $tile_at [list $column [expr {$row + 1}]]]] [lindex $segment 0] [lindex $segment 2]]
    foreach {leaf_x0 leaf_x1} $leaf_rows {
      odb::dbRow_create $block leaf_row_[incr leaf_row_count] $site $leaf_x0 $leaf_y $leaf_orientation \
        HORIZONTAL [expr {($leaf_x1 - $leaf_x0) / $site_width}] $site_width
    }
    # Blockage around the leaf rows
    set left [lindex $segment 0]
    foreach {leaf_x0 leaf_x1} [concat $leaf_rows [list [lindex $segment 2] [lindex $segment 2]]] {
      if {$leaf_x0 > $left} { odb::dbBlockage_create $block $left $y0 $leaf_x0 $y1 }
      if {$leaf_x1 > $leaf_x0} {
        odb::dbBlockage_create $block $leaf_x0 $y0 $leaf_x1 $leaf_y
        odb::dbBlockage_create $block $leaf_x0 [expr {$leaf_y + $row_height}] $leaf_x1 $y1
      }
      set left $leaf_x1
    }
  }
}

# TIES
# One tie cell per load, so that no constant net runs across the die.
foreach tie {TIELOx1_ASAP7_75t_ TIEHIx1_ASAP7_75t_} pin {L H} {
  foreach vt $::env(TOP_VT) {
    set master ${tie}[string map {VT ""} $vt]
    if {[llength [get_cells -quiet -filter "ref_name == $master" *]]} {
      repair_tie_fanout [get_lib_pins */$master/$pin]
    }
  }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(TOP_VT) 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(TOP_VT) 0]] \
  -halo_width_x [um $macro_halo_x] -halo_width_y [um $macro_halo_y]

# PINS
# Import pins on both inner edges of the notch
set import_pins [concat atom_in_valid [bus_bits atom_in_data] atom_in_ready]
set half [expr {[llength $import_pins] / 2}]
set corner_reach [dbu 20.0]
set corner_offset [dbu 1.0]
set step_south [snap_down [expr {($corner_reach - $corner_offset) / $half}] [track_pitch M5]]
set step_west [snap_down [expr {($corner_reach - $corner_offset) / $half}] [track_pitch M4]]
foreach name $import_pins index [lsearch -all $import_pins *] {
  if {$index < $half} {
    set x [expr {$notch_x0 + $corner_offset + $index * $step_south}]
    place_pin -pin_name $name -layer M5 -location [list [um $x] [um [expr {$notch_y0 - $pin_depth / 2}]]] \
      -pin_size [list [um $pin_width_m5] [um $pin_depth]]
  } else {
    set y [expr {$notch_y0 + $corner_offset + ($index - $half) * $step_west}]
    place_pin -pin_name $name -layer M4 -location [list [um [expr {$notch_x0 - $pin_depth / 2}]] [um $y]] \
      -pin_size [list [um $pin_depth] [um $pin_width_m4]]
  }
}

# Export, core clock and reset below the bay
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [um $bay_x0] [um [expr {$spine_x1 - $macro_halo_x}]]] \
  -pin_names $export_pins

# Ring and scan pins on the west edge
# They take the channel between rows 1 and 2, which carries no load traffic.
set ring_pins [concat {ring_clk ring_rst_n ring_in_valid ring_in_start ring_out_valid ring_out_start scan_en} \
  [bus_bits ring_in_data] [bus_bits ring_out_data] [bus_bits scan_in] [bus_bits scan_out]]
set ring_centre [expr {[lindex $row_y 2] - $channel / 2}]
set ring_reach [expr {2 * $channel}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [um [expr {$ring_centre - $ring_reach}]] \
  [um [expr {$ring_centre + $ring_reach}]]] -pin_names $ring_pins

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

top_write_stage 2_floorplan
