source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_3_route
set block [ord::get_db_block]

# ROUTED TIMING
# Setup, hold and slew are judged on the extracted routing, one SPEF read for each corner. The routed top of the
# fourth pass missed setup by 13.4 ps at SS, hold by 22.3 ps at FF and the 320 ps slew limit on 151 pins at SS,
# with no stage to mend them.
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
# A detailed route after any change routes the whole top again: in a trial on the fourth pass's routed top, 122
# added or resized cells and 222 rerouted nets sent the router into a first pass that stood at 24,249
# violations at 10% after 7 minutes, as long as the top's own detailed route. The ECO therefore only swaps cells
# for their other VT (LVT and RVT), which has the same footprint and pins and keeps every wire: the tiles' clock
# distribution towards RVT while paths from the tiles miss hold, then cells towards LVT on setup misses at SS.
# Slew misses need buffers and stay as they are. On the fourth pass's routed top (its distribution nets renamed
# as the finish stage does) 7 setup swaps took setup at SS from -13.4 to +2.7 ps.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
proc eco_swap {inst from to} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name]} { return 0 }
  set master [[ord::get_db] findMaster [string range $name 0 end-1]$to]
  if {$master eq "NULL"} { return 0 }
  # The clock stage fixes its buffers; a swap keeps their place, pins and wires.
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $fixed
  return 1
}

# A swap marks its nets for the global router, which must be set up for it; nothing is routed again, since the
# swaps are applied to the routed database by top_eco_apply.tcl. The timer's figures after a swap are read only
# on a new extraction, and only for the tile clock's swaps: in the fifth pass the timer showed -1,524.7 ps of
# setup after 22 swaps without one, where the finish stage's extraction of the same swaps showed +15.3 ps, and
# after a setup repair even a new extraction read wrong (see HOLD).
global_route -start_incremental

# TILE CLOCK
# The worst setup and hold of the paths that start at a tile's pin, that end at one, and of the hops.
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
# The distribution is balanced against the register tree before routing with estimated wires. In the fifth pass
# the routed tiles' core_clk pins came at 395.5 to 444.0 ps at SS, while the top's registers averaged 713 ps, and
# paths from the tiles into the spine's registers missed hold by 32.5 ps at SS (56 endpoints), with 72.4 ps of
# setup left on paths from the tiles and 29.2 ps of hold at FF on paths into them. Swapping every buffer of the
# distribution to RVT overshot (from the tiles +55.5 ps of hold but -23.4 ps of setup at SS; into them -9.7 ps of
# hold at FF), so the stages that all tiles share take RVT one at a time, from the clock port on, while a path
# from a tile misses hold. A swap that leaves a path from or into the tiles short of setup at SS or of hold at FF,
# where none was, is taken back, and the swaps stop there.
proc tile_paths_broken {before after} {
  foreach key {setup/slow/from setup/slow/to hold/fast/to hold/slow/to hold/fast/hop hold/slow/hop} {
    if {[dict get $before $key] >= 0 && [dict get $after $key] < 0} { return 1 }
  }
  return 0
}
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
# The hold misses left are the top's own, between registers with little or no logic. One cell of each missing
# path, the earliest with 25 ps of setup slack at SS at its output, takes RVT. Every path and slack is read on
# the extraction above before any swap, and nothing is read again: after swaps and a new extraction the timer
# read 1,589 missing paths where the summary showed a handful (fifth pass), so the finish stage's extraction,
# in a session of its own, judges the result.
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
# The setup slacks are read once every path is read: a query that updates the timer invalidates found paths.
set candidates [lmap cells $candidates { lmap cell $cells { list [lindex $cell 0] [get_property [lindex $cell 1] slack_max] } }]

# SETUP
# The setup repair runs on the same extraction, before the hold swaps, and the hold swaps leave alone the cells
# that it changed. The tile clock's swaps touched do-not-touch buffers only, which the hold swaps skip, so a
# cell whose master differs from the one it was routed with was changed by the repair.
if {$setup_worst < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_last_gasp -verbose
}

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

# No summary follows: the finish stage extracts the swapped layout in a session of its own.

# The database in memory has lost the router's patches to extraction, so the swaps go to a list that
# top_eco_apply.tcl applies to the routed database.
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
