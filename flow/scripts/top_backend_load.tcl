source [file dirname [info script]]/top_load.tcl

# LIBRARIES BY CORNER
# Both corners stay loaded after placement, so that one repair sees setup at SS and hold at FF.
proc top_backend_load {name} {
  global platform_dir
  define_corners slow fast
  source $platform_dir/liberty_suppressions.tcl
  foreach scene {slow fast} corner {SS FF} {
    foreach lib [top_cell_libs $corner $::env(TOP_VT)] {
      read_liberty -corner $scene $lib
    }
    foreach sram {fakeram_256x64 fakeram_256x128} {
      read_liberty -corner $scene $platform_dir/lib/NLDM/$sram.lib
    }
    read_liberty -corner $scene $::env(TOP_TILE_LIB_$corner)
  }
  read_db $::env(TOP_RESULTS)/$name.odb
  # Once the tree exists, the constraints propagate the clocks and count the port budgets from it.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      set ::clock_tree_built 1
      break
    }
  }
  top_backend_constraints

  # Parasitics, layers and cells
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

  # The HB delay cells are allowed again, because the *xp* pattern bars them and they repair hold with fewer
  # cells.
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
}

# CONSTRAINTS
# scan_en is left free, so that hold repair also covers the shift paths. Sign-off fixes it by case analysis in
# each mode.
# The design takes the cells' own 320 ps transition limit, because the tile view gives its input pins none and
# the repairs would otherwise leave long wires into tile pins with very slow edges.
proc top_backend_constraints {} {
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_max_transition 320 [current_design]
}

# REPORTS
# Timing summary per corner
proc top_timing_summary {stage} {
  puts "TIMING $stage"
  foreach scene {slow fast} {
    set found [sta::find_scene $scene]
    puts [format "  %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %8.1f ps" $scene \
      [sta::time_sta_ui [sta::worst_slack_scene $found max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $found min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found min]]]
  }
}

# Worst paths per group to the reports folder, the worst one on the console
proc top_stage_reports {stage paths} {
  set reports $::env(TOP_RESULTS)/reports
  report_checks -path_delay max -scenes slow -group_path_count $paths -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count $paths -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_checks -path_delay max -scenes slow -digits 1
  report_checks -path_delay min -scenes fast -digits 1
}

# HOP NETS
# Nets that join two tiles directly are do-not-touch for the repairs, and their hold rests on the tree's balance
# between the tiles. They cross a plain channel where no cell can stand, and a buffer legalized at the next
# crossing 50 um away costs more setup than it gains hold.
proc top_protect_hops {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
    set tiles_only 1
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] ne "pia_tile"} { set tiles_only 0; break }
    }
    if {$tiles_only} {
      $net setDoNotTouch 1
      incr count
    }
  }
  puts "hop nets left to the tree: $count"
}
