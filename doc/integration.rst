===============================
firenze-PIA integration notes
===============================

``pia_top`` is delivered as one hard macro for each node of the chip's mesh, 48 in all. It is an L of 16
``pia_tile`` instances around a spine that holds the top's logic and eight SRAMs, and the node router stands
in the notch of the L. The block talks to the router through the atom stream, to the integration unit
through the force stream and to the host through the configuration ring. The interface specification
gives every port, register and outcome, and these notes cover what the chip team needs to place, power,
clock and drive the 48 copies.

The block is not signed off (section Open items). The top is being taken through another back-end pass, so
the figures below that come from a run name it. Most come from the fifth pass, whose data are those of
commit a58f8ec, and they will change with the next pass.


Outline
=======

The origin is the south-west corner of the bounding box. The tile and spine sizes behind these figures are
derived in the specification, section Sizes and budgets.

.. list-table:: Outline (closure pass, floorplan of a3bb513)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - bounding box
     - 618.300 um by 447.660 um
   * - notch
     - 228.280 um by 219.046 um, from (390.020, 228.614) to the north-east corner
   * - area of the L
     - 226,784 um2, of 276,788 um2 in the bounding box
   * - tiles
     - 104.166 um by 104.220 um, channels 10 um, spine 47.63 um between tile columns 1 and 2

Nothing of the block stands in the notch. The top's floorplan removes the rows there and blocks placement
and routing on every layer. The closure pass's GDS holds two shapes that reach into the notch, the outline
(235/0) and the notch's placement-blockage marker (31/0), and none on any layer of the kit (read with KLayout on
``6_final.gds``, as on the fifth pass's).

The LEF abstract is a ``CLASS BLOCK`` macro whose ``SIZE`` is the bounding box, because LEF has no L-shaped
outline. An ``OVERLAP`` obstruction could give the L, but the kit's technology LEF defines no ``OVERLAP``
layer. The chip's placement must therefore allow the router to overlap the bounding box in the notch, for
example with both macros fixed.

The abstract's obstructions must leave the notch free, so that the router and its wires can use it. The
abstract writer covers every layer that holds a shape with the block's bounding box, so the finish stage cuts
each of those rectangles to the L. ``make top-check-abstract`` reads the final database, takes the notch from
its placement blockage in the north-east corner, reads ``pia_top.lef`` with ``read_lef`` and fails on any
obstruction or pin shape of ``pia_top`` that covers area inside the notch, on an abstract with no
obstruction or no pin shape, and on a macro whose size is not the die's. ``make top-check-abstract-fault``
adds one M3 rectangle in the notch to a copy and must see the check fail on it. It is part of
``make signoff``.

.. list-table:: Notch check of the abstract
   :header-rows: 1
   :widths: 45 55

   * - Abstract
     - Result
   * - fifth pass (data of a58f8ec), as the writer leaves it
     - fails, with 15 obstructions in the notch, one for each of M1 to M9 and the six VT layers, each covering
       the whole bounding box
   * - the same, each obstruction cut to the L
     - passes, with 30 obstruction rectangles and 5,770 pin shapes, none in the notch
   * - the cut copy with one M3 rectangle added in the notch
     - fails on that rectangle
   * - the closure pass's floorplan in CI, written as the writer leaves it (``make top-check-abstract`` on
       the abstract of ``3_pdn.odb``)
     - fails, with 16 obstructions in the notch covering the whole bounding box
   * - the same, cut to the L as the finish stage does
     - passes, with 32 obstruction rectangles and 5,770 pin shapes, none in the notch
   * - the cut copy with one M3 rectangle added in the notch
     - fails with ``FAIL notch_obstructions 1 in the notch: M3 600.000 400.000 610.000 410.000``


Pins and layers
===============

Pins sit on the edges that face their neighbours. Import faces the router on the notch's two inner edges,
export faces the integration unit on the south edge at the spine, and the ring and scan face the west edge.
Positions are the pin centres along the edge.

