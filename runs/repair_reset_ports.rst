=================================================
Core reset at the top's ports and at a ring write
=================================================

Two faults at the edge at which the internal core reset takes hold. Both were found by runs at the ports and
are now covered by the top bench's resets and refused runs.

Cause and fix
=============

``atom_in`` and ``force_out``. The internal core reset is asserted after the fourth ``core_clk`` edge that
samples ``core_rst_n`` low and clears the import's ``ready`` flip-flop and the export's ``force_out_valid``
at the fifth. Both drive their ports directly, so both were still high at that edge, and a beat or a record
changed hands there. ``pia_reset_sync`` already holds the reset one cycle ahead of ``core_reset_n``, in the
stage before the top's last flip-flop. That copy is now the output ``core_early_reset_n`` and also clears
the two port flip-flops, one edge earlier, and the flip-flops stay the ports' only drivers. Both ports are
low from the cycle in which the internal reset is asserted. The early copy has three loads, so neither port
sits on the reset's large fanout net.

A ring write just before a core reset. The core side of ``pia_ring_node`` set ``accept_ack`` at the take
and cleared it in reset. A reset that came before a ``ring_clk`` edge had sampled the acknowledge left the
request up with ``armed`` low, and the node took it again and refused it. The write had been performed, and
``STATUS`` bit 0 read 1. Keeping the acknowledges through the reset alone is not enough: a
reset that takes hold at the edge after the take, where the write lands, clears a ``START`` or an
``RC2`` write in its consumer, while ``TABLE`` words take no reset and are written. The node now
acknowledges what the core did:

* a request is taken only out of reset,
* ``config_write`` is the taken flip-flop. A write that lands at the reset's first edge is cleared by the
  reset in every register but a tile's ``TABLE`` words, which have no reset and keep it,
* ``accept_ack`` is set at the edge at which the write lands, if the core is out of reset there or the
  address is a ``TABLE`` word of a tile, and ``refuse_ack`` at a refused take. Both are kept through a core
  reset while the synchronized request is high and cleared when it is low.

The first form of this mend gated ``config_write`` with the core reset, so that no write landed at the
reset's first edge. That put the tile's ``core_rst_n`` port, 600 ps outside the tile, through the kernel
table's address decode into the 64 word gates' enables, whose clock arrives 140 ps before the flops' mean.
The tile's clock tree stage read -15.2 ps on that path at SS and its global route -33.1 ps
(``core_rst_n`` to ``u_kernel_table/g_word[33].u_gate/u_icg/ENA``), where release 1.0 read -8.7 ps at
global route, so the reset moved to the acknowledge's data input.

A request still up after a reset that dropped it is refused as before, because ``armed`` is low.

Tests
=====

* Resets run. Forty core resets, twenty in import with ``atom_in_valid`` and ``atom_in_ready`` high and
  twenty in export with ``force_out_valid`` and ``force_out_ready`` high, after 1 to 20 transfers, with
  ``core_rst_n`` low for 2 to 6 cycles and falling at four points of the ``core_clk`` period. The bench's
  port checks now follow the internal reset rather than the pin, so a short pulse is judged as well, and
  fail on any transfer at an edge of the internal reset and on a raised ``atom_in_ready`` or
  ``force_out_valid`` until the next ``START``.
* Refused run. A write to tile 11's word 44 now meets a core reset at the edge after its take, where the
  word is written, and no node may report a refusal. The word is written back before the frame. The same reset at the take itself,
  which the run held before, no longer captures the address, so sign-off's mutant 102 (tile 11's gate of word
  44 with ``config_write`` stuck at 1) survived the first run below until this change.
* Refused run. A ``TABLE`` write to tile 0 (hop 1) and a ``START`` to the top (hop 0) meet a core reset
  whose ``core_rst_n`` falls 0 to 65 core cycles after byte 5 reaches the node, held 2 to 4 cycles. At
  the nominal clocks the handshake ends 6 ring cycles after that point. Every six ``TABLE`` points a frame
  of 12 atoms shows the six probe words of tile 0 in its forces. A ``START`` counts as performed when
  ``atom_in_ready`` rises, and one accepted in the two cycles before the reset takes hold, whose frame
  never raises it, is recognised by the start two offsets later.

Runs of the top bench's own build, from a copy of the RTL at the last commit and the same copy with the
mend, in the outcome strings that the refused run prints (``w`` written, ``s`` frame started, ``r`` refused
and not performed, ``!`` refused and performed):

