The top of the repaired RTL
===========================

The top's whole back end runs again on the repaired RTL (d1525ff, f1a2c7f) against the views of the signed-off
repaired tile (the build of d93629c, ``pia_tile_route.rst``, Repaired RTL). The flow is the third pass's, with
the changes made since for its misses: the floorplan's stop and verdict on the spine's utilization, the M7 strips
inside the tiles' side edges at every route, and both ECO rounds measuring the port registers about the mean of
all ``core_clk`` registers, with a 10% slew margin and a 14 ps level balance at SS. ``make top-gds`` started at
01:34 from d93629c (6 threads, 14 for routes).

Floorplan to route
------------------

.. code-block:: text

    spine: cells 2870 um2, SRAMs 8427 um2, 48.65 um by area, 48.98 um by the die goal, width 48.65 um, 52.0%
    TIMING after clock tree repair
      slow setup WNS     39.0 ps  TNS        0.0 ps  hold WNS     22.2 ps  TNS      0.0 ps
      fast setup WNS    200.6 ps  TNS        0.0 ps  hold WNS      5.1 ps  TNS      0.0 ps
    TIMING after global route repair
      slow setup WNS     14.8 ps  TNS        0.0 ps  hold WNS     21.3 ps  TNS      0.0 ps
      fast setup WNS    217.4 ps  TNS        0.0 ps  hold WNS      3.0 ps  TNS      0.0 ps
    [INFO DRT-0267] cpu time = 10:05:26, elapsed time = 01:04:45
    TIMING routed, before the ECO
      slow setup WNS      8.9 ps  TNS        0.0 ps  hold WNS     -4.7 ps  TNS     -4.7 ps
      fast setup WNS    204.3 ps  TNS        0.0 ps  hold WNS    -16.3 ps  TNS   -314.0 ps
    ECO: setup 8.9 ps, hold -16.3 ps, 43 slew violations

- The floorplan check (``flow/scripts/top_check_floorplan.tcl``, run by hand on ``3_pdn.odb`` and on
  ``4_place.odb`` with the command of ``make top-check-floorplan``): every item passed; spine 48.666 um,
  spine utilization 51.9% at the floorplan (PASS, 52% +- 1) and 53.6% placed (a figure; the check gives its
  verdict at the floorplan), die 277,247 um2, channels 9.930 to 9.984 um.
- Global route: no overflow (``Total 7609073 1182285 15.54% 0 / 0 / 0``).
- Detailed route: markers 23,453, 6,667, 425, 50, 15, 12, 12, 5 (passes 7 to 14), 1 (passes 15 to 21), 0 after
  23 passes, 1 h 5 min. The route's log lost its first part: at 02:40, while the route ran, ``make
  targets-check`` was started by hand for the tile's items, and its order-only prerequisite ``top-final``
  started a second ``top_route.tcl`` on the same log and database, which truncated the log; that process was
  stopped within ten minutes, before it wrote any database. The route's counts above are those left in the log.
  Project checks are now run by their own commands while a chain runs.

ECO before the rounds and the levels
------------------------------------

- VT-swap ECO (``5_4_eco``): routed, setup +8.9 ps at SS, hold -16.3 ps at FF, 43 slew pins. Its first step
  swapped ``tile_core_clk_root`` to RVT for the hold paths out of the tiles, which took the worst path from a
  tile from +8.9 to -0.4 ps, and took it back; 28 cells swapped to RVT for 96 hold paths.
