source [file dirname [info script]]/top_backend_load.tcl
source [file dirname [info script]]/top_drt.tcl

# LAST SETUP BY VT SWAPS
# The ECO rounds repair slew, clock slew, hold and the port registers' spread, but no setup. On the third closure
# pass the second round's input read setup -6.5 ps at SS from tile 15's drain_out_valid into the force
# accumulator's slots, through RVT cells (u_force_accumulate.g_bank[3].g_slot[0].stored[87]). This stage reads
# the routed top, swaps cells on the paths that miss setup at SS to LVT and writes the list of swaps, which
# top_swap_apply.tcl applies to the routed database: a swap between the two VTs keeps the footprint and the
# pins, so every wire stays. A swap whose cell then carries a hold path below the margin at either corner is
# taken back.
set stage $::env(TOP_VT_STAGE)
top_backend_load $::env(TOP_VT_INPUT)
set block [ord::get_db_block]
set spef $::env(TOP_RESULTS)/${stage}_before.spef
top_extract_keeping_wires $spef
proc read_routed_parasitics {} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::spef
  }
}
read_routed_parasitics
top_timing_summary "routed, before the VT swaps"
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc setup_worst {} { sta::time_sta_ui [sta::worst_slack_scene $::slow max] }

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# SWAPS
# The placement estimate is made first, so that the resizer estimates the nets of the cells that it swaps; the
# SPEF then replaces it on every net, and again after the repair, since the swaps leave the wires as they are.
# A swap marks its nets for the global router, which must be in its incremental mode for that; nothing is routed
# again, since the swaps keep every wire.
global_route -start_incremental
set margin $::env(TOP_VT_SETUP_MARGIN)
if {[setup_worst] < $margin} {
  estimate_parasitics -placement
  read_routed_parasitics
  repair_timing -setup -sequence vt_swap -setup_margin $margin -skip_last_gasp -verbose
  read_routed_parasitics
}

# SLEW
# The second round's repairs judge slew on the placement estimate, and its full route left one top pin over the
# 320 ps limit at SS on the third closure pass (wire7304/A, 334.2 ps, at the end of a 108 um net from the BUFx6f
# wire10518 across a tile). The driver of each net with a top pin over the limit at SS takes its LVT twin, which
# drives the same wire faster; up to three passes, each on the routed parasitics read again. Tile pins are left
# out, since the tile's view gives them no limit and sign-off judges none there.
set reports $::env(TOP_RESULTS)/reports
proc slew_misses {} {
  set file $::reports/${::stage}_max_slew_slow.rpt
  report_check_types -max_slew -violators -max_count 1000000 -scenes slow > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} continue
    if {![string match {g_tile\[*\].u_tile/*} $pin]} { lappend pins $pin }
  }
  close $stream
  return $pins
}
set slew_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set swapped 0
  foreach pin [slew_misses] {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL"} { utl::error FLW 1109 "no pin $pin in the database" }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    set name [[$driver getMaster] getName]
    if {![string match *_ASAP7_75t_R $name]} continue
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]L]
    if {$twin eq "NULL"} continue
    set fixed [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster $twin
    $driver setDoNotTouch $fixed
    puts "VT ECO: $pin over the slew limit, driver [$driver getName] $name -> [$twin getName]"
    incr swapped
  }
  incr slew_swaps $swapped
  if {!$swapped} break
  read_routed_parasitics
}
puts "VT ECO: $slew_swaps drivers to LVT for their pins' slew, [llength [slew_misses]] top pins over the limit at SS"

# Swapped cells, each as {instance from to}
proc swapped_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} { utl::error FLW 1101 "the VT repair added $name; it may only swap VTs" }
    set from [dict get $::before $name]
    set to [[$inst getMaster] getName]
    if {$to eq $from} continue
    if {[regsub {_(L|R)$} $to {}] ne [regsub {_(L|R)$} $from {}]} {
      utl::error FLW 1102 "the VT repair resized $name from $from to $to; it may only swap VTs"
    }
    lappend cells [list $inst $from $to]
  }
  return $cells
}

# HOLD GUARD
# A swapped cell whose worst hold path at either corner is below the margin takes its old master back; the
# timer then reads the SPEF again and the check repeats.
proc hold_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    if {![llength $pin]} { utl::error FLW 1103 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
    foreach scene {slow fast} {
      foreach path [find_timing_paths -path_delay min -through $pin -scenes $scene] {
        set slack [get_property $path slack]
        if {$slack < $worst} { set worst $slack }
      }
    }
  }
  return $worst
}
set taken_back 0
while 1 {
  set back {}
  foreach cell [swapped_cells] {
    lassign $cell inst from to
    if {[hold_through $inst] < $::env(TOP_HOLD_MARGIN)} { lappend back $cell }
  }
  if {![llength $back]} break
  foreach cell $back {
    lassign $cell inst from to
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $from]
    $inst setDoNotTouch $fixed
    puts "VT ECO: [$inst getName] back to $from for hold"
    incr taken_back
  }
  read_routed_parasitics
}

# SWAP LIST
# The swaps go to a list that top_swap_apply.tcl applies to the routed database read anew: in this session the
# swaps destroy the wires of every net on a swapped cell (on the third closure pass 11 nets, which the finish
# stage then wrote unrouted and sign-off found without parasitics).
set swaps [swapped_cells]
set file [open $::env(TOP_RESULTS)/${stage}_swaps.txt w]
foreach cell $swaps {
  lassign $cell inst from to
  puts "VT ECO: [$inst getName] $from -> $to"
  puts $file [list [$inst getName] $from $to]
}
close $file
puts "VT ECO: [llength $swaps] cells swapped to their other VT, $taken_back taken back for hold"
top_timing_summary "after the VT swaps, on the routed parasitics"
top_stage_reports $stage 5
