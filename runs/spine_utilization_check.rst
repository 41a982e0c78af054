Spine utilization held by the floorplan and its check
=====================================================

The requirements set the top's own utilization at RTL freeze to 52%. The floorplan sized the spine for that
target but took the smaller of that width and the widest spine that the locked die goal allows, and the
floorplan check printed ``FIGURE spine_utilization_pct`` with no verdict. A die goal below the cells' need
therefore narrowed the spine and raised its utilization with no error, as on the second closure pass (53.2% at
the floorplan).

Fix
---

* ``top_floorplan.tcl`` stops when the die goal caps the spine below the 52% width, and names both widths.
  The limits file can be given as ``TOP_LIMITS`` for the fault run.
* ``top_check_floorplan.tcl`` gives ``spine_utilization`` a verdict of 52% +- 1 point (the tile's band) on a
  database whose top cells are not yet placed. On a placed database the figure stands without a verdict,
  because it then counts the clock tree and the repairs' buffers.
* ``make top-check-floorplan-fault`` (in ``make test`` through ``top-ci``) adds 2,000 unplaced BUFx24 cells to
  the floorplan and expects the check to fail on this item, and runs the floorplan on a die goal 5,000 um2
  under the locked one and expects it to stop.

Run
---

``make tile-ci top-ci`` on a clone of e49c5d1 with these changes (CI's floorplan against the tile's global
placement), log lines::

    spine: cells 2886 um2, SRAMs 8427 um2, 48.71 um by area, 48.98 um by the die goal, width 48.71 um, 52.0%
    PASS spine_utilization      51.9% at the floorplan (52% +- 1)
    floorplan check: 0 failed
    expected to fail: FAIL spine_utilization      55.9% at the floorplan (52% +- 1)
    expected to fail: Error: top_floorplan.tcl, 49 die goal of 272400 um2 caps the spine at 37.80 um, under the 48.71 um that 52% utilization needs

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - floorplan of the present netlist
     - 51.9%, figure only
     - 51.9%, PASS
   * - 2,000 more cells than sized for
     - figure only
     - FAIL spine_utilization (55.9%)
   * - die goal 5,000 um2 low
     - spine narrowed to 37.80 um, no error
     - floorplan stops

The die goal leaves 0.27 um of spine width above the 52% rule's (about 60 um2 of cells), so a netlist that
grows by more stops the floorplan. The routed figure is not held by any check.

The check stopped a real case at once. The repaired RTL (d1525ff) sized the tile to 102.438 by 102.330 um,
which grew the top's grid, and the CI dry run of that commit stopped at the floorplan::

    Error: top_floorplan.tcl, 49 die goal of 277400 um2 caps the spine at 45.31 um, under the 48.49 um that 52% utilization needs

The tile now keeps the outline of RTL freeze (378 rows by 102.006 um) at 56.4%, and the CI dry run of
f1a2c7f reads 51.9% at the floorplan with the spine at 48.65 um by area.
