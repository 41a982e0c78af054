# NON-DEFAULT RULES
# The clock nets carry the non-default rules that the clock stage gave them. Loaded from a routed database, the
# router judges their finished wires against those rules at every cell pin and supply rail they pass: in the first
# run of the reroute stage it reported 345 M1 and M2 spacing markers on the clock nets, none of them fixed in two
# more passes, where the route stage had ended with one marker in all. The rules only guided the route stage; the
# sign-off routing check holds these nets to the LEF's spacing. They are taken off every net before the router
# runs again, which leaves each wire as drawn.
proc top_clear_nondefault_rules {stage} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "$stage: non-default rules taken off $count nets"
  return $count
}

# DETAILED ROUTE OF A ROUTED TOP
# The ECO stages open some nets of the routed top and route them again. The non-default rules come off first
# (above). The router keeps every net that still has its wires and routes the opened ones. A pin of a net that was
# not opened can be left without an access point (DRT-1231), which stops the router: that net's wires are opened
# as well and the router runs again, at most five times. The stage stops on any other router error, on markers
# left at the end and on unrouted nets. Returns the markers by iteration of the last attempt, and the number of
# nets opened for DRT-1231.
proc top_detailed_route_again {stage} {
  set block [ord::get_db_block]
  set reports $::env(TOP_RESULTS)/reports
  set drt_log $reports/${stage}_drt.log
  top_clear_nondefault_rules $stage
  set attempts 0
  set reopened 0
  while 1 {
    incr attempts
    set failed [catch {
      tee -file $drt_log [list detailed_route \
        -output_drc $reports/${stage}_drc.rpt \
        -output_maze $::env(TOP_RESULTS)/${stage}_maze.log \
        -droute_end_iter 64 \
        -drc_report_iter_step 1 \
        -verbose 1]
    } message]
    if {!$failed} break
    set stream [open $drt_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$message ne "DRT-1231" || $pins eq "" || $attempts >= 5} {
      utl::error FLW 1003 "detailed route stopped ($message) after $attempts attempts"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm eq "NULL" ? [[$block findBTerm $pin] getNet] : [$iterm getNet]}]
      set wire [$net getWire]
      if {$wire eq "NULL"} { utl::error FLW 1004 "$pin has no access point and its net [$net getName] is already open" }
      odb::dbWire_destroy $wire
      incr reopened
      puts "$stage: $pin has no access point, net [$net getName] opened"
    }
  }

  set stream [open $drt_log]
  set drt_text [read $stream]
  close $stream
  set iterations [regexp -all -inline -line {Start (\d+)\S* [a-z ]*iteration} $drt_text]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $drt_text]
  set history {}
  foreach {start iteration} $iterations {found count} $counts {
    lappend history "$iteration:$count"
  }
  puts "$stage: router markers by iteration (attempt $attempts): $history"
  if {[llength $counts] == 0 || [lindex $counts end] != 0} {
    utl::error FLW 1005 "the router ended with [lindex $counts end] violations"
  }
  if {![design_is_routed]} {
    utl::error FLW 1006 "nets are left unrouted"
  }
  return [list $history $reopened]
}
