Tile clock tree and routing
===========================

The tile was taken from its frozen placement (``build/pia_tile/4_3_detail_place.odb``, md5 ``1c6c9132``,
``STATIONARY_ENTRIES = 6``, 39,204 cells at 56.4%) through the back-end stages of
``flow/pia_tile/backend.mk`` with 8 threads: ``make tile-gds tile-views``. Every stage from the clock tree
on keeps the slow and the fast corner loaded, so one repair sees setup at SS and hold at FF. Hold is
repaired to 5 ps beyond the 8 ps uncertainty, because flat timing at the top reads hold inside a block
4 to 6 ps worse than the block alone.

Clock tree
----------

The tree is built against M5's resistance (``set_wire_rc -clock -layer M5``) with ``BUFx12_ASAP7_75t_L``
at the root and in the tree. The tile has 116 ICGx1 gates, and all but 43 of the core_clk flops sit
behind one. The builder puts the gates on their own root tree and balances the gated branches against
each other and against the 43 ungated flops with 31 delay buffers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 115 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 43 sinks.
    [INFO CTS-0037] Total number of delay buffers: 31

Insertion delay at SS runs from 230 to 330 ps, and branches of neighbouring gates stay up to 100 ps
apart (60 ps at FF). Smaller leaf buffers, other cluster sizes and ``-no_insertion_delay`` were tried
on the same placement and none brought the spread below 97 ps, so the stock settings stay. The gates
themselves sit about 150 ps earlier in the tree than the flops, which takes that much from every
clock-gate enable path.

The constraints are read again once the tree is built, so that the port budgets count from the flops'
mean clock arrival, and then setup and hold are repaired and the cells legalized:

.. code-block:: text

    TIMING after clock tree, before repair
      slow setup WNS   -128.9 ps  TNS    -3865.6 ps  hold WNS    -78.3 ps  TNS -19317.6 ps
      fast setup WNS    103.7 ps  TNS        0.0 ps  hold WNS    -47.7 ps  TNS -17627.8 ps
    [INFO RSZ-0046] Found 2373 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2252 hold buffers.
    TIMING after clock tree repair
      slow setup WNS      4.0 ps  TNS        0.0 ps  hold WNS     14.3 ps  TNS      0.0 ps
      fast setup WNS    154.9 ps  TNS        0.0 ps  hold WNS      4.5 ps  TNS      0.0 ps

Most hold endpoints are scan inputs. The chains are stitched by location only, so 4,566 of their 6,841
hops change clock gate and cross the skew between gated branches. A first pass with the platform's
``*xp*`` pattern barring the HB delay cells needed 3,607 hold buffers. Freeing those cells cut that to
2,252, and ordering each chain by clock-gate group cut it to 333 in a scratch trial, which the next
pass of the placement takes up.

Global route
------------

Signals run on M2 to M6 and the clock on M4 to M6, with the platform's 0.25 adjustment. The router
found no overflow, and the repair at global-route parasitics left the design at:

.. code-block:: text

    M2              255128         98553           38.63%             0 /  0 /  0
    M3              355231        120234           33.85%             0 /  0 /  0
    M4              278524         74342           26.69%             0 /  0 /  0
    Total          1322200        315064           23.83%             0 /  0 /  0
    TIMING after global route, before repair
      slow setup WNS    -36.0 ps  TNS     -880.9 ps  hold WNS     11.4 ps  TNS      0.0 ps
    TIMING after global route repair
      slow setup WNS    -17.1 ps  TNS      -55.8 ps  hold WNS     14.2 ps  TNS      0.0 ps
      fast setup WNS    137.5 ps  TNS        0.0 ps  hold WNS      4.2 ps  TNS      0.0 ps

The six failing endpoints are all paths from ``core_rst_n`` into clock-gate enables (``u_moving``
drain output gate, register-file entry gates). The port's 600 ps outside the tile counts from the
flops' mean arrival (323 ps at SS), while the gate's clock pin is at 173 ps and ICGx1 asks for 60 ps of
setup. The reset was not registered at the tile's edge, so the fix belongs to the RTL (one reset
flop on the ungated clock) or to an ECO. The lane's deepest stage (``s11`` to ``s12_force_part``)
follows at +1.6 ps.

