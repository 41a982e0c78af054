set platform_dir $::env(PLATFORM_DIR)
foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_DESIGN HANDOFF_SDC HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "handoff_sdc: $name is not set" }
}
foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $::env($name)]} { error "handoff_sdc: $::env($name) does not exist" }
}

# LIBRARIES
define_corners slow fast
foreach scene {slow fast} corner {SS FF} {
  set libs [expr {[info exists ::env(HANDOFF_LIBS_$corner)] ? $::env(HANDOFF_LIBS_$corner) : ""}]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach lib $libs {
    if {![file exists $lib]} { error "handoff_sdc: Liberty $lib does not exist" }
    read_liberty -corner $scene $lib
  }
}

# NETLIST AND PARASITICS
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(HANDOFF_SPEF)
}

# CONSTRAINTS
# The mode's SDC counts its port budgets from the block's mean clock arrival with the sign-off helpers, which
# integration does not have, so it is read on the routed netlist and written back with every budget as a number.
# A second read_sdc would add to the first, so each mode takes a session of its own.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $::env(HANDOFF_SDC) } message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} { error "handoff_sdc: $::env(HANDOFF_SDC): $message" }
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no objects|no valid objects).*$} $messages]
if {[llength $unmatched]} {
  error "handoff_sdc: $::env(HANDOFF_SDC) names objects that do not exist:\n[join $unmatched \n]"
}

write_sdc -digits 3 $::env(HANDOFF_OUT)

# CHECK
set handle [open $::env(HANDOFF_OUT)]
set text [read $handle]
close $handle
foreach clock [sta::all_clocks] {
  set name [sta::get_name $clock]
  if {![regexp "create_clock -name $name " $text]} { error "handoff_sdc: clock $name is missing from $::env(HANDOFF_OUT)" }
}
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]} {
  error "handoff_sdc: $::env(HANDOFF_OUT) still calls the sign-off helpers"
}
puts "handoff_sdc: wrote $::env(HANDOFF_OUT) ([llength [split $text \n]] lines) from $::env(HANDOFF_SDC)"
