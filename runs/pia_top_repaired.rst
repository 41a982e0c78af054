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
