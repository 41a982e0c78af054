source [file dirname [info script]]/top_load.tcl
read_db $::env(TOP_RESULTS)/$::env(TOP_TRACKS_STAGE).odb
set block [ord::get_db_block]

# SPINE
# The spine lies between the second and third tile columns, over the tiles' full height. The tiles of a column
# can stand a few tracks apart.
set tiles {}
set y0 ""
set y1 ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pia_tile"} continue
  set box [$inst getBBox]
  lappend tiles [list [$box xMin] [$box xMax]]
  if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
  if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
}
set columns {}
foreach tile [lsort -integer -index 0 $tiles] {
  lassign $tile left right
  if {[llength $columns] && $left - [lindex $columns end 0] < ($right - $left) / 2} {
    lset columns end 1 [expr {max([lindex $columns end 1], $right)}]
  } else {
    lappend columns [list $left $right]
  }
}
if {[llength $columns] < 3} { utl::error FLW 1301 "fewer than three tile columns" }
set x0 [lindex $columns 1 1]
set x1 [lindex $columns 2 0]

# GUIDES AND TRACKS
set stream [open $::env(TOP_TRACKS_OUT) w]
puts $stream "spine $x0 $y0 $x1 $y1 [$block getDbUnitsPerMicron]"
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set patterns {}
  set count [expr {$vertical ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set index 0} {$index < $count} {incr index} {
    lappend patterns {*}[expr {$vertical ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}]
  }
  puts $stream "layer $name [expr {$vertical ? "V" : "H"}] $patterns"
}
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    puts $stream "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr guides
  }
}
close $stream
puts "spine tracks: $guides guides written to $::env(TOP_TRACKS_OUT)"
