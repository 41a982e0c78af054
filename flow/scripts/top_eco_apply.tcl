read_db $::env(TOP_RESULTS)/5_3_route.odb
set block [ord::get_db_block]

# VT SWAPS
# Each cell takes the master of its other VT with the same footprint and pins, so every wire stays as routed.
set file [open $::env(TOP_RESULTS)/5_4_eco_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 903 "no instance $name in the routed top" }
  if {[[$inst getMaster] getName] ne $from} { utl::error FLW 904 "$name is [[$inst getMaster] getName], not $from" }
  set master [[ord::get_db] findMaster $to]
  set old [$inst getMaster]
  if {$master eq "NULL" || [$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    utl::error FLW 905 "$to cannot replace $from in place"
  }
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $fixed
  incr count
}
close $file
puts "ECO: $count VT swaps applied"
write_db $::env(TOP_RESULTS)/5_4_eco.odb
puts "wrote $::env(TOP_RESULTS)/5_4_eco.odb"
