=============================================
Stationary updates with slots one cycle apart
=============================================

A tile lost stationary updates when two slots reached it one cycle apart. For a pair read (R0) in cycle
``t``, R1 reads the accumulator in ``t + 15`` and W0 writes it in ``t + 17``. A newer pair on the same entry
one cycle later reads R1 in ``t + 16``, before the older pair's write, and the W0-to-R1 bypass only serves a
write in the cycle of the read. So each such pair started from the total before the older pair, and the
entry kept every other update. The drain read (R2) of a ``last`` pair came in ``t + 18``, one cycle after its
write-back. When the next block's ``first`` slot followed one cycle later, its pair wrote the entry in that
cycle, and the W0-to-R2 bypass returned the new atom's tag and first force instead of the old total.

Fix
===

The changes are in ``pia_stationary_control`` and the drain chain stage of ``pia_moving``. The register file
and its ports and bypasses are as they were.

* The accumulator register takes the add stage's sum when the add stage holds a pair on the entry being
  read (``force_valid`` and ``force_entry == read_entry``). A ``first`` pair still starts from zero. A read
  two cycles after a pair still gets the W0-to-R1 bypass.
* The drain reads R2 in the cycle of the write-back, through the W0-to-R2 bypass. The record enters the
  drain chain's first register, which an upstream record on ``drain_in`` takes in the same cycle with
  priority, and the second register no longer selects. The record therefore leaves ``drain_out`` in cycle
  ``c + 21 + e`` as before, and an upstream record still wins a collision. The drain entry is a copy of the
  write-back entry on the free-running clock, so the R2 select adds no load to the W0 decode.
* A first form of the fix held the record for a cycle in 107 new flip-flops in ``pia_stationary_control``.
  It passed the same bench, but the tile's floorplan then grew to a core of 102.600 by 102.600 um, a die of
  10,975 um2 against the goal of 10,930 um2 (``make tile-floorplan`` on the changed RTL), so the hold moved
  into the drain chain's existing first register.

The write path is unchanged. The R1 read and the W0-to-R1 bypass each pass one more 2-to-1 multiplexer
before the accumulator register. The adder's output now also feeds the accumulator register through that
multiplexer, which is one level longer than its path into ``w0_forces``. The R2 read and the W0-to-R2
bypass end at the drain chain's first register through its two-way select, as they ended at its second
register before. ``drain_in`` now passes that select too.

Tests
=====

The tile bench's window run has two new cases. ``slots_one_cycle_apart`` follows a normal block with six
slots one cycle apart, every pair active. ``last_slot_then_first_slot`` sends the next block's ``first`` slot
one cycle after a ``last`` slot, with the new entry 0 loaded in the last cycle of its window. The bench's
model adds every pair that was read and expects the ``last`` slot's own tag and total. Before the fix:

.. code-block:: text

    MISMATCH [window] cycle 13389: drain_out index 86 force 0008ed9b00050470fff72b74, expected index 86 force 0006bc230003edcdfff929e1
    case slots_one_cycle_apart: 1 mismatches
    MISMATCH [window] cycle 13519: drain_out index 98 force ffff79c20002b5930000c95c, expected index 92 force 00016561000d6896fff6259b
    case last_slot_then_first_slot: 1 mismatches
    BENCH FAIL: 2 mismatches in test window

After it:

.. code-block:: text

    case slots_one_cycle_apart: 0 mismatches
    case last_slot_then_first_slot: 0 mismatches
    W0 and R1 met on one entry in 8 cycles, and R1 took the add stage's sum in 6
    BENCH PASS

The first sign-off run after the fix left mutant 106 (``accept`` stuck at 1 in ``take && accept`` of the
ring node's ``write_taken``) alive, because a refused write that repeats the last performed one changes
nothing while the table holds it. The ring run now performs a ``SEG_SHIFT`` write before the refused request
that straddles a core reset, and runs a block at ``SEG_SHIFT`` 0 after it. The mutant then fails the ring
run.

.. list-table:: Tile, ``STATIONARY_ENTRIES = 6``
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Before
     - After
   * - window run
     - BENCH FAIL, 2 mismatches
     - BENCH PASS
   * - bench (12 runs)
     - window fails, the others not repeated
     - 16 of 16 items
   * - coverage, lines and branches
     - not run
     - 329 of 329, 102 of 102
   * - mutants, all and control
     - not run
     - 30 of 30, 20 of 20

The sign-off line was ``signoff run signoff/pia_tile.toml --only lock,design,bench,coverage,mutants``
(SIGNOFF PARTIAL, 5 passed) on the first form of the fix; the figures of the form that landed are in
``runs/runs.rst``.

Not checked
===========

No layout was run, so the register file's routed slacks (read, write, bypass) and the tile's setup slack
are not measured for this RTL. An unsized estimate in OpenSTA put the R1 read 44 ps and the W0-to-R1 bypass
31 ps closer to their limits, and the adder loop into the accumulator register about 90 ps longer than the
adder path into ``w0_forces``. That loop is in no register-file path group, and only a placed and resized
tile gives its slack. The placement and targets scripts find the R2 readers as flip-flops in ``u_moving``,
which the drain chain's first register still is. Gate-level simulation, equivalence, the top bench and a run at
``STATIONARY_ENTRIES = 12`` were not run.
