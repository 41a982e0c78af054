source [file dirname [info script]]/top_load.tcl

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach lib [top_cell_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_db $::env(TILE_ODB)

# CONSTRAINTS
# The tile's own constraints, less its driving cells: write_timing_model would count the clock port's driver
# into every arc and so hide hold at the top.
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
# A tile database with its clock tree gives the views its insertion delay, which the top's tree allows for.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set_propagated_clock [all_clocks]
    break
  }
}

# VIEWS
# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
write_timing_model -library_name pia_tile_$corner -cell_name pia_tile $::env(TOP_VIEWS)/pia_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/pia_tile.lef
}
