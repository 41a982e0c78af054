source [file dirname [info script]]/top_backend_load.tcl
source [file dirname [info script]]/top_drt.tcl
top_backend_load 5_4_eco
set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports

# ROUTED PARASITICS
# Extraction rewrites every wire in the database and drops the router's patches: on the fifth pass's swapped top
# the wires' entries fell from 3,391,541 to 1,514,011. Each wire is copied before extraction and put back after
# it, and the written DEF of the restored database then equals that of 5_4_eco.odb.
set saved_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  lappend saved_wires $net $copy
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/5_5_eco_route_before.spef
foreach {net copy} $saved_wires {
  $copy attach $net
}
foreach net [$block getNets] {
  $net destroyParasitics
}

# The placement estimate is made first so that the resizer estimates the nets that it changes, and the SPEF then
# replaces it on every net.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_RESULTS)/5_5_eco_route_before.spef
}

# FIGURES
# A tile's view gives its pins no slew limit, so sign-off judges the top's own cells only; the tiles' pins are
# counted apart.
proc limit_misses {check scene} {
  set file $::reports/5_5_eco_route_${check}_$scene.rpt
  report_check_types -$check -violators -max_count 1000000 -scenes $scene > $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set pins {}
  set tiles 0
  set worst 0.0
  foreach line $lines {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> pin limit value slack]} continue
    if {[string match {g_tile\[*\].u_tile/*} $pin]} {
      incr tiles
      continue
    }
    lappend pins $pin
    if {$slack < $worst} { set worst $slack }
  }
  return [list $pins $tiles $worst]
}

proc eco_figures {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set figures [dict create \
    setup_slow [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    hold_slow [sta::time_sta_ui [sta::worst_slack_scene $slow min]] \
    hold_fast [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  puts [format "ECO %s: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $stage \
    [dict get $figures setup_slow] [dict get $figures hold_slow] [dict get $figures hold_fast]]
  foreach scene {slow fast} {
    foreach check {max_slew max_capacitance} {
      lassign [limit_misses $check $scene] pins tiles worst
      dict set figures $check/$scene [llength $pins]
      puts [format "ECO %s: %s at %s, %d pins outside the tiles (worst slack %.1f ps), %d tile pins" $stage \
        $check $scene [llength $pins] $worst $tiles]
      if {[llength $pins]} { puts "  [lrange $pins 0 19]" }
    }
  }
  return $figures
}

set before_figures [eco_figures "routed, before"]

# SNAPSHOT
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# REPAIR
# The global router follows every edit from here on, so that it routes the changed nets again and keeps the
# guides of the others.
top_routing_adjustments
global_route -start_incremental
top_protect_hops

# A tile's view gives its pins no slew limit, so sign-off judges none there. In the first run of this stage,
# repair_design split the scan_in[1] wire into tile 0 with a new net of 293 um along the channel between two
# tile rows (y 104 to 114 um), and after 60 passes the router still had 25 shorts on that wire's nets. The
# repairs leave every net into a tile alone.
set tile_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "pia_tile"} {
      $net setDoNotTouch 1
      lappend tile_nets $net
      break
    }
  }
}
puts "nets into the tiles left alone: [llength $tile_nets]"

# The routed nets' slews equal sign-off's (the 15 pins over 320 ps at SS in the fifth pass's run to within
# 0.01 ps), so the repair takes the limit itself. With a margin of 10% it also split the net into wire5090/A,
# which meets the limit, with a new net of 156 um that ran along the same channel, and the router left 5 shorts
# on it.
repair_design -verbose

# repair_design judges a net by its driver's pin and its length. A data pin that it leaves over the limit at SS
# gets a buffer halfway along its net. Clock nets are left to the clock stage: wire5311/A (326 ps at SS, 220 um
# from its driver) is on the tiles' clock distribution, whose branches are balanced against each other.
set slew_buffers 0
foreach pin [lindex [limit_misses max_slew slow] 0] {
  # The database escapes the brackets that the timer's names carry bare.
  set pin [string map {[ \\[ ] \\]} $pin]
  set load [$block findITerm $pin]
  if {$load eq "NULL" || ![$load isInputSignal] || [[$load getNet] getSigType] eq "CLOCK"} continue
  set driver NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $pin] \
    -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
    -buffer_name eco_slew -net_name eco_slew
  incr slew_buffers
}
puts "ECO: $slew_buffers buffers halfway to input pins that repair_design left over the slew limit"

# Hold keeps the clock stage's margin beyond the 8 ps uncertainty of the SDC. At the SRAMs' pins, which need about
# 50 ps, the repair buffers the net that enters the macro.
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
foreach net $tile_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Only the new and resized cells may move: every other placed cell is locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $before_insts $name] 0]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net is routed again when its pins changed or when one of its cells is new, resized or moved.
set added 0
set resized 0
set moved 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr added
  } else {
    lassign [dict get $before_insts $name] master location
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    } elseif {[$inst getLocation] ne $location} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] $net }
  }
}
foreach name [dict keys $before_insts] {
  if {[$block findInst $name] eq "NULL"} { utl::error FLW 1001 "the repair removed $name" }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
set rerouted 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $added cells added, $resized resized, $moved moved; [dict size $changed_nets] nets changed, $rerouted routed nets opened"
if {$added + $resized == 0} {
  utl::warn FLW 1002 "the repairs changed no cell"
}

global_route -end_incremental -congestion_report_file $reports/5_5_eco_route_congestion.rpt -verbose
set estimate_figures [eco_figures "repaired, placement estimate on the changed nets"]

# DETAILED ROUTE
lassign [top_detailed_route_again 5_5_eco_route] history reopened
incr rerouted $reopened
check_antennas -report_file $reports/5_5_eco_route_antennas.rpt
puts "ECO: $added cells added, $resized resized, $rerouted nets routed again"

top_write_stage 5_5_eco_route

# ROUTED FIGURES
# The database is written first, since extraction rewrites the wires in memory. A session of its own, such as the
# finish stage, judges the result.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/5_5_eco_route_after.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_RESULTS)/5_5_eco_route_after.spef
}
set after_figures [eco_figures "routed again, extracted in this session"]
foreach key {setup_slow hold_slow hold_fast max_slew/slow max_slew/fast max_capacitance/slow max_capacitance/fast} {
  puts [format "ECO %-22s before %10s  after %10s" $key [dict get $before_figures $key] [dict get $after_figures $key]]
}