.. list-table:: Pins (closure pass, routed top)
   :header-rows: 1
   :widths: 34 20 10 36

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``atom_in_valid``, ``atom_in_data[31:0]``
     - notch, south inner edge
     - M5
     - x 391.02 to 407.92
   * - ``atom_in_data[63:32]``, ``atom_in_ready``
     - notch, west inner edge
     - M4
     - y 229.60 to 246.49
   * - ``core_clk``
     - south
     - M5
     - x 248.32
   * - ``force_out_valid``, ``force_out_ready``, ``force_out_data[127:0]``, ``core_rst_n``
     - south
     - M5
     - x 262.33 to 274.81
   * - ``ring_out_*``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - west
     - M4
     - y 203.77 to 206.36
   * - ``ring_in_*``, ``ring_rst_n``
     - west
     - M4
     - y 223.36 to 224.32
   * - ``ring_clk``, ``scan_en``
     - west
     - M4
     - y 243.42 to 243.52

The import pins are reached from inside the notch, the M5 pins from the north and the M4 pins from the east.
All of them lie within 18 um of the notch's inner corner.

The block routes its signals on M1 to M7 over the whole L, and M8 and M9 carry its power mesh. The chip
routes nothing over the L on any layer. In the notch every layer is the chip's, once the abstract is cut to
the L.


Power
=====

The block has one supply, ``VDD`` at 0.7 V, and one ground, ``VSS``.

* The top's mesh is on M8 and M9, straps of 1.6 um at a 6.4 um pitch. M7 straps pick up the tiles' M6
  supply pins, and M5 stripes reach the SRAMs' M4 supply bars.
* The mesh is fed from bumps on a 50 um grid, ``VDD`` at (25 + 50i, 25 + 50j) um and ``VSS`` at
  (50 + 50i, 50 + 50j) um. That gives 92 ``VDD`` and 80 ``VSS`` bumps over the L and none in the notch.
  The chip's bump plan must place them so.
* ``pia_top_bumps.toml`` in the hand-off gives, for each net, the points where its M9 straps cross the
  centre line of each 16 um pad (246 for ``VDD``, 200 for ``VSS``). Sign-off feeds the grid at these points.
* The abstract's supply pins are only the ends of the M1, M2, M6 and M8 straps on the west and east edges.
  The M9 straps under the bumps are inside the M9 obstruction, so the bump connection follows the bump file
  and not the LEF.

The static IR drop limit of 3% per rail is shared between the levels, because their drops add. The tile
takes 1.0% and the top 2.0% (7 mV and 14 mV of the 0.7 V supply). The chip's own grid above the bumps is
outside this budget.

.. list-table:: Static IR drop (estimates, see below)
   :header-rows: 1
   :widths: 16 14 22 48

   * - Level
     - Budget
     - Measured (VDD, VSS)
     - Run
   * - ``pia_tile``
     - 1.0%
     - 0.098%, 0.081%
     - tile sign-off at 2d613d2, at the tile's 4.11 mW
   * - ``pia_top``
     - 2.0%
     - 0.597%, 0.667%
     - sign-off run of the fifth pass (data of a58f8ec), at 116.6 mW

Both drops rest on the power figures below and are estimates, because the SRAMs' power is an estimate and
because the tile's figure does not come from the sustained workload.

.. list-table:: Power at TT (estimates)
   :header-rows: 1
   :widths: 14 12 74

   * - Level
     - Power
     - What it rests on
   * - ``pia_tile``
     - 4.11 mW
     - Tile sign-off at 2d613d2. Sign-off takes the run named ``workload``, or else the bench's first run, and
       the tile bench has no workload run, so the figure comes from ``+test=blocks``. Its 15,081 cycles
       are 81% reset and ring configuration, and its 408 slots stream only in cycles 12,191 to 14,853.
   * - ``pia_top``
     - 116.6 mW
     - Sign-off run of the fifth pass (data of a58f8ec), on the top bench's ``+test=workload``, the
       sustained workload of 16 pair slots a cycle, averaged over the whole run of 62.9 us (73% of it in
       compute). The 16 tiles count with the tile's 4.11 mW each (65.7 mW). Sign-off adds the 3 mW that the
       requirements give for each SRAM to the 2.8 mW that its Liberty gives on the workload, so each SRAM
       counts at about 5.8 mW (46.7 mW in all). The top's own cells take 4.2 mW.

