source [file dirname [info script]]/top_load.tcl
top_read_stage 2_floorplan
source [file dirname [info script]]/top_geometry.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and the M5 and M6 stripes feed the top's own cells. M7 covers the whole die to pick up the tiles' M6
# supply pins, and M8 and M9 form the mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Stripes and bump mesh
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6

# Via stacks
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays get a wider cut pitch, because denser arrays break the deck's via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tile -voltage_domains CORE -macro -cells pia_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAM supply pins are M4 bars, reached from the top grid's M5 stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo [list [um $macro_halo_x] [um $macro_halo_y] [um $macro_halo_x] [um $macro_halo_y]]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMP SOURCES
# Bumps stand on a 50 um grid with VDD and VSS offset by half a pitch in x and y. Each 16 um pad is written for
# signoff as the points where the net's M9 straps cross the pad's centre line.
set bump_pitch [dbu 50.0]
set pad_half [dbu 8.0]
set block [ord::get_db_block]
set die [$block getDieArea]
set sources [open $::env(TOP_RESULTS)/bumps.toml w]
foreach net_name {VDD VSS} start [list [expr {$bump_pitch / 2}] $bump_pitch] {
  # M9 straps of the net
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} { lappend straps [list [$wire xMin] [$wire xMax]] }
    }
  }

  # Pad points outside the notch
  set points {}
  for {set y $start} {$y + $pad_half <= [$die yMax]} {incr y $bump_pitch} {
    for {set x $start} {$x + $pad_half <= [$die xMax]} {incr x $bump_pitch} {
      if {[in_notch $x $y $pad_half]} continue
      foreach strap [lsort -unique $straps] {
        set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
        if {abs($centre - $x) <= $pad_half} {
          lappend points [format {["M9", %.3f, %.3f]} [um $centre] [um $y]]
        }
      }
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $points] source points"
}
close $sources

top_write_stage 3_pdn
