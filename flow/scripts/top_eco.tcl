source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_3_route
set block [ord::get_db_block]

# ROUTED TIMING
# Setup, hold and slew are judged on the extracted routing, with one SPEF read for each corner.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::env(TOP_RESULTS)/5_4_eco_$name.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(TOP_RESULTS)/5_4_eco_$name.spef
  }
}
eco_extract before
top_timing_summary "routed, before the ECO"

# Worst setup, hold and slew
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc eco_misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
  set hold [sta::time_sta_ui [tcl::mathfunc::min [sta::worst_slack_scene $::slow min] [sta::worst_slack_scene $::fast min]]]
  set slew [sta::max_slew_violation_count]
  puts [format "ECO: setup %.1f ps, hold %.1f ps, %d slew violations" $setup $hold $slew]
  return [list $setup $hold $slew]
}
lassign [eco_misses] setup_worst hold_worst slew_violations

# REPAIR
# The ECO only swaps cells to their other VT (LVT or RVT), which keeps the footprint, pins and every wire,
# because an added or resized cell sends the detailed router through the whole top again. Slew misses need
# buffers and are left alone.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
proc eco_swap {inst from to} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name]} { return 0 }
  set master [[ord::get_db] findMaster [string range $name 0 end-1]$to]
  if {$master eq "NULL"} { return 0 }
  # Fixed clock buffers may swap too, since a swap keeps their place, pins and wires.
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $fixed
  return 1
}

# Incremental global routing is started because a swap marks its nets for the global router. Nothing is routed
# again, since top_swap_apply.tcl applies the swaps to the routed database. Timing after a swap is read only on a
# new extraction, and only for the tile clock swaps, because the timer's figures after swaps are far off.
global_route -start_incremental

# TILE CLOCK
# Worst slack from, to and between tiles
proc tile_path_slacks {} {
  set result {}
  foreach {kind delay scene} {setup max slow hold min slow hold min fast} {
    set worst [dict create from 1e6 to 1e6 hop 1e6]
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20000 -endpoint_path_count 1 -slack_max 150] {
      set slack [get_property $path slack]
      set from [string match g_tile* [get_full_name [get_property $path startpoint]]]
      set to [string match g_tile* [get_full_name [get_property $path endpoint]]]
      set key [expr {$from && $to ? "hop" : ($from ? "from" : ($to ? "to" : ""))}]
      if {$key ne "" && $slack < [dict get $worst $key]} { dict set worst $key $slack }
    }
    dict for {key value} $worst { dict set result $kind/$scene/$key $value }
  }
  puts "ECO tile paths (ps, 1e6 = none within 150 ps): $result"
  return $result
}
# Tile paths broken by a swap
proc tile_paths_broken {before after} {
  foreach key {setup/slow/from setup/slow/to hold/fast/to hold/slow/to hold/fast/hop hold/slow/hop} {
    if {[dict get $before $key] >= 0 && [dict get $after $key] < 0} { return 1 }
  }
  return 0
}

# Shared distribution stages to RVT
# The distribution is balanced on estimated wires before routing, so the routed tiles can be clocked well ahead
# of the top's registers and paths from the tiles miss hold. The stages that all tiles share take RVT one at a
# time from the clock port while such a path misses, because swapping them all at once overshoots into setup
# misses. A swap that breaks a tile path that passed is taken back, and the swaps stop there.
set tile_slacks [tile_path_slacks]
set shared {}
foreach name {tile_core_clk_root tile_core_clk_trunk_1 tile_core_clk_trunk_2 tile_core_clk_trunk_3 tile_core_clk_centre} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend shared $inst }
}
set tile_swaps 0
foreach inst $shared {
  if {[dict get $tile_slacks hold/slow/from] >= 0 && [dict get $tile_slacks hold/fast/from] >= 0} break
  if {![eco_swap $inst L R]} continue
  eco_extract tile_clock_$tile_swaps
  set trial [tile_path_slacks]
  if {[tile_paths_broken $tile_slacks $trial]} {
    eco_swap $inst R L
    eco_extract tile_clock_back
    puts "ECO: [$inst getName] taken back to LVT"
    set tile_slacks [tile_path_slacks]
    break
  }
  set tile_slacks $trial
  incr tile_swaps
  puts "ECO: [$inst getName] swapped to RVT"
}
puts "ECO: $tile_swaps shared buffers of the tiles' core_clk distribution swapped to RVT"
top_timing_summary "after the tile clock's swaps"
lassign [eco_misses] setup_worst hold_worst slew_violations

# HOLD
# One cell of each path that still misses hold, the earliest with 25 ps of setup slack at SS at its output,
# takes RVT. Paths and slacks are read once on the extraction above, before any swap, because after swaps even a
# new extraction gives the timer false misses. The finish stage judges the result in its own session.
set candidates {}
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max -0.0] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} continue
      # The database escapes the brackets that the timer's names carry bare.
      set full_name [get_full_name $pin]
      set divider [string last / $full_name]
      if {$divider < 0} continue
      set inst_name [string map {[ \\[ ] \\]} [string range $full_name 0 [expr {$divider - 1}]]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { utl::error FLW 906 "no instance $inst_name for pin $full_name" }
      lappend cells [list $inst $pin]
    }
    lappend candidates $cells
  }
}
# Setup slacks are read only after every path is found, because a query that updates the timer invalidates found
# paths.
set candidates [lmap cells $candidates { lmap cell $cells { list [lindex $cell 0] [get_property [lindex $cell 1] slack_max] } }]

# SETUP
# The setup repair runs on the same extraction before the hold swaps, which skip the cells it changed. Those are
# the cells whose master differs from the routed one, since the tile clock swaps touched do-not-touch buffers only.
if {$setup_worst < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_last_gasp -verbose
}

# Hold swaps
set hold_swaps 0
set seen {}
foreach cells $candidates {
  foreach cell $cells {
    lassign $cell inst setup_slack
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || $setup_slack < 25.0} continue
    if {[[$inst getMaster] getName] ne [dict get $before [$inst getName]]} continue
    if {[eco_swap $inst L R]} { incr hold_swaps; break }
  }
}
puts "ECO: [llength $candidates] paths miss hold, $hold_swaps cells swapped to RVT for them"

# SWAP LIST
# The swaps go to a list for top_swap_apply.tcl, because extraction has dropped the router's patches from the
# database in memory. No timing summary follows, since the finish stage extracts the swapped layout anew.
set file [open $::env(TOP_RESULTS)/5_4_eco_swaps.txt w]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { utl::error FLW 902 "the ECO added $name; it may only swap VTs" }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $before $name]} {
    puts $file [list $name [dict get $before $name] $master]
    incr changed
  }
}
close $file
puts "ECO: $changed cells swapped to their other VT"