- Reroute stage: no marker, nothing opened.
- First ECO round, before its repairs, on the routed extraction: ``core_clk levels 53.2 ps at SS, tiles' middle
  -38.2 ps against the top's registers``, ``ring_clk levels 44.5 ps ... +30.5 ps``. The balance made no swap
  on ``core_clk`` (52.5 ps against its 14 ps target) and three on ``ring_clk`` (14.3 ps). The port registers'
  spread went from 72.1 to 47.7 ps (import's capture gate to ICGx2) and to 25.8 ps with 2 delay stages; 204 cells
  added, 211 routed nets opened; on the placement estimate of the changed nets setup +20.4 ps at SS, hold +5.0 ps
  at FF, no slew pin outside the tiles. Its full route started at 03:06.

The ``core_clk`` balance is held by setup out of the tiles: each swap that makes the tiles later takes the same
amount from the worst tile-to-top path, ``g_tile[15].u_tile/drain_out_valid`` into
``u_force_accumulate.g_bank[3].g_slot[0].stored[11]`` at +8.9 ps (the tile's output 511.7 ps after its clock
pin, then 609 ps of the top's logic ending in an ``AO21x1`` that drives 17.8 fF at 284.8 ps of slew). The
balance may not take setup below where it stood.

Where the 38 ps come from, read with ``mean_arrivals`` of ``flow/scripts/top_clock.tcl`` (a script of
``/var/cache``, not kept) on ``5_2_grt.odb`` with the placement estimate, as the clock stage balanced it, and on
``5_5_reroute.odb`` with the first round's extraction:

.. code-block:: text

    placement estimate  core_clk: tile pins mean 453.2, insertion 276.6, registers mean 735.2, gap -5.4
    routed              core_clk: tile pins mean 423.4, insertion 276.6, registers mean 739.1, gap -39.2
    placement estimate  ring_clk: tile pins mean 573.4, insertion 145.8, registers mean 715.6, gap +3.6
    routed              ring_clk: tile pins mean 496.1, insertion 145.8, registers mean 610.6, gap +31.4

The tiles' ``core_clk`` distribution is 29.8 ps faster routed than on the estimate, while the top's register
tree moves by 3.9 ps; on ``ring_clk`` both move, the tiles by 77.3 ps and the registers by 105.0 ps. The
distribution's nets carry the non-default rule ``tile_clock_trunk`` and the register trees ``CTS_NDR_*``,
while the estimate takes every clock net at the RC of M5 (``set_wire_rc -clock -layer M5``). The third pass's
first round read the same drift (``core_clk`` tiles 34.2 ps early). So the clock stage balances the levels on
an estimate that misplaces the tiles' distribution by 30 ps, and the ECO cannot move it back without setup out
of the tiles. For the next layout of the top, the clock stage should balance against the routed relation:
estimate the distribution's nets as they are routed, or balance at global route with an offset read from the
routed top, so that the global route's setup repair (40 ps margin) sees the tile-to-top paths as they will be.

The clock stage's drift offsets
-------------------------------

The first round's full route was stopped at 03:31 in its second pass (23,275 markers after the first), and the
top's back end started again from its clock stage with the offsets above (``match_insertion core_clk 33.8``
and ``ring_clk -27.8`` in ``flow/scripts/top_clock.tcl`` and ``top_cts.tcl``). A trial of the clock stage and
the global route on a copy of ``4_place.odb`` (2 threads, ``/var/cache``; its databases were not kept) read
before the route:

.. code-block:: text

    core_clk delay buffers ahead of the registers: 5, remaining difference 7.9 ps      (first run: 7, -5.3 ps)
    ring_clk delay buffers ahead of the registers: 1, remaining difference -7.4 ps
    TIMING after clock tree repair
      slow setup WNS     40.0 ps  TNS        0.0 ps  hold WNS     23.4 ps  TNS      0.0 ps
      fast setup WNS    211.9 ps  TNS        0.0 ps  hold WNS      5.0 ps  TNS      0.0 ps
    core_clk insertion difference on the global route: 49.5 ps                          (first run: 2.2 ps)
    ring_clk insertion difference on the global route: -2.4 ps                          (first run: 31.5 ps)
    TIMING after global route repair
      slow setup WNS     15.8 ps  TNS        0.0 ps  hold WNS     20.1 ps  TNS      0.0 ps
      fast setup WNS    216.4 ps  TNS        0.0 ps  hold WNS      3.0 ps  TNS      0.0 ps

The global route's repair held setup at +15.8 ps (first run +14.8 ps) with the tiles 49.5 ps late on its
estimate. If the route moves the levels as in the first run (-41.4 ps on ``core_clk`` from the global route,
about 0 on ``ring_clk``), the routed top reads ``core_clk`` near +8 ps and ``ring_clk`` near -2 ps. ``make
top-gds`` started again at 03:32.

Second run, from the clock stage (ee3d7c7)
------------------------------------------

The clock stage and the global route repeated the trial above figure for figure. Detailed route: 22,360,
7,339, 6,872, 398, 63, 6, 6, then 1 for 16 passes, 0 after 24 passes (53 min). Then:

.. code-block:: text

    TIMING routed, before the ECO
      slow setup WNS      1.8 ps  TNS        0.0 ps  hold WNS     15.3 ps  TNS      0.0 ps
      fast setup WNS    210.4 ps  TNS        0.0 ps  hold WNS    -10.0 ps  TNS    -82.2 ps
    ECO: 22 paths miss hold, 22 cells swapped to RVT for them
    ECO routed, before: core_clk levels 24.3 ps at SS, tiles' middle +8.3 ps against the top's registers
    ECO routed, before: ring_clk levels 14.6 ps at SS, tiles' middle -1.7 ps against the top's registers
    core_clk levels: clkbuf_0_core_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 17.2 ps
    ECO: 5 delay stages ahead of early port registers, spread 33.6 ps about a mean of 700.3 ps (673.8 to 733.9)
    ECO: 84 cells added, 0 hold cells taken off, 6 resized, 1 swapped VT, 0 moved; 176 nets changed, 92 routed nets opened
    ECO repaired, placement estimate on the changed nets: setup SS 1.8 ps, hold SS 22.2 ps, hold FF 5.3 ps

The routed levels came where the offsets put them (``core_clk`` +8.3 ps against the +8 expected, ``ring_clk``
-1.7 against -2), and the first round balanced ``core_clk`` to 17.2 ps with one swap on the register tree's root,
where the first run's round could make none (53.2 ps). Setup out of the tiles is no longer the worst path. One pin
stays over the slew limit on the estimate, ``eco_clock10220/A`` (-33.8 ps at SS), the input of a clock buffer that
the round itself added on ``net9187``; the second round sees it extracted. The first round's full route of 29,862
nets started at 04:50.

``runs/pia_top_route_repaired.png`` is this run's routed database before the ECO (``5_3_route.odb``), drawn by
``flow/scripts/top_image.tcl`` with the settings of ``make top-route-image`` (``TOP_IMAGE_ROUTED=1``) on that
database instead of the final one.

Second run, ECO rounds
----------------------

The first round's full route that started at 04:50 died with its session in the first optimization pass (no
database). ``make top-gds`` started again from the same checkout (28102bc) and took up the chain at the first
round's full route by its content stamps. That route ended with no marker after 26 passes (22,226, 7,344, 6,453,
249, 24, 6, 6, then 5 to 1, 0; 1 h 1 min). Extracted in the same run:

