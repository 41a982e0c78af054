=====================================
Mutant survivors of the bench check
=====================================

Sign-off's mutant check passed on both levels but noted four survivors, one in the tile and three in the top.
We traced each one through the RTL and added a test wherever the level's ports can reach it. Two of the
four are now caught. The other two change nothing that a port of the top shows, and they stay as survivors
with their reasons in the interface specification's list of what the benches do not cover.

Both checks were run with ``signoff run signoff/NAME.toml --only bench,mutants -j 4`` before and after the
change. The design and the mutant draw are unchanged.


Tile survivor 27: W0-to-R1 bypass
=================================

``rtl/pia_rf.sv:113``, ``u_stationary_control.w0_enable`` held at 0 in ``u_rf.w0_to_r1``. For a pair read
(R0) in cycle ``t``, R1 reads the accumulator in ``t + 15`` and W0 writes it in ``t + 17`` (specification,
section Latencies). W0 and R1 therefore meet on an entry only when the entry is read twice within two
cycles. Slots ``E`` cycles apart never do that, but the tile's ports allow slots that come sooner, and a
slot that comes sooner replaces the resident one (interface specification, section Tile timing). With two
slots two cycles apart, the newer slot's pairs on entries 0 and 1 read their accumulators in the cycle of
the older pairs' write-back. The bypass can therefore be reached from the ports, and we wrote the test.

* ``tb/pia_tile_tb.sv`` (window run, from line 1278): one block with slots 2, 2, 2, 3, 4, 5 and 2 cycles
  apart among slots ``E`` apart, all pairs inside the cutoff. The block drains, so every total that went
  through the bypass is checked at ``drain_out``.
* The bench's model now replaces the resident slot as the interface specification states (line 531): the
  older slot's remaining pairs are not evaluated, and it does not reach ``chain_out``.
* A check in every run (line 618) works out the R1 and W0 cycles of each pair from the slots at the ports
  and fails the run if W0 and R1 meet on one entry outside the planned close slots. The window run fails if
  they never meet. On the RTL they met in 8 cycles of the window run and in none of the other runs.

The same block also carries loads of entries 6 to 15 in cycles with no planned load (line 1300). The tile
writes no entry for them, and entries 8 to 13 would land on entries 0 to 5 if bit 3 of the entry were lost.

Two copies of the RTL with a mutant written in by hand, built outside the repository, fail the window run:

.. code-block:: text

    w0_to_r1 held at 0:
    MISMATCH [window] cycle 13248: drain_out index 70 force fffa453a001b65a3000ba39b, expected index 70 force 0009a81300165005000da5a3
    MISMATCH [window] cycle 13249: drain_out index 71 force 000330790006a4b2fffb0e11, expected index 71 force 0003e2e900013050fffe6209
    load_pending_entry bit 3 held at 0 (every tile):
    BENCH FAIL: 13 mismatches in test window


Top survivor 9: bit 3 of tile 12's load entry
=============================================

``rtl/pia_tile.sv:87``, ``g_tile[12].u_tile.load_pending_entry[3]`` held at 0. The bit cannot change at the
top:

* ``rtl/pia_sequencer.sv`` sets ``load_entry_count`` to 0 at each load start (line 251), counts it to
  ``ENTRIES - 1`` and back to 0 (line 256), and emits loads only while ``load_active``, which only a load
  start sets. The entry passes two registers (lines 339 and 340) and the output register (line 374)
  unchanged, so every load carries an entry from 0 to 5.
* ``rtl/pia_load_bus.sv`` copies the record into the channel register of the tile's group (lines 45 and 83)
  and hands the entry to the tile as it is (line 92).
* ``rtl/pia_tile.sv`` captures the entry only when its ``load_valid`` is high (lines 80 to 92), and the
  register file reads it only in the following cycle, as ``w1_entry`` beside ``w1_enable = load_pending``
  (lines 287 and 288). Its value before the first load is never read.

We did not add an assertion to the top bench. The bench may not reach inside ``dut`` (sign-off's rules for
a bench), the mutant runs simulate a flattened netlist without the RTL's internal names, and no port of the
top carries the entry. The interface specification now lists it among what the benches do not cover, and
the tile bench covers bit 3 at the tile with the loads of entries 6 to 15 above. A hand-made copy with bit 3
held at 0 in every tile passes the top's frames and resets runs, as expected.


