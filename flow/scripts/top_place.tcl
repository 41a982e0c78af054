source [file dirname [info script]]/top_load.tcl
top_read_stage 3_pdn
source [file dirname [info script]]/top_geometry.tcl

read_sdc $::env(TOP_SDC)
# The functional constraints hold scan_en at 0, and the repairs leave a constant net alone. Left free here, its
# net to every clock gate and scan flop gets buffered, and the shift paths are timed too.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_stage {name} {
  estimate_parasitics -placement
  puts "== $name"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}

# LEAF STRETCHES
# The clock stage puts the tiles' leaf buffers on the short rows that the floorplan leaves in the channels. Cells
# placed there are pushed out by those fixed buffers, up to a tile's width away, after the placement's repairs
# have seen them in place. These rows stay empty until the placement is finished.
set block [ord::get_db_block]
set leaf_blockages {}
foreach row [$block getRows] {
  if {![string match leaf_row_* [$row getName]]} continue
  set box [$row getBBox]
  lappend leaf_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "leaf stretches kept free: [llength $leaf_blockages]"

# GLOBAL PLACEMENT
# The initial placement puts some cells inside tiles, SRAMs, the notch or plain channels, where the placer's density
# force is flat and cannot move them out. They are set just outside before the placer spreads the cells.
# On its default grid of 512 bins a side (bins of about 1 um, finer than the halos and gaps between the macros) the
# placer diverged in every run, throwing the force accumulate logic across the die. Bins of about 5 um converge.
# The force accumulate logic gathers at the force banks' pins, and the placer fills that stretch up to the density
# it is given. With the force banks facing each other across the centre, 0.70 covered 58% of that stretch (90% of
# the detailed router's markers) and 0.45 in a centre of three channel widths 37%. In the bay beside the force
# column 0.45 covers 35-45% of the rows up to 240 um. At 0.35 the logic spread over 300 um at 30-36% and M3
# there fell from 91% to 86% at global route, but the register tree's insertion rose from 556 to 848 ps at SS,
# and the clock stage's repair left port paths at -116.4 ps (-7.4 ps at 0.45) with 1,785 hold buffers (1,296).
# A partial blockage over the old centre left the register tree 250 ps apart there (-313.5 ps setup).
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
# A second placement from scratch, now with the repair buffers and with nets weighted by slack. The buffers then
# stand in new places, so the electrical repair runs again.
global_placement -skip_nesterov_place
puts "moved [pull_out_of_blocked] cells out of blocked areas"
global_placement -skip_initial_place -timing_driven -density $density -bin_grid_count $bins
source [file dirname [info script]]/top_scan.tcl
top_scan_stitch

# PORT BUFFERS
# Every port that meets the top's own logic gets a buffer at the port (sign-off's port_buffers item: 124 ports met
# logic directly in the fourth pass). The scan outputs already have theirs from the stitch and are left alone.
set scan_out_nets {}
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    set net [$port getNet]
    if {![$net isDoNotTouch]} { $net setDoNotTouch 1; lappend scan_out_nets $net }
  }
}
buffer_ports -inputs -outputs
foreach net $scan_out_nets { $net setDoNotTouch 0 }
estimate_parasitics -placement
repair_design
top_write_stage 4_3_timing_driven
report_stage timing_driven

# DETAILED PLACEMENT
# Cells that the global placer left over a plain channel or a tile must reach the nearest crossing, margin or
# spine row, up to a tile's width away.
set reach [expr {int([um $tile_width])}]
detailed_placement -max_displacement [list $reach $reach]
optimize_mirroring
check_placement -verbose
top_write_stage 4_4_detailed
report_stage detailed

# TIMING REPAIR
# Legalisation moved some cells far from their drivers, so slew and capacitance are repaired again first. Nets
# longer than 100 um get buffers here: in the fifth pass the routed top kept 15 pins over the 320 ps slew limit
# at SS, all on nets of 114 to 150 um (tile 15's drain outputs, the sequencer's chain position flops). The
# second closure pass had 55 pins over the limit at global route and 77 once routed, so slew keeps a 20% margin.
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin 20
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement [list $reach $reach]
check_placement -verbose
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
