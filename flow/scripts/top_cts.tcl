source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 4_place
source [file dirname [info script]]/top_geometry.tcl
set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, balanced against other macros, which would
# clock them far from the flops that talk to them. They leave the clock net here and join a leaf of the
# register tree below.
set sram_clock_pins {}
foreach inst [concat [instances_of fakeram_256x64] [instances_of fakeram_256x128]] {
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# TILE CLOCK PINS
# The tiles' clock pins leave the clock nets as well and get the distribution built below, so that the builder
# makes the register trees alone and does not stretch them to match a macro branch.
set tiles [instances_of pia_tile]
if {[llength $tiles] != 16} {
  utl::error FLW 602 "found [llength $tiles] pia_tile instances, the tile clock distribution expects 16"
}
foreach clock {core_clk ring_clk} {
  set clock_net [[$block findBTerm $clock] getNet]
  foreach inst $tiles {
    set pin [$inst findITerm $clock]
    if {$pin eq "NULL" || [$pin getNet] ne $clock_net} {
      utl::error FLW 603 "[$inst getName]/$clock is not on the net of port $clock"
    }
    $pin disconnect
  }
}

# CLOCK TREE
# The tree is built against M5, as in the tile.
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

# With the spread placement a leaf may stand further off: the nearest one within 60 um is taken then.
foreach {pin root} $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_flops 0
  set nearest ""
  set nearest_distance [dbu 60.0]
  foreach {net flops} [register_leaves $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
    }
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance <= $nearest_distance} { set nearest $net; set nearest_flops $flops; set nearest_distance $distance }
    if {$distance > [dbu 30.0]} continue
    if {$flops > $best_flops} { set best $net; set best_flops $flops }
  }
  if {$best eq "" && $nearest ne ""} { set best $nearest; set best_flops $nearest_flops }
  if {$best eq ""} { utl::error FLW 601 "no leaf of [$root getName] within 60 um of [[$pin getInst] getName]" }
  $pin connect $best
  puts "[[$pin getInst] getName]/clk on [$best getName] ($best_flops flops)"
}

# LEAF PLACES
# The tree builder left some leaf buffers far from the registers that they drive: in the fourth pass 8 leaves of the
# import's capture clock stood 120 to 185 um from their registers in the crossings, whose clock pins then saw
# 332 ps of slew at SS behind 99.7 ps of wire (sign-off's clock slew and port register skew). A buffer of the
# register trees that drives only registers, clock gates and the builder's dummy loads is moved to its loads'
# centre when it stands more than 40 um from it, with its dummy loads; the legalizer below finds it a place.
proc relocate_leaf_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  set worst 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      if {![$iterm isInputSignal]} continue
      set master [$inst getMaster]
      if {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
        lappend loads $iterm
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || ![llength $loads] || ![string match clkbuf_* [$driver getName]]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$distance <= [dbu 40.0]} continue
    set worst [expr {max($worst, $distance)}]
    foreach inst [concat [list $driver] $dummies] {
      set inst_box [$inst getBBox]
      $inst setLocation [expr {$centre_x - [$inst_box getDX] / 2}] [expr {$centre_y - [$inst_box getDY] / 2}]
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  puts [format "leaf buffers moved to their loads: %d, the furthest from %.1f um" $moved [um $worst]]
}
relocate_leaf_buffers

# TILE CLOCK DISTRIBUTION
# The tiles' clock pins face the horizontal channels between rows 0 and 1 and between rows 2 and 3, where no
# cell can stand. Each group of pins gets a leaf buffer in the crossing, margin or spine edge beside it, and the
# leaves hang on a tree of identical buffers whose spans are matched as far as the floorplan allows, so the
# router only joins fixed points. The buffers are made in odb, because insert_buffer crashed in the legalizer.
set clock_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
set buffer_width [$clock_master getWidth]
set tile_clock_buffers {}

