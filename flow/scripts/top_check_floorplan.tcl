read_db $::env(TOP_CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Verdicts
set failures 0
proc verdict {ok name detail} {
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# TARGETS
# Tile grid positions (column, row) in chain order. Rows 1 and 3 are placed R180.
set chain_grid {{2 0} {3 0} {4 0} {4 1} {3 1} {2 1} {2 2} {2 3} {1 3} {0 3} {0 2} {1 2} {1 1} {0 1} {0 0} {1 0}}
set channel_limit 10.0
set margin_target 10.0
set corner_reach 20.0
set tolerance 0.1

# MACROS
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "pia_tile"} { lappend tiles $inst }
  if {[string match fakeram_* $master]} { lappend srams $inst }
}
verdict [expr {[llength $tiles] == 16}] tile_count "[llength $tiles] instances of pia_tile"
verdict [expr {[llength $srams] == 8}] sram_count "[llength $srams] SRAM instances"

# Tile grid
set xs {}
set ys {}
foreach inst $tiles {
  lappend xs [[$inst getBBox] xMin]
  lappend ys [[$inst getBBox] yMin]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
proc grid_index {values value} {
  set best 0
  foreach candidate $values index [lsearch -all $values *] {
    if {abs($candidate - $value) < abs([lindex $values $best] - $value)} { set best $index }
  }
  return $best
}
# Mirrored copies land up to a track pitch apart, so positions within 0.1 um form one column or row.
proc cluster {values} {
  set groups {}
  foreach value $values {
    if {[llength $groups] && $value - [lindex $groups end] < 100} continue
    lappend groups $value
  }
  return $groups
}
set columns [cluster $xs]
set rows [cluster $ys]
verdict [expr {[llength $columns] == 5 && [llength $rows] == 4}] tile_grid \
  "[llength $columns] columns, [llength $rows] rows"

# Tile places and orientations
set place {}
set placed_index {}
foreach inst $tiles {
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  set position [list [grid_index $columns [[$inst getBBox] xMin]] [grid_index $rows [[$inst getBBox] yMin]]]
  dict set place $position $inst
  dict set placed_index $index $position
  set expected_position [lindex $chain_grid $index]
  set expected_orient [expr {[lindex $expected_position 1] % 2 ? "R180" : "R0"}]
  verdict [expr {$position eq $expected_position && [$inst getOrient] eq $expected_orient}] tile_$index \
    "at \[[join $position ,]\] [$inst getOrient], plan \[[join $expected_position ,]\] $expected_orient"
}

# VERTICAL HOPS
# A vertical hop runs on the side of the tile's chain output, east in R0 and MX and west in R180 and MY. Hops in
# one channel or margin must not share a row, because a 10 um channel holds the wires of one hop only. The spine
# counts as two sides, since the west hop runs over the force column and the east one through the bay.
set hop_rows {}
for {set index 0} {$index < [llength $tiles] - 1} {incr index} {
  set from [dict get $placed_index $index]
  set to [dict get $placed_index [expr {$index + 1}]]
  if {[lindex $from 0] != [lindex $to 0]} continue
  set east [expr {[[dict get $place $from] getOrient] in {R0 MX}}]
  set boundary [expr {[lindex $from 0] + $east}]
  set channel [expr {$boundary == 2 ? "spine [expr {$east ? "west" : "east"}] side" : "boundary $boundary"}]
  foreach row [list [lindex $from 1] [lindex $to 1]] {
    dict lappend hop_rows [list $channel $row] $index
  }
}
dict for {key hops} $hop_rows {
  lassign $key channel row
  verdict [expr {[llength $hops] == 1}] vertical_hop "$channel, row $row: hops from tiles [join $hops {, }]"
}

# CHANNELS
set die [$block getDieArea]
foreach position [dict keys $place] {
  lassign $position column row
  set box [[dict get $place $position] getBBox]
  set east [list [expr {$column + 1}] $row]
  set north [list $column [expr {$row + 1}]]
  if {$column != 1 && [dict exists $place $east]} {
    set width [um [expr {[[[dict get $place $east] getBBox] xMin] - [$box xMax]}]]
    verdict [expr {$width > 0 && $width <= $channel_limit + 1e-6}] channel_x \
      [format "\[%d,%d\]-\[%d,%d\] %.3f um" {*}$position {*}$east $width]
  }
  if {[dict exists $place $north]} {
    set width [um [expr {[[[dict get $place $north] getBBox] yMin] - [$box yMax]}]]
    verdict [expr {$width > 0 && $width <= $channel_limit + 1e-6}] channel_y \
      [format "\[%d,%d\]-\[%d,%d\] %.3f um" {*}$position {*}$north $width]
  }
}

# MARGINS
set west_margin [um [expr {[[[dict get $place {0 0}] getBBox] xMin] - [$die xMin]}]]
set east_margin [um [expr {[$die xMax] - [[[dict get $place {4 0}] getBBox] xMax]}]]
# Notch blockage in the north-east corner
set notch_x0 ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x0 [$box xMin]
    set notch_y0 [$box yMin]
  }
}
verdict [expr {$notch_x0 ne ""}] notch_placement "placement blockage in the north-east corner"
if {$notch_x0 eq ""} {
  puts "floorplan check: stopped, no notch"
  exit 1
}
set notch_margin [um [expr {$notch_x0 - [[[dict get $place {2 2}] getBBox] xMax]}]]
foreach name {west_margin east_margin notch_margin} {
  set width [set $name]
  verdict [expr {abs($width - $margin_target) <= $tolerance}] $name [format "%.3f um" $width]
}

