source [file dirname [info script]]/top_load.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tile_netlist $::env(FLAT_TILE_RUN)/layout/final.v
set top_netlist $::env(FLAT_TOP_RUN)/layout/final.v
set tile_spef $::env(FLAT_TILE_RUN)/parasitics/$::env(FLAT_SPEF).spef
set top_spef $::env(FLAT_TOP_RUN)/parasitics/$::env(FLAT_SPEF).spef
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# A failed read ends the session with a FAIL line, so that nothing half-read is reported as timed.
proc flat_fail {what} {
  global corner mode
  puts "FAIL flat $corner $mode read $what"
  exit 1
}

# Commands whose warnings mean a name or file that did not match run through this, and any such warning fails.
proc flat_quiet_or_fail {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { flat_fail "$what: $message" }
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects|no valid objects|[Ee]rror).*$} $output]
  if {[llength $unmatched]} {
    flat_fail "$what: [llength $unmatched] unmatched names, first: [lindex $unmatched 0]"
  }
}

proc flat_ps {time} {
  format %.1f [sta::time_sta_ui $time]
}

# INPUT FILES
set missing {}
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $::env(FLAT_SDC)] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { flat_fail "missing [join $missing {, }]" }

# LIBRARIES
# The standard cells of every Vt that either level may use. The SRAMs have one typical view, read at every
# corner, and carry the larger derate set below.
suppress_msg 1212
foreach library [top_cell_libs $corner $::env(FLAT_VT)] {
  read_liberty $library
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# NETLISTS
# The tile enters as its own netlist, not as its Liberty view, so that paths inside the tiles are timed.
flat_quiet_or_fail "netlist $tile_netlist" { read_verilog $tile_netlist }
flat_quiet_or_fail "netlist $top_netlist" { read_verilog $top_netlist }
flat_quiet_or_fail "link" { link_design -no_black_boxes pia_top }

set tiles [get_cells -quiet -filter "ref_name == pia_tile" *]
set tile_names [lsort -dictionary [lmap cell $tiles {get_full_name $cell}]]
if {[llength $tile_names] != $::env(FLAT_TILE_COUNT)} {
  flat_fail "[llength $tile_names] instances of pia_tile, expected $::env(FLAT_TILE_COUNT)"
}
foreach cell $tiles {
  if {![get_property $cell is_hierarchical]} { flat_fail "[get_full_name $cell] is not linked to the tile netlist" }
}

# REGISTERS BY LEVEL
# A register belongs to a tile when its path starts with that tile's instance name.
array set in_tile {}
foreach name $tile_names { set in_tile($name) 1 }
array set tile_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
  set head [lindex [split [get_full_name $cell] /] 0]
  if {[info exists in_tile($head)]} {
    lappend tile_registers($head) $cell
  } else {
    lappend top_registers $cell
  }
}
foreach name $tile_names {
  if {![info exists tile_registers($name)]} { flat_fail "no registers found in $name" }
}
if {![llength $top_registers]} { flat_fail "no registers found in the top level" }

# PARASITICS
# Each tile instance takes the tile's SPEF under its own path. The top's SPEF ends at the tile pins, and
# the timer joins the two networks there.
flat_quiet_or_fail "spef $top_spef" { read_spef $top_spef }
foreach name $tile_names {
  flat_quiet_or_fail "spef $tile_spef for $name" { read_spef -path $name $tile_spef }
}

# Drivers without parasitics fail unless nothing reads their net, as with the tree builder's dummy loads.
# The search stops at 100 of them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {[llength $unannotated] >= 100} break
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set driver_pins 1
  } else {
    # A top-level input port, whose net carries the port's name.
    set net [get_nets -quiet $name]
    set driver_pins 0
    if {$net eq ""} {
      lappend unannotated $name
      continue
    }
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net]] > $driver_pins} { lappend unannotated $name }
}
puts "parasitics: [llength $unannotated] loaded drivers unannotated, [regexp -inline {Found \d+ unannotated drivers} $annotation]"
if {[llength $unannotated]} {
  flat_fail "parasitics: [llength $unannotated] loaded drivers have none, first: [lindex $unannotated 0]"
}

