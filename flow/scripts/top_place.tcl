source [file dirname [info script]]/top_load.tcl
top_read_stage 3_pdn
source [file dirname [info script]]/top_geometry.tcl

# CONSTRAINTS AND SETTINGS
read_sdc $::env(TOP_SDC)
# scan_en is left free, so that its net to every clock gate and scan flop is buffered and the shift paths are
# timed. The functional constraints hold it at 0, and the repairs leave a constant net alone.
unset_case_analysis [get_ports scan_en]

# Parasitics, cells and layers
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
set_routing_layers -signal M2-M7 -clock M4-M7

# Stage summary
proc report_stage {name} {
  estimate_parasitics -placement
  puts "== $name"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}

# LEAF STRETCHES
# The leaf rows in the channels are blocked until placement is finished. The clock stage puts its fixed leaf
# buffers there, and any cell placed on them would be pushed up to a tile's width away after the repairs. The
# end caps and taps keep their sites, or the placement check fails on them.
set block [ord::get_db_block]
set fixed_spans {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set leaf_blockages {}
foreach row [$block getRows] {
  if {![string match leaf_row_* [$row getName]]} continue
  set box [$row getBBox]
  set left [$box xMin]
  set spans [expr {[dict exists $fixed_spans [$box yMin]] ? [dict get $fixed_spans [$box yMin]] : {}}]
  foreach span [concat [lsort -integer -index 0 $spans] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span cell_x0 cell_x1
    if {$cell_x1 <= $left || $cell_x0 > [$box xMax]} continue
    if {$cell_x0 > $left} {
      lappend leaf_blockages [odb::dbBlockage_create $block $left [$box yMin] $cell_x0 [$box yMax]]
    }
    set left [expr {max($left, $cell_x1)}]
  }
}
puts "leaf stretches kept free: [llength $leaf_blockages] blockages"

# GLOBAL PLACEMENT
# Cells that the initial placement leaves inside tiles, SRAMs, the notch or plain channels are moved just
# outside before spreading, because the density force is flat there and cannot move them out.
# The grid has 128 bins a side (about 5 um), because the default bins of about 1 um are finer than the halos
# and gaps between the macros and the placer diverges on them.
# The force accumulate logic fills the bay at the force banks' pins up to the target density. At 0.45 it covers
# 35 to 45% of the rows there, and a lower density lengthened the register tree and cost setup on the port paths.
set bins 128
set density 0.45
global_placement -skip_nesterov_place
puts "moved [pull_out_of_blocked] cells out of blocked areas"
global_placement -skip_initial_place -density $density -bin_grid_count $bins
top_write_stage 4_1_global
report_stage global

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
top_write_stage 4_2_repair
report_stage repair

# TIMING-DRIVEN PLACEMENT
# The placement restarts from the initial placement, now with the repair buffers, so the electrical repair runs
# again below.
global_placement -skip_nesterov_place
puts "moved [pull_out_of_blocked] cells out of blocked areas"
global_placement -skip_initial_place -timing_driven -density $density -bin_grid_count $bins

# Scan chain stitch
source [file dirname [info script]]/top_scan.tcl
top_scan_stitch

# PORT BUFFERS
# Ports are buffered at the port, as sign-off's port_buffers check asks. The scan output nets are held
# do-not-touch meanwhile, because the stitch has already buffered them.
set scan_out_nets {}
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    set net [$port getNet]
    if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend scan_out_nets $net }
  }
}
buffer_ports -inputs -outputs
foreach net $scan_out_nets { $net setDoNotTouch 0 }

# Electrical repair
estimate_parasitics -placement
repair_design
top_write_stage 4_3_timing_driven
report_stage timing_driven

# DETAILED PLACEMENT
# The displacement limit is a tile's width, because cells left over a plain channel or a tile must reach the
# nearest crossing, margin or spine row.
set reach [expr {int([um $tile_width])}]
detailed_placement -max_displacement [list $reach $reach]
optimize_mirroring
check_placement -verbose
top_write_stage 4_4_detailed
report_stage detailed

# TIMING REPAIR
# Slew and capacitance are repaired again first, because legalization moved some cells far from their drivers.
# Nets over 100 um are buffered, because the pins left over the 320 ps slew limit after routing sat on nets of
# 114 to 150 um. Slew keeps a 20% margin, because routing added to the violations that global route showed.
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin 20

# Setup repair and legalization
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement [list $reach $reach]
check_placement -verbose

# Leaf rows freed
foreach blockage $leaf_blockages { odb::dbBlockage_destroy $blockage }
top_write_stage 4_5_timing
top_write_stage 4_place

# REPORTS
estimate_parasitics -placement
puts "== placed, SS"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
