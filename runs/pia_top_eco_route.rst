ECO route of the routed top
===========================

The stage ``flow/scripts/top_eco_route.tcl`` takes the swapped, routed top (``5_4_eco.odb`` of a58f8ec), adds hold
and slew buffers, legalizes only the new cells, routes the changed nets globally and in detail, and writes
``5_5_eco_route.odb``. Every run below read a copy of that database in ``/var/cache/pia/eco_trial`` with
``openroad -threads 6``, against copies of the tile's views and the top's SDC in the same folder. The figures
at SS and FF come from the flow's own extraction (OpenRCX, ``rcx_patterns.rules``), read per corner. The sections
up to the trial on the rerouted top of release 1.0 describe those runs; the last section describes the stage as it
now stands in the chain.

What the stage does
-------------------

- Extracts the routed top, writes ``5_5_eco_route_before.spef`` and reads it at SS and FF.
- Leaves the hop nets and, from the third run on, every net into a tile alone, then runs ``repair_design``, a
  halfway buffer for any data pin still over 320 ps at SS, and ``repair_timing -hold`` with the 5 ps hold margin
  of the back end (``TOP_HOLD_MARGIN``) beyond the SDC's 8 ps uncertainty.
- Locks every unchanged placed cell around ``detailed_placement`` and sets them back to PLACED.
- Opens (``odb::dbWire_destroy``) every net whose pins changed or whose cells are new, resized or moved, inside
  ``global_route -start_incremental`` / ``-end_incremental``.
- Runs ``detailed_route`` through ``tee``. On DRT-1231 it opens the named pin's net and runs again, at most five
  times. It stops with FLW-1003 to FLW-1006 on any other router error, on violations left at the end or on
  unrouted nets, and writes the database only after these checks.

Extraction rewrites the wires
-----------------------------

``extract_parasitics`` reorders every wire in the database in memory and drops the router's patches. On
``5_4_eco.odb`` the wires held 3,391,541 entries before extraction and 1,514,011 after it. A routed database
written after extraction is therefore no longer the routed top, and a detailed route started from it sees
damage on nets that no ECO touched. The stage copies each wire into a spare ``dbWire`` before extraction and
attaches the copy again afterwards. A probe wrote the DEF of the restored database and of ``5_4_eco.odb``:
the two files are identical (54,745,967 bytes). The database is written before the closing extraction for the
same reason.

Before the repairs, the stage's figures equal the sign-off run of a58f8ec: setup +10.4 ps at SS, hold +0.1 ps
at SS and -1.4 ps at FF, and the same 15 cell pins over 320 ps at SS (``_29905_/A`` 371.98 ps, equal to
sign-off's 0.371981 ns). A judging script in a fresh session on ``5_4_eco.odb`` gave the same figures and 0
antenna violations.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - repairs
     - router
     - result
   * - 1
     - slew margin 10%: 25 buffers in 23 nets, 1 resize; 20 hold buffers; 43 routed nets opened
     - DRT-1231 on ``u_load_bus.tile_load_position[422]$_DFF_P_/SE`` (net915) 10% into the first pass; net915
       opened, second attempt at 46 violations at 10%
     - stopped by hand after 19 minutes, to run the script with the slew fallback below
   * - 2
     - as run 1, plus one halfway buffer on ``wire5311/A``; 46 cells added, 1 resized, 44 routed nets opened
     - the same DRT-1231 and reopening; then 1,087, 359, 346, 43 violations in passes 0 to 3, 32 from pass 6 to
       pass 60
     - FLW-1005 after 1 h 47 min (6,456 s), no database written
   * - 3
     - slew margin 0, nets into the tiles left alone, no buffer on clock nets: 10 buffers in 9 nets, 20 hold
       buffers, 30 cells added, 28 routed nets opened
     - the same DRT-1231 on the same pin, net915 opened; second attempt at 1 violation at 10% of the first pass
       and 684 at its end (35 min 12 s): 292 M1 and M2 spacing markers as in run 2, 90 shorts on M5
     - still in the router's second pass when this was written (10:47 UTC)

Router lines of run 2 (second attempt):

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1087.
    [INFO DRT-0267] cpu time = 03:26:42, elapsed time = 00:36:29, memory = 19201.66 (MB), peak = 20797.14 (MB)
    [INFO DRT-0199]   Number of violations = 359.
    [INFO DRT-0267] cpu time = 03:33:32, elapsed time = 00:37:03, memory = 19359.14 (MB), peak = 21052.60 (MB)
    [INFO DRT-0199]   Number of violations = 346.
    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0199]   Number of violations = 32.      (passes 6 to 60)
    [INFO DRT-0267] cpu time = 08:39:18, elapsed time = 01:33:19, memory = 19167.97 (MB), peak = 21081.04 (MB)
    [ERROR FLW-1005] the router ended with 32 violations

The stage's own summary line of run 2 paired the counts with the wrong pass numbers (its pattern read only the
"optimization" passes); the counts above are the router's.

Why the router did not finish
-----------------------------

