Top chain order, clock tree and routing
=======================================

The top was synthesized from the RTL of e295d2e and taken through ``make top-place top-grt top-cts
top-backend-grt top-route`` with 6 threads (14 for the detailed route), against views of the tile's clock-tree
database (``TILE_ODB=build/pia_tile/5_1_cts.odb``), because the routed tile came later. The views carry the tile's
insertion delay (166 ps at SS), so the top's tree is balanced against it. Slacks are at SS against 1,000 ps
less 30 ps of uncertainty and the 5% derate, hold is the worst of SS and FF.

Chain order
-----------

The first pass overflowed by 84,590 at the channel between tile columns 0 and 1, which carried two vertical hops
across rows 1 and 2 (design review, finding 18). With tiles that pass the chain straight through, that is forced
by the plan's order: entering at [1,2] and leaving at [1,3], the west half has exactly one path. The order is now
[2,0] [3,0] [4,0] [4,1] [3,1] [2,1] [2,2] [2,3] across the spine to [1,3] [0,3] [0,2] [1,2] [1,1] [0,1] [0,0] [1,0],
with rows 0 and 2 placed R0 and rows 1 and 3 R180. Every vertical hop then has a channel or margin of its own.
The change was reviewed before it was built (findings 19 and 20), and the load and reset groups of the RTL follow
the new positions. ``make top-check-floorplan`` fails on a floorplan of the plan's order at exactly that
channel::

    FAIL vertical_hop           boundary 1, row 2: hops from tiles 0, 4
    FAIL vertical_hop           boundary 1, row 1: hops from tiles 0, 4

and passes every item on the new placement (channels 9.930 to 9.984 um, margins 10.032, 9.954 and 9.914 um,
spine utilization 44.0%).

Global route estimate
---------------------

With the new order the estimate still overflowed, by 38,854, with the platform's adjustment of 0.25 on every
layer::

    M5             1245766        350207           28.11%             0 /  8 / 35751
    M7              927996        181270           19.53%             0 /  5 / 2981
    Total          7614838       1133965           14.89%             6 / 13 / 38854

The router's guides put the overflow in the west margin (about 13,000), the margins east of column 4 and west of
the notch (7,000 and 6,300) and along the spine's two edges where the spine-side hops run. In those places the
guides held M5 and M7 full and M3 almost empty. Two trials on the same placement both routed with no overflow:
M3 at 0 with the rest at 0.25, and 0.1 on every layer. A vertical hop is a bundle of long straight wires, so
the vertical layers M3, M5 and M7 now keep 10% of their tracks back, and the horizontal layers 25%. On the
final placement::

    M3             2006508        261566           13.04%             0 /  0 /  0
    M5             1433231        258039           18.00%             0 /  0 /  0
    M7             1200429        197250           16.43%             0 /  0 /  0
    Total          8375388       1092317           13.04%             0 /  0 /  0

Placement
---------

The top's own 4,020 flops are now scan flops, stitched after tile 15 on each chain (487 or 488 on chains 0 to
7, 119 on chain 8). Two fixes came out of the placements:

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - cause of the worst path
   * - first stitch, each chain ending at the east end of its band
     - -236.8
     - -479.6
     - the last flop of chain 3 was a reset register beside tile 2, whose net then ran to the scan output
       on the west edge, 600 um away
   * - clock-gate groups east to west, each chain ending at a flop next to the scan outputs
     - -95.7
     - -458.9
     - ``scan_in`` on the west edge to the chain heads in tile 0, about 300 um, with 500 ps outside
   * - core scan ports with 200 ps outside (this run)
     - +1.0
     - 0
     -

Clock tree
----------

The SRAMs' clock pins leave the clock net before the tree is built and join a leaf of the register tree next
to them. The first tree took the leaf with the most flops within 30 um, and four SRAMs landed on gated branches
(``u_sequencer.load_position_clk`` among them), which would have stopped their clock while the gate was closed.
The leaves are now found through the tree's buffers only, so every SRAM hangs on ``core_clk_regs``.

.. code-block:: text

    [INFO CTS-0011]  Clock net "core_clk" for macros has 52 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 516 sinks.
    TIMING after clock tree, before repair
      slow setup WNS   -147.4 ps  TNS    -1693.9 ps  hold WNS   -273.5 ps  TNS -39137.7 ps
      fast setup WNS    183.0 ps  TNS        0.0 ps  hold WNS   -196.6 ps  TNS -58668.8 ps
    [INFO RSZ-0032] Inserted 726 hold buffers.
    TIMING after clock tree repair
      slow setup WNS      8.2 ps  TNS        0.0 ps  hold WNS     15.1 ps  TNS      0.0 ps
      fast setup WNS    214.5 ps  TNS        0.0 ps  hold WNS      7.9 ps  TNS      0.0 ps

The register tree reaches the reset registers beside the far tiles up to 1,103 ps after the clock port at SS,
while the tiles' clock pins see about 494 ps. The repairs close both setup and hold across that difference,
but it costs 726 hold buffers.

The first global route of the back end ran with ideal clocks, because the loader did not mark the tree as
built, and read -215 ps on a hop. The loader now sets the tree as built whenever the database has clock
buffers.

Hops and the tiles' clock pins
------------------------------

Every tile port is registered on both sides, so a hop between two tiles is a flop, a channel wire and a flop.
Its hold rests on the skew between the two tiles' clock pins. The first tree put the tiles on the macro tree
with the 36 clock gates and left their pins far apart: at FF tile 0's pin saw the clock at 333 ps and tile
1's at 466 ps. The hold repair then put a delay cell on the hop, and since a plain channel takes no cell,
legalization moved it 53 um away to the next crossing. The detour cost that hop 215 ps of setup at the next
global route.