Running ``pin_access`` ahead of the global route, as the stock flow does, made each later legalization
update the detailed router's shapes for every cell and take 8 minutes. The stage now leaves pin access
to the detailed router and takes 25 minutes, most of it in ``repair_design`` on the 6,967-pin scan
enable net.

Detailed route
--------------

The detailed route of the frozen placement ran from 01:48 to 04:24 with 8 threads and ended clean. The
router's own lines, from ``5_3_route.log``::

    [INFO DRT-0199]   Number of violations = 12768.
    [INFO DRT-0267] cpu time = 03:39:51, elapsed time = 00:28:38, memory = 12738.56 (MB), peak = 14092.63 (MB)
    [INFO DRT-0199]   Number of violations = 1971.
    [INFO DRT-0267] cpu time = 05:45:31, elapsed time = 00:45:09, memory = 13945.33 (MB), peak = 15623.38 (MB)
    [INFO DRT-0199]   Number of violations = 1320.
    [INFO DRT-0267] cpu time = 05:08:09, elapsed time = 00:40:10, memory = 13320.70 (MB), peak = 15849.02 (MB)
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 19:17:00, elapsed time = 02:32:07, memory = 13320.86 (MB), peak = 15849.02 (MB)
    Total wire length = 180238 um.

The last seven markers were end-of-line keep-outs on M2, which the stubborn-tile pass cleared. The first
three passes take most of the time, because every pass reroutes the whole die at about 12 GB. The
next placement, with 1,900 fewer hold buffers, gives the router less to do.

The final stage fills every row gap (42,324 filler and decap cells), writes the database and DEF before
extraction, extracts with the platform's RC rules and reads the SPEF at both corners:

.. code-block:: text

    Design area 6488 um^2 62% utilization.
    SLVT cells: 8047 of 43707 standard cells (18.4%)
    TIMING routed and extracted
      slow setup WNS      0.7 ps  TNS        0.0 ps  hold WNS     14.6 ps  TNS      0.0 ps
      fast setup WNS    146.9 ps  TNS        0.0 ps  hold WNS      1.1 ps  TNS      0.0 ps

Setup gained 18 ps from global route to extraction, and the reset paths into the clock-gate enables now
pass with 0.7 ps. Hold at FF lost 3 ps in routing and stands at 1.1 ps, which is below the 5 ps that we
keep for flat timing at the top. A hold repair on the routed database (``tile_eco.tcl``) is the next
step for it. Clock latency at SS runs from 209 to 314 ps on core_clk (121 to 188 ps at FF). The GDS is
streamed by the flow's KLayout step from the DEF in its own results folder, with the platform's layer
map and the library cells kept as instances (12 s).

Views
-----

``make tile-views`` writes the abstract LEF and one Liberty view a corner, each in its own session with
only that corner's libraries, from the routed database and its SPEF and from the functional constraints
without ``set_driving_cell``. The clock-to-output of ``chain_out_valid`` at the smallest load shows that
each view keeps its own corner: 367 ps at SS, 266 ps at TT and 208 ps at FF. In this pass the typical
view was written by the same script and settings with ``TILE_VIEW_CORNER=TT`` by hand, because its rule
was added while the run was going.

Sign-off
--------

The first whole run, ``signoff run signoff/pia_tile.toml -j 8 --out build/signoff_tile_full``, took
25 minutes. Timing, equivalence with the synthesized netlist, the RTL match, crossings, gate-level
simulation, routing, DRC, LVS, power and IR drop all pass. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +8.8 / +100.8 / +151.0 ps
   * - hold slack, func and shift, SS / TT / FF
     - +12.7 / +7.3 / +1.1 ps
   * - clock latency / skew / slew
     - 265 ps / 69 ps / 31.7 ps
   * - port skew
     - 30.5 ps
   * - router violations, DRC markers beyond stock
     - 0, 0 (18,767 stock markers)
   * - utilization, placed cells
     - 62.3%, 43,707
   * - power, IR drop
     - 4.08 mW, 0.087% (0.61 mV)
   * - mutants, coverage
     - 96.7%, 100% of lines and branches