The first pass stood at 23 to 64 violations at 10%, against 24,249 in the fourth pass's trial, and reached 1,087
at its end. Two groups of markers made up the count.

- In the first three passes the router keeps every net that has wires as it is, and it flagged 293 M1 and M2
  spacing markers against the rails, 284 of them on clock nets. The tree's clock nets carry non-default rules
  and their wires taper to the default width at the pins, and the one marker looked at sat at such a pin
  (``clknet_1_1_2_core_clk_regs``). That is the likely cause, not traced further. The fourth pass, which may rip up old nets, cleared them (346 to 43), so they cost no pass
  of their own. Any ECO route that starts from the routed clock nets can be expected to show them again.
- The 32 markers left were 31 shorts on M3 and M4 and one M2 spacing. All 31 shorts lie on nets that the repairs
  changed: 25 on the scan_in[1] wire into tile 0, which ``repair_design`` split with a new net of 293 um
  (``wire7767`` at x = 8 um to ``wire7766`` at x = 249 um) along the channel between two tile rows at y 104
  to 114 um, 5 on a new net of 156 um in the same channel (``wire7743`` to ``wire5090/A``), and 1 on the
  clock net into ``wire5311`` that the halfway buffer split. The shorts are against the tiles' hop and load wires,
  on M4 in that channel and on M3 in the west margin.

Fixes in the script after run 2:

- Nets into a tile are set do-not-touch for the repairs (1,218 nets), since sign-off judges no slew at a tile's
  pins. The scan_in[1] wire stays as routed.
- ``repair_design`` runs at the limit itself. The routed nets' slews equal sign-off's, and the 10% margin only
  added splits of nets that meet the limit, among them the 156 um net.
- The halfway buffer skips clock nets. ``wire5311/A`` (326.35 ps at SS) is on the tiles' clock distribution,
  whose branches are balanced against each other, and stays open.
- The pattern for the router's summary now reads every kind of pass.

A dry run of the fixed repairs (up to the incremental global route, no detailed route) gave 30 new cells, no
resize, largest legalization move 18.4 um, 28 routed nets opened, and no new net longer than 101 um. All of
those lie in the spine (x 235 to 286 um). The repair estimate, with placement parasitics on the changed nets,
read hold +9.6 ps at SS and +5.1 ps at FF, setup +10.4 ps at SS, and two pins over the limit at SS outside the
tiles: ``scan_out[1]`` (404.7 ps, an output port that sign-off does not flag) and ``wire5311/A``.

The DRT-1231 on ``u_load_bus.tile_load_position[422]$_DFF_P_/SE`` came in all three runs, with different sets
of new cells, so it does not depend on the repairs. Its cause was not looked into.

Time
----

At 6 threads the router's first two passes each sweep the whole die, 36.5 and 37 minutes, whatever the size of
the change. The DRT-1231 attempt cost another 6 minutes (2 minutes 20 of pin access and 3 minutes 20 of the
first pass), and run 2 took 1 h 47 min in all, longer than the top's full detailed route at 14 threads
(1 h 37 min).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - routed top, 5_4_eco (fresh session)
     - run 3, repair estimate
     - run 3, routed and extracted (not reached)
   * - setup at SS (ps)
     - +10.4
     - +10.4
     - n/a
   * - hold at SS (ps)
     - +0.1
     - +9.6
     - n/a
   * - hold at FF (ps)
     - -1.4 (1 endpoint, bank 3's we_in)
     - +5.1
     - n/a
   * - cell pins over 320 ps at SS
     - 15, and ``scan_out[1]``
     - ``wire5311/A``, and ``scan_out[1]``
     - n/a
   * - cell pins over 320 ps at FF
     - ``scan_out[1]`` only
     - ``scan_out[1]`` only
     - n/a
   * - capacitance misses
     - 0
     - 0
     - n/a
   * - router violations at the end
     - 0 (route stage)
     - n/a
     - n/a
   * - antenna violations
     - 0
     - n/a
     - n/a

Not checked
-----------

- No ECO route ended clean, so no ``5_5_eco_route.odb`` exists. Nothing was judged on a routed ECO: hold and
  setup after routing, slew, ``check_antennas``, the router's final DRC report, the finish stage and a sign-off
  run are all open. The stage stays outside the chain to GDS (``make top-eco-route``); the closure pass uses the
  VT swaps of ``top_eco.tcl`` as before.
- The hold margin (5 ps) is the back end's existing one. The flow's extraction matched sign-off exactly on the
  swapped top (hold -1.4 ps at FF in both, and the 15 slews), but the drift from placement estimate to routed
  wires on the new nets has not been measured, since no route finished.
- TT is not loaded in the stage. Sign-off's one TT pin (``place4644/A``) is among the pins that the repair
  buffers at SS.
- ``scan_out[1]`` stands at 404.7 ps at SS in the flow's timer and is not repaired. 580 tile pins at SS and 277
  at FF exceed 320 ps in the flow's timer, which sign-off does not judge.
- ``wire5311/A`` (326.35 ps at SS) needs a change of the clock distribution.
- Only the router's own check was used for DRC. This OpenROAD build has no ``check_drc`` command.

Trial on the rerouted top of release 1.0
----------------------------------------

After the reroute stage had shown that the router, loaded with a routed database, reports spacing markers on the
clock nets' finished wires until their non-default rules are taken off (``runs/pia_top_route.rst``, After release
1.0: the reroute stage), the stage ran once more on ``5_5_reroute.odb`` of that build, in
``/var/cache/pia/trial_eco`` with a copy of the scripts whose router loop takes the rules off first, at 8
threads. Its lines:

- Before the repairs the stage's own figures were setup +0.5 ps at SS, hold +3.8 ps at SS and -4.1 ps at FF,
  42 pins over 320 ps at SS outside the tiles (worst slack -276.1 ps) and 2 at FF; 2,230 nets into the tiles
  were left alone.
- ``repair_design`` resized 1 cell and inserted 23 buffers in 18 nets. The halfway buffer stopped the stage
  with RSZ-3017 (``insertBufferBeforeLoad`` failed) on ``wire7069/A``; the trial's copy skipped such pins, and
  ``wire7069/A``, ``wire7162/A`` and ``wire7130/A`` got none.
- ``repair_timing -hold`` inserted 33 hold buffers (worst hold +5.3 ps on the estimate after it).
- With every unchanged cell locked, the legalizer placed 55 of the 57 new and resized cells and stopped with
  DPL-0036 on ``wire10220`` and ``wire10210``. Nothing was routed.

On the closure pass's spine (56.1% routed) the new cells find no place within the legalizer's reach while
every other cell stays put; the fifth pass's spine was 38.8% full. The halfway fallback's RSZ-3017 is new on
this build and was not traced. The stage stays outside the chain to GDS.

In the chain: two rounds on the second closure pass
---------------------------------------------------

The stage now stands in the chain to GDS, twice: ``5_5_reroute.odb`` -> ``5_6_eco_route.odb`` ->
``5_7_eco_route.odb`` -> finish (``TOP_ECO_INPUT`` and ``TOP_ECO_STAGE`` name each round's databases). What
changed against the trial above, each from a figure of the trial or of a round:

- Legalization reaches 135 um each way. The repairs place a buffer on its net's route, which can lie over a
  tile, an SRAM or a plain channel; with the legalizer's default reach 2 of 57 cells found no site, and a version
  that first moved each such cell just outside its macro left 9 of 70 without one, since that edge often faces a
  plain channel.
- The halfway buffer opens the load's net for its insertion when the net is do-not-touch because it also feeds a
  tile: that was the RSZ-3017 of the trial (``wire7069/A``). A pin on a clock net gets the clock stage's buffer
  (``clkbuf_split_32/A``, 360 ps at SS).
- Clock nets with a register clock pin over 55 ps at SS have their loads over 40 ps grouped by place (30 um) and
  moved to a clock buffer at each group's centre, after the halfway buffers (one buffer for all the loads left
  the ring node's four registers at 66 to 69 ps; a halfway buffer on the ring tree took them from 52 to 66 ps
  when the split came first).
- A driver whose output stays over the limit takes the next drive of its cell (seven INVx1 on nets into the
  tiles), and so does a clock net's driver over 100 ps at SS (the import's capture gate, ICGx1 at 222 ps).
- The hold repair may buffer the inputs on nets into the tiles (a load-bus register's scan input shares a net
  with a tile's load pin).
- The router loop adds the tile-edge strips (``runs/pia_top_route.rst``).

The two rounds on the second pass's rerouted top (``make top-gds`` at 20597c9, 14 threads):

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction)
     - before the first round
     - after the first round
     - after the second round
   * - setup at SS
     - +5.5 ps
     - +2.3 ps
     - +2.3 ps
   * - hold at SS / FF
     - +6.3 / -16.7 ps
     - -2.7 / -22.9 ps
     - +17.8 / +4.4 ps
   * - pins over 320 ps at SS / FF (outside the tiles)
     - 66 / 4
     - 5 / 1
     - 0 / 0
   * - register clock pins over 55 ps at SS
     - 9 (worst 101.6 ps)
     - 0 (worst 45.9 ps)
     - 0 (worst 45.9 ps)
   * - cells added / resized
     - n/a
     - 111 / 8
     - 14 / 1
   * - router markers by pass
     - n/a
     - 1,254, 125, 74, 6, 6, 6, 0
     - 311, 22, 5, 0
   * - time (router)
     - n/a
     - 22 min (17 min 45 s)
     - 21 min (16 min 58 s)

The first round's estimate had given hold +5.0 ps at FF; once routed, its new clock nets were slower than the
placement estimate (``eco_clock10219``, 55 ps at FF, in front of ``u_reset_sync.tile_core_reset_n[13]`` and
``[14]``), and a slew repair had sped ``u_load_bus.tile_load_position[597]``'s output, whose net runs to
``[586]/SI`` and to tile 7's load pin. The second round repaired those on the routed extraction with 9 hold
buffers. The ECO that adds cells now routes clean in the chain; ``make top-eco-route`` builds the second round.