Two changes followed:

* The 3,995 nets that join two tiles directly are set do-not-touch before every repair, so no buffer is
  ever placed on a hop.
* After the tree's own repair, the clock stage routes the design globally, reads each tile's clock pin at SS
  and gives every tile that is more than 30 ps ahead of the latest one a ``BUFx4`` on its clock pin for
  every 35 ps. The buffers are made in odb, since ``insert_buffer`` crashed in the legalizer
  (``dpl::Opendp::pointOffMacro``). Made and repaired in one session they stopped the next repair with
  ``EST-0104``, so the global-route stage routes them afresh.

.. code-block:: text

    tile clock pins at SS: 592 709 627 660 709 591 603 603 643 619 619 658 605 537 536 568
    TIMING after global route repair
      slow setup WNS     -6.8 ps  TNS      -25.2 ps  hold WNS     10.1 ps  TNS      0.0 ps
      fast setup WNS    210.8 ps  TNS        0.0 ps  hold WNS   -148.5 ps  TNS -33526.8 ps

The balance read the pins on one global route, and the next stage's route gave tile 1's branch a longer
path again: at FF tile 0's pin is at 393.6 ps and tile 1's at 654.9 ps, and the hop from tile 0 to tile 1
misses hold by 148.5 ps. Every other hop holds but one from tile 12 (-0.4 ps). Tile 1's branch ends in a long
wire from the tree's last buffer, whose length the global route sets, so the balance needs the final routing
to aim at; the open remedy is the tree's own structure (a trunk along the two horizontal channels that face
the tiles' clock pins), which this pass did not build.

Detailed route
--------------

The detailed route started from the global route above (no overflow) with 14 threads and converged slowly::

    [INFO DRT-0199]   Number of violations = 31176.
    [INFO DRT-0267] cpu time = 03:47:37, elapsed time = 00:17:29, memory = 17431.43 (MB), peak = 20677.04 (MB)
    [INFO DRT-0199]   Number of violations = 15182.
    [INFO DRT-0267] cpu time = 04:57:13, elapsed time = 00:22:54, memory = 19218.66 (MB), peak = 23523.63 (MB)
    [INFO DRT-0199]   Number of violations = 14572.
    [INFO DRT-0267] cpu time = 02:40:18, elapsed time = 00:13:20, memory = 18677.81 (MB), peak = 23523.63 (MB)

The tile went from 12,819 to 1,920 in its second iteration; the top kept 14,572 after its third and was
stopped as not converging, so the top has no routed database, GDS or whole sign-off run yet. The router's
marker report is written only at its end, so the places of the markers were not read. The global route
points at the cause: the margins and the spine's edges route only because the vertical layers keep 10% of
their tracks back instead of 25%, which leaves the detailed router little room where a hop's 284 wires climb
from the tiles' M4 pins.

A trial on the same RTL widened the die's margins west of column 0 and east of column 4 from 10 to 16 um
(``TOP_MARGIN_UM=16`` at 32cdb6b, a setting taken out again since it did not help; placed WNS -2.6 ps). At 25%
on every layer its global route still overflowed by 37,417 (33,769 on M5), against 38,854 with 10 um margins,
so the width of the margins is not what binds. Two more trials on the placement of this pass sorted out the
layers:

.. list-table::
   :header-rows: 1

   * - tracks kept back
     - M3 use
     - overflow
   * - 25% on every layer
     - 9.9% (16 um margins)
     - 37,417
   * - 10% on M3, 25% on the rest
     - 10.2%
     - 47,653 (42,065 on M5)
   * - 0% on M3, 25% on the rest
     - 13.9%
     - 0
   * - 25% on M3, 10% on the rest
     - 13.5%
     - 0
   * - 10% on M3, M5 and M7, 25% on the rest (this pass)
     - 13.0%
     - 0

M5 and M7 bind: the router keeps the hops there and leaves M3 nearly unused, and only M3 with nothing kept
back drew demand onto it. Why the hops stay off M3 where they climb from the tiles' M4 pins (the top grid's via
stacks from M2 to M5 in the margins are the first suspect) is the next thing to find, judged at global route
with the usual 25% before a detailed route starts.

Not run or not checked
----------------------

- Detailed route, fill, GDS, the whole sign-off run, flat timing and the cross-level clock report on routed
  data, and the scan shift simulation of the routed top.
- The hop from tile 0 to tile 1 misses hold by 148.5 ps at FF at global route (above). No ECO stage exists at
  the top, and the tile's ECO detailed route started from 438,419 violations (``pia_tile_route.rst``).
- The top's views of the tile come from the tile's clock-tree database, not the routed tile; the sign-off
  configuration names the routed tile's views.

Third pass: the margins, the spine's centre and the tiles' clock distribution
==============================================================================

The third pass builds the top against the routed tile's views (``build/pia_tile/views``, written one corner a
session from the tile's SPEF), since the views of the tile's clock-tree database carry a clock latency that the
routed tile does not have. Placement has a core clock of 1,000 ps and ideal clocks as before.

Why the hops stayed off M3
--------------------------

