source [file dirname [info script]]/top_backend_load.tcl
source [file dirname [info script]]/top_drt.tcl

# PORT REGISTER SKEW
# Sign-off holds the registers behind the top's data ports within 50 ps of their mean clock arrival. The import's
# registers hang behind a clock gate, whose size sets their arrival against the rest: on the second closure pass
# sign-off read them up to 67.7 ps after the mean with the gate at ICGx1 (its output net lengthened by the
# router's repairs), and up to 53.1 ps before it with ICGx3, where the ECO's rule for slow clock drivers had put
# it; a trial with ICGx2 passed. This stage tries every integer drive of each clock gate in turn and keeps the one
# that gives the port registers the smallest spread about their mean at SS in the flow's own extraction (49.7 ps
# with ICGx2 and 60.5 ps with ICGx3 on that top, where sign-off read under 50 and 53.1 ps), among the drives whose
# output stays within the ECO's 100 ps bound for clock drivers (below), then routes the changed gates' nets again
# with every other wire kept.
set stage 5_8_port_skew
top_backend_load 5_7_eco_route
set block [ord::get_db_block]
set reports $::env(TOP_RESULTS)/reports
file mkdir $reports

# ROUTED PARASITICS
# As in the ECO (top_eco_route.tcl): extraction rewrites the wires, so each one is copied first and put back.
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
write_spef $::env(TOP_RESULTS)/${stage}.spef
foreach {net copy} $saved_wires {
  $copy attach $net
}
foreach net [$block getNets] {
  $net destroyParasitics
}
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_RESULTS)/${stage}.spef
}

# PORT REGISTERS
# The registers that a data input reaches or that reach a data output; clocks, resets and scan are left out.
set skip {core_clk ring_clk core_rst_n ring_rst_n scan_en}
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $skip || [string match scan_in* [get_full_name $port]] ? [continue] : $port}
}]
set outputs [lmap port [all_outputs] { expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port} }]
set clock_pins {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell] || ![string match *DF* [get_property $cell ref_name]]} continue
  set clock [get_pins -quiet -of_objects $cell -filter "name==CLK"]
  if {[llength $clock]} { dict set clock_pins [get_full_name $clock] $clock }
}
if {![dict size $clock_pins]} { utl::error FLW 1201 "no port register found" }

# {spread mean earliest latest}: the port registers' clock arrival at SS, in ps.
proc port_spread {} {
  set arrivals {}
  dict for {name pin} $::clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { utl::error FLW 1202 "$name has no clock arrival" }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  return [list [expr {max($mean - $earliest, $latest - $mean)}] $mean $earliest $latest]
}
proc spread_text {figures} {
  lassign $figures spread mean earliest latest
  return [format "spread %.1f ps about a mean of %.1f ps (%.1f to %.1f)" $spread $mean $earliest $latest]
}
puts "port skew: [dict size $clock_pins] port registers, [spread_text [port_spread]]"

# GATE SIZES
proc gate_drive {name} {
  if {![regexp {^ICGx(\d+)_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} { return "" }
  return [list $drive $vt]
}
set changed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [gate_drive [$master getName]] drive vt
  if {$drive eq ""} continue
  set best [list [lindex [port_spread] 0] $master]
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      lassign [gate_drive [$candidate getName]] other other_vt
      if {$other eq "" || $other_vt ne $vt || $candidate eq $master} continue
      $inst swapMaster $candidate
      # A gate's output over the ECO's bound for clock drivers (100 ps at SS) is read 25 to 45 ps early here against
      # sign-off (the import's gate at ICGx1: 695 against 740 ps at its registers), so such a size is not taken.
      set output [get_pins "[$inst getName]/GCLK"]
      if {[llength $output] != 1} { utl::error FLW 1203 "[$inst getName]/GCLK is not found" }
      if {[get_property $output slew_max] > 100.0} continue
      set spread [lindex [port_spread] 0]
      # A size counts as better only by more than 1 ps, so that a gate that clocks no port register stays.
      if {$spread < [lindex $best 0] - 1.0} { set best [list $spread $candidate] }
    }
  }
  $inst swapMaster [lindex $best 1]
  if {[lindex $best 1] ne $master} {
    lappend changed $inst
    puts [format "port skew: %s %s -> %s, spread %.1f ps" [$inst getName] [$master getName] [[lindex $best 1] getName] [lindex $best 0]]
  }
}
puts "port skew: [llength $changed] clock gates resized, [spread_text [port_spread]]"

# ROUTE
# A larger gate overlaps its neighbours until it is legalized: the stage's first run left four of them on
# neighbouring cells, and the finish stage's placement check stopped on them (DPL-0033). As in the ECO, every other
# placed cell is locked around the legalizer. The resized gates' pins moved, so their nets lose their wires and
# are routed again.
if {[llength $changed]} {
  top_routing_adjustments
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {135 135}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set opened 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  lassign [top_detailed_route_again $stage] history reopened
  check_antennas -report_file $reports/${stage}_antennas.rpt
  puts "port skew: $opened nets routed again, $reopened more opened"
}
top_write_stage $stage
