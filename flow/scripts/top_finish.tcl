source [file dirname [info script]]/top_backend_load.tcl
top_backend_load 5_9_slew_eco
set block [ord::get_db_block]

# FILL
# Decaps and fillers in row gaps
set fill_cells {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
check_placement -verbose

# SUPPLY CHECK
# Do-not-touch instances are opened for one global_connect, which skips them, so that the check below judges
# every instance after the same connection.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend fixed $inst
  }
}
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}

# Open supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} {
  utl::error FLW 801 "$unconnected supply pins are left unconnected"
}
puts "supply pins: all connected ([llength $fixed] do-not-touch instances opened for global_connect)"
check_power_grid -net VDD
check_power_grid -net VSS

# NAMES
# A net that shares an instance's name gets a suffix before the netlist, DEF and SPEF are written. The SPEF
# reader takes such a net's nodes for pins of the instance and drops them (STA-1652).
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances of the same name: $renamed"

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches. The DEF goes to the
# flow's results folder, whose KLayout stream-out finds the LEFs from there.
top_write_stage 6_final
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(TOP_GDS_DEF)

# Netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(TOP_RESULTS)/6_final.v
write_abstract_lef -bloat_occupied_layers $::env(TOP_RESULTS)/pia_top.lef

# ABSTRACT OUTLINE
# The obstruction rectangles are cut back to the L, because the writer blocks each used layer over the whole
# bounding box, notch included, where the node router stands.
set microns [$block getDbUnitsPerMicron]
set notch_x0 [expr {[[odb::dbIntProperty_find $block notch_x0] getValue] / double($microns)}]
set notch_y0 [expr {[[odb::dbIntProperty_find $block notch_y0] getValue] / double($microns)}]
set lef [open $::env(TOP_RESULTS)/pia_top.lef]
set lines [split [read -nonewline $lef] \n]
close $lef
set cut {}
set in_obstructions 0
foreach line $lines {
  if {$line eq "  OBS"} { set in_obstructions 1 }
  if {$line eq "  END"} { set in_obstructions 0 }
  if {$in_obstructions && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1] &&
      $x1 > $notch_x0 && $y1 > $notch_y0} {
    if {$y0 < $notch_y0} { lappend cut "${indent}RECT  $x0 $y0 $x1 $notch_y0 ;" }
    if {$x0 < $notch_x0} { lappend cut "${indent}RECT  $x0 [expr {max($y0, $notch_y0)}] $notch_x0 $y1 ;" }
    continue
  }
  lappend cut $line
}
set lef [open $::env(TOP_RESULTS)/pia_top.lef w]
puts $lef [join $cut \n]
close $lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TOP_RESULTS)/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(TOP_RESULTS)/6_final.spef
}

# REPORTS
report_design_area
top_timing_summary "routed and extracted"
foreach scene {slow fast} {
  report_clock_latency -clocks {core_clk ring_clk} -scenes $scene
}
top_stage_reports 6_final 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