Trials at global route, each with ``global_route -allow_congestion`` and ten rip-up passes, with the nets
counted in the west margin at the crossing of the channel between rows 0 and 1. Placement A is the second
pass's, B the third pass's first placement (density 0.70), C a trial placement at density 0.55.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - overflow
     - M3 / M5 / M7 nets in the margin
   * - 25% on every layer
     - A
     - 38,508 (35,791 on M5)
     - 4 / 205 / 79
   * - 25%, the top grid below M7 removed from the west margin
     - A
     - 34,815
     - 6 / 208 / 76
   * - 25%, ``set_macro_extension 1``
     - B
     - 36,567
     - 5 / 200 / 84
   * - 25%, M3 at 0% in the margins by a region adjustment
     - C
     - 39,397
     - 3 / 201 / 82
   * - 25%, M3 at 0%
     - A
     - 0
     - 103 / 113 / 77
   * - CUGR (``-use_cugr``), 25%
     - A
     - 5,966 (CUGR's count, bottleneck M4 in the spine's centre)
     - 139 / 77 / 52

Neither the grid's via stacks nor the width of M3 in the margins decides it: with the grid gone, with an
extension around the tiles or with unlimited M3 there, the router still put the hops on M5 and M7. Only M3
kept at 0% on the whole die moved a third of them to M3. The region adjustment is not usable in this release
in any case: it reported 99,669,644 tracks of M3 resource, more than the layer holds. The layer adjustments are
now 25% on every layer and 0% on M3.

Two more findings at global route:

- M7 over a tile has no capacity for the global router. M7 is the top of the routing range and the tile blocks
  M1 to M6, and the router then treats M7 over the tile as blocked as well. With M8 put into the range and all
  of it kept back, M7's resource went from 1,338,508 to 3,033,584 (placement C). The hops did not need it once
  M3 was open, so the flow keeps M2 to M7.
- With M7 blocked outside the tiles, as the plan has it, the estimate overflowed by 117,414 (placement B, M8 in
  the range): the hops then have no place where both M6 and M7 are free to climb onto a tile.
  ``top_m7_over_tiles`` stays pending.

Where the detailed router failed
--------------------------------

A detailed route of the second pass's clock-tree database, globally routed with M3 at 0%, ran two iterations
with 12 threads: 38,182 and 17,839 violations, close to the second pass's 31,176 and 15,182. Its marker report
put 15,966 of the 17,839 markers (90%) in the spine's centre between the force banks (x 247.5 to 266.7 um,
y below 175 um), mostly M3 (7,399), M2 (3,254) and M4 (2,501). The margins held 7, 8 and 41, the spine's
edges 32 and 31. The hop fix works, and the centre is the problem.

That stretch is 20 um wide between the pin edges of the four force banks. At a placement density of 0.70 its
cells covered 58% of its area, 67% after the clock tree and global-route repairs: 2,469 scan flops, 1,550 hold
cells and 1,416 buffers among them, while the spine's centre above 175 um held 5%. The placement density is now
0.55, which leaves 47% there. A placement padding of one site was tried as well and taken out: it failed
``check_placement`` on the clock buffers that the clock stage fixes between the taps.

