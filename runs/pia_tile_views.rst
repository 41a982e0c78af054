Tile timing views against flat timing
=====================================

The top is signed off with ``pia_tile``'s Liberty views in place of its 16 instances. On the fifth pass's routed
top, flat timing (``make flat-timing``) showed three misses that sign-off on the views did not:

* SS setup of -37.9 ps from ``scan_in[5]`` into tile 0;
* SS hold of -2.4 ps from tile 7 into the spine's stage;
* FF hold of -14.4 ps from the spine's ``out_slot`` into tile 8.

We compared the views with the tile's netlist at every boundary pin, found four reasons for the difference, and
changed ``flow/scripts/tile_views.tcl``.

Method
------

The tile is timed alone in two ``sta`` sessions for each corner. Both use the functional SDC without driving cells,
with 5% derates and propagated clocks:

* the routed netlist with its SPEF (``build/signoff/pia_tile``, the same netlist as ``6_final.v``);
* the Liberty view, instantiated once in a wrapper, with the derates applied the way the top applies them.

For every input, we took the setup and hold requirement at the pin, relative to the clock edge at the tile's clock
pin. For every output, we took the latest and earliest clock-to-output at 4 fF. Both sessions were first run with
zero slew at all pins. They were then run at data and clock slews off the views' grid (36/100, 200/90, 600/120 ps
at SS, and 36/100, 300/70 ps at FF). "Optimism" below is the amount by which the view lets through something that
flat timing fails.

We then timed the routed top (``build/pia_top/results/6_final.v`` and ``6_final.spef``, the SDC at commit c112591)
in two ways: once flat with the tile netlists, as ``flat_load.tcl`` does, and once with each set of views. We
compared the paths named above.

Causes
------

Derates missing from the checks
  ``write_timing_model`` sets the SDC's derates aside, so every arc is written without them. The model's
  ``min_clock_tree_path`` on ``core_clk`` (197.2 ps) is the session's 187.35 ps divided by 0.95. At the top, the 5%
  derate applies to the model's delay arcs: sign-off reads 0.3231 ns on ``chain_out_position[29]``, which is
  0.95 x 340.1 ps. It does not apply to the check arcs. Each setup and hold value therefore lacks 5% of the tile's
  internal data and clock path. ``scan_in[5]``'s fall setup was written as -22.4 ps; with derates it is +0.9 ps.

Only the latest clock-to-output
  The model keeps one clock arc for each output, built from the latest path. At the top, that arc times 0.95
  stands in for the earliest path, which is faster because it has its own slews and pin capacitances. This affects
  hold into the top and into other tiles.

Output load counted twice
  The tile SDC's ``set_load 4`` enters the arrival from which each output table starts, and then the table's own
  load axis adds it again. This makes every clock-to-output about 12 ps late at SS. The driving cell, already
  removed from the view SDC, is the same kind of fault. A ``set_load`` given after ``read_spef`` does not reach
  the reduced parasitics, so the model writer's own swap of port loads does not undo it.

Zero slew at every pin
  The view session drives every port with zero slew, and the checks were scalars. In the routed top at SS, the
  tiles' clock pins see 65 to 110 ps. Data pins see up to 769 ps: the median is 51 ps and 10% of pins are above
  286 ps. Without derates, 100 ps at the clock pin adds 22 ps of insertion inside the tile.

The following were checked and are not causes:

* Clock latency: no latency is added at the model's clock pin, and the arcs carry the insertion, so nothing is
  counted twice.
* Parasitics: ``6_final.spef`` and sign-off's extraction differ only in how names are escaped, and slacks agree to
  0.01 ps.
* The corner of each view.
* Case analysis on ``scan_en``: the SI checks are timed on both sides.

Fix
---

``tile_views.tcl`` leaves ``set_load`` out of the view SDC, as it already leaves out ``set_driving_cell``. Before the
model is written, the slack at every input is taken with derates over clock slews of 0, 50, 100 and 150 ps and
data slews of 0, 100, 200, 400 and 800 ps. After the model is written, the same slacks are taken without derates.
The session then rewrites the Liberty file:

* Each setup and hold value becomes a table over ``related_pin_transition`` and ``constrained_pin_transition``.
  Each entry is the written value plus the difference between the slack without derates at zero slew and the
  slack with derates at that grid point.
* Each output's clock arc becomes a table over clock slew and load. It is followed by a second arc for the
  earliest path, marked ``sdf_cond : "early"``. OpenSTA silently keeps only the last of two timing groups that
  match in pins, type and conditions.

The LEF and the ``clock_tree_path`` values are unchanged, and each corner takes about 1 min 40 s.

Results
-------

Tile alone, with the largest optimism at any pin (ps). The views as built are those that ``make tile-views``
wrote on the fifth pass, before the change. The new views were written by the changed script from the same
``6_final.odb``, and they are byte-identical to the views that ``make tile-views`` rewrote at 884a499.

