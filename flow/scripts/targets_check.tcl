source [file dirname [info script]]/tile_backend_load.tcl

set level $::env(TARGETS_LEVEL)
if {$level ni {tile top}} {
  puts "FAIL level $level tile|top"
  exit 1
}
set failures 0
set unread 0

# SLVT may be tightened from the environment, never loosened.
set slvt_limit 35.0
if {[info exists ::env(TARGETS_SLVT_PCT)] && $::env(TARGETS_SLVT_PCT) ne ""} {
  if {![string is double -strict $::env(TARGETS_SLVT_PCT)] || $::env(TARGETS_SLVT_PCT) > $slvt_limit} {
    puts "FAIL limits TARGETS_SLVT_PCT=$::env(TARGETS_SLVT_PCT) at_most_$slvt_limit"
    exit 1
  }
  set slvt_limit $::env(TARGETS_SLVT_PCT)
}

# Each measurement returns {verdict figure}, with verdict PASS, FAIL or INFO. An error in the
# measurement fails the item, since a figure that could not be read is never a pass.
proc item {name limit body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name unread $limit"
    puts "NOTE $name: [lindex [split $result \n] 0]"
    incr ::failures
    incr ::unread
    return
  }
  lassign $result verdict figure
  puts "$verdict $name $figure $limit"
  if {$verdict eq "FAIL"} { incr ::failures }
}

proc verdict {ok} { expr {$ok ? "PASS" : "FAIL"} }

proc percent {value} { format %.1f%% $value }

# The SLVT share of the loaded design's standard cells, against the limit.
proc slvt_item {name counted} {
  item $name <=[percent $::slvt_limit] {
    lassign [census [design]] cells slvt
    set share [expr {100.0 * $slvt / $cells}]
    puts "NOTE $name: $slvt of $cells $counted"
    list [verdict [expr {$share <= $::slvt_limit}]] [percent $share]
  }
}

