Top spine at the die goal
=========================

The fifth pass routed clean with a spine of 67.66 um: two SRAM columns facing a centre of three channel widths,
with the four force banks side by side at the south end. Its die of 285,757 um2 misses the locked goal of
276,800 um2, which allows a spine of 47.63 um on the site grid. The floorplan script now takes the 52% area
rule, capped by the goal (read from ``signoff/pia_top.limits.toml``)::

    spine: cells 2886 um2, SRAMs 8427 um2, 48.71 um by area, 47.63 um by the die goal, width 47.63 um, 53.2%
    die: 618.300 x 447.660 um, spine 228.274 to 275.902 um

At 47.63 um two facing force banks would leave a centre of 9.87 um for about 2,150 um2 of logic (164% of its
rows), so three arrangements were tried in which no two force banks share a stretch of the spine's height.
Each was taken from the synthesized netlist of the fifth pass through ``top_floorplan.tcl``, ``top_pdn.tcl``,
``top_place.tcl`` and ``top_global_route.tcl`` with 4 threads, against the routed tile's views, on cd0a811 with
the scripts of this change. The fifth pass's own ``4_place.odb`` was routed the same way for the comparison. A
second run of attempt 1 from the final form of the scripts gave a byte-identical ``4_place.odb``.

1. Force column: the force banks stack in the west column from the south edge, pins east, and face one bay
   that runs to 362 um. Two position banks stand above them, two at the north end of the east column, facing
   them across the centre.
2. Checkerboard: the force banks alternate between the columns (0 and 2 west, 1 and 3 east), each facing a
   bay on the other side. The position banks as in 1.
3. Force column at a placement density of 0.35 instead of 0.45, since the bay has about 9,000 um2 of rows
   for some 2,900 um2 of placed cells.

Track shares come from the global route's guides, counted over horizontal cuts every 5 um (vertical layers,
spans of at least 5 um without SRAM) and vertical cuts every 2 um in 20 um windows (horizontal layers), against
the layers' raw tracks. On this count the fifth pass's centre reads 89% of M3 at the early global route and
90% on its clock-tree database, where the fourth pass's count read at most 78%.

Placement and early global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - 1 force column
     - 2 checkerboard
     - 3 force column, 0.35
   * - spine width (um), die (um2)
     - 67.67, 285,757
     - 47.61, 276,788
     - 47.61, 276,788
     - 47.61, 276,788
   * - spine utilization, placed
     - 37.6%
     - 53.6%
     - 53.5%
     - 53.3%
   * - placed WNS / TNS at SS (ps)
     - -3.2 / -20.2
     - -1.3 / -1.3
     - -2.0 / -2.0
     - -1.5 / -1.5
   * - global route overflow, every layer
     - 0
     - 0
     - 0
     - 0
   * - global route WNS / TNS at SS (ps)
     - -96.8 / -661.5
     - -34.4 / -34.4
     - -20.6 / -65.6
     - -59.9 / -567.0
   * - wire length (um)
     - 672,675
     - 697,752
     - 703,446
     - 743,409
   * - M3 in the spine's logic, worst cut (cuts over 70%)
     - 89% centre (26)
     - 91% bay, 96% between the position pairs (31)
     - 92% bay, 95% position pairs (29)
     - 86% bay, 91% position pairs (30)
   * - M5 / M7, worst cut over the spine
     - 27% / 19%
     - 47% / 36%
     - 45% / 38%
     - 45% / 39%
   * - M2 / M4 / M6, worst 20 um window
     - 96% / 46% / 29%
     - 106% / 38% / 25%
     - 90% / 45% / 31%
     - 89% / 29% / 25%
   * - hold buffers on the placed top, ideal clocks
     - 542
     - 350
     - 339
     - 390