# CONSTRAINTS
# The SDC is read as sign-off reads it, after the clock tree and the parasitics, so that its port delays count
# from the mean clock arrival at the registers. Sign-off times the top with the tiles as macros, which the
# sign-off helper leaves out of that mean, so the budgets count from the top's own registers. Here the tiles'
# registers are read as well and are most of all registers: in the second closure pass the helper chose a tile's
# register at 788.0 ps of clock network delay at SS, and force_out_ready's path read -71.6 ps here against
# +5.0 ps in sign-off. The session therefore reads a copy of the mode's SDC in which each call of the helper
# becomes flat_port_reference: the top's register whose latency lies nearest the mean of the top's registers at
# this corner, from the helper's own latencies.
proc flat_port_reference {clock} {
  global in_tile
  foreach found [sta::all_clocks] {
    if {![$found is_virtual]} { sta::set_propagated_clock $found }
  }
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} { flat_fail "port reference: $clock reaches no register" }
  set top {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[info exists in_tile([lindex [split [sta::get_full_name $pin] /] 0])]} continue
    if {[dict size $corners] != 1} { flat_fail "port reference: [dict size $corners] corners at [sta::get_full_name $pin]" }
    lappend top [list [lindex [dict values $corners] 0] $pin]
  }
  if {![llength $top]} { flat_fail "port reference: no top register on $clock" }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $top { lindex $entry 0 }]] / [llength $top]}]
  set nearest [lindex [lsort -real -index 0 [lmap entry $top { list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry }]] 0]
  lassign $nearest off latency pin
  puts "port reference $clock: [sta::get_full_name $pin] at [flat_ps $latency] ps, mean of [llength $top] top registers [flat_ps $mean] ps"
  return [list -clock $clock -reference_pin $pin]
}
set file [open $::env(FLAT_SDC)]
set text [read $file]
close $file
set calls [regexp -all {\[at_mean_arrival (core_clk|ring_clk)\]} $text]
if {$calls != 2} { flat_fail "sdc $::env(FLAT_SDC): $calls calls of at_mean_arrival for core_clk and ring_clk, expected 2" }
set flat_sdc $reports/flat_${corner}_$mode.sdc
set file [open $flat_sdc w]
puts -nonewline $file [regsub -all {\[at_mean_arrival (core_clk|ring_clk)\]} $text {[flat_port_reference \1]}]
close $file
set ::clock_tree_built 1
flat_quiet_or_fail "sdc $flat_sdc" { read_sdc $flat_sdc }
set_propagated_clock [all_clocks]

# CLOCK GATES HELD BY CONSTANTS
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1, which would leave the registers
# behind it untimed, and in shift that is nearly every register. Such a gate is open, so its enables are set
# to don't-care. A gate held at 0 on both stays closed, and its registers are counted below.
# The values are all read before any is changed, because each change propagates the constants again.
set open_enables {}
set closed_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set enables [get_pins -of_objects $cell -filter "name == ENA || name == SE"]
  set values [lmap pin $enables {sta::pin_sim_logic_value $pin}]
  if {"1" in $values} {
    lappend open_enables {*}$enables
  } elseif {[lsort -unique $values] eq "0"} {
    lappend closed_gates $cell
  }
}
suppress_msg 1521
if {[llength $open_enables]} { set_logic_dc $open_enables }
puts "clock gates held open: [expr {[llength $open_enables] / 2}], held closed: [llength $closed_gates]"

# OCV
# The top's constraints set 5% on every cell and net, and 10% on the SRAMs, which have only a typical view.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# UNCLOCKED REGISTERS
# Only registers behind a closed gate may go without a rising clock edge. Any other is left out of every
# check, so it fails the run.
set closed_registers {}
if {[llength $closed_gates]} {
  set gated_clocks [get_pins -of_objects $closed_gates -filter "name == GCLK"]
  foreach pin [get_fanout -from $gated_clocks -endpoints_only -flat -trace_arcs all] { set behind_closed([get_full_name $pin]) 1 }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin arrival_max_rise] ne "-INF"} continue
  if {[info exists behind_closed([get_full_name $pin])]} {
    lappend closed_registers $pin
  } else {
    lappend unclocked $pin
  }
}
puts "registers behind closed clock gates: [llength $closed_registers]"
if {[llength $unclocked]} {
  flat_fail "[llength $unclocked] registers get no rising clock edge, first: [get_full_name [lindex $unclocked 0]]"
}