# CELL CENSUS
proc census {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![tile_is_logic $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Cells and taps over the core, with fillers and decaps left out, as the floorplan check counts them.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

# ROUTED LAYERS
# Layers of every routed path, via and patch of the nets of the given kind (signal or supply).
proc wire_layers {block kind} {
  if {[info exists ::wire_layers($kind)]} { return $::wire_layers($kind) }
  set layers {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {$supply != ($kind eq "supply")} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          dict set layers [[$via getBottomLayer] getName] 1
          dict set layers [[$via getTopLayer] getName] 1
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
          dict set layers [[$via getBottomLayer] getName] 1
          dict set layers [[$via getTopLayer] getName] 1
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
          dict set layers [[$decoder getLayer] getName] 1
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          dict set layers [[$via getBottomLayer] getName] 1
          dict set layers [[$via getTopLayer] getName] 1
        } else {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set ::wire_layers($kind) [lsort -dictionary [dict keys $layers]]
  return $::wire_layers($kind)
}

proc metal_number {layer} {
  if {![regexp {^M(\d+)$} $layer -> number]} { error "unexpected routing layer $layer" }
  return $number
}

proc layers_within {layers bottom top} {
  if {![llength $layers]} { error "no routed wires in the database" }
  foreach layer $layers {
    set number [metal_number $layer]
    if {$number < $bottom || $number > $top} { return 0 }
  }
  return 1
}

proc layer_figure {layers} {
  return [expr {[llength $layers] ? [join $layers ,] : "none"}]
}

proc read_database {odb} {
  if {![file readable $odb]} { error "cannot read $odb" }
  read_db $odb
  set ::block [ord::get_db_block]
}

proc design {} {
  if {![info exists ::block]} { error "the database was not read" }
  return $::block
}

# TILE
if {$level eq "tile"} {
  set odb $::env(TARGETS_ODB)
  puts "NOTE database $odb"
  set loaded [expr {![catch {
    tile_read_libraries
    read_database $odb
  } message]}]
  if {!$loaded} { puts "NOTE $message" }

  # SLVT
  slvt_item tile_slvt "standard cells, with taps, fillers and decaps left out"

  # UTILIZATION
  # The target holds at RTL freeze, so it is read from the placed database, before the clock tree. The
  # core is sized in whole rows, so 56% is held to one point either way, as in the floorplan check.
  set placed_odb $::env(TARGETS_PLACED_ODB)
  item tile_utilization 56+-1% {
    if {![file readable $placed_odb]} { error "cannot read $placed_odb" }
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_odb
    set share [utilization [[$placed_db getChip] getBlock]]
    puts "NOTE tile_utilization: cells and taps over the core of $placed_odb"
    list [verdict [expr {abs($share - 56.0) <= 1.0}]] [percent $share]
  }
  item tile_utilization_final 56% {
    list INFO [percent [utilization [design]]]
  }

  # REGISTER FILE AREA
  item tile_rf_area record {
    design
    set area 0.0
    set cells 0
    foreach inst [tile_module_insts pia_rf] {
      set master [$inst getMaster]
      if {![tile_is_logic $master]} continue
      incr cells
      set area [expr {$area + [tile_um [$master getWidth]] * [tile_um [$master getHeight]]}]
    }
    if {!$cells} { error "no standard cells below u_rf" }
    puts "NOTE tile_rf_area: $cells cells of u_rf"
    list INFO [format %.1fum2 $area]
  }

  # REGISTER FILE TIMING
  # SS libraries with the extracted parasitics when a SPEF is given, otherwise the placement estimate.
  # The parasitics go in ahead of the constraints, because the port delays count from the registers'
  # mean clock arrival as the constraints find it. The func constraints hold scan_en low.
  set timed [expr {$loaded && ![catch {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef $::env(TARGETS_SPEF)
    if {$spef ne ""} {
      read_spef $spef
      puts "NOTE parasitics: extracted, $spef"
      utl::redirectStringBegin
      report_parasitic_annotation
      foreach line [split [string trim [utl::redirectStringEnd]] \n] { puts "NOTE parasitics: $line" }
    } else {
      estimate_parasitics -placement
      puts "NOTE parasitics: estimated from placement, no SPEF given"
    }
    if {[tile_clock_buffers] > 0} { set ::clock_tree_built 1 }
    tile_read_sdc $::env(TILE_SDC)
    if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
    puts "NOTE clocks: [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal, no clock tree"}]"

    set positions [get_cells {u_rf/g_entry*position_stored*}]
    set accumulators [get_cells {u_rf/g_entry*accumulator_stored*}]
    set position_gates [get_cells {u_rf/g_entry*u_position_gate*}]
    set accumulator_gates [get_cells {u_rf/g_entry*u_accumulator_gate*}]
    set r1_readers [get_cells {u_stationary_control/accumulator*}]
    set r2_readers [get_cells {u_moving/*DFF*}]
    set r0_readers [get_cells {u_lane/*DFF*}]
    set writers [get_cells {load_pending* u_stationary_control/w0_*}]
    group_path -name rf_r0 -from $positions
    group_path -name rf_r1 -from $accumulators -to $r1_readers
    group_path -name rf_r2 -from $accumulators -to $r2_readers
    group_path -name rf_w1 -to [concat $positions $position_gates]
    group_path -name rf_w0 -to [concat $accumulators $accumulator_gates]
    group_path -name rf_bypass -from $writers -to [concat $r0_readers $r1_readers $r2_readers]
  } message]}]
  if {$loaded && !$timed} { puts "NOTE timing: $message" }

  proc worst_slack {groups} {
    set worst ""
    foreach group $groups {
      set path [lindex [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} { error "path group $group holds no path" }
      if {![$path is_check]} { error "the worst path of $group ends in no setup check" }
      set slack [get_property $path slack]
      puts [format "NOTE %s: %.1f ps from %s to %s" $group $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
  }

  foreach {name groups} {tile_rf_read {rf_r0 rf_r1 rf_r2} tile_rf_write {rf_w0 rf_w1} tile_rf_bypass rf_bypass} {
    item $name >=0ps {
      if {!$timed} { error "the tile is not timed" }
      set slack [worst_slack $groups]
      list [verdict [expr {$slack >= 0}]] [format %+.1fps $slack]
    }
  }

  # An exception touches the register file when it names a cell, pin or net of u_rf or a cell of the path
  # groups' readers and writers, or names only clocks and covers core_clk to core_clk. The loaded
  # constraints are written out, and each exception is run again into a proc that takes its objects.
  proc exception_objects {args} { set ::exception_args $args }

  item tile_rf_exceptions 0 {
    if {!$timed} { error "the tile is not timed" }
    set members {}
    foreach cell [concat $positions $accumulators $position_gates $accumulator_gates \
                    $r0_readers $r1_readers $r2_readers $writers] {
      dict set members [get_full_name $cell] 1
    }
    set sdc $::env(TARGETS_DIR)/tile_constraints.sdc
    write_sdc $sdc
    set file [open $sdc]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file

    set exceptions 0
    set touching {}
    set command ""
    foreach line [split $text \n] {
      append command $line \n
      if {![info complete $command]} continue
      set current [regsub -all {\s+} [string trim $command] " "]
      set command ""
      if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\s} $current -> name]} continue
      incr exceptions
      uplevel #0 [list eval [string replace $current 0 [string length $name]-1 exception_objects]]
      set clocks {from {} to {}}
      set objects 0
      set named 0
      set side ""
      foreach argument $::exception_args {
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge found]} {
          set side $found
          continue
        }
        if {[string match -* $argument] || [string is double -strict $argument]} {
          set side ""
          continue
        }
        foreach object $argument {
          set type [sta::object_type $object]
          set name [get_full_name $object]
          if {$type eq "Clock"} {
            if {$side in {from to}} { dict lappend clocks $side $name }
            continue
          }
          incr objects
          if {$type eq "Pin"} { set name [get_full_name [$object instance]] }
          if {[dict exists $members $name] || [string match u_rf/* $name]} { incr named }
        }
        set side ""
      }
      set from [dict get $clocks from]
      set to [dict get $clocks to]
      set clock_only [expr {!$objects && ($from eq "" || "core_clk" in $from) && ($to eq "" || "core_clk" in $to)}]
      if {$named || $clock_only} { lappend touching $current }
    }
    if {[string trim $command] ne ""} { error "unfinished command at the end of $sdc" }
    foreach line $touching { puts "NOTE tile_rf_exceptions: [string range $line 0 200]" }
    puts "NOTE tile_rf_exceptions: $exceptions exceptions in the constraints, [llength $touching] on the register file"
    list [verdict [expr {![llength $touching]}]] [llength $touching]
  }

  # LAYERS
  item tile_signal_layers M1-M6 {
    set layers [wire_layers [design] signal]
    list [verdict [layers_within $layers 1 6]] [layer_figure $layers]
  }
  item tile_supply_layers M1-M6 {
    set layers [wire_layers [design] supply]
    list [verdict [layers_within $layers 1 6]] [layer_figure $layers]
  }

  # CELL COUNT
  item tile_cells 28000 {
    list INFO [lindex [census [design]] 0]
  }
}

# TOP
# The tiles and SRAMs are macros here, so the top's own standard cells are counted.
if {$level eq "top"} {
  set odb $::env(TARGETS_ODB)
  puts "NOTE database $odb"
  set loaded [expr {![catch { read_database $odb } message]}]
  if {!$loaded} { puts "NOTE $message" }

  slvt_item top_slvt "standard cells of the top, with taps, fillers, decaps and macros left out"

  item top_signal_layers M1-M7 {
    set layers [wire_layers [design] signal]
    list [verdict [layers_within $layers 1 7]] [layer_figure $layers]
  }

  # M8 and M9 must carry the supply mesh, and nothing but supply.
  item top_m8_m9 supply_only {
    set signal [wire_layers [design] signal]
    set supply [wire_layers [design] supply]
    set problems {}
    foreach layer {M8 M9} {
      if {$layer ni $supply} { lappend problems no_supply_on_$layer }
      if {$layer in $signal} { lappend problems signal_on_$layer }
    }
    list [verdict [expr {![llength $problems]}]] [expr {[llength $problems] ? [join $problems ,] : "supply_only"}]
  }

  item top_cells 14000 {
    list INFO [lindex [census [design]] 0]
  }
  puts "NOTE spine utilization and channel widths are measured by the top's floorplan check"
}

puts "targets check $level: $failures failed, $unread of them unread"
exit [expr {$failures ? 1 : 0}]