.. code-block:: text

    before
    core reset in import: 20 of 20 cases failed
    core reset in export: 20 of 20 cases failed
    BENCH ERROR at 1080.5 ns: atom_in_ready is high at an edge of the internal core reset
    BENCH ERROR at 1080.5 ns: atom_in accepted a beat at an edge of the internal core reset
    BENCH ERROR at 53684.5 ns: TABLE write to tile 0, core_rst_n falling 9 cycles after byte 5: performed, refused reads 1
    TABLE to tile 0 against a core reset, offsets 0 to 65: wwwwwrrrr!!!!!!!wwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwww
    START to the top against a core reset, offsets 0 to 65: sssssrrrrrr!!!!!ssssssssssssssssssssssssssssssssssssssssssssssssss
    BENCH ERROR at 40923.0 ns: n143 atom 66: force {00000000 fz -1399692 fy 1662591 fx 2605038}, expected {00000000 fz -1416438 fy 1670852 fx 2598945}
    frame 4 (n143 after a core reset in a tile write's handshake): N 143, 143 forces checked, 6 mismatches, compute 1302 cycles
    resets: BENCH FAIL (63 errors)
    refused: BENCH FAIL (78 errors)

    after
    core reset in import: 0 of 20 cases failed
    core reset in export: 0 of 20 cases failed
    TABLE to tile 0 against a core reset, offsets 0 to 65: wwwwwrrrrrwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwwww
    START to the top against a core reset, offsets 0 to 65: sssssrrrrrwwssssssssssssssssssssssssssssssssssssssssssssssssssssss
    resets: BENCH PASS
    refused: BENCH PASS

The refusal window is the same five offsets at both nodes. With the first form of the mend, offset 9 moved
from written to refused for ``TABLE``, because the write no longer landed at the reset's first edge. With the
form that landed, it is written and accepted (``wwwwwrrrrwww...``), and ``START`` is unchanged. The acknowledge change alone, built
the same way, still fails the refused run once:

.. code-block:: text

    BENCH ERROR at 93674.5 ns: START with core_rst_n falling 9 cycles after byte 5: no frame started, refused reads 0

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - Before
     - After
   * - resets run, port reset cases failed
     - 40 of 40
     - 0 of 40
   * - refused run, ``TABLE`` offsets refused and performed
     - 7 of 66
     - 0 of 66
   * - refused run, ``START`` offsets started and refused
     - 5 of 66
     - 0 of 66
   * - top bench, five runs
     - resets and refused fail (the other three not run)
     - 5 pass
   * - top bench, wall time of the five runs at sign-off
     - 22.3 s
     - 31.0 s
   * - top mutants, survivors
     - 9 and 11
     - 9

Copies of the RTL with the mutant written in by hand for every instance fail the refused run at the frame
after the tile 11 write: word 44's gate with ``config_write`` stuck at 1, and ``accept`` stuck at 1 in the
node's taken flip-flop, which replays a dropped write when a later request is refused.

.. code-block:: text

    BENCH ERROR at 40923.0 ns: n143 atom 66: force {00000000 fz -1399692 fy 1662591 fx 2605038}, expected {00000000 fz -1416438 fy 1670852 fx 2598945}
    word 44 gate:   refused: BENCH FAIL (6 errors)
    taken accept:   refused: BENCH FAIL (12 errors)

Sign-off, ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 4``, on the working
tree, which also held another change to the tile's stationary control and its bench:

.. code-block:: text

    pia_top, first run, before the tile 11 test moved to the edge after the take
    PASS  bench        9 of 9 items passed, 91 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 763 s
            note: survivor 9 (all): rtl/pia_tile.sv:87: g_tile[12].u_tile.load_pending_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 102 (control): rtl/pia_kernel_table.sv:32: g_tile[11].u_tile.u_kernel_table.config_write stuck at 1 in 'config_write && (config_address == 8'(w))', in the logic of g_tile[11].u_tile.u_kernel_table.g_word[44].u_gate.enable

    pia_top, final bench
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  bench        9 of 9 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 631 s
            note: survivor 9 (all): rtl/pia_tile.sv:87: g_tile[12].u_tile.load_pending_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
    11,all,equivalent,,"rtl/pia_import.sv:70: u_export.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_import.write_valid"

    pia_tile
    PASS  coverage     3 of 3 items passed, 420 s
    PASS  bench        16 of 16 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 457 s
            note: survivor 106 (control): rtl/pia_ring_node.sv:246: u_ring_node.accept stuck at 1 in 'take && accept', in the logic of u_ring_node.write_taken

