source [file dirname [info script]]/top_load.tcl

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach lib [top_cell_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}

# TILE DATABASE
read_db $::env(TILE_ODB)

# CONSTRAINTS
# The tile's set_driving_cell lines are dropped, because write_timing_model counts the clock port's driver into
# every arc and so hides hold at the top.
set file [open $::env(TILE_SDC)]
set lines [split [read $file] \n]
close $file
set sdc $::env(TOP_VIEWS)/pia_tile_views_$corner.sdc
set file [open $sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $file
read_sdc $sdc

# PARASITICS
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
# Clocks are propagated when the tile has its tree, so that the views carry the insertion delay that the top's
# tree allows for.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set_propagated_clock [all_clocks]
    break
  }
}

# VIEWS
# Each corner is written in a session of its own, because with several corners loaded every view takes the
# slow corner's clock-to-output.
write_timing_model -library_name pia_tile_$corner -cell_name pia_tile $::env(TOP_VIEWS)/pia_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/pia_tile.lef
}