Two items remain open:

- ``electrical:port_buffers``: ``scan_out[0]`` to ``scan_out[8]`` are driven by the last scan flop of
  each chain with no output buffer, because the chains are stitched after ``buffer_ports``.
- ``record``: ``runs/signoff.csv`` has no row for the tile yet.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first pass, placement of 23:50, HB cells barred
     - detailed route, stopped after its first pass
     - -8.2 (global route)
     - -19.6
     - +13.9 / +4.3
     - 0
     - 13,960 after pass 0
     - 45,053
     - 6,512
   * - frozen placement, clock tree
     - clock tree
     - +4.0
     - 0
     - +14.3 / +4.5
     -
     -
     - 43,377
     - 6,412
   * - frozen placement, global route
     - global route
     - -17.1
     - -55.8
     - +14.2 / +4.2
     - 0
     -
     - 43,707
     - 6,488
   * - frozen placement, detailed route and extraction
     - GDS, views, whole sign-off run
     - +0.7 (sign-off +8.8)
     - 0
     - +14.6 / +1.1
     - 0
     - 0
     - 43,707
     - 6,488

Second pass
===========

The second pass rebuilt the tile from its RTL (unchanged since the first pass) with three changes to the back
end, all taken from the first pass's reports, and ran ``make tile-backend`` with 8 threads.

* Each scan chain is ordered by clock-gate group (flops behind one gate together, groups west to east), so a
  shift path changes clock branch only where a group ends.
* Each ``scan_out`` port gets an output buffer at the chain's last flop, which sign-off's port check asked for.
* Hold is repaired 10 ps beyond the uncertainty (5 ps before), and the global route keeps half of M2 free,
  where the last markers of the first detailed route had been.

.. code-block:: text

    TIMING after clock tree repair
      slow setup WNS      8.4 ps  TNS        0.0 ps  hold WNS     24.9 ps  TNS      0.0 ps
      fast setup WNS    158.1 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS      0.0 ps
    [INFO RSZ-0032] Inserted 520 hold buffers.
    TIMING after global route repair
      slow setup WNS     -8.7 ps  TNS      -35.0 ps  hold WNS     24.5 ps  TNS      0.0 ps
      fast setup WNS    143.5 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS      0.0 ps
    [INFO DRT-0199]   Number of violations = 12819.
    [INFO DRT-0199]   Number of violations = 1920.
    [INFO DRT-0199]   Number of violations = 1413.
    [INFO DRT-0199]   Number of violations = 83.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:39:07, elapsed time = 01:25:18, memory = 14347.01 (MB), peak = 16572.64 (MB)
    TIMING routed and extracted
      slow setup WNS      9.8 ps  TNS        0.0 ps  hold WNS     22.1 ps  TNS      0.0 ps
      fast setup WNS    153.0 ps  TNS        0.0 ps  hold WNS      4.3 ps  TNS      0.0 ps

The routed picture (``runs/pia_tile_route.png``) is this pass's final database, as the final stage draws
it, cut to twelve colours. The clock tree needed 520 hold buffers, against 2,252 in the first pass, and the detailed route took 1 h 25 min
against 2 h 32 min, clean. The setup misses at global route are again the paths from ``core_rst_n`` into the
register file's clock-gate enables, and they pass once routed and extracted.

ECO stage
---------

The routed database now passes through ``flow/scripts/tile_eco.tcl`` before fill. Hold at FF came out at
4.3 ps, met but short of the 10 ps margin, and a first version of the stage repaired it to the margin: 39
hold buffers, 78 nets rerouted. Its detailed route then reported 438,419 violations at 40% of its first
iteration and was stopped. The same run also showed that writing the database after extraction drops the
router's patches: the GDS streamed from it missed 7 M2 shapes (``lvs`` failed on ``gds/wires``). The stage now
starts a repair only on a real miss, and otherwise copies the routed database unchanged. Why the ECO's
detailed route starts from so many violations is open.