The last row is ``repair_timing -hold -hold_margin 5`` in a scratch session on ``4_place.odb`` with both corners,
counted as the ``hold*`` instances it leaves. The tool's lines for attempt 1::

    == placed, SS
    worst slack max -1.3
    tns max -1.3
    M3             2055025        370096           18.01%             0 /  0 /  0
    M5             1119028        241545           21.59%             0 /  0 /  0
    M7              836539        145719           17.42%             0 /  0 /  0
    Total          7359355       1119698           15.21%             0 /  0 /  0
    == global route, SS
    worst slack max -34.4

Every layout routes globally without overflow, and the new spine carries about 30 vertical wires a micron at
its worst cut against 21 in the wider one. The force banks' logic keeps the same density: the placer fills the
rows at their pins up to the density it is given, 35-45% in every 20 um of the bay's lower 240 um (39-45% in
the fifth pass's centre). A count of the nets whose guides cross M3 in the bay at 122.5 um and 202.5 um puts
nets shorter than 25 um first (391 and 464), so the load on M3 is the local wiring, not traffic through the
bay. The new hot spot is the cut at 362.5 um, where the bay narrows into the 9.87 um centre between the
position pairs, with the spine stage's and the position banks' logic in it.

The checkerboard gained nothing: force bank 3's bay (west, 256 to 340 um) stayed nearly empty, because the
tail, drain, head and export all meet the spine at its south end and draw the logic there. Attempt 3 spread
the logic to 30-36% over 300 um and took M3 in the bay to 86%, at 6.5% more wire.

Clock stage
-----------

Attempts 1 and 3 were taken through ``top_cts.tcl`` (4 threads), and each clock-tree database, like the fifth
pass's, through a global route with the back end's layer settings and 30 rip-up passes, without repair. The new
spine broke two assumptions of the tiles' clock distribution.

The clock stage stopped at first::

    [ERROR FLW-0604] no free row for a clock buffer within 26.0 um of (64.3, 223.7)

A branch buffer stands midway between its outermost leaves. For the ring clock's west branch these were the
west margin (9.5 um) and the crossing at 119.1 um, and the midpoint fell in the plain channel between rows 1
and 2. A branch buffer may now stand up to half a tile and a channel from its midpoint, which always reaches a
crossing or margin.

The ring clock leaf in the spine then stood in the bay, east of the spine's centre, and took tile 12's pin
together with tile 0's onto the east branch. Tile 12's ``ring_clk`` pin came 192 ps after tile 11's at SS, and
the back end's global route left the hop between them at -100.9 ps of hold at FF after its repair::

    Startpoint: g_tile[11].u_tile
    Endpoint: g_tile[12].u_tile
    Path Group: ring_clk
                                -100.9   slack (VIOLATED)

Leaves are now grouped by side of the spine as well, and a leaf hangs on its tiles' branch wherever it stands
(12 ring clock leaves instead of 10). Tiles 11 and 12 then come 28 ps apart, and the ring pins spread over
88 ps at SS (63 ps in the fifth pass). Attempt 1's figures below are from the clock stage with both changes,
attempt 3's with the first one only.

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - 1 force column
     - 3 force column, 0.35
   * - register tree's insertion at SS, and the balance
     - 599.6 ps, 6 buffers ahead of it
     - 556.2 ps, 8 buffers ahead of it
     - 848.1 ps, 4 buffers ahead of the tiles
   * - the builder's delay buffers
     - 43
     - 50
     - 118
   * - hold buffers after the clock stage
     - 1,315
     - 1,277
     - 1,785
   * - setup WNS / TNS at SS after repair (ps)
     - -34.3 / -162.4
     - -7.4 / -7.4
     - -116.4 / -592.4
   * - hold WNS at SS / FF after repair (ps)
     - +5.2 / +4.8
     - +14.6 / +2.5
     - +5.1 / +5.1
   * - global route of the clock-tree database: setup WNS / TNS at SS (ps)
     - -112.4 / -467.3
     - -144.4 / -163.6 (ring leaf on the east branch)
     - -294.7 / -15,711.8
   * - same: M3 worst cut (cuts over 70%), M5 / M7
     - 90% centre (28), 29% / 17%
     - 97% position pairs, 92% bay (36), 44% / 40%
     - 93% bay, 89% position pairs (34), 45% / 42%

