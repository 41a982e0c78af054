source $::env(TILE_SCRIPTS)/tile_load.tcl
tile_load $::env(TILE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Synthesis buffers go first, so that timing-driven placement sees the real loads. buffer_ports skips
# inputs under case analysis, so scan_en gets its buffer by hand.
remove_buffers
buffer_ports -inputs -outputs
# insert_buffer crashes on loads spread over several modules, so the buffer is made in odb.
set scan_en [$block findNet scan_en]
set scan_en_buffered [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_en getITerms] { $iterm connect $scan_en_buffered }
set scan_en_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_en_input_buffer]
[$scan_en_buffer findITerm A] connect $scan_en
[$scan_en_buffer findITerm Y] connect $scan_en_buffered

# PLACEMENT
# No module gets a region. Unguided, the placer puts the register file's position entries by the lane's
# first stage and its accumulators by the lane's last stages, which timed better than a U around a
# fenced register file.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Each flop belongs to the clock port that its clock pin traces back to, through clock gates.
proc tile_clock_port {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

proc tile_center {inst} {
  set box [$inst getBBox]
  return [list [tile_um [expr {([$box xMin] + [$box xMax]) / 2}]] [tile_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# West to east in columns one micron wide, up one column and down the next.
proc tile_serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [tile_center $inst] x y
    set column [expr {int(floor($x))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $keyed] { lappend ordered $entry }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Flops behind one clock gate stay together in a chain, west to east by their gate's centre, so that a
# shift path crosses between clock branches only where one group ends. Ordered by location alone, the
# chains stepped between gated and free branches at every flop and the tree needed 2,252 hold buffers.
proc tile_gate_groups {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {clock members} $groups {
    set x 0.0
    foreach inst $members { set x [expr {$x + [lindex [tile_center $inst] 0]}] }
    lappend keyed [list [expr {$x / [llength $members]}] $clock $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    lappend ordered {*}[tile_serpentine [lindex $entry 2]]
  }
  return $ordered
}

# A chain never ends on a synchronizer flop, so the last flop outside one is moved to the end.
proc tile_safe_tail {chain unsafe} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $unsafe} break
  }
  if {$index < 0} { utl::error FLW 301 "a scan chain holds only synchronizer flops" }
  set tail [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $tail]]
}

proc tile_stitch {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [$block findNet $scan_in]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The output port leaves the tie cell that held it low.
  set port [$block findBTerm $scan_out]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [tile_clock_port [$inst findITerm CLK]] {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { utl::error FLW 302 "[$inst getName] is clocked by neither core_clk nor ring_clk" }
  }
}
set synchronizers [tile_module_insts pia_sync]

# Core chains take bands of equal flop count from south to north, matching their ports.
set core_chains $::env(SCAN_CORE_CHAINS)
set by_height [lsort -real -index 1 [lmap inst $core_flops { list $inst [lindex [tile_center $inst] 1] }]]
set count [llength $by_height]
set chain_file [open $::env(TILE_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set band [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
  set ordered [tile_safe_tail [tile_gate_groups $band] $synchronizers]
  tile_stitch $ordered scan_in\[$chain\] scan_out\[$chain\]
  puts $chain_file "chain $chain core_clk [llength $ordered] [join [lmap inst $ordered { $inst getName }]]"
  puts "Scan chain $chain: core_clk, [llength $ordered] flops"
}
set ordered [tile_safe_tail [tile_serpentine $ring_flops] $synchronizers]
tile_stitch $ordered scan_in\[$core_chains\] scan_out\[$core_chains\]
puts $chain_file "chain $core_chains ring_clk [llength $ordered] [join [lmap inst $ordered { $inst getName }]]"
puts "Scan chain $core_chains: ring_clk, [llength $ordered] flops"
close $chain_file

# SCAN OUTPUT BUFFERS
# buffer_ports ran while the scan outputs were still tied low, so each gets its buffer here, at its last flop.
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  set chain_end [$port getNet]
  set port_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
  $port disconnect
  $port connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_${chain}_output_buffer"]
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $port_net
  foreach iterm [$chain_end getITerms] {
    if {[$iterm isOutputSignal]} { $buffer setLocation {*}[[$iterm getInst] getLocation] }
  }
  $buffer setPlacementStatus PLACED
}

# CHECKS
# The run stops on an unconstrained endpoint, an illegal macro or an unconnected supply pin. Names in the
# constraints that match nothing already stopped it when they were read.
global_connect
estimate_parasitics -placement
if {![check_setup -verbose]} { utl::error FLW 303 "check_setup found unconstrained or unclocked paths" }

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 304 "macro [$inst getName] is unplaced or outside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 305 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not on rows yet, so the grid itself is checked here and each cell's rails after legalization.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_design_area
tile_slvt_report
report_worst_slack -max
report_tns
tile_write $::env(TILE_OUTPUT)