We ran sign-off's power and IR checks alone, at cd0a811, on the data of the same sign-off runs, with the
tile's activity taken where its slots stream. These runs are no sign-off, but they show by how much the
figures above understate the block's power.

.. list-table:: Power and drop with the tile streaming (estimates, TT)
   :header-rows: 1
   :widths: 46 20 34

   * - Run
     - Power
     - IR drop (VDD, VSS)
   * - tile 0 in the top bench's ``+test=workload``, over the compute phase of the frame of 1,024 atoms
       (24,348 to 60,413 ns), 19% of the pairs active
     - 13.8 mW
     - 0.148%, 0.149%
   * - the tile in ``+test=blocks`` over cycles 12,191 to 14,853, where its slots stream with 62% of the
       pairs active
     - 16.8 mW
     - not run
   * - the top on its workload, each tile counted at 16.8 mW
     - 319.9 mW
     - 1.12%, 1.48%

With each tile at the workload's 13.8 mW the top takes about 272 mW, and its drop stays inside the 2.0% that
the run at 16.8 mW a tile already meets. The sign-off figures change once the tile's sign-off takes its power
from the sustained workload.


Clocks
======

* ``core_clk`` is 1.0 GHz, with its pin on the south edge at the spine. The block's own trees drive the
  spine's registers and the tiles' clock pins.
* ``ring_clk`` is 100 MHz and asynchronous to ``core_clk``, with its pin on the west edge. Every crossing is
  synchronized inside the block.
