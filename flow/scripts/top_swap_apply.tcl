source [file dirname [info script]]/top_load.tcl
read_db $::env(TOP_RESULTS)/$::env(TOP_VT_INPUT).odb
set block [ord::get_db_block]

# VT SWAPS
# A VT-swap stage's list, applied to the routed database as read: each cell takes the master of its other VT
# with the same footprint and pins, so every wire stays as routed.
set file [open $::env(TOP_RESULTS)/$::env(TOP_VT_STAGE)_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 1105 "no instance $name in the routed top" }
  if {[[$inst getMaster] getName] ne $from} { utl::error FLW 1106 "$name is [[$inst getMaster] getName], not $from" }
  set master [[ord::get_db] findMaster $to]
  set old [$inst getMaster]
  if {$master eq "NULL" || [$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    utl::error FLW 1107 "$to cannot replace $from in place"
  }
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $fixed
  incr count
}
close $file

# Every net keeps its wire
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
if {[llength $open]} { utl::error FLW 1108 "[llength $open] nets have no wire after the swaps: [lrange $open 0 9]" }
puts "VT ECO: $count VT swaps applied, every net keeps its wire"
top_write_stage $::env(TOP_VT_STAGE)
