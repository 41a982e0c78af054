# SCAN FLOPS
# Each DFFHQN flop is recreated as its SDFH twin under the same name, with SE on scan_en. Tiles and SRAMs are
# blocks with scan of their own and are left alone.
proc top_scan_replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} { utl::error FLW 801 "the top has no scan_en net" }

  # Swap to scan twins
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { utl::error FLW 802 "[$inst getName] ($name) has no scan twin" }
    set inst_name [$inst getName]
    set module [$inst getModule]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name 0 $module]
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
  }

  # No flop left without scan
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
      utl::error FLW 803 "[$inst getName] ([$master getName]) is a flop without scan"
    }
  }
  puts "scan flops: $swapped"
}

# CHAIN ORDER
# Clock port behind a flop
proc top_clock_port {iterm} {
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

# Cell centre in microns
proc top_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# West to east in columns one micron wide, up one column and down the next.
proc top_serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [top_center $inst] x y
    set column [expr {int(floor($x))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Flops behind one clock gate stay together, so that a shift path crosses between clock branches only where a
# group ends. Groups and the flops in each run east to west, toward the scan outputs on the west edge.
proc top_gate_groups {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {clock members} $groups {
    set x 0.0
    foreach inst $members { set x [expr {$x + [lindex [top_center $inst] 0]}] }
    lappend keyed [list [expr {$x / [llength $members]}] $clock $members]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] {
    lappend ordered {*}[lreverse [top_serpentine [lindex $entry 2]]]
  }
  return $ordered
}

# Each chain ends at one of the flops nearest the scan outputs, because the path from the last flop to the port
# is timed in the functional mode and a band's westernmost flop can stand over 400 um away. Synchronizer first
# stages are skipped.
proc top_chain_ends {insts count port unsafe} {
  set box [$port getBBox]
  set port_x [um [$box xMin]]
  set port_y [um [$box yMin]]
  set keyed {}
  foreach inst $insts {
    if {$inst in $unsafe} continue
    lassign [top_center $inst] x y
    lappend keyed [list [expr {abs($x - $port_x) + abs($y - $port_y)}] $y $inst]
  }
  if {[llength $keyed] < $count} { utl::error FLW 804 "fewer than $count flops outside synchronizers end a chain" }
  set nearest [lrange [lsort -real -index 0 $keyed] 0 [expr {$count - 1}]]
  return [lmap entry [lsort -real -index 1 $nearest] { lindex $entry 2 }]
}

# STITCHING
# Buffers that the first placement's repair put between the last tile and the scan output are removed, since
# the chain's flops now stand between the two.
proc top_chain_head {port tile_pin} {
  set block [ord::get_db_block]
  set head [$tile_pin getNet]
  set net [$port getNet]
  while {$net ne $head} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set cell [expr {$driver eq "" ? "" : [sta::find_liberty_cell [[$driver getMaster] getName]]}]
    if {$cell eq "" || $cell eq "NULL" || ![$cell is_buffer] || [llength [$net getITerms]] != 1} {
      utl::error FLW 805 "[$port getName] is not driven by [[$tile_pin getInst] getName] through buffers alone"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    $port disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $port connect $input
    set net $input
  }
  if {[llength [$head getITerms]] != 1} {
    utl::error FLW 806 "[$port getName] shares its net with other loads"
  }
  return $head
}

# A buffer beside the driving flop takes the scan path, so that the flop's own net does not carry the wire.
proc top_scan_buffer {input name at {output ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  if {$output eq ""} { set output [odb::dbNet_create $block ${name}_net] }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$at getLocation]
  $buffer setPlacementStatus PLACED
  return $output
}

# A scan hop longer than 20 um gets its own buffer, because SDFH has only QN and the hop otherwise loads the
# flop's functional net.
set ::top_scan_reach 20.0

# The last tile's scan output takes the first flop, and the port keeps its net, driven by an output buffer
# beside the last flop.
proc top_stitch {chain tile_pin port} {
  global top_scan_reach
  set block [ord::get_db_block]
  set port_net [top_chain_head $port $tile_pin]
  set stem [string map {[ _ ] {}} [$port getName]]
  $tile_pin disconnect
  set previous [odb::dbNet_create $block ${stem}_tiles]
  $tile_pin connect $previous
  set driver ""
  set hop_buffers 0
  foreach inst $chain {
    if {$driver ne ""} {
      lassign [top_center $driver] x0 y0
      lassign [top_center $inst] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $top_scan_reach} {
        set previous [top_scan_buffer $previous ${stem}_hop_buffer_$hop_buffers $driver]
        incr hop_buffers
      }
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    set driver $inst
  }

  top_scan_buffer $previous ${stem}_output_buffer $driver $port_net
  return $hop_buffers
}

proc top_scan_stitch {} {
  set block [ord::get_db_block]
  set tiles [instances_of pia_tile]
  set last_tile [lindex $tiles end]

  # Scan flops by clock
  set core_flops {}
  set ring_flops {}
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [top_clock_port [$inst findITerm CLK]] {
      core_clk { lappend core_flops $inst }
      ring_clk { lappend ring_flops $inst }
      default { utl::error FLW 807 "[$inst getName] is clocked by neither core_clk nor ring_clk" }
    }
    # The top is flat, so a synchronizer's first stage is known by its name (u_core_sync.stage1).
    if {[regexp {sync\.stage1(\[\d+\])?(\$|$)} [$inst getName]]} { lappend synchronizers $inst }
  }
  if {![llength $synchronizers]} { utl::error FLW 808 "no synchronizer first stage found among the scan flops" }

  # Core chains take bands of equal flop count from south to north, and chain ends from south to north too.
  # The last chain is the ring's.
  set core_chains [expr {[llength [bus_bits scan_out]] - 1}]
  set ends [top_chain_ends $core_flops $core_chains [$block findBTerm scan_out\[0\]] $synchronizers]
  set ring_end [top_chain_ends $ring_flops 1 [$block findBTerm scan_out\[$core_chains\]] $synchronizers]
  set by_height {}
  foreach inst $core_flops {
    if {$inst ni $ends} { lappend by_height [list $inst [lindex [top_center $inst] 1]] }
  }
  set by_height [lsort -real -index 1 $by_height]
  set count [llength $by_height]
  set chain_file [open [file dirname $::env(TOP_RESULTS)]/scan_chains.txt w]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set band [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
    set ordered [concat [top_gate_groups $band] [lindex $ends $chain]]
    set hops [top_stitch $ordered [$last_tile findITerm scan_out\[$chain\]] [$block findBTerm scan_out\[$chain\]]]
    puts $chain_file "chain $chain core_clk [llength $ordered] [join [lmap inst $ordered { $inst getName }]]"
    puts "scan chain $chain: core_clk, [llength $ordered] top flops after [llength $tiles] tiles, $hops hop buffers"
  }
  set ordered [concat [top_gate_groups [lsearch -all -inline -not -exact $ring_flops $ring_end]] $ring_end]
  set hops [top_stitch $ordered [$last_tile findITerm scan_out\[$core_chains\]] [$block findBTerm scan_out\[$core_chains\]]]
  puts $chain_file "chain $core_chains ring_clk [llength $ordered] [join [lmap inst $ordered { $inst getName }]]"
  puts "scan chain $core_chains: ring_clk, [llength $ordered] top flops after [llength $tiles] tiles, $hops hop buffers"
  close $chain_file
}