* In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` high. In ``func`` ``scan_en`` is low.

The port budgets count from the mean clock arrival at the block's port registers. The chip's clock tree
must therefore take each clock pin as a sink with the insertion delay below, so that the block's port
registers are balanced with the router's and the integration unit's.

.. list-table:: Clock insertion delay, mean at the port registers (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk`` (547 port registers)
     - 669.6
     - 507.1
     - 415.0
   * - ``ring_clk`` (11 port registers)
     - 488.8
     - 384.8
     - 325.5

These are from the sign-off run of the fifth pass (data of a58f8ec). The spread among the ``core_clk`` port
registers is 50.3 ps at SS, 59.7 ps at TT and 66.6 ps at FF, above the 50 ps that sign-off allows. Over all
registers, the tiles' included, the cross-level clock report of the same data gives ``core_clk`` arrivals of
635 to 810 ps at SS and 408 to 548 ps at FF, with the late derate.


Resets
======

* ``core_rst_n`` and ``ring_rst_n`` are active low and may assert and release asynchronously. Each is
  synchronized inside on its own clock, which must run while the pin is low.
* Hold each reset low for at least 2 cycles of its clock. The core reset reaches the top and every tile
  4 ``core_clk`` cycles after the pin, and the ring reset reaches every node 3 ``ring_clk`` cycles after it.
* Either reset may be released first, and neither needs the other. A ring packet may start at the first
  ``ring_clk`` edge that samples ``ring_rst_n`` high.
* After power-up, release both and read the top's ``STATUS`` until bit 3 (core in reset) is 0 before the
  first configuration write. Writes are refused while the core is in reset.

The specification, section Resets, gives what a reset of each domain alone does.


Frame protocol
==============

The host reaches the block only through the ring. A packet of 6 bytes leaves ``ring_out`` 37 ``ring_clk``
cycles after it entered, with the read data in place. The interface specification, section Configuration
ring, gives the packet format, the addressing and the refusal rules.

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 16 16 18 50

   * - Address
     - Name
     - Node (hop)
     - Use
   * - 0x00 to 0x3F
     - ``TABLE``
     - tiles (1 to 16, broadcast)
     - kernel table, ``c0`` and ``c1`` of 32 segments, kept through a core reset
   * - 0x40
     - ``RC2``
     - tiles
     - cutoff bound, 0 after a core reset
   * - 0x41
     - ``SEG_SHIFT``
     - tiles
     - segment shift, 0 after a core reset
   * - 0x42
     - ``ATOM_COUNT``
     - top (0)
     - ``N - 1``, 0 after a core reset
   * - 0x43
     - ``START``
     - top (0)
     - starts a frame
   * - 0x80
     - ``STATUS``
     - every node
     - refused, overflow (tiles), busy and core in reset. Writing 1 to bit 0 clears refused

A frame runs as follows.

1. After power-up, write the 64 ``TABLE`` words, then ``RC2`` and ``SEG_SHIFT``, as broadcasts. After each
   core reset, write ``RC2`` and ``SEG_SHIFT`` again.
2. Write ``ATOM_COUNT`` with ``N - 1`` at hop 0.
3. Read ``STATUS`` of the top and of every tile (hops 0 to 16). A set ``refused`` bit means that a write was
   lost. Clear it and repeat the writes.
4. Write ``START`` at hop 0. The top's busy bit rises a few ring cycles later.
5. Send ``N`` atom records on ``atom_in`` in index order.
6. Take ``N`` force records on ``force_out`` in index order. The first follows the last atom after the
   compute time that the specification, section Throughput, gives. Busy falls after the last record, and
   the next ``START`` may follow at once.
7. Where results outside the force rule matter, read each tile's overflow bit (``STATUS`` bit 1), which
   covers one frame.

The host keeps these configuration rules:

* The cutoff rule ``rc2 <= 32 << seg_shift`` and the force rule ``|F| <= 2,099,202`` hold (specification,
  section Arithmetic). Outside the force rule results wrap, and the overflow bit of the tile concerned is set.
* ``N`` is 1 to 1,024.
* Writes to one node keep the spacing that the interface specification gives, and a broadcast counts for
  every tile.
* No configuration write is sent while the block is busy or in reset. Such writes are refused, not queued.
* Configuration is finished and checked before ``START``.


Port budgets
============

The block's SDC sets the delays outside the block that the specification gives in section Timing, against
the mean arrival above. The neighbours must meet them.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 32 16 30 22

   * - Ports
     - Outside the block
     - Driver assumed
     - Load assumed
   * - ``atom_in_*``
     - 350 ps
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - ``force_out_*``
     - 500 ps
     - ``BUFx4_ASAP7_75t_L``
     - 8 fF
   * - ``ring_*``, ``scan_in[8]``, ``scan_out[8]``
     - 5 ns, on ``ring_clk``
     - ``BUFx4_ASAP7_75t_L``
     - 8 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - none, held steady by the chip
     - ``BUFx4_ASAP7_75t_L``
     - 4 fF
   * - ``scan_en``
     - none, held low by the chip
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - none, asynchronous
     - ``BUFx4_ASAP7_75t_L``
     -

In ``shift`` every port has 5 ns outside the block. At the top's port registers the fifth pass measured a
``core_clk`` spread above the 50 ps that the budgets allow (section Clocks).


Scan
====

The block has full scan on 9 chains. Chain ``c`` runs from ``scan_in[c]`` through chain ``c`` of tiles 0 to
15 in chain order and then through the top's own flip-flops of that clock to ``scan_out[c]``. Chains 0 to 7
are on ``core_clk`` and chain 8 on ``ring_clk``. Shift runs at 100 MHz on both clocks with ``scan_en`` high,
and capture uses the functional timing.

.. list-table:: Chain lengths (signed-off tile, top of the fifth pass)
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Chains
     - Clock
     - In a tile
     - In the top
     - At the ports
   * - 0, 2, 5
     - ``core_clk``
     - 842
     - 487
     - 13,959
   * - 1, 3, 4, 6, 7
     - ``core_clk``
     - 843
     - 488
     - 13,976
   * - 8
     - ``ring_clk``
     - 109
     - 119
     - 1,863

The longest chain takes 139.8 us to load at 100 MHz. The chains hold 113,620 flip-flops, 6,850 in each tile
and 4,020 in the top.


Hand-off views
==============

``make handoff`` builds both levels and collects their views in ``build/handoff/pia_tile`` and
``build/handoff/pia_top``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - ``pia_tile``
     - ``pia_top``
   * - GDS
     - ``pia_tile.gds``, routed tile
     - ``pia_top.gds``, routed top with the tile's GDS merged. The SRAMs are abstracts only, because the
       kit's ``fakeram`` macros have no layout
   * - LEF
     - ``pia_tile.lef``, M1 to M6 blocked over the tile
     - ``pia_top.lef``, the bounding box with the notch check above
   * - Liberty
     - ``pia_tile_SS.lib``, ``pia_tile_FF.lib`` and ``pia_tile_TT.lib``, each written in a session with one
       corner
     - none. The chip times the top from its netlist and SPEF with the tile's views
   * - netlist
     - ``pia_tile.v``, with scan
     - ``pia_top.v``, with scan and the tiles as instances
   * - SPEF
     - ``pia_tile.spef``
     - ``pia_top.spef``, the top's own nets. Each tile instance takes ``pia_tile.spef``
   * - SDC
     - ``pia_tile_func.sdc``, ``pia_tile_shift.sdc``
     - ``pia_top_func.sdc``, ``pia_top_shift.sdc``
   * - power
     -
     - ``pia_top_bumps.toml``, the bump points on M9

ASAP7 has one set of extraction rules, so each level has one SPEF, and it serves every corner. The Liberty
views are written from an SDC without a driving cell on the clock port, because the timing model would
otherwise count that cell into every arc.

The project's SDCs set the port delays against the register clock pin nearest the mean arrival, and they find
that pin with a procedure of the sign-off installation. The hand-off SDCs are written out from them by
OpenSTA on the final netlist and SPEF with both corners loaded (``flow/scripts/handoff_sdc.tcl``), one mode a
session. They are plain SDC, with propagated clocks and each port delay given as a number against the chosen
register clock pin (``-reference_pin``), so they need the block's netlist and nothing of the installation.
The script stops when a constraint names an object that the netlist lacks (``make handoff-sdc-fault``).


Open items
==========

The README keeps the results against the targets, and ``signoff/pending`` lists every miss with its
figure. For integration these matter most, all of the fifth pass (data of a58f8ec) unless named:

* The abstract of the fifth pass blocks the notch (section Outline), and its supply pins leave out the M9
  straps under the bumps (section Power). The finish stage now cuts the obstructions to the L (from the
  closure pass on).
* The tile's sign-off power now rests on its bench's sustained workload (13.76 mW at TT, ef48896). The top's
  power and drop below are still those of the fifth pass, with the tiles at 4.11 mW.
* Hold misses by 1.4 ps at FF on one endpoint (import to force bank 3's write enable).
* 15 pins are over the 320 ps slew limit at SS and 1 at TT. Clock slew at the registers reaches 207.7 ps at
  TT against 60 ps, and the port registers' spread is over 50 ps at every corner.
* Flat timing across both levels misses hold by 2.4 ps at SS and 14.4 ps at FF, which the corrected tile views
  now show at the top too. Setup is met since the scan ports are bounded in ``func`` (603ebd6).
* The bounding box of 285,757 um2 is above the goal of 276,800 um2. The closure pass (a3bb513) moves to a spine
  of 47.63 um (die 618.3 um by 447.66 um, 276,788 um2), which moves the export, clock and reset pins on the
  south edge to below the spine's logic bay. Its figures replace these once it is through sign-off.
* Both levels have more cells than the plan (39,274 in the tile and 18,963 at the top, synthesized).