.. list-table::
   :header-rows: 1

   * - pass
     - hold buffers after the tree
     - detailed route
     - setup at SS (routed)
     - hold at FF (routed)
     - cells
     - area (um2)
   * - first
     - 2,252
     - 2 h 32 min
     - +0.7
     - +1.1
     - 43,707
     - 6,488
   * - second
     - 520
     - 1 h 25 min
     - +9.8
     - +4.3
     - 42,226
     - 6,335

Repaired RTL (d1525ff and f1a2c7f)
==================================

The tile of the repaired RTL keeps the outline of RTL freeze (378 rows by 102.006 um) at 56.4% with its scan
flip-flops, 57% as placed. The first run, with ``config_write`` gated by the core reset, read -15.2 ps at the
clock tree stage on ``core_rst_n`` into the table words' gate enables and was stopped in its detailed route
(``repair_reset_ports.rst``). The run of f1a2c7f:

.. code-block:: text

    TIMING after clock tree repair
      slow setup WNS     -1.1 ps  TNS       -2.0 ps  hold WNS     18.4 ps  TNS      0.0 ps
    TIMING after global route repair
      slow setup WNS    -19.2 ps  TNS      -59.6 ps  hold WNS     17.1 ps  TNS      0.0 ps
    [INFO DRT-0199]   Number of violations = 12858.
    [INFO DRT-0199]   Number of violations = 1986.
    [INFO DRT-0199]   Number of violations = 1460.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:15:26, elapsed time = 01:17:56
    TIMING routed, before the ECO
      slow setup WNS     -1.5 ps  TNS       -1.8 ps  hold WNS      7.8 ps  TNS      0.0 ps
      fast setup WNS    162.4 ps  TNS        0.0 ps  hold WNS      3.9 ps  TNS      0.0 ps

The worst path at global route is the lane's deepest stage (``u_lane/s11_f[0]`` to
``u_lane/s12_force_part[2][145]``), which release 1.0 met by 1.6 ps at the same point; the tile is 0.4 points
denser. Routed, two endpoints miss setup, so the ECO took its repair branch for the first time. In one session
with the extraction its detailed route counted 1,112,218 markers after the first pass and crashed (segmentation
fault after ``checkConnectivity break, net load_index[2]``), since extraction drops the router's patches from
the database in memory. The extraction now runs in a session of its own (627f2cf).

ECO with a repair to 0 ps (627f2cf). The repair swapped pins on 3 cells and read +4.4 ps at SS on the ECO
session's parasitics; the hold repair added 8 hold buffers (30 cells added or resized, 60 nets opened). Its
route read 1,062, 958 and 960 markers after its first three passes, which the last session's record took for
a route that does not converge; the run of this session went on to 6, 4, 4 and 0 markers (36 min 36 s in all;
the router changes its rip-up strategy at its fourth pass). The final stage and the sign-off run without a
result in ``runs/signoff.csv`` read:

.. code-block:: text

    TIMING routed and extracted
      slow setup WNS     -1.8 ps  TNS       -1.8 ps  hold WNS     25.4 ps  TNS      0.0 ps
      fast setup WNS    150.4 ps  TNS        0.0 ps  hold WNS      9.9 ps  TNS      0.0 ps
    SIGNOFF FAIL pia_tile (not signed off): 26 passed; failed: slack

The miss is the same endpoint as before, ``u_lane/s12_force_part[2][145]``, now from ``u_lane/s11_d[34]``
through ``place7417``, ``_26203_`` and the LVT ``_26211_`` (OA31x2) into the branch that the repair had sped
up; the ECO's own figure for every endpoint had been +4.4 ps or more, so its parasitics read that branch at
least 6.2 ps fast. Every other check of that run passed, ``drc`` (3 of 3) and ``lvs`` among them.