# The trunk keeps twice the spacing at the minimum width. In the fourth pass it was drawn at twice the width too,
# which the kit's width rules forbid (an even multiple of the minimum on M4 to M7: 26 sign-off DRC markers, and
# 6 Rect Only markers of the router where a wide wire met a via).
set ndr_widths {}
set ndr_spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend ndr_widths $name [um [$layer getWidth]]
  lappend ndr_spacings $name [um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name tile_clock_trunk -width $ndr_widths -spacing $ndr_spacings

# The stretches of row through the line y, west to east.
proc row_spans {y} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} { lappend spans [list [$box xMin] [$box xMax] [$box yMin] $row] }
  }
  return [lsort -integer -index 0 $spans]
}

# Fixed cells by row: taps, end caps and the clock buffers placed below. A buffer goes only where it fits between
# them and is fixed at once, so the legalizer moves the movable cells around it and never the buffer.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed_cells $y [list [$box xMin] [$box xMax]]
  }
}

# The free place on the row through y nearest to x, on the site grid: {x of the buffer's centre, row}.
proc standing_place {x y reach} {
  set best ""
  foreach span [row_spans $y] {
    lassign $span x0 x1 row_y row
    set free [list $x0]
    foreach cell [lsort -integer -index 0 [expr {[dict exists $::fixed_cells $row_y] ? [dict get $::fixed_cells $row_y] : {}}]] {
      lassign $cell cell_x0 cell_x1
      if {$cell_x1 <= $x0 || $cell_x0 >= $x1} continue
      lappend free $cell_x0 $cell_x1
    }
    lappend free $x1
    foreach {low high} $free {
      if {$high - $low < $::buffer_width} continue
      set left [expr {min(max($x - $::buffer_width / 2, $low), $high - $::buffer_width)}]
      set left [expr {$low + ($left - $low) / $::site_width * $::site_width}]
      set place [expr {$left + $::buffer_width / 2}]
      if {$best eq "" || abs($place - $x) < abs([lindex $best 0] - $x)} { set best [list $place $row] }
    }
  }
  if {$best eq "" || abs([lindex $best 0] - $x) > $reach} {
    utl::error FLW 604 [format "no free row for a clock buffer within %.1f um of (%.1f, %.1f)" [um $reach] [um $x] [um $y]]
  }
  return $best
}

proc place_clock_buffer {inst x y reach} {
  lassign [standing_place $x $y $reach] place_x row
  set left [expr {$place_x - $::buffer_width / 2}]
  set row_y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::fixed_cells $row_y [list $left [expr {$left + $::buffer_width}]]
  lappend ::tile_clock_buffers $inst
}

# The output net is named apart from the buffer: a net that shares an instance's name loses its wires in the
# SPEF reader (STA-1652, fourth pass).
proc clock_buffer {name source x y reach} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $::clock_master $name]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  place_clock_buffer $inst $x $y $reach
  return $net
}

# The line midway across the channel that a tile's clock pin faces.
proc pin_channel {inst pin_name} {
  set box [$inst getBBox]
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  if {abs($y - [$box yMax]) < $::row_height} { return [list $x [expr {[$box yMax] + $::channel / 2}]] }
  if {abs($y - [$box yMin]) < $::row_height} { return [list $x [expr {[$box yMin] - $::channel / 2}]] }
  utl::error FLW 606 "[$inst getName]/$pin_name is on neither the north nor the south edge"
}

# Spine
set columns {}
foreach inst $tiles {
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -integer -index 0 $columns]
set spine {0 0}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  if {[lindex $right 0] - [lindex $left 1] > [lindex $spine 1] - [lindex $spine 0]} {
    set spine [list [lindex $left 1] [lindex $right 0]]
  }
}
if {[lindex $spine 1] - [lindex $spine 0] < 3 * $channel} {
  utl::error FLW 605 "no gap between tile columns is wide enough for the spine"
}
set spine_centre [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}]

