source [file dirname [info script]]/flat_load.tcl

set report $reports/clocks_${corner}.rpt
# {clock check limit} triples, check being top_to_tiles or neighbours
foreach {clock check limit} $::env(FLAT_SKEW_LIMITS) { set skew_limit($clock,$check) $limit }

# SRAM CLOCK PINS
array set is_sram {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *] {
  set is_sram([get_full_name $cell]) 1
}
if {![array size is_sram]} { flat_fail "no SRAM instances" }

set file [open $report w]
puts $file "Clock arrival at the registers of pia_top and its [llength $tile_names] tiles, corner $corner, mode $mode"
puts $file "tile: $tile_netlist, $tile_spef"
puts $file "top:  $top_netlist, $top_spef"
puts $file "Latest rising arrival at each clock pin, with the late derate, in ps. The [llength $closed_registers] registers"
puts $file "behind clock gates held closed by constants get no edge and are left out.\n"

# ARRIVALS BY GROUP
# A clock pin belongs to the SRAMs, to a tile by the first part of its path, or else to the top's own registers.
set results {}
foreach clock $::env(FLAT_CLOCKS) {
  if {[get_clocks -quiet $clock] eq ""} { flat_fail "no clock $clock" }
  foreach check {top_to_tiles neighbours} {
    if {![info exists skew_limit($clock,$check)]} { flat_fail "no $check skew limit for $clock" }
  }
  array unset arrivals
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set head [lindex [split $name /] 0]
    if {[info exists is_sram($instance)]} {
      set group sram
    } elseif {[info exists in_tile($head)]} {
      set group $head
    } else {
      set group top
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "-INF"} { lappend arrivals($group) $arrival }
  }

  foreach group [concat top $tile_names] {
    if {![info exists arrivals($group)]} { flat_fail "no $clock registers in [expr {$group eq "top" ? "the top level" : $group}]" }
  }
  foreach group [array names arrivals] {
    set values $arrivals($group)
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    set low($group) [tcl::mathfunc::min {*}$values]
    set high($group) [tcl::mathfunc::max {*}$values]
    set mean($group) [expr {$sum / [llength $values]}]
  }

  puts $file $clock
  puts $file [format "  %-22s %6s %8s %8s %8s %8s" group pins min max mean spread]
  set labels [list top "top registers"]
  if {[info exists arrivals(sram)]} { lappend labels sram "SRAM clock pins" }
  foreach name $tile_names { lappend labels $name $name }
  foreach {group label} $labels {
    puts $file [format "  %-22s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $arrivals($group)] \
      $low($group) $high($group) $mean($group) [expr {$high($group) - $low($group)}]]
  }

  # SKEW
  # Skew between groups is the difference of their mean arrivals. Tiles are held against the top's registers
  # and against their neighbours in chain order (the hops); the spread among all tiles and inside each group is
  # reported only.
  set top_skew 0.0
  set top_worst ""
  set first [lindex $tile_names 0]
  set early $first
  set late $first
  foreach name $tile_names {
    set offset [expr {abs($mean($name) - $mean(top))}]
    if {$offset >= $top_skew} {
      set top_skew $offset
      set top_worst $name
    }
    if {$mean($name) < $mean($early)} { set early $name }
    if {$mean($name) > $mean($late)} { set late $name }
  }
  set hop_skew 0.0
  set hop_worst ""
  foreach from [lrange $tile_names 0 end-1] to [lrange $tile_names 1 end] {
    set offset [expr {abs($mean($to) - $mean($from))}]
    if {$offset >= $hop_skew} {
      set hop_skew $offset
      set hop_worst "$from to $to"
    }
  }
  puts $file [format "  top registers to tiles: %.1f ps (%s), limit %.1f ps" $top_skew $top_worst $skew_limit($clock,top_to_tiles)]
  puts $file [format "  chain neighbours:       %.1f ps (%s), limit %.1f ps" $hop_skew $hop_worst $skew_limit($clock,neighbours)]
  puts $file [format "  among all tiles:        %.1f ps (%s to %s)" [expr {$mean($late) - $mean($early)}] $early $late]
  if {[info exists arrivals(sram)]} {
    puts $file [format "  SRAM clock pins against top registers: %+.1f ps" [expr {$mean(sram) - $mean(top)}]]
  }
  puts $file ""
  lappend results $clock top_to_tiles $top_skew $clock neighbours $hop_skew
}
close $file

# VERDICT
set failed 0
foreach {clock check skew} $results {
  set verdict [expr {$skew > $skew_limit($clock,$check) ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%s clock %s %s %s %.1f" $verdict $corner $clock $check $skew]
}
exit [expr {$failed ? 1 : 0}]