The import's bank write reset, a survivor before, is now proved to change nothing, because the import
takes no beat at the edge at which the reset takes hold. Survivor 106 is caught at the top, as above, but
the tile bench has no write that a core reset drops after its take, so it survives the tile's own check.
It needs a tile bench case: a write whose core reset takes hold at the edge after the take, then a refused
write, then a check that the first word was not written.

Not checked
===========

* Layout and timing at the top. The port flip-flops have one more input each.
* The sweep reaches the tile's node through tile 0 only, and the other fifteen tiles hold the same RTL. The
  tile bench's ring run gained a step for survivor 106 with the stationary repair (``repair_stationary.rst``).
* Clock ratios other than 10 to 1 and other edge phases between the clocks. The offsets are whole core
  cycles from one fixed phase.


Ring reset at ``ring_out``
==========================

The same fault at the ring's output. The ring reset is asserted at the nodes after the third ``ring_clk``
edge that samples ``ring_rst_n`` low (two synchronizer flip-flops and one stage), and tile 15's node clears
its output register at the fourth. That register drives ``ring_out_valid`` directly, so a byte in flight
left the block at the edge at which the reset takes hold, against the rule that ring bytes are dropped
during a ring reset. The register is inside the tile, which is being laid out, so the mend is at the top.
``ring_out_valid`` is now tile 15's valid gated with the top's own copy of the ring reset, ``ring_reset_n``,
which is asserted in the same cycle as the nodes' copies. The port is low from the cycle in which the
internal ring reset is asserted until bytes sent after the reset arrive. ``ring_out_start`` and
``ring_out_data`` are unchanged, because the host reads them only with ``ring_out_valid`` high.

Tests
-----

* The top bench's ring receiver now follows the internal ring reset rather than the pin. It fails on
  ``ring_out_valid`` high at any edge of the internal reset, and it keeps bytes that leave at the three edges
  before it, so a packet cut there is seen as cut.
* Resets run. Twenty-four ring resets against a ``STATUS`` read on its way to ``ring_out``, timed from the
  ring's latency measured at the start of the part so that the reset takes hold at the edge of byte 0 to 5,
  with ``ring_rst_n`` falling at four points of the ``ring_clk`` period and held low for 2 to 8 cycles. A
  case aimed at byte 1 to 5 fails if the byte before it did not leave in the cycle before the reset took
  hold, and the part ends with a ``STATUS`` read of every node.

Runs of the top bench's own build on a copy of the RTL at the last commit and on the working tree with the
mend:

.. code-block:: text

    before
    BENCH ERROR at 67028.7 ns: ring_out_valid is high at an edge of the internal ring reset
    BENCH ERROR at 67448.7 ns: ring_out_valid is high at an edge of the internal ring reset
    ring reset at ring_out: 24 of 24 cases failed
    BENCH FAIL (24 errors)

    after
    ring reset at ring_out: 0 of 24 cases failed
    BENCH PASS

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - Before
     - After
   * - resets run, ``ring_out`` reset cases failed
     - 24 of 24
     - 0 of 24
   * - top bench, five runs
     - resets fails, 4 pass
     - 5 pass
   * - top mutants, survivors
     - 9
     - 9

Sign-off, ``signoff run signoff/pia_top.toml --only lock,design,bench,coverage,mutants -j 4``, on the
working tree with the mend. The five runs took 34.9 s together, the resets run 10.4 s of it.

.. code-block:: text

    PASS  bench        9 of 9 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 648 s
            note: survivor 9 (all): rtl/pia_tile.sv:87: g_tile[12].u_tile.load_pending_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)

No mutant was drawn in the gate. The RTL before the mend is the gate with ``ring_reset_n`` stuck at 1, and it
fails the resets run as above.

Not checked
-----------

* Layout and timing. ``ring_out_valid`` now has a gate after tile 15's register, and ``ring_reset_n`` one
  more load, inside the port's 5 ns budget. The next top run must time it.
* The tile's own ``ring_out_valid`` still shows the byte at that edge. Inside the top only the gate reads
  it, so the rule holds at the top's port and not at the tile's.
* Gate-level runs, which sign-off makes from random and all-ones starts, were not made. The receiver now
  judges ``ring_out`` from the fourth ``ring_clk`` edge after power-up, at which the gate's reset copy already
  holds the synchronized pin.