All these global routes end without overflow. Attempt 3's lower density lengthened the register tree by
almost 300 ps, and the port registers then stand far from the registers' mean arrival: its worst paths after
the repair are ``force_out_ready`` into the export's ``read_select`` (-116.4 ps, the capture clock 143 ps
before the mean) and ``atom_in_valid`` into the import's clock gate. By the clock-tree database its M3
advantage is gone (93% against 92%).

Global-route stage of attempt 1
-------------------------------

Attempt 1's clock-tree database (with both changes) went through ``top_grt.tcl``, the back end's global route
with its repairs (4 threads, 26 minutes), beside the fifth pass's ``5_2_grt.odb``::

    TIMING after global route repair
      slow setup WNS      3.7 ps  TNS        0.0 ps  hold WNS     18.3 ps  TNS      0.0 ps
      fast setup WNS    199.7 ps  TNS        0.0 ps  hold WNS     -0.4 ps  TNS     -0.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - fifth pass
     - 1 force column
   * - setup WNS at SS (ps)
     - -34.3 (scan_in[1] into tile 0), +1.4 inside the block
     - +3.7
   * - hold WNS at SS / FF (ps)
     - +11.7 / +0.3
     - +18.3 / -0.4 (2 endpoints: the load bus into tile 5, -0.3 ps, and one at -0.4 ps)
   * - hold buffers in the database
     - 1,446
     - 1,685
   * - standard-cell area (um2)
     - 3,503.5
     - 3,579.2
   * - overflow, wire length (um)
     - 0, 703,043
     - 0, 726,015
   * - M3 worst cut (cuts over 70%)
     - 91% centre (28)
     - 97% between the position pairs, 94% bay (35)
   * - M5 / M7 worst cut
     - 29% / 17%
     - 45% / 39%

Result
------

The force column at a density of 0.45 is the floorplan of ``top_floorplan.tcl``. The die meets its goal
(276,788 um2), the spine runs at 53.6% placed, and through the back end's global route the top times as well
as the fifth pass (+3.7 ps setup, hold -0.4 ps at FF on two endpoints) with 239 more hold buffers, and routes
globally without overflow. Its routing margin is thinner: M3 at 94% in the bay against 91% in the old centre,
and 97% at the bay's north end, where it narrows between the position pairs.

``make top-check-floorplan`` now checks that every force bank faces an open bay, prints the die's area, and
counts the top's cells into the spine's utilization before placement as well. On the fifth pass's
grid it read 27.8% there (the SRAMs alone) against 37.6% placed; it now reads 37.4%, and on this floorplan
53.1% before placement and 53.6% placed.

Not run or not checked
----------------------

- The detailed route of any attempt, and everything after it. Whether 94% of M3 in the bay and 97% at its
  north end route is the open question: the fifth pass routed clean from 91% on the same count, the third pass
  failed where the fourth pass's count read 93-98%.
- Attempt 2 was not taken through the clock stage, and attempt 3 not through the back end's global route.
  Attempt 3's clock stage ran before the change to the ring clock leaves.
- The hold miss of -0.4 ps at FF after attempt 1's global-route stage is left to the next stages.
- The scan chains were stitched by ``top_place.tcl`` as before. Scan shift, the IR drop of the new grid,
  flat timing and sign-off were not run on the new floorplan.
- The placements' pictures, made with ``top_image.tcl``, are ``pia_top_spine_force_column.png``,
  ``pia_top_spine_checkerboard.png`` and ``pia_top_spine_density.png`` (attempts 1 to 3). The congestion
  pictures stayed in the build folder.
- Attempt 1 went into the closure pass (``pia_top_route.rst``). That pass also replaced the tiles' clock
  distribution, with a leaf beside every tile clock pin, so the two changes to ``top_cts.tcl`` above were not
  kept.