# Core clock leaves
# The core clock pins sit at the middle of the tiles' edges, so those of rows 0 and 1 (and of rows 2 and 3) face
# each other in pairs. A pair's leaf stands in the crossing or margin beside it on the spine's side, or on the
# far side for the columns next to the spine, whose edges hold the SRAMs. Every leaf is then half a tile and half
# a channel from both of its pins.
set core_pins {}
foreach inst $tiles {
  dict set core_pins $inst [pin_channel $inst core_clk]
}
set core_leaves {}
set paired {}
dict for {lower place} $core_pins {
  lassign $place x y
  if {$y < [[$lower getBBox] yMax]} continue
  set found {}
  dict for {upper other} $core_pins {
    lassign $other other_x other_y
    if {$upper ne $lower && abs($other_x - $x) < $tile_width / 4 && abs($other_y - $y) < $channel / 4} {
      lappend found $upper
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 607 "[$lower getName]/core_clk faces [llength $found] tile clock pins across its channel, not one"
  }
  set upper [lindex $found 0]
  lappend paired $lower $upper
  set west_edge [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
  set east_edge [expr {max([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
  set west ""
  set east ""
  foreach span [row_spans $y] {
    if {[lindex $span 1] <= $west_edge + $site_width} { set west $span }
    if {$east eq "" && [lindex $span 0] >= $east_edge - $site_width} { set east $span }
  }
  set sides [expr {($west_edge + $east_edge) / 2 < $spine_centre ? [list $east $west] : [list $west $east]}]
  set gap ""
  foreach candidate $sides {
    if {$candidate eq ""} continue
    if {[lindex $candidate 1] > [lindex $spine 0] && [lindex $candidate 0] < [lindex $spine 1]} continue
    set gap $candidate
    break
  }
  if {$gap eq ""} {
    utl::error FLW 609 "no crossing or margin beside [$lower getName] and [$upper getName]"
  }
  lappend core_leaves [list [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}] $y [list $lower $upper]]
}
if {[llength $paired] != [llength $tiles]} {
  utl::error FLW 608 "[expr {[llength $tiles] - [llength $paired]}] tiles have no facing core clock pin"
}

# Ring clock leaves
# The ring clock pins sit near a corner of each tile, so every pin takes the free place nearest to it on its
# channel's line, spine included, and the pins whose places share a stretch of row share a leaf.
set ring_groups {}
foreach inst $tiles {
  lassign [pin_channel $inst ring_clk] x y
  lassign [standing_place $x $y [expr {$tile_width / 2}]] place row
  set row_box [$row getBBox]
  foreach span [row_spans $y] {
    lassign $span x0 x1
    if {$place > $x0 && $place < $x1} {
      dict lappend ring_groups [list $x0 [expr {([$row_box yMin] + [$row_box yMax]) / 2}]] [list $inst $place]
    }
  }
}
set ring_leaves {}
dict for {span members} $ring_groups {
  lassign $span x0 y
  set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members])}]
  lappend ring_leaves [list [expr {round($mean)}] $y [lmap member $members { lindex $member 0 }]]
}

# Trunk
# One branch for the leaves on each side of the spine, on the line midway between the two channels and midway
# between its outermost leaves. The centre stands in the spine between the branches, as near to their midpoint as
# the spine allows, and repeaters split the way from the clock port to the centre into spans no longer than the
# longest span below it.
proc build_tile_clock {clock leaves} {
  global spine spine_centre buffer_width channel row_height
  set port [[ord::get_db_block] findBTerm $clock]
  set leaf_ys [lmap leaf $leaves { lindex $leaf 1 }]
  set branch_y [expr {([tcl::mathfunc::min {*}$leaf_ys] + [tcl::mathfunc::max {*}$leaf_ys]) / 2}]
  set branches {}
  foreach side {west east} {
    set xs {}
    foreach leaf $leaves {
      if {($side eq "west") == ([lindex $leaf 0] < $spine_centre)} { lappend xs [lindex $leaf 0] }
    }
    if {![llength $xs]} { utl::error FLW 610 "no $clock leaf $side of the spine" }
    dict set branches $side [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  }
  set centre_x [expr {([dict get $branches west] + [dict get $branches east]) / 2}]
  set centre_x [expr {min(max($centre_x, [lindex $spine 0] + $buffer_width), [lindex $spine 1] - $buffer_width)}]

  set longest 0
  foreach leaf $leaves {
    set x [dict get $branches [expr {[lindex $leaf 0] < $spine_centre ? "west" : "east"}]]
    set longest [expr {max($longest, abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $branch_y))}]
  }
  foreach side {west east} {
    set longest [expr {max($longest, abs([dict get $branches $side] - $centre_x))}]
  }
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set rise [expr {$branch_y - $port_y}]
  set run [expr {$centre_x - $port_x}]
  set spans [expr {int(ceil(double(abs($rise) + abs($run)) / $longest))}]
  set trunk_reach [dbu 20.0]
  set core [[ord::get_db_block] getCoreArea]
  set root_y [expr {min(max($port_y, [$core yMin] + $row_height / 2), [$core yMax] - $row_height / 2)}]
  set source [clock_buffer tile_${clock}_root [$port getNet] $port_x $root_y $trunk_reach]
  set trunk_nets [list $source]
  for {set span 1} {$span < $spans} {incr span} {
    set along [expr {double($span) * (abs($rise) + abs($run)) / $spans}]
    if {$along <= abs($rise)} {
      set x $port_x
      set y [expr {$port_y + ($rise < 0 ? -1 : 1) * $along}]
    } else {
      set x [expr {$port_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set y $branch_y
    }
    set source [clock_buffer tile_${clock}_trunk_$span $source $x $y $trunk_reach]
    lappend trunk_nets $source
  }

  set branch_reach [expr {$::tile_width / 4}]
  set centre_net [clock_buffer tile_${clock}_centre $source $centre_x $branch_y $branch_reach]
  lappend trunk_nets $centre_net
  foreach side {west east} {
    set net [clock_buffer tile_${clock}_$side $centre_net [dict get $branches $side] $branch_y $branch_reach]
    dict set branch_nets $side $net
    lappend trunk_nets $net
  }
  foreach leaf $leaves {
    lassign $leaf x y members
    set side [expr {$x < $spine_centre ? "west" : "east"}]
    set name tile_${clock}_leaf_[join [lmap inst $members { name_index [$inst getName] }] _]
    set net [clock_buffer $name [dict get $branch_nets $side] $x $y [expr {$channel / 2}]]
    foreach inst $members {
      [$inst findITerm $clock] connect $net
    }
  }
  foreach net $trunk_nets {
    assign_ndr -ndr tile_clock_trunk -net [$net getName]
  }
  puts [format "%s tile distribution: %d leaves, %d buffers a path, centre at (%.1f, %.1f)" $clock \
    [llength $leaves] [expr {$spans + 3}] [um $centre_x] [um $branch_y]]
}

build_tile_clock core_clk $core_leaves
build_tile_clock ring_clk $ring_leaves

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reach [expr {int([um $tile_width])}]
detailed_placement -max_displacement [list $reach $reach]

# global_connect skips do-not-touch instances, so the supplies are connected before the buffers are fixed.
proc fix_clock_buffers {} {
  global_connect
  foreach inst $::tile_clock_buffers {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
fix_clock_buffers
foreach inst $tile_clock_buffers {
  lassign [$inst getLocation] x y
  puts [format "  %-30s (%.3f, %.3f)" [$inst getName] [um $x] [um $y]]
}

# INSERTION DELAY
# The tiles' own registers see the clock at the tile's pin plus the insertion delay of the tile's view. The
# register tree's mean insertion at SS is brought to the same figure by buffers between the clock port and
# whichever side is early.
proc view_insertion {file_name} {
  set file [open $file_name]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} { utl::error FLW 612 "$file_name has no core_clk pin" }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      utl::error FLW 613 "$file_name has no $type rise on core_clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

proc mean_arrivals {} {
  set tile_sum 0
  set tile_count 0
  foreach inst $::tiles {
    set tile_sum [expr {$tile_sum + [get_property [get_pins "[$inst getName]/core_clk"] arrival_max_rise]}]
    incr tile_count
  }
  set register_sum 0
  set register_count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[$pin instance] cell] name] in {pia_tile fakeram_256x64 fakeram_256x128}} continue
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
  return [list [expr {$tile_sum / $tile_count}] [expr {$register_sum / $register_count}]]
}

proc insert_delay_buffer {name moved index} {
  set port_box [$::clock_port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {[$port_box yMax] + (2 + $index) * $::row_height}]
  set net [clock_buffer $name [$::clock_port getNet] $port_x $port_y [dbu 20.0]]
  foreach iterm $moved {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }
  return [[ord::get_db_block] findInst $name]
}

# GATED BRANCHES
# The tree builder balances the branches behind clock gates against the free ones only coarsely: in the fourth pass
# the import's capture registers came 121 ps before the mean of the top's registers at SS, against sign-off's 50 ps
# of port register skew, and launched into position bank 2 22.3 ps short of hold at FF. A core_clk gate whose
# registers' mean arrival at SS lies more than 25 ps before the mean of all the top's core_clk registers gets
# clock buffers ahead of its clock pin, one for each 22 ps (a BUFx12 stage at SS), beside the gate.
proc gate_registers {gate} {
  set found {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [sta::find_liberty_cell [$master getName]]
      if {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc mean_clock_arrival {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $insts]}]
}

set core_register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[[[$pin instance] cell] name] in {pia_tile fakeram_256x64 fakeram_256x128}} continue
  dict set core_register_pins [get_full_name $pin] 1
}
estimate_parasitics -placement
lassign [mean_arrivals] tile_mean register_mean
set gate_delays {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set registers [gate_registers $gate]
  if {![llength $registers]} continue
  if {![dict exists $core_register_pins [get_full_name [get_pins "[[lindex $registers 0] getName]/CLK"]]]} continue
  set early [expr {$register_mean - [mean_clock_arrival $registers]}]
  set count [expr {int(round($early / 22.0))}]
  if {$early <= 25.0 || $count < 1} continue
  dict set gate_delays $gate [list $registers $early $count]
}
set gate_buffers 0
dict for {gate entry} $gate_delays {
  lassign $entry registers early count
  set clock_pin [$gate findITerm CLK]
  set source [$clock_pin getNet]
  lassign [$gate getLocation] x y
  set stem "gate_delay_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
  for {set index 0} {$index < $count} {incr index} {
    set source [clock_buffer ${stem}_$index $source $x $y [dbu 30.0]]
    incr gate_buffers
  }
  $clock_pin disconnect
  $clock_pin connect $source
}
estimate_parasitics -placement
lassign [mean_arrivals] tile_mean register_mean_after
dict for {gate entry} $gate_delays {
  lassign $entry registers early count
  puts [format "gate %s: %d registers %.1f ps early, %d buffers, now %.1f ps" [$gate getName] [llength $registers] \
    $early $count [expr {$register_mean_after - [mean_clock_arrival $registers]}]]
}
puts [format "gated branches delayed: %d, %d buffers; register mean at SS %.1f ps, was %.1f ps" \
  [dict size $gate_delays] $gate_buffers $register_mean_after $register_mean]

