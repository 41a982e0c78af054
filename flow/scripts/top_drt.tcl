# NON-DEFAULT RULES
# Non-default rules are taken off every net before a routed top is routed again, which leaves each wire as
# drawn. Loaded from a routed database, the router judges the clock nets' finished wires against those rules at
# every cell pin and rail they pass and reports spacing markers that it does not fix, while sign-off holds these
# nets to the LEF spacing.
proc top_clear_nondefault_rules {stage} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "$stage: non-default rules taken off $count nets"
  return $count
}

# TILE EDGES
# The tile abstract blocks M1 to M6 up to its outline, and the router holds that obstruction to the wide metal
# spacing. A track beside the edge can then be far enough for a wire but too near for the wider landing of its
# via, and the router leaves a marker there that it cannot fix. Every such track along a tile edge gets a strip of
# routing obstruction of the wire's own width, which is held to the minimum spacing only and leaves the tracks
# beside it free. Returns the obstructions, which the calling stage removes after the route.
proc top_tile_edge_obstructions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  # Tiles and their blocked layers
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pia_tile"} { lappend tiles $inst }
  }
  if {![llength $tiles]} { utl::error FLW 1008 "no tile in the top" }
  set blocked {}
  foreach box [[[lindex $tiles 0] getMaster] getObstructions] { dict set blocked [[$box getTechLayer] getName] 1 }
  set wide {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set wide [$layer getName] [$layer getSpacing 1000000 1000000] }
  }

  # Via reach by layer
  # The reach is the largest landing half-width across the layer's tracks plus the wide spacing, taken over the
  # landings on layers that the tile blocks.
  set reach {}
  foreach via [$tech getVias] {
    set boxes [lmap box [$via getBoxes] { expr {[[$box getTechLayer] getType] eq "ROUTING" ? $box : [continue]} }]
    foreach box $boxes {
      set layer [$box getTechLayer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      foreach other $boxes {
        set landing [$other getTechLayer]
        if {$landing eq $layer || ![dict exists $blocked [$landing getName]]} continue
        set half [expr {$vertical ? max(-[$other xMin], [$other xMax]) : max(-[$other yMin], [$other yMax])}]
        set distance [expr {$half + [dict get $wide [$landing getName]]}]
        set name [$layer getName]
        if {![dict exists $reach $name] || [dict get $reach $name] < $distance} { dict set reach $name $distance }
      }
    }
  }

  # Strips on the signal layers
  set strips {}
  foreach name [dict keys $reach] {
    if {$name ni {M2 M3 M4 M5 M6 M7}} continue
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set half [expr {[$layer getWidth] / 2}]
    set legal [expr {[dict exists $blocked $name] ? $half + [dict get $wide $name] : $half}]
    set patterns [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
    foreach inst $tiles {
      set box [$inst getBBox]
      set edges [expr {$vertical ? [list [$box xMin] -1 [$box xMax] 1] : [list [$box yMin] -1 [$box yMax] 1]}]
      foreach {edge side} $edges {
        for {set index 0} {$index < $patterns} {incr index} {
          lassign [expr {$vertical ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}] origin count step
          set offset [expr {($edge - $origin) % $step}]
          set first [expr {$side < 0 ? ($offset == 0 ? $step : $offset) : ($offset == 0 ? $step : $step - $offset)}]
          for {set distance $first} {$distance < [dict get $reach $name]} {incr distance $step} {
            if {$distance < $legal} continue
            set track [expr {$edge + $side * $distance}]
            if {$vertical} {
              set rect [list [expr {$track - $half}] [$box yMin] [expr {$track + $half}] [$box yMax]]
            } else {
              set rect [list [$box xMin] [expr {$track - $half}] [$box xMax] [expr {$track + $half}]]
            }
            lappend strips [list $layer {*}$rect]
          }
        }
      }
    }
  }

  # M7 tracks inside the side edges
  # A VIA67 on an M7 track just inside a tile's side edge lands in the tile's M6 obstruction, and the router
  # leaves that marker unfixed (third closure pass: drain_force[46] at tile 15, 0.16 um inside its east edge).
  # Every M7 track within 0.3 um inside a tile's west and east edges is blocked too.
  set layer [$tech findLayer M7]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$layer getDirection] ne "VERTICAL"} { utl::error FLW 1015 "no vertical M7 track grid" }
  set depth [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set half [expr {[$layer getWidth] / 2}]
  foreach inst $tiles {
    set box [$inst getBBox]
    foreach {low high} [list [$box xMin] [expr {[$box xMin] + $depth}] [expr {[$box xMax] - $depth}] [$box xMax]] {
      for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lassign [$grid getGridPatternX $index] origin count step
        for {set k [expr {max(0, ($low - $origin + $step - 1) / $step)}]} {$k < $count} {incr k} {
          set track [expr {$origin + $k * $step}]
          if {$track > $high} break
          lappend strips [list $layer [expr {$track - $half}] [$box yMin] [expr {$track + $half}] [$box yMax]]
        }
      }
    }
  }

  set obstructions [lmap strip $strips { odb::dbObstruction_create $block {*}$strip }]
  set counts {}
  foreach strip $strips { dict incr counts [[lindex $strip 0] getName] }
  puts "tile edges: [llength $obstructions] strips of routing obstruction ($counts); via reach by layer: $reach"
  return $obstructions
}