.. code-block:: text

    ECO routed again: setup SS 2.7 ps, hold SS 14.6 ps, hold FF -11.6 ps
    ECO routed again: 2 register clock pins over 55 ps at SS (worst 59.2 ps)
      u_reset_sync.tile_ring_reset_n[14]$_DFF_P_/CLK 59.2, u_ring_node.byte_number[1]$_SDFFE_PN1P_/CLK 55.6
    ECO routed again: core_clk levels 20.2 ps at SS, tiles' middle +3.9 ps against the top's registers
    ECO routed again: ring_clk levels 15.6 ps at SS, tiles' middle -0.7 ps against the top's registers
    ECO routed again: max_slew at slow, 7 pins outside the tiles (worst slack -82.4 ps), 0 tile pins
      wire7306/A wire7290/A wire7298/A wire7300/A wire7304/A wire7273/A wire7307/A

The full route moved hold at FF from +5.3 ps on the round's estimate to -11.6 ps, and left the same seven
wire buffers' inputs over the slew limit that the third pass's trials had shown (``wire7304/A``). The second
round reads these figures as its "before" and repaired, on the estimate of its changed nets:

.. code-block:: text

    ECO: 539 port registers, spread 27.8 ps about a mean of 699.6 ps (674.2 to 727.4)
    ECO: port registers, u_import.u_capture_gate.u_icg ICGx2_ASAP7_75t_R -> ICGx3_ASAP7_75t_R, spread 25.3 ps
    ECO: 3 buffers halfway to input pins that repair_design left over the slew limit
    ECO: clock net clknet_3_4_1_ring_clk_regs, loads over 40 ps in 4 groups, each moved to a buffer at its centre
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9 hold buffers.
    ECO: 26 cells added, 0 hold cells taken off, 1 resized, 0 swapped VT, 0 moved; 53 nets changed, 27 routed nets opened
    ECO repaired, placement estimate on the changed nets: setup SS 2.7 ps, hold SS 22.6 ps, hold FF 5.2 ps
    ECO repaired, placement estimate on the changed nets: 0 register clock pins over 55 ps at SS (worst 50.3 ps)
    ECO repaired, placement estimate on the changed nets: core_clk levels 20.4 ps at SS, tiles' middle +4.1 ps
    ECO repaired, placement estimate on the changed nets: ring_clk levels 18.2 ps at SS, tiles' middle -3.4 ps
    ECO repaired, placement estimate on the changed nets: max_slew at slow, 0 pins outside the tiles

Its full route of 29,945 nets started at 06:56.
The second round's full route ended with no marker after 24 passes (22,042, 7,453, 6,819, 395, 41, 14, 5, 5,
then 1 for 15 passes, 0; about 50 min). Extracted in the same run:

