# UNITS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc um2 {value} { expr {double($value) / $::dbu / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_up {value step} { expr {int(ceil(double($value) / $step)) * $step} }
proc snap_down {value step} { expr {int(floor(double($value) / $step)) * $step} }

# FLOORPLAN SIZES
set site_name asap7sc7p5t
set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found; break }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Tile size
set tile_master [[ord::get_db] findMaster pia_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# Channels are drawn one M4 pitch under their 10 um limit, because place_macro moves each tile by up to a track
# pitch to put its edge pins on the top's tracks.
set snap_slack [[[ord::get_db_tech] findLayer M4] getPitch]
set channel [expr {[dbu 10.0] - $snap_slack}]
set margin [snap_down [dbu 10.0] $site_width]
set spine_utilization 0.52
set macro_halo_x [dbu 1.08]
set macro_halo_y [dbu 0.54]
set pin_depth [dbu 0.5]
set pin_width_m4 [dbu 0.024]
set pin_width_m5 [dbu 0.024]

# QUERIES
# Instances by generate index
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {expr {[name_index [$a getName]] - [name_index [$b getName]]}}}} $found]
}

# Generate index, as in g_tile[3].u_tile
proc name_index {name} {
  if {![regexp {\[(\d+)\\?\]} $name -> index]} { error "no index in instance name $name" }
  return $index
}

# Bus bits in index order
proc bus_bits {bus} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {\[ \\\[ \] \\\]} $bus]\\\[(\\d+)\\\]$" [$term getName] -> bit]} {
      lappend bits [list $bit [$term getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
}

# Routing track pitch
proc track_pitch {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lindex [$grid getGridPatternY 0] 2]
  }
  return [lindex [$grid getGridPatternX 0] 2]
}

# ROWS AND NOTCH
# Rows that cross the box are cut back to its edges, so no cell or tap stands inside it.
proc remove_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set row_y [$box yMin]
    set left [expr {($x0 - [$box xMin]) / $width}]
    set right_x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $width)) * $width}]
    set right [expr {([$box xMax] - $right_x) / $width}]
    set row_x [$box xMin]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orientation HORIZONTAL $left $width
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orientation HORIZONTAL $right $width
    }
  }
}

# Notch corner from the floorplan's block properties
proc notch_corner {} {
  set block [ord::get_db_block]
  return [list [[odb::dbIntProperty_find $block notch_x0] getValue] [[odb::dbIntProperty_find $block notch_y0] getValue]]
}

# Point within reach of the notch
proc in_notch {x y {reach 0}} {
  lassign [notch_corner] x0 y0
  expr {$x + $reach > $x0 && $y + $reach > $y0}
}

# BLOCKED AREAS
# Macros with halos, and placement blockages
proc blocked_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $::macro_halo_x}] [expr {[$box yMin] - $::macro_halo_y}] \
      [expr {[$box xMax] + $::macro_halo_x}] [expr {[$box yMax] + $::macro_halo_y}]]
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Each movable cell inside a blocked box is moved one row height past the box's nearest edge.
proc pull_out_of_blocked {} {
  set boxes [blocked_boxes]
  set die [[ord::get_db_block] getDieArea]
  set step $::row_height
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set start [list $x $y]
    for {set pass 0} {$pass < 4} {incr pass} {
      set inside ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside $box; break }
      }
      if {$inside eq ""} break
      lassign $inside x0 y0 x1 y1
      set options {}
      if {$x0 - $step > [$die xMin]} { lappend options [list [expr {$x - $x0 + $step}] [expr {$x0 - $step}] $y] }
      if {$x1 + $step < [$die xMax]} { lappend options [list [expr {$x1 - $x + $step}] [expr {$x1 + $step}] $y] }
      if {$y0 - $step > [$die yMin]} { lappend options [list [expr {$y - $y0 + $step}] $x [expr {$y0 - $step}]] }
      if {$y1 + $step < [$die yMax]} { lappend options [list [expr {$y1 - $y + $step}] $x [expr {$y1 + $step}]] }
      lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
    }
    if {[list $x $y] ne $start} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}