# SPINE
# Each SRAM stands upright in the spine with its pin edge facing the spine centre. A force bank must face an
# open bay, with no SRAM across the spine from its pin edge, so that its accumulate logic can stand at its pins.
set spine_x0 [[[dict get $place {1 0}] getBBox] xMax]
set spine_x1 [[[dict get $place {2 0}] getBBox] xMin]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
foreach inst $srams {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1}]
  # The pins sit on the master's left edge, so MY puts them on the east side.
  set pins_east [expr {[$inst getOrient] eq "MY"}]
  set faces_centre [expr {$pins_east ? [$box xMax] < $spine_centre : [$box xMin] > $spine_centre}]
  set upright [expr {[$inst getOrient] in {R0 MY}}]
  verdict [expr {$inside && $faces_centre && $upright}] sram_orientation \
    "[$inst getName] [$inst getOrient] at [format %.2f [um [$box xMin]]] um"
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  # Force bank bay
  set facing {}
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$pins_east ? [$other_box xMin] >= [$box xMax] : [$other_box xMax] <= [$box xMin]} {
      lappend facing [$other getName]
    }
  }
  verdict [expr {![llength $facing]}] force_bay \
    "[$inst getName] faces [expr {[llength $facing] ? [join $facing {, }] : "an open bay"}]"
}

# Spine utilization counts the SRAMs and every top cell centred in the spine, over its full height. Before
# placement every top cell counts, as in the floorplan's width rule, and the target of 52% +- 1 applies. Placed
# databases carry the clock tree and the repairs' buffers as well, so their figure has no verdict.
set spine_area [expr {double($spine_x1 - $spine_x0) * ([$die yMax] - [$die yMin])}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[$master getName] eq "pia_tile"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set placed [$inst isPlaced]
  if {!$placed} { incr unplaced }
  if {!$placed || ($x > $spine_x0 && $x < $spine_x1)} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / $spine_area}]
puts [format "FIGURE spine_width_um %.3f" [um [expr {$spine_x1 - $spine_x0}]]]
puts [format "FIGURE spine_utilization_pct %.1f" $utilization]
puts "spine utilization counts $unplaced unplaced cells"
if {$unplaced} {
  verdict [expr {abs($utilization - 52.0) <= 1.0}] spine_utilization [format "%.1f%% at the floorplan (52%% +- 1)" $utilization]
}
puts [format "FIGURE die_area_um2 %.0f" [expr {[um [$die dx]] * [um [$die dy]]}]]

# KEEP-OUTS
# Notch size
set die_x1 [$die xMax]
set die_y1 [$die yMax]
verdict [expr {abs($notch_x0 - [[[dict get $place {3 1}] getBBox] xMin]) < 100 &&
  abs($notch_y0 - [[[dict get $place {2 2}] getBBox] yMin]) < 100}] notch_size \
  [format "corner at %.3f %.3f um, two tiles by two" [um $notch_x0] [um $notch_y0]]

# Notch blocked on every layer
set missing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x0 && [$box yMin] <= $notch_y0 &&
        [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
      set covered 1
    }
  }
  if {!$covered} { lappend missing [$layer getName] }
}
verdict [expr {![llength $missing]}] notch_routing "layers without a blockage: [expr {[llength $missing] ? $missing : "none"}]"

# No instance in the notch
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} { lappend intruders [$inst getName] }
}
verdict [expr {![llength $intruders]}] notch_instances "[llength $intruders] instances inside the notch"

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  return {}
}

# Pin sides
set reach [expr {round(($corner_reach + $tolerance) * $dbu)}]
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {![llength $box]} {
    lappend bad "$name:unplaced"
    continue
  }
  lassign $box x0 y0 x1 y1
  if {[string match atom_in_* $name]} {
    set on_south [expr {$y1 == $notch_y0 && $x0 >= $notch_x0 && $x1 <= $notch_x0 + $reach}]
    set on_west [expr {$x1 == $notch_x0 && $y0 >= $notch_y0 && $y1 <= $notch_y0 + $reach}]
    if {!$on_south && !$on_west} { lappend bad $name }
  } elseif {[string match force_out_* $name] || $name in {core_clk core_rst_n}} {
    if {$y0 != [$die yMin] || $x0 < $spine_x0 || $x1 > $spine_x1} { lappend bad $name }
  } elseif {[string match ring_* $name] || [string match scan_* $name]} {
    if {$x0 != [$die xMin]} { lappend bad $name }
  } else {
    lappend bad "$name:unknown"
  }
}
verdict [expr {![llength $bad]}] pin_sides "[llength $bad] pins off their side [lrange $bad 0 9]"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
