# LIBRARIES
set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]

# LEF views
proc top_read_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(TOP_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$sram.lef
  }
  read_lef $::env(TOP_TILE_LEF)
}

# Liberty by corner
# SIMPLE is read from its 211120 release, because the newer release in the folder has an FF view only.
proc top_cell_libs {corner vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $files
}

proc top_read_libs {} {
  global platform_dir corner
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [top_cell_libs $corner $::env(TOP_VT)] {
    read_liberty $lib
  }
  # The SRAMs have one typical view, read at every corner.
  foreach sram {fakeram_256x64 fakeram_256x128} {
    read_liberty $platform_dir/lib/NLDM/$sram.lib
  }
  read_liberty $::env(TOP_TILE_LIB_$corner)
}

# STAGE DATABASES
proc top_read_stage {name} {
  read_db $::env(TOP_RESULTS)/$name.odb
  top_read_libs
}

proc top_write_stage {name} {
  write_db $::env(TOP_RESULTS)/$name.odb
  puts "wrote $::env(TOP_RESULTS)/$name.odb"
}

# ROUTING ADJUSTMENTS
# M3 keeps its full capacity. With any reduction on M3, even 10%, the global router packs the long vertical hops
# through the 10 um margin onto M5 and M7, which overflow, and leaves M3 nearly empty.
proc top_routing_adjustments {} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M3 0.0
}
