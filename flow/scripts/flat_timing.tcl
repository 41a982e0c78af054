source [file dirname [info script]]/flat_load.tcl

set report $reports/${corner}_${mode}.rpt
set path_count $::env(FLAT_PATH_COUNT)
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
array set delay_kind {setup max hold min}

# BOUNDARY REGISTERS
# Each tile's sending registers are the start points in the fan-in of its outputs, and its receiving
# registers the end points in the fan-out of its inputs. The clock pins are left out, since their fan-out is
# the whole tree below them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
proc level_of {pin} {
  global in_tile
  set head [lindex [split [get_full_name $pin] /] 0]
  expr {[info exists in_tile($head)] ? $head : "top"}
}
set tile_inputs {}
set tile_outputs {}
set all_sends {}
set all_receives {}
foreach name $tile_names {
  set cell [get_cells $name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin name] ni $clock_ports} { lappend inputs $pin }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  lappend tile_inputs {*}$inputs
  lappend tile_outputs {*}$outputs
  set sends($name) [lmap pin [get_fanin -to $outputs -startpoints_only -flat] {
    expr {[level_of $pin] eq $name ? $pin : [continue]}
  }]
  set receives($name) [lmap pin [get_fanout -from $inputs -endpoints_only -flat] {
    expr {[level_of $pin] eq $name ? $pin : [continue]}
  }]
  lappend all_sends {*}$sends($name)
  lappend all_receives {*}$receives($name)
}
set top_sends [lmap pin [get_fanin -to $tile_inputs -startpoints_only -flat] {
  expr {[level_of $pin] eq "top" ? $pin : [continue]}
}]
set top_receives [lmap pin [get_fanout -from $tile_outputs -endpoints_only -flat] {
  expr {[level_of $pin] eq "top" ? $pin : [continue]}
}]
puts "boundary: [llength $all_sends] tile sending and [llength $all_receives] tile receiving registers,\
  [llength $top_sends] top start points into the tiles, [llength $top_receives] top end points from them"
foreach {what list} [list "tile sending registers" $all_sends "tile receiving registers" $all_receives \
                       "top start points into the tiles" $top_sends "top end points from the tiles" $top_receives] {
  if {![llength $list]} { flat_fail "no $what" }
}

# Slack in ps and the text of the worst path from one set of pins to another, taken at once, because the next
# search frees the path. An empty slack means no path.
proc worst_path {kind from to} {
  set ends [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list "" "no path"] }
  set path [lindex $ends 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack [format "%8.1f ps  %s -> %s" $slack $start $end]]
}

set file [open $report w]
puts $file "Flat timing of pia_top with [llength $tile_names] pia_tile netlists, corner $corner, mode $mode"
puts $file "tile: $tile_netlist, $tile_spef"
puts $file "top:  $top_netlist, $top_spef"
puts $file "sdc:  $::env(FLAT_SDC), 5% OCV, 10% on the SRAMs"
puts $file "clock gates held closed by constants: [llength $closed_gates], with [llength $closed_registers] registers untimed behind them\n"
close $file

# SUMMARY
set results {}
foreach check $checks {
  set kind $delay_kind($check)
  set worst [sta::worst_slack_cmd $kind]
  set total [sta::total_negative_slack_cmd $kind]
  puts [format "%s %s %s: WNS %s ps, TNS %s ps" $corner $mode $check [flat_ps $worst] [flat_ps $total]]
  lappend results $check $worst

  # BOUNDARY PATHS
  # A hop runs from one tile's sending registers into any other tile. Tile to tile is the worst hop, since
  # a tile's own receiving registers can also be reached from inside it.
  set hops {}
  set worst_hop ""
  foreach name $tile_names {
    set others($name) {}
    foreach other $tile_names {
      if {$other ne $name} { lappend others($name) {*}$receives($other) }
    }
    set path [worst_path $kind $sends($name) $others($name)]
    lappend hops $name [lindex $path 1]
    set slack [lindex $path 0]
    if {$slack ne "" && ($worst_hop eq "" || $slack < [lindex $worst_hop 0])} { set worst_hop $path }
  }
  set file [open $report a]
  puts $file "[string toupper $check]: WNS [flat_ps $worst] ps, TNS [flat_ps $total] ps"
  foreach {label path} [list "tile to tile" $worst_hop \
                           "top to tile" [worst_path $kind $top_sends $all_receives] \
                           "tile to top" [worst_path $kind $all_sends $top_receives]] {
    if {[lindex $path 0] eq ""} { flat_fail "no $label path for $check" }
    set line [format "  %-13s %s" $label [lindex $path 1]]
    puts $file $line
    puts "$check $line"
  }
  puts $file "  hops:"
  foreach {name text} $hops {
    puts $file [format "    %-18s %s" $name $text]
  }
  puts $file ""
  close $file

  sta::redirect_file_append_begin $report
  puts "[string toupper $check] PATHS, TILE TO TILE"
  foreach name $tile_names {
    report_checks -path_delay $kind -from $sends($name) -to $others($name) -group_path_count 1 \
      -fields {slew cap fanout} -digits 1
  }
  foreach {label from to} [list "TOP TO TILE" $top_sends $all_receives "TILE TO TOP" $all_sends $top_receives] {
    puts "[string toupper $check] PATHS, $label"
    report_checks -path_delay $kind -from $from -to $to -group_path_count $path_count -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1
  }
  puts "[string toupper $check] WORST PATHS"
  report_checks -path_delay $kind -group_path_count $path_count -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

# VERDICT
set failed 0
foreach {check worst} $results {
  set verdict [expr {$worst < 0.0 ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts "$verdict flat $corner $mode $check [flat_ps $worst]"
}
exit [expr {$failed ? 1 : 0}]