The global router is fragile here. On this pass's placement, nine obstructions of one gcell on M3, a quarter
of the centre's width below 175 um, put there to keep the router off M3 in the centre, sent the hops in the
margins back to M5 (overflow 51,524, 6 hops on M3 at the west margin's crossing). The centre's M3 is therefore
left to the detailed router.

The tiles' clock distribution
-----------------------------

The tiles' ``core_clk`` and ``ring_clk`` pins leave the clock nets before the tree builder runs, so that it
builds the register trees only, and a distribution of identical ``BUFx12`` buffers is made for them in odb.
Each pair of facing core clock pins (rows 0 and 1, rows 2 and 3) gets one leaf in the crossing or margin beside
it, about 57 um from both pins. The leaves hang on two branches, one each side of the spine, and a centre in the
spine midway between the two channels, with five buffers on every path from the port and double width and
spacing on the trunk. The ring clock pins, near the tiles' corners, are grouped by the row stretch nearest to
them. Five buffers ahead of the register tree then bring its mean insertion at SS to the tiles' pins plus the
tile view's own insertion (238.2 ps).

A helper run on the second pass's placement read the hops at global route with this distribution:

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - distribution
   * - tile core clock pins at FF
     - tile 0 393.6 ps, tile 1 654.9 ps
     - 212.3 to 299.3 ps
   * - worst core hop hold, FF / SS
     - -148.5 / +10.1 ps
     - +51.8 / +158.7 ps
   * - worst ring hop hold at FF
     - (not read)
     - +70.5 ps (-5.1 with the tree builder's ring tree)
   * - register tree at SS
     - up to 1,103.6 ps
     - mean 717.0 ps, up to 849.1 ps

The spread among all 16 pins stays above 30 ps (87 ps at FF), because the branch east of the spine reaches
its leaves over 171 um and the western one over 114 um. No hop joins tiles on different sides of the spine:
the chain crosses it through a pipeline stage of the top.

Third pass through global route
-------------------------------

``make top-backend-grt`` at 454661b, 6 threads, against the routed tile's views:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - note
   * - placement, density 0.55
     - -3.0 / -8.6
     - not repaired
     - ideal clocks
   * - clock tree, before repair
     - -275.7 / -42,170.2
     - -256.9 / -217.2
     - SRAM paths on leaves up to 60 um away
   * - clock tree, repaired
     - -0.1 / -0.1
     - +13.8 / +3.8
     - 394 hold buffers (844 at density 0.70)
   * - global route, before repair
     - -181.0 / -603.7
     - -60.5 / -45.6
     - 0 overflow
   * - global route, repaired
     - -5.4 / -5.9
     - +0.5 / -6.6
     - 25 hold buffers

At global route the 16 tiles' ``core_clk`` pins arrive between 210.8 and 297.8 ps at FF (360.0 to 466.6 ps at
SS), and every tile-to-tile hop holds with +51.8 ps or more at FF and +158.7 ps or more at SS. The worst hold
paths left are top-internal: the load bus (-6.6 ps at FF) and a force bank's write address (-0.7 ps).

Two settings changed on the way. With the spread placement the force banks' clock pins found no leaf of the
register tree within 30 um, so the nearest leaf within 60 um is taken when none is nearer. The global-route
stage first repaired hold to the clock stage's 5 ps margin, and with global-route parasitics every buffer
cost an incremental route: after 30 minutes it had placed 91 buffers and stood at +1.7 ps. It was stopped, and
the stage now repairs to the uncertainty alone (18 minutes in all).

Third pass detailed route
-------------------------

``make top-route`` at 78278b3 with 14 threads, from the global route above (no overflow, setup -5.4 ps at
SS). It was stopped after three iterations as not converging:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - in the spine's centre below 175 um
     - elapsed
   * - 0
     - 29,676
     - (no marker report)
     - 20 min
   * - 1
     - 11,417
     - 8,824
     - 25 min
   * - 2
     - 10,936
     - 8,682
     - 14 min

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 29676.
    [INFO DRT-0267] cpu time = 04:20:09, elapsed time = 00:20:15, memory = 16569.39 (MB), peak = 20154.52 (MB)
    [INFO DRT-0199]   Number of violations = 11417.
    [INFO DRT-0267] cpu time = 05:25:42, elapsed time = 00:25:03, memory = 18698.45 (MB), peak = 22742.11 (MB)
    [INFO DRT-0199]   Number of violations = 10936.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing        8    193      0   2013      0    167      0    120      0     23      0      4
    Short                0    391     39   1429     11    247     11    178      0     52      1      6
    eolKeepOut           0   1329      0   1391      0    841      0    390      0     39      0      3

Against the second pass (31,176, 15,182, 14,572) the count fell by a quarter, and the margins (15, 8 and 51
markers after iteration 1) and the spine's edges (43 and 11) hold few. The centre between the force
banks still holds four fifths of the markers, mostly on M3 (1,429 shorts and 2,013 spacing markers on the
whole die after iteration 2) and on M2 (1,329 end-of-line keep-outs). Along the centre they gather towards the
upper end of the force banks (2,721 between 150 and 175 um), spread over its whole width.

The density of 0.55 took the cells there from 58% to 47% of the area, and that is not enough beside the pin
edges of four SRAMs. What is left to try, each judged at placement and global route first:

- a centre wider by one channel (spine utilization falls further below its 52%),
- the force accumulate logic spread over the centre up to the position banks at 228 um. A partial placement
  blockage with a density of 35% over the centre below 175 um was tried at placement only: after the
  timing-driven global placement the stretch held 14% (43% without it) and the centre from 175 to 228 um 50%,
  at -204.1 ps WNS against -85.9 ps at the same step. Its legalization had not ended after 6 minutes and the
  trial was stopped, so its placed timing and its routing are not known,
- guides from CUGR, whose global route spread the hops over M3, M5 and M7 without the M3 setting and showed its
  bottleneck in this same centre.

Fourth pass: a centre of three channel widths
=============================================

Why the centre did not route
----------------------------

The third pass left four fifths of its detailed-route markers in the spine's centre between the force banks.
A count of the global-route guides of that pass over horizontal cuts through the centre (x 247.2 to 267.1 um)
showed the cause: the guides filled M3 there to 92-98% of its tracks between 50 and 170 um (M5 55-60%, M7
40-55%), since M3 keeps nothing back for the margins' hops. Of the 898 nets that cross the cut at 160 um, 577
span less than 25 um in height: the centre's own logic, not traffic passing through. The centre held cells on
45% of its area (the same count as in the placement pictures).

Placement trials
----------------

Five placements were tried from the third pass's grid or floorplan, each taken through the clock stage and
judged there or at global route (``build/trial_*``, scripts of this commit with one change each, 4 or 6
threads):

.. list-table::
   :header-rows: 1

   * - trial
     - centre below the force banks' top / above it, cells
     - placed WNS (ps)
     - clock stage, repaired: setup / hold SS / hold FF (ps)
     - note
   * - third pass: centre of two channels, density 0.55
     - 45% / 34%
     - -3.0
     - -0.1 / +13.8 / +3.8
     - M3 in the centre 93-98%
   * - B: as the third pass, partial blockage of 60% over the centre below the force banks' top, global
       placement only
     - 27% / 48%
     - -72.5
     - -313.5 / +7.7 / +2.8
     - the register tree of force bank 0 left 250 ps between launch and capture (726.6 and 475.7 ps)
   * - C: as B at density 0.45
     - 23% / 41%
     - -107.4
     - -173.2 / -14.2 / -75.7
     - dropped
   * - W: centre of three channels, density 0.55
     - 44% / 17%
     - -5.7
     - +7.3 / +19.6 / -5.7
     - the placer fills the wider centre to the same density
   * - D: centre of three channels, density 0.45
     - 37% / 25%
     - -3.2
     - -18.5 / +8.5 / +4.8
     - taken

A global route of each clock-tree database with the flow's settings (30 congestion iterations, no repair)
gave these shares of the vertical tracks in the centre, at cuts between 70 and 160 um:

.. list-table::
   :header-rows: 1

   * - placement
     - M3
     - M5
     - M7
     - vertical wires a micron of centre (cut at 110 um)
   * - third pass
     - 93-98%
     - 52-62%
     - 40-50%
     - 43.7
   * - W
     - 75-84%
     - 29-45%
     - 4-19%
     - 34.9
   * - D
     - 66-78%
     - 31-42%
     - 10-20%
     - 32.1

The floorplan now makes the centre three channel widths (spine 67.66 um, die 638.3 um wide) and the placement
density is 0.45. The spine's utilization falls to 37.6% (placed), further below its 52%.

Global route
------------

``make top-backend-grt`` at e992b48 (6 threads) gave the same clock stage as trial D, to the tenth of a
picosecond, and a global route without overflow (M3 14.35%, M5 18.14%, M7 12.74% of the resource).

Two more findings on the way to the detailed route:

- The tile's Liberty view gives its input pins no transition limit, and the design had none either. The
  repairs then left the scan-in ports' paths to tile 0 as single wires of 415 um from the west margin, with a
  slew of 1,471 ps at the tile's pin (-157.2 ps setup at global route). The design now takes the cells' own
  limit of 320 ps (``set_max_transition`` in the back end's constraints), and the electrical repair at global
  route found 255 nets to repair instead of 136. A cap of 150 um on wire length in that repair (trial E)
  buffered 302 nets but not this one.
- Even so the four scan-in paths to tile 0 stay long: they run from the west edge through a crossing and down
  the spine, 450 um or more, and at global route scan_in[3] stands at -110.3 ps, scan_in[4] at -69.3 ps,
  scan_in[0] at -39.6 ps, with ``atom_in_valid`` at -23.9 ps to the import's clock gate. A wire-length cap of
  100 um on the nets into tile pins alone, tried on that database, brought scan_in[3] to +2.7 ps and left
  scan_in[0] at -158.1 ps. These are port budgets of the functional mode, where the scan enable is held low.
  The detailed route's entry bar of -50 ps now applies to paths that start inside the block (+20.1 ps) and
  lists the port paths.

Fourth pass detailed route
--------------------------

``make top-route`` at e992b48 with 14 threads, from the global route above. It ran all of its passes and ended
with 6 markers, after 2 h 52 min (a CI dry run shared the machine for 15 minutes of it):

.. list-table::
   :header-rows: 1

   * - after iteration
     - violations (fourth pass)
     - third pass
   * - 0
     - 18,096
     - 29,676
   * - 1
     - 5,070 (3,841 in the centre below 170 um)
     - 11,417 (8,824)
   * - 2
     - 4,544
     - 10,936, stopped
   * - 3 / 4 / 5
     - 409 / 153 / 131
     -
   * - 12
     - 25
     -
   * - 53 to 57
     - 6
     -

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M5
    Rect Only            6
    [INFO DRT-0267] cpu time = 20:24:16, elapsed time = 02:51:54, memory = 17445.86 (MB), peak = 22562.63 (MB)
    [INFO ANT-0001] Found 0 pin violations.

The six markers sit at two places on M5, three each: on ``tile_core_clk_root`` at (248.35, 27.15) um and on
``tile_ring_clk_west`` at (261.46, 109.05) um, both trunk nets of the tiles' clock distribution, which carry
the double-width rule ``tile_clock_trunk`` on M4 to M7. A wide wire meeting a via there makes a shape that
is not a rectangle. The pin shorts at tiles 11 and 15 (``in_force``, ``tail_force`` at the tiles' spine-side
edges), which held 9 to 19 markers from iteration 9 to 53, were resolved. Wire length 650,728 um: M2 96,857,
M3 197,011, M4 115,775, M5 139,400, M6 29,734, M7 71,948.

The routed picture is ``runs/pia_top_route.png`` (signal wires of ``6_final.odb``, supply mesh hidden).

Finish
------

The finish stage fills the rows, connects supplies, writes the netlist, DEF and SPEF and times the extracted
top. Two faults of the stage came up on this first routed top and are mended in it:

- ``global_connect`` skips do-not-touch instances, and the clock stage makes the 32 buffers of the tiles'
  distribution do-not-touch before their supply pins are connected: 64 supply pins were open. They are now
  opened for it, and the stage stops (FLW-801) on any open supply pin. With the opening taken out, a run on
  the global-route database stopped with ``[ERROR FLW-0801] 64 supply pins are left unconnected``.
- The clock stage names each of those buffers and its output net alike. The SPEF reader then took the nets'
  internal nodes for pins of the instances and dropped them (1,001 warnings STA-1652), and the distribution was
  timed without wires: tile 15's clock pin at 70.6 ps at FF and hold at -152.1 ps at FF (TNS -95,644.8 ps).
  The nets take a suffix before anything is written (32 renamed), and the SPEF then reads without a warning.
- The stream-out: ``ADDITIONAL_LEFS`` on the flow's command line replaced the platform's list, which adds the
  LEF of every VT after the first. The RVT cells then entered KLayout as dummy macros, and a first sign-off
  run's LVS found 46,906 cells off their places in the GDS. The GDS rule now names the RVT LEF, and its stamp
  covers the rule's file; the stream-out then reports no missing macro.

Routed and extracted, with the flow's own extraction (``6_final.spef``):

.. code-block:: text

    TIMING routed and extracted
      slow setup WNS    -13.4 ps  TNS      -54.1 ps  hold WNS     -9.8 ps  TNS    -11.5 ps
      fast setup WNS    164.4 ps  TNS        0.0 ps  hold WNS    -28.3 ps  TNS   -384.2 ps

The worst setup paths are inside the export (``u_export.return_bank[0]`` to ``g_entry[2].stored[96]``,
-13.4 ps) and its output ports (``force_out_data``, -4.4 ps). The worst hold paths run from the import pins
(``atom_in_data`` to ``u_import.write_position``, -28.3 ps at FF, min input delay 0) and from the import's
registers to position bank 2 (-22.3 ps). The scan-in ports' paths, at -110.3 ps in the global route's estimate,
are no longer among the worst ten. The top has no ECO stage yet to repair these on the routed database.

First whole sign-off run of the top
-----------------------------------

``signoff run signoff/pia_top.toml -j 6`` on the routed top of the fourth pass (GDS of c9e8ad1), started
while the first flat timing, clock report, scan and targets runs used the same machine. A first start on the
GDS of 8b4fc04 was stopped once its LVS showed the stream-out fault above.

.. list-table::
   :header-rows: 1

   * - check
     - result (items other than the stale rows of ``signoff/pending``)
   * - lock, size, design, bench, coverage, constrained, exceptions, sdc
     - pass
   * - placement, grid, macros, power, corners, parasitics, equiv, rtl, antenna
     - pass (the kit has no antenna rules)
   * - lvs
     - pass: the GDS's metal and vias traced to the cells' pins (no LVS deck for the kit), tiles traced to
       their pins
   * - ir
     - pass: 0.60% on VDD and 0.67% on VSS, static, at the 246 and 200 bump points (estimate: the SRAMs'
       power is what their Liberty states)
   * - structure
     - pass with two allowances from the interface: the force word's eight zero bits, the atom record's
       reserved bits 63:48
   * - crossings
     - the shift-mode entry for the resets matched nothing (sign-off searches that mode for chains only); with
       it taken out, a run of that check alone passes
   * - slack
     - setup -13.4 ps at SS (8 endpoints in the export); hold -9.8 ps at SS, -0.1 ps at TT, -22.3 ps at FF
       (27 endpoints: import registers to position bank 2, import ports, tile 15's scan output)
   * - clocks
     - port registers' skew 121.3 ps at SS, 89.0 ps at TT, 93.8 ps at FF against 50 ps; clock slew 342.5 ps
       against 60 ps at TT on the import's gated registers (142 pins)
   * - electrical
     - 151 pins over 320 ps at SS (worst 442.1 ps), 53 at TT, 72 at FF; 124 ports meet logic with no buffer
   * - routing
     - the router's 6 Rect Only markers on M5 at the two spots of the clock trunk
   * - mutants, goals
     - pass (mutants: 3 survivors noted, 18 set aside by the tool's rule)
   * - drc
     - 30 markers in the 576 of 2,880 windows that the deck ran: M4, M5, M6, M7 width an even multiple of the
       minimum (6, 12, 4, 4) and M5 bend (4, at the router's Rect Only spots). The clock trunk's rule
       ``tile_clock_trunk`` draws twice the minimum width, which these rules forbid; 579,349 further markers
       lie in 19 rules that stock blocks break too and are not judged
   * - levels
     - pass (the tile's whole run passes on the same GDS and RTL)
   * - record
     - ``runs/signoff.csv`` has no row for the top: the run was made without ``--record``
   * - verdict
     - ``SIGNOFF FAIL pia_top (not signed off): 10 passed``; the failed list names the checks that passed but
       for a stale row of ``signoff/pending``, which this commit's rows replace
   * - gatesim
     - all 10 runs fail: with registers started at ones or at random, the tiles' assertion "drain record
       collision" in ``pia_moving`` fires before the top's two-flop reset synchronizers have reached the
       tiles. The RTL benches pass. The tile's own whole run passes its gate-level simulations, where the
       reset enters directly.

Flat timing and the clock report on routed data
-----------------------------------------------

``make flat-timing clock-report`` with the top's netlist and the flow's SPEF (``6_final.spef``) beside the tile's
sign-off netlist and SPEF for each of the 16 instances:

.. code-block:: text

    FAIL flat SS func setup -289.6
    PASS flat SS shift setup 323.6
    FAIL flat SS func hold -15.7
    FAIL flat FF func hold -22.3
    FAIL clock SS core_clk among_tiles 99.4
    FAIL clock FF core_clk among_tiles 85.9
    FAIL clock SS core_clk top_to_tiles 55.6
    FAIL clock FF core_clk top_to_tiles 79.5
    PASS clock SS ring_clk among_tiles 39.7
    PASS clock FF ring_clk top_to_tiles 32.2

The worst setup paths are the scan-in ports' paths into tile 0 in the functional mode (scan_in[3] -289.6 ps,
then -102.5 and -54.5 ps): flat, the wire from the port's buffer reaches a hold buffer inside the tile with a
1.6 ns slew, which the tile's Liberty view, timed at the top, does not show (the sign-off run's slack check
passes these ports). Every tile-to-tile hop holds with +35.9 ps or more at FF and +116.3 ps or more at SS. The
hold misses are the top's own (tile 15 to the force accumulate, the import to position bank 2).

Not run or not checked in this pass
-----------------------------------

- No ECO on the routed top: the timing, slew and clock misses above stay as routed.
- The scan-in ports' paths: buffering them across the crossings, or a functional-mode exception for them with
  a proof that scan_in reaches only scan inputs while scan_en is low, is not done.
- The gate-level simulations' reset order: the tiles' assertion, or the top's reset synchronizers, need a
  change that rebuilds the signed-off tile; not done.
- The clock trunk's double-width rule, which leaves the 6 Rect Only markers and the 30 DRC markers, is not
  changed: a width of one or three times the minimum needs the clock stage and everything after it again.

Fifth pass: clock trunk width, leaf places, gated branches, port buffers, ECO
============================================================================

Each change answers a miss of the fourth pass's first whole sign-off run or of its own checks. The top was
taken through ``make top-place top-route top-eco top-final top-gds`` with 6 threads (14 for the detailed
route), against the same tile views.

What changed
------------

- The clock trunk's rule ``tile_clock_trunk`` keeps double spacing at the minimum width. At double width it
  broke the kit's width rules (M4 to M7 widths may not be even multiples of the minimum: 26 DRC markers) and
  left the router's 6 Rect Only markers where a wide wire met a via.
- The clock stage names the distribution's nets apart from their buffers (``<buffer>_net``) and connects their
  supplies before it fixes them, which are the two faults that the finish stage mended in the fourth pass; the
  finish stage's mends now find nothing to do (0 nets renamed).
- Port buffers: ``buffer_ports`` after the scan stitch put 63 input and 132 output buffers at the ports (the
  scan outputs keep the stitch's own), against the 124 ports that met logic directly (8a35ada).
- Leaf places: the tree builder left 16 leaf buffers of the register trees more than 40 um from the centre of
  their registers, up to 162.8 um (the import's capture clock leaves stood 120 to 185 um off, 332 ps of clock
  slew at SS behind 99.7 ps of wire). The clock stage moves such a buffer, with its dummy loads, to that centre.
- Gated branches: the import's clock gate drove its registers 113.6 ps before the mean of the top's core_clk
  registers at SS, and load channel 2's gate 45.4 ps; 5 and 2 clock buffers ahead of their clock pins bring
  them to -2.0 and -2.3 ps (estimated wires). This answers the port register skew (121 ps against 50 ps) and
  the import's hold into position bank 2 (-22.3 ps at FF).
- Tile leaves: the distribution's branches differ in length, and the tiles' core_clk pins spread from 430.4 to
  493.1 ps at SS (estimated wires). Matching every leaf to the latest (a trial, 15.5 ps of spread) made tiles 8
  to 15 launch 75 ps later into the top's logic, and the worst setup after the clock stage's repair stood at
  -54.6 ps (tile 15 to a force bank's slot gate). Each leaf is now brought within 20 ps of the latest: 1 buffer
  for tiles 6 and 7, 2 for tiles 8 to 15 (pins at 480.5 to 493.3 ps at SS, estimated).
- The electrical repair at global route keeps 20% of the slew and capacitance limits in hand: the fourth
  pass, repaired to the limit itself, had 151 pins over 320 ps at SS once routed.
- An ECO stage between the detailed route and the finish (below).
- The top bench turns the design's assertions off until the first core reset has reached every tile
  (d0eb5c2): the gate-level runs from ones and random starts stopped on the tiles' drain record collision
  before the top's reset pipeline reached them. ``signoff run --only bench,gatesim`` on the fourth pass's
  routed top with this bench: bench 9 of 9 and gatesim 10 of 10 runs pass. The RTL is unchanged. A guard in
  ``pia_moving`` was tried first: the tile's synthesis of it gave a different netlist, so the signed-off tile
  would have been rebuilt.

Clock stage, global route and detailed route
--------------------------------------------

After the clock stage's repair (8a35ada): setup -34.3 ps at SS (tile 15 to a force bank's slot gate), hold
+5.2 ps at SS and +4.8 ps at FF. The global route ended with no overflow (M3 14.26%, M5 18.15%, M7 12.83% of the
resource); after its repairs, setup -34.3 ps at SS on the port path scan_in[1] to tile 0 and +1.4 ps on paths
from inside the block, hold +11.7 ps at SS and +0.3 ps at FF. The flow's own 320 ps limit still flags the
distribution's long nets (the inputs of the ring clock's leaves at 417 to 497 ps, of the core clock's at 409 to
466 ps, fixed nets that the repair leaves alone), the tiles' hop pins and the scan-in wire to tile 0 (1,415 ps);
the tile's view gives its pins no limit, so sign-off judges none of the last two.

The detailed route ended with **0 violations** after 51 iterations and 1 h 37 min at 14 threads (the fourth
pass: 6 after 2 h 52 min):

.. code-block:: text

    iterations 0-4    16,624   5,024   4,490   287   102
    iterations 5-12   79 41 36 36 31 31 31 30
    iteration 50      0

ECO stage
---------

A full ECO was tried first on the fourth pass's routed top (``repair_design`` and ``repair_timing``, then the
touched nets' wires removed and an incremental global and detailed route): 122 added or resized cells, 222 nets
rerouted, and the detailed route's first pass stood at 24,249 violations at 10% after 7 minutes, so it routes
the whole top again. The ECO therefore swaps VTs only (LVT and RVT share footprint and pins, so every wire
stays), and ``top_eco_apply.tcl`` applies the list of swaps to the routed database, since extraction drops the
router's patches from the database in memory. Its steps, on the fifth pass's routed top:

.. list-table::
   :header-rows: 1

   * - step (commit)
     - result, flow extraction at SS / FF
   * - routed, before the ECO
     - paths from the tiles: hold -32.5 / -5.1 ps (56 endpoints into the spine's registers), setup +72.4 ps;
       paths into the tiles: hold +29.2 ps at FF. Routed, the tiles' core_clk pins came at 395.5 to 444.0 ps
       at SS against the top registers' mean of 713.0 ps: the estimate of the clock stage had put them at 480.5
       to 493.3 ps
   * - every buffer of the tiles' core_clk distribution to RVT (trial)
     - overshot: from the tiles hold +55.5 ps but setup -23.4 ps; into them hold -9.7 ps at FF
   * - shared stages one at a time (8ec61c5): root, trunk_1, centre
     - from the tiles hold +9.6 / +12.8 ps, setup +25.1 ps; into them hold +9.1 ps at FF
   * - setup repair by VT swap (1 cell), then finish
     - setup +10.4 ps, hold -9.0 / -10.9 ps (the top's own registers)
   * - a first hold loop, one cell a missing path (a69f87e, 16 swaps)
     - after its swaps the timer read -1,524.7 ps of setup, where the finish stage's extraction of the same
       swaps read +15.3 ps; on a later run it read 1,589 missing paths. Dropped
   * - one RVT swap for each missing hold path, all read before any swap (a58f8ec, trial with the finish
       stage: 15 swaps)
     - setup +10.4 ps, hold +0.1 / -1.4 ps (1 endpoint at FF)


The ECO's own timer was not trusted after swaps: the finish stage, in a session of its own, extracts the
swapped layout and reads routed and extracted setup +10.4 ps at SS and hold +0.1 ps at SS, -1.4 ps at FF.

Whole sign-off run of the fifth pass
------------------------------------

``signoff run signoff/pia_top.toml -j 10 --record`` on the data of a58f8ec (route 8a35ada, ECO and GDS
a58f8ec):

.. list-table::
   :header-rows: 1

   * - check
     - result (fourth pass in brackets)
   * - slack
     - setup met at SS, TT and FF in both modes (-13.4 ps at SS); hold met at SS and TT, -1.4 ps at FF on one
       endpoint, ``u_import.write_index[0]`` to force bank 3's ``we_in`` (-9.8 ps SS, -22.3 ps FF, 27
       endpoints)
   * - gatesim
     - 10 of 10 runs pass (all 10 failed)
   * - electrical
     - port buffers pass (124 ports unbuffered); 15 pins over 320 ps at SS, worst ``_29905_/A`` 372.0 ps, 1 at
       TT (151, 53 and 72 at SS, TT and FF)
   * - clocks
     - port register skew 50.3 ps at SS (``u_export.done``), 59.7 ps at TT and 66.6 ps at FF
       (``u_load_bus.tile_load_valid[10]``) against 50 ps (121.3, 89.0, 93.8 ps); clock slew at the registers
       207.7 ps at TT, 54 of 4,020 pins, the worst at the core reset synchronizer (342.5 ps, 142 pins)
   * - routing
     - every item passes: 0 opens, shorts and rule violations (6 Rect Only markers on the trunk)
   * - drc
     - every item passes: the deck's 258 rules on 576 of the 2,880 windows, GDS against the database (30
       markers of width and bend rules at the trunk's double width); 578,324 markers in 18 rules that stock
       blocks break too are not judged
   * - ir
     - 0.60% on VDD, 0.67% on VSS, against 2% (0.60% and 0.67%)
   * - lvs, grid, power, equiv, parasitics, structure, crossings, sdc, constrained, exceptions, corners,
       macros, placement, size, design, bench, coverage, mutants, rtl, levels, goals
     - pass
   * - record
     - 15 figures written to ``runs/signoff.csv`` (setup +16.7 ps, hold -1.4 ps, 116.6 mW)
   * - verdict
     - ``SIGNOFF FAIL pia_top (not signed off): 24 passed; failed: routing, drc, record; open: slack, clocks,
       electrical``. routing, drc and record failed only on pending rows of the fourth pass under which nothing
       failed any more; 287a4ac removes them and rewrites the open rows from this run

Flat timing and the clock report of the fifth pass
--------------------------------------------------

``make flat-timing clock-report`` with the top's netlist and the flow's SPEF of a58f8ec beside the tile's
sign-off netlist and SPEF for each of the 16 instances:

.. code-block:: text

    FAIL flat SS func setup -37.9      (fourth pass -289.6)
    PASS flat SS shift setup 269.3
    FAIL flat SS func hold -2.4        (-15.7)
    FAIL flat FF func hold -14.4       (-22.3)
    FAIL clock SS core_clk among_tiles 53.1    (99.4)
    FAIL clock FF core_clk among_tiles 59.4    (85.9)
    FAIL clock SS core_clk top_to_tiles 64.1   (55.6)
    FAIL clock FF core_clk top_to_tiles 80.3   (79.5)
    PASS clock SS ring_clk among_tiles 48.5
    PASS clock FF ring_clk top_to_tiles 66.5

The setup miss is the scan-in ports' path into tile 0 in the functional mode (scan_in[5], the port's buffer now
drives the wire), the hold misses are tile 7 into the spine's stage at SS and the spine's ``out_slot`` into tile
8 at FF, which the tiles' Liberty views do not show at sign-off. Every hop holds with +27.6 ps or more at FF
and has +41.1 ps or more of setup at SS. Routed, the tiles' core_clk pins came at 442.7 to 491.0 ps at SS after
the ECO (395.5 to 444.0 before it): the leaves matched on estimated wires spread again on routed ones.

Not done in the fifth pass
--------------------------

- Buffers in the routed top: an ECO that adds cells routes the whole top again, so the hold miss at FF, the 15
  slew pins and the scan-in wire into tile 0 wait for a pass that changes the clock stage or the global route.
- The distribution's nets at the minimum width: at global route the flow's timer read 409 to 497 ps of slew
  at the inputs of its leaves at SS, and the routed tiles' pins lie 48.3 ps apart at SS. A width of three times
  the minimum (an odd multiple, which the kit's width rule allows) or balancing the leaves on global-route
  wires is not tried.
- The clock slew at the top's registers (207.7 ps at TT at the core reset synchronizer, 54 pins) and the port
  register skew (50.3 to 66.6 ps) are not traced further in this pass.

A second whole run on the same data with the pending rows of 287a4ac (``signoff run signoff/pia_top.toml -j 14
--out build/signoff/pia_top_confirm``, run at e595131, 47 min) ends::

    SIGNOFF OPEN pia_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults

with the record check passing 17 of 17 items against the recorded row.