ECO with a repair to a 10 ps margin (this commit). The repair reached +4.8 ps on its parasitics
(RSZ-0062, not all endpoints to the margin) with 12 VT swaps and 4 pin swaps; 43 cells added or resized, 92 nets
opened. Route: 1,089, 957, 956, 5, 4, 4, 0 markers (36 min 18 s). Final stage:

.. code-block:: text

    TIMING routed and extracted
      slow setup WNS      0.5 ps  TNS        0.0 ps  hold WNS     24.9 ps  TNS      0.0 ps
      fast setup WNS    150.0 ps  TNS        0.0 ps  hold WNS      9.7 ps  TNS      0.0 ps

The ECO's estimate is still 4.3 ps above the routed figure on this stage, so the setup margin covers it with
0.5 ps to spare; the lane's deepest stage has no other lever left in the ECO (every cell on the path is SLVT
except the capture register, and buffering failed at seven drivers, RSZ-0075).

Sign-off of this build (``signoff run signoff/pia_tile.toml -j 5 --record`` at d93629c, 21 min 21 s):

.. code-block:: text

    PASS  slack        30 of 30 items passed, 257 s
    PASS  clocks       16 of 16 items passed, 583 s
    PASS  bench        16 of 16 items passed, 896 s
    PASS  ir           2 of 2 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1257 s
    SIGNOFF PASS pia_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +0.531 ps at SS (``u_lane/s11_f[2]`` to
``u_lane/s12_force_part[2][145]``), hold +9.727 ps (FF), port registers within 29.5 ps of their mean arrival
at SS, clock slew 25.7 ps at worst (TT), IR drop 0.17% on VDD and on VSS, 13.80 mW at TT on the workload, cell
area 6,425.8 um2, wire length 195,674 um, 39,307 cells synthesized.

``runs/pia_tile_final_repaired.png`` is the signed-off build's final database, the picture that the final stage
(``flow/scripts/tile_finish.tcl``) saves beside its reports.

Project checks on this build: ``make scan-tile-final`` passed 14 of 14 (6,849 flops on 9 chains); ``make
views-check`` passed 16 of 16. The targets check ran on the tile alone (its tile part, by the same command
that ``make targets-check`` runs for it, since the top's final database is not built):

.. code-block:: text

    PASS tile_slvt 18.4% <=35.0%
    NOTE tile_utilization: cells and taps over the core of /work/main/build/pia_tile/4_3_detail_place.odb
    FAIL tile_utilization 57.5% 56+-1%
    INFO tile_utilization_final 62.1% 56%
    INFO tile_rf_area 624.5um2 record
    PASS tile_rf_read +542.6ps >=0ps
    PASS tile_rf_write +15.3ps >=0ps
    PASS tile_rf_bypass +362.6ps >=0ps
    PASS tile_rf_exceptions 0 0
    PASS tile_signal_layers M1,M2,M3,M4,M5,M6 M1-M6
    PASS tile_supply_layers M1,M2,M3,M4,M5,M6 M1-M6

The placed utilization misses by 0.5 points (release 1.0: 56.4% placed in the same outline). Global placement
reads 57% (``Design area 5976 um^2``) after it buffers the ports (342 input and 275 output buffers) and repairs
the design (+3.0% area); the placement's timing repair adds 45 buffers and resizes 427 cells. The outline can
grow by 0.7% under the die goal of 10,930 um2, less than the 0.9% that 57.0% needs. This stays open; see the
README.

``runs/pia_tile_route_repaired.png`` is the repaired tile's routed database before the ECO (``5_3_route.odb``
of f1a2c7f), drawn by ``flow/scripts/tile_image.tcl`` with each unit in a highlight group of its own (groups 0 to 5:
``u_lane``, ``u_rf``, ``u_kernel_table``, ``u_moving``, ``u_stationary_control``, ``u_ring_node``), cut to
twelve colours.