# NETS IN THE STRIPS
# A routed top can have wires in the strips from a route that ran without them. Those nets are opened so that the
# router routes them again outside the strips. Returns the nets opened.
proc top_open_nets_in_strips {stage obstructions} {
  set block [ord::get_db_block]
  set bounds {}
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    dict lappend bounds [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set opened {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $iterator begin $wire
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        # A via counts on its bottom and top layers with the box that covers both landings.
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers {
          if {![dict exists $bounds [$layer getName]]} continue
          foreach rect [dict get $bounds [$layer getName]] {
            lassign $rect x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
              set hit 1
              break
            }
          }
          if {$hit} break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      lappend opened [$net getName]
    }
  }
  puts "$stage: [llength $opened] nets had wires in the tile edge strips and were opened: [lrange $opened 0 19]"
  return $opened
}

# DETAILED ROUTE OF A ROUTED TOP
# The ECO stages open some nets of the routed top and route them again, with the non-default rules taken off and
# the tile edge strips in place. A pin of a net that was not opened can be left without an access point, which
# stops the router with DRT-1231. That net is opened as well and the router runs again, up to five attempts in
# all. Returns the markers by iteration of the last attempt and the number of nets opened.
proc top_detailed_route_again {stage} {
  set block [ord::get_db_block]
  set reports $::env(TOP_RESULTS)/reports
  set drt_log $reports/${stage}_drt.log
  top_clear_nondefault_rules $stage
  set strips [top_tile_edge_obstructions]

  # Route, reopening on DRT-1231
  set attempts 0
  set reopened [llength [top_open_nets_in_strips $stage $strips]]
  while 1 {
    incr attempts
    set failed [catch {
      tee -file $drt_log [list detailed_route \
        -output_drc $reports/${stage}_drc.rpt \
        -output_maze $::env(TOP_RESULTS)/${stage}_maze.log \
        -droute_end_iter 64 \
        -drc_report_iter_step 1 \
        -verbose 1]
    } message]
    if {!$failed} break
    set stream [open $drt_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$message ne "DRT-1231" || $pins eq "" || $attempts >= 5} {
      utl::error FLW 1003 "detailed route stopped ($message) after $attempts attempts"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm eq "NULL" ? [[$block findBTerm $pin] getNet] : [$iterm getNet]}]
      set wire [$net getWire]
      if {$wire eq "NULL"} { utl::error FLW 1004 "$pin has no access point and its net [$net getName] is already open" }
      odb::dbWire_destroy $wire
      incr reopened
      puts "$stage: $pin has no access point, net [$net getName] opened"
    }
  }

  # Markers by iteration
  set stream [open $drt_log]
  set drt_text [read $stream]
  close $stream
  set iterations [regexp -all -inline -line {Start (\d+)\S* [a-z ]*iteration} $drt_text]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $drt_text]
  set history {}
  foreach {start iteration} $iterations {found count} $counts {
    lappend history "$iteration:$count"
  }
  puts "$stage: router markers by iteration (attempt $attempts): $history"

  # Clean and complete route
  if {[llength $counts] == 0 || [lindex $counts end] != 0} {
    utl::error FLW 1005 "the router ended with [lindex $counts end] violations"
  }
  if {![design_is_routed]} {
    utl::error FLW 1006 "nets are left unrouted"
  }
  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  return [list $history $reopened]
}

# ROUTED PARASITICS
# Each wire is copied before extraction and put back after the SPEF is written, because extraction rewrites
# every wire in the database and drops the router's patches. The extracted parasitics are then taken off the
# nets, so that the caller reads the SPEF per corner.
proc top_extract_keeping_wires {spef} {
  set block [ord::get_db_block]
  set saved_wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved_wires $net $copy
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach {net copy} $saved_wires {
    $copy attach $net
  }
  foreach net [$block getNets] {
    $net destroyParasitics
  }
}