.. list-table::
   :header-rows: 1

   * - Check
     - SS, as built
     - SS, new
     - FF, as built
     - FF, new
   * - input setup
     - +26.0 (``load_busy``)
     - +3.0
     - +14.0 (``load_busy``)
     - +2.4
   * - input hold
     - +25.6 (``load_busy``)
     - +1.7
     - +13.9 (``load_busy``)
     - +0.7
   * - clock-to-output, latest
     - -8.2 (12.1 late)
     - +2.9 (``scan_out[8]``)
     - -4.3 (5.6 late)
     - +3.7 (``scan_out[8]``)
   * - clock-to-output, earliest
     - +31.1 (``chain_out_force[1]``)
     - -0.1
     - +15.0 (``chain_out_force[1]``)
     - -0.1

At zero slew, the new views give 0.0 ps at every input, at both corners. The input figures off the grid are
interpolation error. The remaining clock-to-output error is on ``scan_out[8]`` and ``scan_out[0]``, whose drivers
sit behind long wires inside the tile (``scan_out[8]`` carries 14 fF). The table follows the driving cell and misses
that wire's resistance. All other outputs are within 1 ps.

In the routed top, slack of the named paths (ps), with the same top netlist and SPEF as flat timing:

.. list-table::
   :header-rows: 1

   * - Path
     - Flat
     - Views as built
     - New views
   * - SS setup, ``scan_in[5]`` to tile 0
     - -37.9 (-13.8 at the views' reference pin)
     - +22.2
     - -13.7
   * - SS hold, tile 7 to ``u_spine_stage.out_position[29]``
     - -2.4
     - +9.6
     - -1.2
   * - SS hold, ``u_spine_stage.out_slot`` to tile 8
     - +56.8
     - +90.7
     - +60.8
   * - FF hold, ``u_spine_stage.out_slot`` to tile 8
     - -14.4
     - +9.1
     - -12.3
   * - FF hold, tile 7 to ``u_spine_stage.out_position[29]``
     - +10.6
     - +15.8
     - +11.3

Flat timing's reference pin for the top's input delays lies inside ``g_tile[10]`` at 732.1 ps. With the tiles as
macros, it is a top register at 708.0 ps. This offsets ``scan_in[5]`` by 24.1 ps, independently of the views.
Sign-off leaves macros out of the mean and chose a register at 713.5 ps. The views as built put the tile 7 hold at
+9.6 ps, which is what sign-off reported, against -2.4 ps flat.

Not checked
-----------

* The TT view was compared at zero slew only: the worst optimism was +21.0 ps as built and +2.8 ps new
  (``scan_out[8]``).
* The shift mode was compared only by its worst paths. The views are written in the functional mode, and the
  top's shift mode reads the same views. Its worst FF hold is -12.3 ps with the new views and -4.1 ps as built,
  against -14.4 ps flat, on the same path as in the functional mode.
* In the routed top, every pin of all 16 instances was compared by its worst slack, with reconvergence
  pessimism off on both sides, because OpenSTA's pin slacks apply it unevenly. This was not repeated path by path.
  Away from the scan ports, the new views are at most 24.6 ps optimistic for setup and 7.4 ps for hold at SS
  (22.3 and 6.0 ps at FF). As built, they were 247.5 and 58.5 ps optimistic. The remaining differences sit on
  long nets from one tile's output to the next tile's input, such as ``chain_out_index[4]`` of tile 5, and on the
  scan chain ports (up to 85 ps on chain 8, which runs on ``ring_clk`` with 9 ns of slack). There, the table that
  the model writer builds from the output's driving cell meets the top's wire differently from the tile's own
  output buffer and wire.
* The clock tree's use of the views was not changed by this comparison. The midpoint of ``min_clock_tree_path`` and
  ``max_clock_tree_path`` is 238.2 ps at SS. The tile's mean register latency without derates is 249.0 ps at zero
  clock slew and 270.9 ps at 100 ps. After it, the view script also writes the mean register latency at 45 ps of
  clock slew (274.4 ps at SS), and the top's clock stage balances against that (d4d7467).
* The top's sign-off has not been run on the new views.
* The top SDC of 603ebd6 bounds the core scan ports with ``set_max_delay -ignore_clock_latency``, and this was
  timed only on a few paths. With a view, the bound still takes the check arc, and that arc includes the tile's
  internal clock insertion, so sign-off reads such a path looser than flat timing does by that insertion. For
  example, ``scan_in[5]`` into tile 0 has 511.9 ps of slack with the new views at SS. The flat path of the run
  above gives about 254.7 ps: 726.7 ps from the port to the SI pin, and 18.6 ps of setup. The difference, 257 ps,
  is that register's clock insertion inside the tile.