.. code-block:: text

    ECO routed again: setup SS 3.8 ps, hold SS 20.8 ps, hold FF 1.7 ps
    ECO routed again: 0 register clock pins over 55 ps at SS (worst 49.2 ps)
    ECO routed again: core_clk levels 18.6 ps at SS, tiles' middle +3.0 ps against the top's registers
    ECO routed again: ring_clk levels 19.5 ps at SS, tiles' middle -4.8 ps against the top's registers
    ECO routed again: max_slew at slow, 1 pins outside the tiles (worst slack -4.5 ps), 2 tile pins
      wire7302/A
    ECO routed again: max_slew at fast, 6 pins outside the tiles (worst slack -7.1 ps), 0 tile pins

The VT stage (``5_8_vt_eco``) swapped ``wire10212`` (the driver of ``wire7302/A``) and ``place5614`` to LVT:
setup +19.7 ps at SS, hold +1.7 ps at FF on the routed parasitics, no top pin over the limit at SS. It judges
slew at SS only, so the six FF pins stayed. ``signoff run signoff/pia_top.toml --only electrical`` on that
build's final database (by hand, its own ``--out``) failed on them:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 114 s
            fail slew/func/FF: 6 pins over; worst u_force_accumulate.g_bank[1].g_slot[2].stored[85]$_DFF_P_/SE 0.3271 ns (at most 0.32)
            fail slew/shift/FF: 6 pins over; (the same pins)

The six are SE pins of the force accumulator on ``net1234``, 32 loads of the BUFx24 ``load_slew1235`` in the
``scan_en`` tree. The driver's own edge is 16.7 ps at FF; the wire to the loads 40 um to the south adds 109 ps
of delay and takes the edge to 327 ps (310 ps at SS), so a VT swap of the driver cannot mend it. A new stage,
``5_9_slew_eco`` (``flow/scripts/top_slew_eco.tcl``, e74b102), reads the routed top, takes each net with a top
pin over the limit at SS or FF, moves the missing loads to a BUFx6f halfway between the driver and their
centre, locks every other cell and routes only the changed nets again:

.. code-block:: text

    SLEW ECO: net net1234, 6 loads to a BUFx6f at (251.3, 123.6) um
    SLEW ECO: 1 buffers added, 2 nets opened: net1234 eco_last_slew10298
    SLEW ECO: router markers by iteration: 0:106 1:3 2:2 3:0; 1 more nets opened by the router's retries
    TIMING routed again, after the slew ECO
      slow setup WNS     19.5 ps  TNS        0.0 ps  hold WNS     21.1 ps  TNS      0.0 ps
      fast setup WNS    191.6 ps  TNS        0.0 ps  hold WNS      1.5 ps  TNS      0.0 ps
    SLEW ECO: 0 top pins over the slew limit at SS or FF after:

The router's retry opened ``net1216`` (another SE net, whose pin ``read_force[21]/SE`` had lost its access
point beside the new buffer). The stage ran in ``make top-gds`` from the files committed as e74b102 (about 20 min),
followed by the finish stage and GDS.

Sign-off and project checks (e74b102)
-------------------------------------

``signoff run signoff/pia_top.toml -j 12 --record`` on that build: **SIGNOFF PASS**, 29 passed (drc 2,216 s the
longest); setup +24.9 ps at SS (``u_reset_sync.tile_core_reset_n[8]`` to tile 8's ``core_rst_n``), hold +2.7 ps
at FF, port registers within 24.5 ps (SS), 27.2 ps (TT) and 33.0 ps (FF) of their mean, clock slew 43.5 ps at TT,
IR drop 1.01% VDD and 1.02% VSS, 272.9 mW; its figures are the top's rows of ``runs/signoff.csv``. On the same
build: ``make scan-top-final`` 19 passed; ``make top-check-final`` 0 failed (spine 54.9% routed, a figure);
``make top-check-abstract`` 0 failed; ``make targets-check``: the top's part 0 failed, the tile's part fails on
its placed utilization only (57.5%); ``make flat-timing`` 6 of 6; ``make clock-report`` 6 of 8:

.. code-block:: text

    PASS clock SS core_clk top_to_tiles 16.2
    PASS clock SS core_clk neighbours 16.8
    FAIL clock SS ring_clk top_to_tiles 28.6
    PASS clock SS ring_clk neighbours 19.4
    PASS clock FF core_clk top_to_tiles 19.2
    PASS clock FF core_clk neighbours 11.3
    FAIL clock FF ring_clk top_to_tiles 30.1
    PASS clock FF ring_clk neighbours 13.1

At SS the tiles' ``ring_clk`` arrivals span 604.6 to 633.5 ps and the top's 119 ring registers average 633.2 ps,
14.2 ps above the tiles' middle; the second ECO round's balance had read the tiles' middle 4.8 ps below the top's
registers on its own measure. ``runs/pia_top_route.png`` is this build's final database (``make top-route-image``).