# TILE LEAVES
# The distribution's branches differ in length: in the clock stage's trial of the fifth pass the tiles' core_clk
# pins spread from 430.4 to 493.1 ps at SS (tiles 8 to 15 earliest), against 30 ps between tiles. Each core_clk
# leaf whose tiles' mean arrival at SS lies more than 20 ps before the latest leaf's gets clock buffers ahead of
# it, beside it, enough of them at 22 ps each to bring it within 20 ps. Matching the leaves fully (to 15.5 ps at
# SS) made tiles 8 to 15 launch 75 ps later into the top's logic, and the worst setup path after the clock
# stage's repair, tile 15 to a force bank's clock gate, stood at -54.6 ps.
estimate_parasitics -placement
set leaf_means {}
foreach inst $tile_clock_buffers {
  if {![string match tile_core_clk_leaf_* [$inst getName]]} continue
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "pia_tile"} {
      lappend pins [get_pins "[[$iterm getInst] getName]/core_clk"]
    }
  }
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  dict set leaf_means $inst [expr {$sum / [llength $pins]}]
}
set latest [tcl::mathfunc::max {*}[dict values $leaf_means]]
set leaf_buffers 0
dict for {leaf mean} $leaf_means {
  if {$latest - $mean <= 20.0} continue
  set count [expr {int(ceil(($latest - $mean - 20.0) / 22.0))}]
  set input [$leaf findITerm A]
  set source [$input getNet]
  $leaf setDoNotTouch 0
  $source setDoNotTouch 0
  lassign [$leaf getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set source [clock_buffer [$leaf getName]_delay_$index $source $x $y [expr {$tile_width / 4}]]
    incr leaf_buffers
  }
  $input disconnect
  $input connect $source
  puts [format "leaf %s: %.1f ps before the latest, %d buffers" [$leaf getName] [expr {$latest - $mean}] $count]
}
puts "tile leaves delayed: $leaf_buffers buffers"
fix_clock_buffers

