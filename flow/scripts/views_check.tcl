source [file dirname [info script]]/top_load.tcl

set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set data_slew $::env(VIEWS_DATA_SLEW)
set clock_slew $::env(VIEWS_CLOCK_SLEW)
set table $::env(VIEWS_TABLE)
set netlist $::env(VIEWS_TILE_RUN)/layout/final.v
set spef $::env(VIEWS_TILE_RUN)/parasitics/$::env(VIEWS_SPEF).spef
set library $::env(VIEWS_DIR)/pia_tile_$corner.lib
file delete $table

# A failed read ends the session with a FAIL line, so that no table is written from half a design.
proc views_fail {what} {
  global corner side data_slew clock_slew
  puts "FAIL views $corner $data_slew/$clock_slew $side read $what"
  exit 1
}

proc views_quiet_or_fail {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} { views_fail "$what: $message" }
  set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects|no valid objects|[Ee]rror).*$} $output]
  if {[llength $unmatched]} {
    views_fail "$what: [llength $unmatched] unmatched names, first: [lindex $unmatched 0]"
  }
}

# INPUT FILES
set inputs [expr {$side eq "flat" ? [list $netlist $spef] : [list $library]}]
set missing [lmap file [concat $inputs $::env(VIEWS_SDC)] { expr {[file readable $file] ? [continue] : $file} }]
if {[llength $missing]} { views_fail "missing [join $missing {, }]" }
puts "views check $corner, $side side: [join $inputs {, }], data slew $data_slew ps, clock slew $clock_slew ps"

# LIBRARIES
suppress_msg 1212
foreach cell_library [top_cell_libs $corner $::env(VIEWS_VT)] {
  read_liberty $cell_library
}

# DESIGN
# The view enters as the single instance of a wrapper whose ports are the view's own, written from its
# Liberty cell, so that both sides have the same top-level ports. The model writer lists the supply pins
# as plain inputs, and the netlist has none, so they are left out.
if {$side eq "flat"} {
  views_quiet_or_fail "netlist $netlist" { read_verilog $netlist }
  views_quiet_or_fail "link" { link_design pia_tile }
} else {
  views_quiet_or_fail "library $library" { read_liberty $library }
  set cell [get_lib_cells -quiet */pia_tile]
  if {[llength $cell] != 1} { views_fail "$library has no cell pia_tile" }
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    if {[$port is_pwr_gnd] || $name in {VDD VSS}} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} { views_fail "port $name of pia_tile is $direction" }
    set range ""
    regexp {\[\d+:\d+\]$} [$port bus_name] range
    lappend names $name
    lappend declarations "  $direction $range $name;"
  }
  $ports finish
  set wrapper [file rootname $table].v
  set file [open $wrapper w]
  puts $file "module pia_tile_view ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  pia_tile tile ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  views_quiet_or_fail "wrapper $wrapper" { read_verilog $wrapper }
  views_quiet_or_fail "link" { link_design pia_tile_view }
}

# CONSTRAINTS
# The tile's SDC less its driving cells, as the views were written, and with its 4 fF output load, which
# must be set before the SPEF is read. The view has no inner cells, and its arcs were written with the
# tile's exceptions in place, so on that side the exceptions and every line that names an inner object
# are left out. The clock tree is not marked as built, so on both sides the port delays count from the
# clock edge at the tile's clock pin and not from the registers' mean arrival.
set file [open $::env(VIEWS_SDC)]
set lines [split [read $file] \n]
close $file
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {$side eq "view"} {
  set inner {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M|\m(get_cells|get_pins|get_nets)\M}
  set lines [lsearch -all -inline -not -regexp $lines $inner]
}
set sdc [file rootname $table].sdc
set file [open $sdc w]
puts $file [join $lines \n]
close $file
views_quiet_or_fail "sdc $sdc" { read_sdc $sdc }
set_propagated_clock [all_clocks]

# SLEWS
set clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_ports [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set_input_transition $clock_slew [get_ports $clock_ports]
set_input_transition $data_slew $data_ports

# PARASITICS
# Every driver of a loaded net must be annotated.
if {$side eq "flat"} {
  views_quiet_or_fail "spef $spef" { read_spef $spef }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # A top-level input port, whose net carries the port's name.
      set net [get_nets -quiet $name]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]]} { lappend unannotated $name }
      continue
    }
    # An output on no net, as on the tree builder's dummy loads, reads as NULL.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net]] > 1} { lappend unannotated $name }
  }
  puts "parasitics: [llength $unannotated] loaded drivers unannotated, [regexp -inline {Found \d+ unannotated drivers} $annotation]"
  if {[llength $unannotated]} {
    views_fail "parasitics: [llength $unannotated] loaded drivers have none, first: [lindex $unannotated 0]"
  }
}

# BOUNDARY FIGURES
# Slack and arrival in ps at every port but the clocks, for the latest (max) and earliest (min) paths. The
# SDC is the same on both sides, so the difference in slack is the difference in each setup and hold
# requirement at an input and in each clock-to-output at an output. A port held by case analysis reads as
# zero slack, so it is written as constant instead.
set file [open $table w]
puts $file "pin\tdirection\tpath\tedge\tslack\tarrival"
set count 0
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  set name [get_full_name $pin]
  if {$name in $clock_ports} continue
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  foreach path {max min} {
    foreach edge {rise fall} {
      set figures [list [get_property $pin slack_${path}_$edge] [get_property $pin arrival_${path}_$edge]]
      if {$constant} { set figures {constant constant} }
      puts $file [join [list $name [sta::pin_direction $pin] $path $edge {*}$figures] \t]
      incr count
    }
  }
}
$pins finish
close $file
puts "$table: $count figures"