Top survivor 11: reset of the import's bank write
=================================================

``rtl/pia_import.sv:68``, the reset of ``u_import.write_valid`` removed. ``atom_in_ready`` is a register, so
at the edge at which the internal core reset takes hold it is still high and a beat offered then is taken.
With the reset, ``write_valid`` is cleared and the beat is lost with the abandoned frame. Without it, the beat
is written into the position banks at the next index, with a zero force word. Every frame writes words 0 to
``N - 1`` in its import before the loads, injections and export read any of them, and nothing reads a higher
word, so no port shows the write. A probe in a scratch copy of the top bench showed the beat at that edge:

.. code-block:: text

    DBG 12146.0 core_rst_n falls
    DBG 12150.5 beat taken with pin low, age 4, import rst_n 0

The resets run now checks the ports at the specification's reset latency (``tb/pia_top_tb.sv``, lines 606 to
640) instead of allowing 16 cycles. A beat may be taken up to the fifth ``core_clk`` edge that samples
``core_rst_n`` low. From the next edge on, ``atom_in_ready`` and ``force_out_valid`` must be low and no beat
may be taken, and ``atom_in_ready`` must stay low in the six cycles after the pin rises and until the next
``START``. Atoms are offered throughout: 685 cycles of core reset and 18 cycles after a release in the resets
run, which fails if either count is zero. The hand-made copy of the mutant passes the resets and refused
runs, so survivor 11 stays.

Open point: the specification says that ``atom_in_ready`` is low while the internal core reset is asserted.
The synchronized reset is low in the cycle before the edge at which it takes hold, and ``atom_in_ready`` is
still high in that cycle. The bench follows the reading that the reset takes hold at the fifth edge. Either
the specification says that a beat taken at that edge is lost with the frame, or ``atom_in_ready`` is gated
with the internal reset.


Top survivor 101: tile 11's table word 44
=========================================

``rtl/pia_kernel_table.sv:32``, ``config_write`` held at 1 in word 44's write enable of tile 11. The ring node
captures ``config_address`` and ``config_data`` together, and only for a write that the core side takes and
accepts (``rtl/pia_ring_node.sv``, lines 262 to 272). A ring read never touches them, nor the hold register,
which only a core-domain write loads (lines 162 to 172). While the address is 44, the data is therefore the
word's own value, and a read followed by a frame cannot tell the mutant apart. The one case that does is a core
reset that reaches the tile at the edge at which its core side takes a write. The capture still happens, but
the reset clears ``config_write`` (lines 254 to 259), so the write is not performed, and the request, still
up when the core leaves reset, is refused.

The refused run now ends with that case (``tb/pia_top_tb.sv``, line 1239): a read of address 0x2C from tile
11, which must return 0, then a write to tile 11's word 44 with the core reset timed from byte 5's time on
``ring_in``. The ring's latency comes from the interface specification, and the core edges from the running
clock (line 972). The check expects ``refused`` on tile 11 only and the next n143 frame bit-exact. Word 44 is
``c0`` of segment 22, which four active pairs of tile 11 read in n143. The hand-made mutant fails the run:

.. code-block:: text

    BENCH ERROR at 40923.0 ns: n143 atom 66: force {00000000 fz -1399692 fy 1662591 fx 2605038}, expected {00000000 fz -1416438 fy 1670852 fx 2598945}
    frame 4 (n143 after a core reset in a tile write's handshake): N 143, 143 forces checked, 6 mismatches, compute 1302 cycles

Finding, not covered by a test: in the scratch copy we moved the reset 1 to 5 cycles later (shifts 6 and 7
were not run). Each time the tile performed the write, since word 44 changed and the frame differed, and
``STATUS`` still read ``refused`` on tile 11. The acknowledge is cleared by the core reset before the ring's
synchronizer samples it, and after the reset the core side refuses the request that is still up. The
interface specification (section Reads and writes) says that a refused write is not performed. With a shift
of 8 the write was accepted and not refused. This needs a decision on the RTL or the specification. A test of
it would fail on the RTL as it stands.


Results
=======

.. list-table:: Mutant check, ``--only bench,mutants -j 4``
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Before
     - After
   * - tile
     - 29 of 30 caught, 1 equivalent, survivor 27; bench 380 s, mutants 432 s, 7 min 15 s in all
     - 30 of 30 caught, 1 equivalent, no survivor (27 caught by the window run); bench 540 s, mutants 582 s,
       9 min 45 s in all
   * - top
     - survivors 9, 11 (all) and 101 (control), 18 set aside; bench 64 s, mutants 788 s, 13 min 12 s in all
     - survivors 9 and 11 (all), 101 caught by the refused run, 18 set aside; bench 66 s, mutants 685 s,
       11 min 28 s in all

The check's lines before:

.. code-block:: text

    tile: PASS  mutants      2 of 2 items passed, 432 s
            note: survivor 27 (all): rtl/pia_rf.sv:113: u_stationary_control.w0_enable stuck at 0 in 'w0_enable && (w0_entry == r1_entry)', in the logic of u_rf.w0_to_r1
    top:  PASS  mutants      2 of 2 items passed, 788 s
            note: survivor 9 (all): rtl/pia_tile.sv:87: g_tile[12].u_tile.load_pending_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 11 (all): rtl/pia_import.sv:68: u_export.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_import.write_valid
            note: survivor 101 (control): rtl/pia_kernel_table.sv:32: g_tile[11].u_tile.u_ring_node.config_write stuck at 1 in 'config_write && (config_address == 8'(w))', in the logic of g_tile[11].u_tile.u_kernel_table.g_word[44].u_gate.enable

and after:

.. code-block:: text

    tile: all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
          27,all,caught,test=window,"rtl/pia_rf.sv:113: u_stationary_control.w0_enable stuck at 0 ..."
    top:  all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
          control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
          101,control,caught,test=refused,"rtl/pia_kernel_table.sv:32: g_tile[11].u_tile.u_ring_node.config_write stuck at 1 ..."
          note: survivor 9 (all): rtl/pia_tile.sv:87: g_tile[12].u_tile.load_pending_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
          note: survivor 11 (all): rtl/pia_import.sv:68: u_export.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_import.write_valid

The simulated runs themselves changed little: the tile's twelve runs from 1.63 to 1.67 s, and the top's five
from 32.6 to 35.4 s, which leaves 4.6 s under the 40 s that the bench's runs may take together. The rest of
each check's time is Verilator's build, and the machine carried the layout runs in both measurements (load
average about 12 on 15 cores after them), so the wall times differ by more than the runs do.

Not run: coverage, the gate-level runs, other mutant draws (``--seed``), slots one cycle apart at the tile
(by our reading of the RTL the older pair's update would be lost there, which the interface specification's
wording does not state), and the reset shifts of 6 and 7 cycles in the tile write case.


Top survivor 101 after the ring node's repair
=============================================

The ring node's repair (``repair_reset_ports.rst``) lands every accepted take's write at the next edge, also
when a core reset is asserted there, and the tile's table words keep such a write. The case that caught
mutant 101 above, a reset that clears ``config_write`` after the capture, therefore no longer exists: the
refused run's tile 11 write now lands and is accepted. Every capture of ``config_address`` and
``config_data`` is followed by its write, so while the address is 44 the data is word 44's own value, and a
gate that ignores ``config_write`` rewrites the same word. Only the power-up value of the capture register,
before the first accepted write, differs, and the host writes every word before the first frame. The mutant
survives ``signoff run signoff/pia_top.toml --only lock,design,bench,coverage,mutants`` on the repaired RTL
and is listed in the interface specification's list of what the testbenches do not cover:

.. code-block:: text

    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all): rtl/pia_tile.sv:87: g_tile[12].u_tile.load_pending_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 101 (control): rtl/pia_kernel_table.sv:32: g_tile[11].u_tile.u_kernel_table.config_write stuck at 1 in 'config_write && (config_address == 8'(w))', in the logic of g_tile[11].u_tile.u_kernel_table.g_word[44].u_gate.enable

The draw then reads 29 of 30 caught in all, with survivor 11 proved equivalent, and 19 of 20 in control.
