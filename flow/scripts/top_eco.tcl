source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_3_route
source [file dirname [info script]]/top_geometry.tcl
set reports $::env(TOP_RESULTS)/reports
set block [ord::get_db_block]

# ROUTED TIMING
# Setup, hold and slew are judged on the extracted routing, one SPEF read for each corner. The routed top of the
# fourth pass missed setup by 13.4 ps at SS, hold by 22.3 ps at FF and the 320 ps slew limit on 151 pins at SS,
# with no stage to mend them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/5_4_eco_before.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_RESULTS)/5_4_eco_before.spef
}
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
# violations at 10% after 7 minutes, as long as the top's own detailed route of about three hours. The ECO
# therefore only swaps cells for their other VT (LVT and RVT), which has the same footprint and pins and keeps
# every wire: towards LVT on setup misses at SS, towards RVT on hold misses where the cell's setup slack allows.
# Slew misses need buffers and stay as they are. On the fourth pass's routed top (its distribution nets renamed
# as the finish stage does) 7 swaps took setup at SS from -13.4 to +2.7 ps, and 12 swaps took hold TNS at FF from
# -384.2 to -272.0 ps but not its worst path (-28.3 ps, import to position bank 2), whose cells lacked the setup
# slack.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set swaps 0
proc eco_swap {inst from to} {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_$from $name]} { return 0 }
  set master [[ord::get_db] findMaster [string range $name 0 end-1]$to]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  incr ::swaps
  return 1
}

# A swap marks its nets for the global router, which must be set up for it; nothing is routed again, since the
# swaps are applied to the routed database by top_eco_apply.tcl.
global_route -start_incremental
if {$setup_worst < 0} {
  repair_timing -setup -sequence vt_swap -setup_margin 0 -skip_last_gasp -verbose
}

# Each pass takes the worst hold path of every missing endpoint at both corners and slows the data cells on it
# that keep 25 ps of setup slack at SS, one cell a path, earliest first. A path is read whole before any swap,
# since a swap invalidates the paths found before it.
for {set pass 0} {$pass < 20} {incr pass} {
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
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} { utl::error FLW 906 "no instance $inst_name for pin $full_name" }
        lappend cells [list $inst [string range $full_name [expr {$divider + 1}] end]]
      }
      lappend candidates $cells
    }
  }
  if {![llength $candidates]} break
  set swapped 0
  set seen {}
  foreach cells $candidates {
    foreach cell $cells {
      lassign $cell inst pin_name
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set setup_slack [sta::time_sta_ui [get_property [get_pins "[$inst getName]/$pin_name"] slack_max]]
      if {$setup_slack < 25.0} continue
      if {[eco_swap $inst L R]} { incr swapped; break }
    }
  }
  puts "ECO hold pass $pass: [llength $candidates] paths, $swapped cells swapped to RVT"
  if {!$swapped} break
}
top_timing_summary "after the ECO's VT swaps"
eco_misses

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
puts "ECO: $changed cells swapped to their other VT ($swaps of them for hold)"
