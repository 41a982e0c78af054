read_db $::env(TOP_CHECK_ODB)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Verdicts
set failures 0
proc verdict {ok name detail} {
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# NOTCH
# Notch corner from the die origin, as in LEF
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}]]
  }
}
verdict [expr {$notch ne ""}] notch "placement blockage in the north-east corner of the database"
if {$notch eq ""} {
  puts "abstract check: stopped, no notch"
  exit 1
}
lassign $notch notch_x0 notch_y0

# ABSTRACT
if {![file exists $::env(TOP_CHECK_LEF)]} {
  verdict 0 abstract "$::env(TOP_CHECK_LEF) does not exist"
  exit 1
}
read_lef $::env(TOP_CHECK_LEF)
set master [[ord::get_db] findMaster pia_top]
if {$master eq "NULL"} {
  verdict 0 abstract "no macro pia_top in $::env(TOP_CHECK_LEF)"
  exit 1
}
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] size \
  [format "macro %.3f by %.3f um, die %.3f by %.3f um" [um [$master getWidth]] [um [$master getHeight]] \
    [um [$die dx]] [um [$die dy]]]

# SHAPES IN THE NOTCH
# A shape that covers any area north-east of the notch corner stands in the node router's way.
proc in_notch {box} {
  expr {[$box xMax] > $::notch_x0 && [$box yMax] > $::notch_y0}
}

# Obstructions
set obstructions 0
set blocked {}
foreach box [$master getObstructions] {
  incr obstructions
  if {[in_notch $box]} { lappend blocked [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
}
verdict [expr {$obstructions > 0}] obstructions "$obstructions rectangles"
verdict [expr {![llength $blocked]}] notch_obstructions \
  "[llength $blocked] in the notch[expr {[llength $blocked] ? ": [join [lrange $blocked 0 4] {, }]" : ""}]"

# Pin shapes
set pin_shapes 0
set pins_in_notch {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pin_shapes
      if {[in_notch $box]} { lappend pins_in_notch [$mterm getName] }
    }
  }
}
verdict [expr {$pin_shapes > 0}] pin_shapes "$pin_shapes shapes"
verdict [expr {![llength $pins_in_notch]}] notch_pins \
  "[llength $pins_in_notch] in the notch[expr {[llength $pins_in_notch] ? ": [join [lsort -unique $pins_in_notch] {, }]" : ""}]"

puts [format "abstract check: notch from %.3f %.3f um, %d failed" [um $notch_x0] [um $notch_y0] $failures]
exit [expr {$failures ? 1 : 0}]