set tile_insertion [view_insertion $::env(TOP_TILE_LIB_SS)]
estimate_parasitics -placement
lassign [mean_arrivals] tile_mean register_mean
set gap [expr {$tile_mean + $tile_insertion - $register_mean}]
puts [format "insertion at SS: tile pins %.1f ps + tile view %.1f ps, registers %.1f ps" \
  $tile_mean $tile_insertion $register_mean]
# The register side takes every load of the port but the tile side's first buffer along.
set clock_port [$block findBTerm core_clk]
set tile_front [$block findInst tile_core_clk_root]
set early_side [expr {$gap > 0 ? "register tree" : "tile distribution"}]
set delay_buffers 0
while {1} {
  if {$early_side eq "register tree"} {
    set moved {}
    foreach iterm [[$clock_port getNet] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $tile_front} { lappend moved $iterm }
    }
  } else {
    set moved [list [$tile_front findITerm A]]
  }
  set inst [insert_delay_buffer tile_core_clk_delay_$delay_buffers $moved $delay_buffers]
  if {$early_side eq "tile distribution"} { set tile_front $inst }
  incr delay_buffers
  estimate_parasitics -placement
  lassign [mean_arrivals] tile_mean register_mean
  set last $gap
  set gap [expr {$tile_mean + $tile_insertion - $register_mean}]
  if {abs($gap) >= abs($last) || $last * $gap <= 0 || $delay_buffers >= 16} break
}
if {abs($gap) > abs($last)} {
  # The last buffer overshot: take it out again.
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect [$clock_port getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set tile_clock_buffers [lrange $tile_clock_buffers 0 end-1]
  incr delay_buffers -1
  set gap $last
}
puts [format "delay buffers ahead of the %s: %d, remaining difference %.1f ps" $early_side $delay_buffers $gap]

estimate_parasitics -placement
detailed_placement -max_displacement [list $reach $reach]
fix_clock_buffers
estimate_parasitics -placement
foreach clock {core_clk ring_clk} {
  set tile_pins [lmap inst $tiles { get_pins "[$inst getName]/$clock" }]
  puts "tile $clock pins at SS (ps): [lmap pin $tile_pins { format %.1f [get_property $pin arrival_max_rise] }]"
  puts "tile $clock pins at FF (ps): [lmap pin $tile_pins { format %.1f [get_property $pin arrival_min_rise] }]"
}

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

top_write_stage 5_1_cts
