==========================
firenze-PIA specification
==========================

Design
======

firenze-PIA is the pair-interaction array of the molecular-dynamics accelerator. It takes a frame of up
to 1,024 atoms, evaluates each pair of them once, and returns one force of three 40-bit components per
atom. It runs at 1.0 GHz on ASAP7 and evaluates 16 pair slots per cycle.

The array is built at two levels:

* ``pia_tile`` is hardened once and placed 16 times. It holds ``E`` stationary atoms in a register file
  of flip-flops, one pair lane, the kernel table and a node of the configuration ring.
* ``pia_top`` holds the sequencer, four position banks and four force banks (SRAM macros), the load bus,
  the force accumulator, import, export, a ring node and the 16 tile instances.

The tiles form a systolic chain. A moving atom enters the chain head, stays ``E`` cycles in each tile and
meets one stationary entry per cycle. Its lane forms the force of each pair, adds it to the stationary
accumulator and subtracts it from the moving atom's partial force, which travels on with the position.
Since a new moving atom enters each ``E`` cycles, each of the 16 lanes starts one pair a cycle. The
partials leave at the chain tail and the stationary totals leave over a drain chain, and the top adds both
into 40-bit force words.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 30 20 50

   * - Name
     - Value
     - Meaning
   * - ``STATIONARY_ENTRIES`` (``E``)
     - 6 (6 to 12 allowed)
     - stationary entries per tile, set in ``pia_tile`` and not overridden at instantiation
   * - ``TILES``
     - 16
     - tiles in the chain
   * - ``LANE_DEPTH`` (``D``)
     - 16
     - cycles from a pair's position read to its force at the accumulators
   * - ``MAX_ATOMS``
     - 1,024
     - atoms per frame, with 10-bit indices
   * - ``FORCE_LIMIT``
     - 2,099,202
     - largest force component allowed by the force rule

A block is ``16 * E`` atoms, 96 at ``E = 6``. Because a moving atom advances one hop per ``E`` cycles, the
pair rate stays at 16 per cycle for any ``E``. We set ``E = 6`` from the first synthesis of the tile
(section Sizes and budgets).


Arithmetic
==========

Positions are three 16-bit unsigned coordinates in a periodic box of 2^16 units on each axis. For a
stationary atom ``s`` and a moving atom ``m`` the lane computes the following values. All of them are
exact, and the model (``model/pia_model.py``) computes the same bits.

.. list-table:: Pair arithmetic
   :header-rows: 1
   :widths: 14 16 70

   * - Value
     - Width
     - Definition
   * - ``d`` (per axis)
     - 16 signed
     - ``(p_s - p_m) mod 2^16``, read as two's complement (-32,768 to 32,767)
   * - ``r2``
     - 32 unsigned
     - ``dx*dx + dy*dy + dz*dz``, at most ``3 * 2^30`` and does not wrap
   * - ``active``
     - 1
     - both atoms valid, ``m.index > s.index`` and ``r2 < rc2`` (strict, unsigned)
   * - ``seg``
     - 5
     - ``(r2 >> seg_shift) mod 32``
   * - ``frac``
     - 16 unsigned
     - ``((r2 << 16) >> seg_shift) mod 2^16``, the 16 bits of ``r2`` just below the segment bits,
       zero-padded at the bottom when ``seg_shift < 16``
   * - ``c0``, ``c1``
     - 32 signed each
     - kernel table entry ``seg``
   * - ``f``
     - 33 signed
     - ``c0 + floor(c1 * frac / 2^16)``, with ``c1 * frac`` a 48-bit signed product and an arithmetic shift
   * - ``p``
     - 49 signed
     - ``f * d``
   * - ``F`` (per axis)
     - 32 signed
     - ``round_half_even(p / 2^16) mod 2^32`` when the pair is active, else 0

Rounding takes ``q = floor(p / 2^16)`` and the remainder ``r = p - q * 2^16`` (0 to 65,535). The result
is ``q + 1`` when ``r > 32,768``, ``q`` when ``r < 32,768``, and ``q + (q mod 2)`` when ``r = 32,768``.
``F`` is that result modulo 2^32, read as a signed 32-bit value, and it wraps.

The value ``f`` needs 33 bits because ``c0`` and the interpolated term can each come close to 2^31. It lies
between -2^32 and 2^32 - 1 and is carried to the multipliers without truncation. For example, with
``seg_shift = 4``, ``rc2 = 512``, table entry 31 set to ``c0 = 2^31 - 1`` and ``c1 = 65,536``, and
``d = (22, 4, 0)``, we get ``r2 = 500``, ``seg = 31``, ``frac = 16,384`` and ``f = 2^31 + 16,383``. Then
``Fx = +720,901`` and ``Fy = +131,073``. A 32-bit ``f`` would turn them into -720,891 and -131,071.

For an inactive pair, ``seg`` and ``frac`` are don't-care values and ``F`` is forced to 0.

Accumulation
------------

* The stationary accumulator of the entry adds ``F`` and the moving atom's partial subtracts it. Both are
  32 bits per axis and wrap modulo 2^32.
* A 32-bit add or subtract that overflows as a signed operation sets the tile's sticky overflow bit.
* The top adds each partial and each total, sign-extended to 40 bits, into the atom's force word, modulo
  2^40. A 40-bit sum of given records does not depend on their order.

Configuration rules
-------------------

The host must keep two rules. The model checks both and lists each violation.

* The cutoff rule is ``rc2 <= 32 << seg_shift``. An active pair then has ``r2 >> seg_shift < 32``, and the
  segment index does not alias.
* The force rule is ``|F| <= FORCE_LIMIT`` for each active pair and axis, with
  ``FORCE_LIMIT = floor((2^31 - 1) / 1,023) = 2,099,202``. Because an atom has at most 1,023 partners and
  1,023 * 2,099,202 = 2,147,483,646, no 32-bit sum can overflow. Results are then exact and independent of
  the order and grouping of the additions.

Outside the force rule the hardware wraps. The model reproduces the hardware's grouping, which is fixed by
the schedule:

* The partial of moving atom ``m`` for block ``b`` is the negated sum of ``F`` over the block's
  stationary atoms in chain order (tile 0 entries 0 to ``E - 1``, then tile 1, and so on). Only valid slots
  deliver a partial at the tail.
* The total of stationary atom ``s`` for block ``b`` is the sum of ``F`` over the moving atoms of the block
  in index order. Only valid entries are drained.
* ``force(i)`` is the sum modulo 2^40 of the sign-extended partials of ``i`` from each block that it passed
  through as a moving atom, and of the sign-extended total of ``i`` from the block in which ``i`` is
  stationary.
* Tile ``k``'s overflow bit is set when any 32-bit step in that order overflowed in tile ``k`` during the
  frame. Stationary sums run in moving-index order, and a partial runs through entries 0 to ``E - 1`` of
  tile ``k``, starting from the partial that it brought from upstream.


Frame
=====

A frame runs through five phases. The core is busy from the cycle in which it accepts ``START`` to the
cycle after the last force record leaves.

.. list-table:: Frame phases
   :header-rows: 1
   :widths: 16 56 28

   * - Phase
     - Work
     - Ends
   * - ``IDLE``
     - waits for ``START``, and configuration writes are accepted
     - ``START`` accepted
   * - ``IMPORT``
     - accepts ``N`` atom records in index order, writes each position into position bank ``index mod 4``
       at address ``index div 4`` and a zero force word at the same place in the force banks
     - record ``N - 1`` written
   * - ``COMPUTE``
     - loads and streams the blocks, accumulates partials and totals
     - last slot injected
   * - ``DRAIN_WAIT``
     - waits a fixed number of cycles for the last partial and total to land in the force banks
     - count elapsed
   * - ``EXPORT``
     - reads the force words in index order and sends ``N`` records on ``force_out``
     - record ``N - 1`` sent

``START`` is a ring write to the top's ``START`` register. The core accepts it only in ``IDLE`` and out of
reset, and latches ``N`` from ``ATOM_COUNT`` (which holds ``N - 1``) in the same cycle. ``N`` is 1 to 1,024.
A later write of ``ATOM_COUNT`` does not change the running frame. The interface specification, section
Configuration ring, gives the registers and the refusal rules.

While the core is busy, the top drives ``load_busy`` high to all tiles, and the tiles refuse configuration
writes. Each tile's kernel then stays fixed for the whole frame, and a pair uses the registers of the tile that
holds its stationary atom. The rising edge of ``load_busy`` also
clears the tiles' overflow bits, and each bit covers one frame.


Block schedule
==============

Blocks and slots
----------------

The frame's atoms are cut into ``B = ceil(N / 16E)`` blocks, and block ``b`` holds atoms ``16E * b`` up to
``min(16E * (b + 1), N) - 1``. Blocks are processed in order.

* The block's atoms are loaded into the tiles as stationary atoms. Block-local atom ``j`` goes to tile
  ``j div E``, entry ``j mod E``. Entries beyond the end of the block are loaded with ``atom_valid = 0``.
* The sequencer then injects one chain slot each ``E`` cycles for atoms ``16E * b`` to ``N - 1`` in index
  order. The first slot of the next block follows the last slot of this one after ``E`` cycles, with no gap.
* A block with fewer than 16 slots (``N - 16E * b < 16``) is padded with valid-low slots up to 16 slots.
* ``first`` is set on a block's first slot and ``last`` on its final slot, the final padding slot where the
  block is padded. Padding means that no block has a single slot.

A pair ``(s, m)`` with ``s < m`` is evaluated once, in the block of ``s``, when ``m`` passes. The index rule
masks the lower triangle of the block and the self pairs.

The number of injections is

``inj(N) = sum over b = 0 .. B - 1 of max(N - 16E * b, 16)``

.. list-table:: Blocks and injections at ``E = 6``
   :header-rows: 1
   :widths: 14 14 22 16 34

   * - ``N``
     - Blocks
     - Atoms in the last block
     - ``inj(N)``
     - Cases
   * - 1
     - 1
     - 1
     - 16
     - none
   * - 6
     - 1
     - 6
     - 16
     - ``widef``
   * - 20
     - 1
     - 20
     - 20
     - ``small``
   * - 97
     - 2
     - 1
     - 113
     - ``wrapmove``
   * - 98
     - 2
     - 2
     - 114
     - ``n98``
   * - 99
     - 2
     - 3
     - 115
     - ``n99``, ``wrapstat``
   * - 102
     - 2
     - 6
     - 118
     - ``n102``
   * - 111
     - 2
     - 15
     - 127
     - ``n111``
   * - 129
     - 2
     - 33
     - 162
     - ``n129``
   * - 130
     - 2
     - 34
     - 164
     - ``n130``
   * - 133
     - 2
     - 37
     - 170
     - ``n133``
   * - 143
     - 2
     - 47
     - 190
     - ``n143``
   * - 256
     - 3
     - 64
     - 480
     - ``n256``, ``wrap``
   * - 512
     - 6
     - 32
     - 1,632
     - ``work512``
   * - 1,024
     - 11
     - 64
     - 5,984
     - ``work1024``

Chain and loads
---------------

Let a slot reach tile ``k``'s chain input in cycle ``c_k``. A tile passes a slot on after ``E + 2``
cycles (input register, ``E`` cycles resident, output register). The hop between tiles 7 and 8 crosses the
spine with one more pipeline stage on the position, force and drain chains alike, so
``c_k = c_0 + k * (E + 2)`` for ``k <= 7`` and ``c_0 + k * (E + 2) + 1`` for ``k >= 8``.

The next block is loaded in the wake of the old block's last slot. Entry ``e`` of a tile may be written
after the old block's last read of ``e`` and no later than the new block's first read of ``e``, which gives
a window of ``E`` cycles per entry (interface specification, section Tile timing). The sequencer loads
entry ``e`` of tile ``k`` in cycle ``c_k - 1 + e``, where ``c_k`` is the arrival of the block's first slot.
This lies inside the window for any ``E`` from 6 to 12. At ``E = 6`` the window at the load port runs from
``c_k - 4 + e`` to ``c_k + 1 + e``, so the load comes three cycles after the window opens and two before it
closes. Tile ``k`` takes its loads in ``E`` consecutive cycles and tile ``k + 1`` starts ``E + 2`` cycles
later. The load bus therefore carries at most one load per cycle, and it has the same latency to all tiles.

Position-bank reads rotate over the four banks. Each injection read may use any free cycle of its slot and
waits in a holding register. The loads read consecutive atoms, so they use a bank at most once in four
cycles, and one of the first two cycles of each slot period is free for the injection read. A load and an
injection that need one bank in one cycle then cost no bubble.

Drain chain
-----------

When the ``last`` slot of a block meets entry ``e``, the tile drains that entry. In the cycle of that pair's
write-back, it reads the entry's tag and total (R2) through the W0-to-R2 bypass and, if the tag is valid,
sends ``{index, total}`` into the first register of the drain chain. The tag names the atom whose total the accumulator holds, even after the next block's load
has replaced the entry's position. The drain chain is registered through the tiles in chain order and ends
beside the force banks. A record takes 2 cycles a hop.

Each stationary total is drained once, in the block that made it. Nothing is drained after a reset or at
the start of the next frame, because only a ``last`` slot triggers a drain and a reset clears all tags.

Bursts cannot collide. Let a block's last slot reach tile ``k`` in cycle ``c_k``, and let tile ``k`` send
its records in cycles ``c_k + a`` to ``c_k + a + E - 1``, where ``a = 21`` is the fixed offset of the tile
timing. A burst of tile ``j < k`` reaches tile ``k``'s drain output ``2 (k - j)`` cycles after it leaves
``j``, and ``c_k - c_j = (k - j)(E + 2)``. The spine crossing adds one cycle to both paths and cancels.
Tile ``j``'s burst therefore occupies ``c_k + a - (k - j) E`` to ``c_k + a - (k - j) E + E - 1`` at tile
``k``, a window of ``E`` cycles just ahead of tile ``j + 1``'s. The bursts of one block form a train of
``16E`` cycles with no overlap, with six records a tile and 96 cycles in all at ``E = 6``.

The next block has ``n`` slots, and its last slot reaches each tile ``nE`` cycles later. At tile 15 its train
starts in cycle ``c_15 + nE + a - 15E`` and the old train ends in cycle ``c_15 + a + E - 1``. They stay
apart when ``nE > 16E - 1``, that is ``n >= 16``. A short last block would break this, and it is therefore
padded to 16 slots. At ``E = 6`` the padding acts whenever the last block holds 1 to 15 atoms, such as
``N = 97`` to 111. A tile's records and records from upstream do not leave in one cycle, and the RTL asserts
this.

End of the frame
----------------

After the last slot of the last block, the sequencer waits ``16E + 58`` cycles (154 at ``E = 6``) before
export. We count from the cycle in which the sequencer moves the last slot into its chain register, which
tile 0 sees one cycle later:

* the slot reaches tile 15 in cycle ``15(E + 2) + 2`` (122), the spine stage included,
* its partial leaves tile 15 ``E + 19`` cycles later (147) and the last drain record ``E + 20`` cycles later
  (148),
* a force-bank queue writes a record at most seven cycles after its arrival, so the last write falls in
  cycle ``16E + 59`` (155), and the first export read is issued after it.

The loads of a short last block may run on into this wait.


Latencies
=========

.. list-table:: Tile latencies
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Cycles
     - Bound
   * - lane, position read (R0) to force at the accumulators
     - 16
     - ``LANE_DEPTH``
   * - moving partial accumulate
     - 1
     - one pair a cycle
   * - stationary read (R1), add, write-back (W0)
     - 3
     - inside the revisit period of ``E`` cycles (6 as built)

The moving accumulate is ``acc <= (first F of the atom in this tile ? upstream : acc) - F``. The upstream
partial must arrive in the cycle of the tile's first ``F`` for that atom. Because the accumulator register
itself adds a cycle, the force path between resident registers is one register shorter than the position
path, which the tile timing reflects.

A pair from a ``first`` slot starts each stationary accumulator from zero and writes the tag
``{stationary valid, index}``. Each write-back writes the tag carried down the lane.

For a pair read (R0) in cycle ``t``, R1 reads the accumulator in ``t + 15``, the add takes ``t + 16`` and W0
writes in ``t + 17``. For the pair of a ``last`` slot, R2 reads the tag and total in ``t + 17`` through the
W0-to-R2 bypass. The next pair on the same entry reads it in ``t + E + 15``, which is ``t + 21`` at ``E = 6``,
four cycles after the write-back. A read one cycle after a pair on the same entry takes that pair's sum from
the add stage, and a read two cycles after it meets the W0 write through the W0-to-R1 bypass. Only slots
closer than ``E`` cycles cause either. The top never sends such slots, and the tile bench reaches both with
them.

The register file keeps each entry's position and accumulator part and has three read ports (R0 lane
position, R1 accumulator, R2 drain) and two write ports (W0 write-back with tag, W1 load). W1 bypasses to R0
and W0 bypasses to R1 and R2. The file is built from flip-flops and standard cells by synthesis, and none
of its read, write or bypass paths carries a timing exception. Since the file sits between the lane's first
and last stages, the lane is laid out as a U around it.


Throughput
==========

Each slot meets 16 tiles of ``E`` entries and one slot enters each ``E`` cycles. The array therefore
evaluates 16 pair slots per cycle, masked pairs included.

The workload run measures this at the ports with two frames of different block counts, ``N1 = 512``
(6 blocks) and ``N2 = 1,024`` (11 blocks). Each frame's compute time runs from the cycle of its last accepted
``atom_in`` beat to the cycle of its first ``force_out_valid``, and

``pairs_per_cycle = 16E * (inj(N2) - inj(N1)) / (compute(N2) - compute(N1))``

Import, export, fill and drain cancel in the difference, and any bubble at a block change lowers the figure,
because the two frames have 5 and 10 block changes. The RTL's compute time is ``E * inj(N) + 16E + 66``
cycles: one slot period for each injection, the drain wait of ``16E + 58`` cycles and 8 more cycles between
the last ``atom_in`` beat and the first slot and between the end of the wait and ``force_out_valid``. At
``E = 6`` this gives 9,954 cycles for ``N = 512`` and 36,066 for ``N = 1,024``. The difference is
``6 * 4,352 = 26,112`` cycles, and the figure is ``96 * 4,352 / 26,112 = 16.0``.

The run prints the figure as ``FIGURE pairs_per_cycle`` and the active-pair rate beside it as
``FIGURE active_pairs_per_cycle``. It measured 16.0000 and 3.0091 on the RTL, with the compute times above.
The sequencer also asserts that consecutive injections within a frame are ``E`` cycles apart.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the top's pins. Each is synchronized at the top by two
flip-flops in its clock domain and sent to the tiles through a pipeline of equal depth. The core reset reaches
the top's logic and all tiles 4 ``core_clk`` cycles after the pin (two synchronizer flip-flops and two
pipeline stages), and the ring reset reaches all nodes 3 ``ring_clk`` cycles after it (two and one). All
tiles leave reset in the same cycle. Inside both levels the reset is synchronous, and no scan flip-flop has an
asynchronous reset. Assertion passes through the same synchronizer, and a reset needs its clock running.

The top holds ``ring_in_valid``, ``ring_in_start`` and ``ring_in_data`` back by three ``ring_clk``
flip-flops without reset, the depth of the ring reset's path. A byte that arrives with the first
``ring_clk`` edge at which ``ring_rst_n`` is sampled high therefore meets the top's node in its first cycle
out of reset. At the pins a ring reset ends when ``ring_rst_n`` rises, and a packet sent from that edge on is
taken. The alignment adds three cycles to the ring's latency (interface specification, section
Configuration ring).

A core reset alone clears:

* the sequencer (to ``IDLE``), import, export, the force accumulator and its queues,
* all register-file position valids and tag valids, the lane's valid bits, and the moving and drain valid
  bits,
* ``RC2`` (to 0, so no pair is active), ``SEG_SHIFT`` (0) and ``ATOM_COUNT`` (0, meaning ``N = 1``),
* the overflow bits and the core side of each handshake, except that an acknowledge stays up through the
  reset while its request is up, so that a write performed before the reset is not reported as refused.

The kernel table has no reset and keeps its contents. After power-up the host writes all 64 words before
the first frame. While a core reset is held, the ring keeps running: packets pass, reads work and writes
are refused.

A ring reset alone clears the ring side of all nodes: the byte pipeline (a packet in flight is lost), the
``refused`` bit and a pending request, which is dropped. The hold register has no reset. If the core side
had already seen the request, it completes that write in full. Otherwise the write does not happen. No
write is partial. The core keeps running its frame.

No port accepts a transfer while the logic behind it is in reset:

* ``atom_in_ready`` and ``force_out_valid`` are low while the internal core reset is asserted.
* A tile ignores its chain, load and drain inputs while its internal core reset is asserted.
* A ring node ignores ring bytes while its ring reset is asserted.
* ``ring_out_valid`` is low while the internal ring reset is asserted. The top gates it with its own copy of
  the ring reset, because tile 15's output register clears one edge later.

After either reset ends, a transfer in the first cycle is taken as normal. For the ring this holds at the
pins, as above. After a core reset no frame runs. The first transfer that the top can take is then a ring
packet, and ``atom_in`` waits for the next ``START``.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 20 64

   * - Clock
     - ``func``
     - Runs
   * - ``core_clk``
     - 1.0 GHz
     - the compute flip-flops, the SRAMs, the core side of each handshake
   * - ``ring_clk``
     - 100 MHz
     - ring stages and the ring side of each handshake, asynchronous to ``core_clk``

In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` high. Capture uses the functional timing.

Each crossing goes through ``pia_sync``, a two-flop synchronizer. A ring write enters the core by a
four-phase handshake. The ring side raises a request, and the core side sees it through a synchronizer and
answers with an acknowledge and an ``accepted`` bit, which return through a synchronizer. The data sits in a
hold register that is stable while the request is up. Status bits (overflow, busy, core in reset) cross the
other way through synchronizers.

The constraints name each crossing by its receiving registers, not by the pair of clocks. Paths from the
other clock into a synchronizer's first stage, and from the hold register into the core side's copy, are
bounded to one ``core_clk`` period with clock latency ignored and have no hold check. The copy is loaded only
after the request has passed its synchronizer, and the held data has settled by then. Any other path
between the clocks stays timed as it is. No exception can then hide a crossing that misses a synchronizer.
Each level constrains the crossings inside it. The top constrains those of its ring node, and a tile those
of the tile's node. Flat timing reads the tiles' netlists with the top's constraints, which then add the
tiles' bounds.

Clock distribution
------------------

Each level builds the trees for both of its clocks, against M5's resistance and with ``BUFx12`` buffers.

* In the tile, the clock-gate cells are sinks of the root tree and the flip-flops behind each gate hang on
  a separate tree below that gate. Insertion delay at SS is 205 to 315 ps on ``core_clk``.
* At the top, the builder makes the register trees only, for the top's flip-flops and clock gates. The
  SRAMs' clock pins leave the clock net before the tree is built and join the leaf of the register tree with
  the most flip-flops within 30 um (the nearest leaf within 60 um when none is that close), so that an SRAM
  is clocked with the registers that talk to it.
* The tiles' clock pins get a separate distribution, because a hop between two tiles takes no buffer (a
  plain channel takes no cell) and its hold rests on the skew between the two tiles' clock pins. The
  floorplan keeps a stretch of row 8.6 um long on the middle row of each plain channel beside each tile clock
  pin, and the distribution's leaves stand there, a few microns from their pins. The ``core_clk`` pins of rows
  0 and 1 (and of rows 2 and 3) face each other across their channel, and each facing pair shares a leaf.
  Each ``ring_clk`` pin, near a tile's corner, has a separate leaf unless two stretches merge.
* From the clock port a chain of repeaters runs to a centre buffer in the spine, on the line midway between
  the two clock channels, and from there up and down the spine to a node on each clock channel. Along a
  channel each side is a chain with a repeater on each leaf's stretch, which drives that leaf and the next
  stretch. Cells stand only on the stretches, at crossings, in the margins and in the spine. Each net of
  the distribution is therefore one span of at most a tile pitch (114 um) with its loads at its far end.
  This keeps the slew at each tile clock pin within the 60 ps limit that holds at the top's registers. In
  the fifth pass, a leaf in a crossing, 57 um from its two pins, gave them 67 to 111 ps at SS. The trunk has
  double spacing at the minimum width.
* The leaves further along a chain come later. Each ``core_clk`` leaf more than 20 ps before the latest one
  gets delay buffers beside it, 22 ps each, on the placement's estimate in the clock stage. The ``ring_clk``
  leaves lie up to 200 ps apart, and nine such buffers ahead of one leaf fill its stretch of row. An early
  ``ring_clk`` leaf therefore takes delay cells (``HB4xp67``, about 70 ps each at SS) while one more does not
  pass the latest leaf, then buffers down to 20 ps, each stage measured before the next. The global-route stage
  measures the balance again and changes nothing.
* For each clock, buffers between the port and the register tree bring the register tree's mean insertion at
  SS to the tiles' pins plus the tile's mean register latency on that clock (written beside each view), so
  that paths between the top and the tiles keep their slack. This is matched on the placement's estimate.
* Register-tree nets whose loads lie far apart (the reset pipelines and load-bus registers beside the tiles,
  the ring input registers at the west edge) get a buffer for each group of loads within 30 um, where a load
  sees more than 45 ps on the estimate, so that no register hangs on a long clock wire.


Tile timing views
-----------------

The top is timed with the tile's Liberty views, one for each corner (SS, TT and FF). Each view is written
by ``write_timing_model`` from the routed tile's database and SPEF, in a session that has only that corner's
libraries loaded. The session reads the tile's functional SDC, less its driving cells and output loads, with
clocks propagated. The model writer counts a driving cell into each arc. It also counts an output load
twice, once in the arrival and again on the table's load axis.

The model writer drops the derates and keeps only the latest clock-to-output path. For that reason the
views are completed in the same session, as follows:

* Each setup and hold value at an input carries the tile's 5% derate of its internal data and clock paths. The
  top derates the model's delay arcs but not its checks.
* Each check is a table over the slew at the tile's clock pin (0 to 150 ps) and at the data pin (0 to 800 ps).
* Each output has a second clock arc for its earliest path, so that hold at the top sees the tile's fastest
  clock-to-output. The clock arcs are tables over the clock pin's slew and the output load.
* The clock arcs are written without derates, and the top's 5% derate then applies to them only once.

The insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``) is the earliest
and latest register of the tile at zero clock slew, without derates. The same session writes the mean
latency of the tile's registers of each clock at 45 ps of clock slew beside each view (274.4 ps on ``core_clk``
and 146.2 ps on ``ring_clk`` at SS), and the top's clock tree balances its registers against those figures.

We hold the views to flat timing of the same tile netlist and SPEF within 5 ps at each boundary pin, at SS
and FF. The comparison takes both sides with the same boundary conditions: clock and data slews within the
views' grid, 4 fF on the outputs, and 5% derates.


Skew bounds between the levels
------------------------------

Sign-off times the top against the tiles' views and checks each path between the levels in place. The
project's clock report (``make clock-report``) also holds the mean clock arrival at each tile's registers to
two bounds, derived from the budgets of the paths that cross a tile's edge:

* Neighbours in the chain. A hop runs from a tile's output register to the next tile's input register with
  no cell between them, and the skew between the two tiles comes straight off the hop's hold margin at FF.
  In the tile's FF view the earliest clock-to-output of a chain output is 178.3 ps and the hold requirement
  of the matching chain input 90.2 ps (``chain_out_position[5]``). With the top's early derate on the output
  arc (0.95) and the 8 ps hold uncertainty this leaves 71 ps. Two neighbours share only the distribution's
  trunk. About 200 ps of the clock path of each at FF is not shared, and the 5% derate takes 20 ps of the
  margin there. After that and the views' tolerance against the tile's netlist (3.7 ps), neighbours may
  differ by at most 45 ps on ``core_clk``. The ring's hops leave 117.5 ps (``ring_out_data[0]``, 154.2 ps
  against 20.9 ps). With about 300 ps of unshared clock path on each side, this gives 80 ps on
  ``ring_clk``. Setup sets no bound, because the worst hop still leaves 424 ps at SS.
* Top to tiles. A tile's inputs were closed with a minimum delay of 0 outside, counted from its registers'
  mean clock. The top's fastest launch is a scan flip-flop's clock-to-output, 26.8 ps at FF for ``SDFHx1``
  (25.5 ps with the early derate), so a tile's registers may lie at most 25 ps after the top's registers.
  The report holds the difference to 25 ps either way on both clocks. The derate on the clock paths that
  the two levels do not share takes more than that margin at FF. The paths from the top into the tiles and
  back therefore take hold buffers, which sign-off judges.


Test and clock gating
=====================

The design has full scan. A tile has 8 chains on ``core_clk`` and 1 on ``ring_clk``. The top stitches
chain ``c`` through the 16 tiles in chain order and appends the top's flip-flops of that clock, giving 9
chains at the top's ports (``scan_in[8:0]``, ``scan_out[8:0]``, chain 8 on ``ring_clk``). No chain mixes
the two clocks, and no chain ends on the first stage of a synchronizer.

Clock gates are ``ICGx1`` cells behind the wrapper ``pia_clock_gate``, with the test enable tied to
``scan_en`` so that gated flip-flops shift. Register-file entries, table words and idle lane stages are
gated. Two rules apply:

* A gated flip-flop that takes a synchronous reset (valid bits, tags, control) has the reset in its gate
  enable, or it sits on the ungated clock. Otherwise it would miss the reset.
* Synchronizers and the handshake's request and acknowledge flip-flops sit on ungated clocks. The hold
  register and the core-side copy of a write are loaded under gates that open only for that write.


Floorplan
=========

The array is an L of 16 tiles, a grid of 5 columns by 4 rows less a 2 by 2 notch in the northeast, where
the node router sits. The top's own area is a spine of full height between columns 1 and 2, and the notch
therefore stays 2 by 2 tiles. Where a tool needs a rectangle, the die is the bounding box, and the notch
carries placement and routing blockages on all layers.

::

   row 3   [0,3] [1,3] |S| [2,3]   . notch .
   row 2   [0,2] [1,2] |P| [2,2]   . router.
   row 1   [0,1] [1,1] |I| [2,1] [3,1] [4,1]
   row 0   [0,0] [1,0] |N| [2,0] [3,0] [4,0]
                       |E|

Tiles are named ``[column,row]``. The spine holds the SRAMs in two upright columns along its edges, with
their pins (all on one long edge of the master) facing into the spine. The four force banks stack in the west
column from the south edge, so that each faces an open bay across the rest of the spine, where the
accumulator, export and sequencer stand. The position banks stand at the north end in facing pairs, two
above the force banks and two in the east column. The west column is mirrored (MY) and the east column is
not.

Chain order
-----------

The chain starts at the spine's south end, runs east along row 0 and back west along row 1, climbs column 2,
crosses the spine in row 3 and snakes down the west half two tiles at a time, to end at the spine's south
end next to the force banks. The head's and the tail's buses both meet the spine beside the force banks, and
the injection path from the position banks runs south in the spine to the head.

The master tile has its chain input on the west edge, its chain output on the east edge and the load,
clock and reset pins on the north edge (M5), with ``core_clk`` at the middle. The ring's data pins and the
scan chains follow the chain's edges. A tile in rows 0 and 2 takes its input from the west and is placed
R0, and a tile in rows 1 and 3 takes it from the east and is placed R180. Rows 0 and 1, and rows 2 and 3,
then face one horizontal channel for load, clock and reset.

A tile passes the chain straight through. The chain therefore keeps its direction along a row and turns
back after each vertical hop, which runs on the side of the tile's output. With this order each vertical
hop has a separate channel or margin, and the channel between columns 0 and 1 carries only the four
horizontal hops across it. The first chain order ran the west half as a column pair and put two vertical
hops across the boundary of rows 1 and 2 into that channel, which the top's global route could not fit
(design review, finding 18).

.. list-table:: Chain order and orientation
   :header-rows: 1

   * - Chain position ``k``
     - Tile
     - Orientation
     - Input from
     - Hop to next
   * - 0
     - [2,0]
     - R0
     - spine (chain head)
     - east
   * - 1
     - [3,0]
     - R0
     - west
     - east
   * - 2
     - [4,0]
     - R0
     - west
     - north, in the margin east of column 4
   * - 3
     - [4,1]
     - R180
     - east
     - west
   * - 4
     - [3,1]
     - R180
     - east
     - west, below the notch's inner corner
   * - 5
     - [2,1]
     - R180
     - east
     - north, along the spine's east edge through the bay
   * - 6
     - [2,2]
     - R0
     - west
     - north, in the margin along the notch's west edge
   * - 7
     - [2,3]
     - R180
     - east
     - west, across the spine through its pipeline stage
   * - 8
     - [1,3]
     - R180
     - spine
     - west
   * - 9
     - [0,3]
     - R180
     - east
     - south, in the west margin
   * - 10
     - [0,2]
     - R0
     - west
     - east
   * - 11
     - [1,2]
     - R0
     - west
     - south, along the spine's west edge over the force banks
   * - 12
     - [1,1]
     - R180
     - east
     - west
   * - 13
     - [0,1]
     - R180
     - east
     - south, in the west margin
   * - 14
     - [0,0]
     - R0
     - west
     - east
   * - 15
     - [1,0]
     - R0
     - west
     - spine (chain tail, next to the force banks)

The configuration ring and the scan chains follow the same order.

Channels, margins and pins
--------------------------

* Plain channels between tiles are 10 um. The die has 10 um margins along its west edge, along the east
  edge of column 4 and along the notch's west edge, because the hops [0,3] to [0,2], [0,1] to [0,0],
  [4,0] to [4,1] and [2,2] to [2,3] run there.
* The channel between rows 1 and 2 continues east below the notch and carries the import path.
* Vertical hops run in the vertical channels and margins on M3, M5 and M7.
  Horizontal channels carry the load bus, clock, resets and scan. The drain chain keeps the tiles' drain
  buses out of them.
* Top cells may stand at channel crossings and in the margins, for clock buffers, repeaters and bus
  pipeline registers. The spine's utilization counts the spine alone.

.. list-table:: Top pin sides
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - ``atom_in_*``
     - the notch's two inner edges, within about 20 um of its inner corner, facing the router
   * - ``force_out_*``
     - south edge, at the spine
   * - ``core_clk``, ``core_rst_n``
     - south edge, at the spine
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - west edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west edge

Layers and power
----------------

* Tiles route on M1 to M6 and have their supply pins on M6.
* The top routes signals on M1 to M7 everywhere, which is the layer limit for the top. The first
  floorplan also kept M7 to the area over the macros. That rule is dropped, because a hop climbs onto a
  tile only in the channel beside it, where it needs M6 and M7 together. With M7 blocked outside the
  macros the global-route estimate overflowed by 117,414 (161,358 in an earlier order of the chain). With
  M7 open it routes with no overflow.
* M8 and M9 carry the top's power mesh, fed from bump points on a 50 um grid, and reach the tiles' M6 pins
  through M7. The top's rows have M1 and M2 rails, with M5 stripes every 2.16 um and M6 stripes every
  4.32 um over the whole core, so the rails of the crossings, the margins, the spine and the stretches in
  the channels are all reached through M2 to M5 vias. A macro grid joins the SRAMs' M4 supply bars from M5.
* The static IR-drop limit of 3% is split between the levels because their drops add. The tile has 1.0%
  and the top 2.0% (7 mV and 14 mV of the 0.7 V supply). Each SRAM is counted at 3 mW.
* The tile flow's estimate at placement is 0.64% with M5 straps every 10 rows. Sign-off measures the drop of
  the routed levels, and the README gives the figures of the last runs.


Sizes and budgets
=================

Tile
----

The tile was planned at 28,000 cells with about 5,400 flip-flops. We take 0.3645 um2 for a scan flip-flop
(``SDFHx1``) and 0.092 um2 for the average of the other cells, a mix of two-input gates (0.058 to
0.087 um2), adder cells (0.131 to 0.204 um2) and buffers.

* Flip-flops: 5,400 * 0.3645 = 1,968 um2.
* Other cells: 22,600 * 0.092 = 2,079 um2.
* Cell area: 4,047 um2, or 0.145 um2 a cell on average.
* Core at 56% utilization: 7,227 um2, a square of 85.0 um (315 rows of 0.27 um, 85.05 um).
* Die: the core and a margin of 1.08 um on each side (20 sites and 4 rows) for the pins, 87.2 um square.

The first synthesis of the tile flow (ORFS at SS, with LVT, RVT and SLVT cells) gave these figures for
three values of ``E``:

.. list-table:: First synthesis of the tile
   :header-rows: 1
   :widths: 20 40 40

   * - ``E``
     - Cells
     - Cell area (um2)
   * - 6
     - 39,274
     - 5,330
   * - 8
     - 40,314
     - 5,502
   * - 12
     - 42,521
     - 5,875

An entry adds about 540 cells and 90 um2, mostly in the register file, while the lane and the kernel table
do not depend on ``E``. We set ``E = 6``, the value nearest the estimate, and the tile is still 40% above
the planned 28,000 cells. The lane alone has 24,503 cells. The lane's 16 pipeline stages and the kernel
table's 64 words hold 4,724 of the tile's 6,850 flip-flops, against 5,400 planned for the whole tile.

The register file (``u_rf``) has 3,782 cells and 565 um2 of cell area at ``E = 6``. The worst SS slacks of
its read, write and bypass path groups on the placed tile are in ``runs/pia_tile_place.rst``.

The 56% holds for the tile as placed, with the scan flip-flops in, before the clock tree. The floorplan
therefore sizes the core from the cell area after the scan swap:

* Cell area: 5,330 um2 synthesized, 5,829 um2 with the scan flip-flops.
* Core at 56%: a square of rows, 102.006 um by 102.060 um (378 rows of 0.27 um).
* Die: the core and the margin of 1.08 um on each side, 104.166 um by 104.220 um.

The top's grid below follows this die, so the outline stays fixed for later netlists. The repaired RTL of
d1525ff has 5,868.8 um2 with the scan flip-flops, 56.4% of this core, and the floorplan stops on a netlist
outside 56% +- 1 in it.

Die of the top
--------------

With a tile of width ``sx`` and height ``sy`` and a spine width ``w``:

* Width: 5 tiles, 3 channels of 10 um, the spine, and the 10 um margins on the west and east sides,
  ``5 sx + 50 + w``.
* Height: 4 tiles and 3 channels, ``4 sy + 30``.
* The notch is ``2 sx + 20`` by ``2 sy + 10`` (2 tiles, one channel and the east margin by 2 tiles and one
  channel).

The floorplan script draws each channel one M4 pitch (48 nm) under 10 um, because ``place_macro`` may move
a tile by up to a pitch to put its pins on the tracks. It also adds one row at the south edge and two at
the north edge, for the outer rails and a tile row lifted onto the tracks. With the tile of 104.166 um by
104.220 um and ``w = 47.63 um`` the die is 618.3 um by 447.66 um (276,788 um2, against the goal of
276,800 um2), the notch 228.3 um by 219.0 um, and the L covers 276,788 - 50,004 = 226,784 um2. The fifth
pass's spine of 67.66 um gave a die of 638.3 um by 447.7 um (285,757 um2). The planned tile of 87.2 um and
spine of 55 um gave 541 um by 379 um.

Spine
-----

The spine's width comes from its utilization target, and the locked die goal of 276,800 um2 caps it:

* Area: the top's cells and the SRAMs fill 52% of it,
  ``w = (cell area + SRAM area) / (0.52 * (4 sy + 30))``.
* Goal: the die, ``5 sx + 50 + w`` wide and 447.66 um high, stays within 276,800 um2, so ``w <= 47.63 um``
  on the site grid.

With the cells counted after the scan swap (2,886 um2) the area rule asks for 48.71 um, so the goal sets
47.63 um and the spine's utilization is 53.2% by the rule's count. The goal was derived from the
synthesized cells before the scan swap (2,614 um2, 47.5 um). At the routed fifth pass's 3,503 um2, with the
clock tree and the repair and hold buffers, the rule would ask for 51.4 um.

Between two SRAM columns with their gaps to the tiles, such a spine leaves a centre of 9.87 um (7.7 um of
rows inside the halos), and beside one column a bay of 27.67 um (26.6 um of rows). The force banks and
their logic set the arrangement:

* Each force bank has 3.5 pins a micron along its lowest 76 um (read data from 0 to 36.6 um, write data from
  39.2 to 75.8 um, 120 of 128 bits used each way). The pins are on M4 at a pitch of 0.288 um, so they take
  17% of M4's tracks beside a bank, and the horizontal layers together give 62 tracks a micron (M2 25.9,
  M4 20.8, M6 15.6). The pin escapes do not limit the arrangement.
* The logic at the force banks' pins is about 2,150 um2 once routed, 540 um2 a bank (fifth pass). The
  fifth pass routed that logic clean at a placed density of 39-45% of the rows beside the force banks.
* Two facing force banks would put that logic into the 9.87 um centre, 164% of its rows over the banks'
  170 um. SRAM columns back to back in the middle, with their pins towards 4.9 um strips along the tiles,
  would fill the strips to 129%.

The force banks therefore stack in the west column from the south edge (0.27 to 340.2 um) with their pins to
the east, and no two of them share a stretch of the spine's height. East of them the bay runs up to 362 um,
with about 9,000 um2 of rows beside the force banks. The four position banks, 171 um with their halos, do
not fit above the force banks in one column: two stand above them in the west column and two at the north
end of the east column, where they face each other across the centre. The chain head's pins on tile [2,0],
the import channel and the export pins meet the bay directly. The tail and drain buses and the hop from
[1,2] to [1,1] cross the force banks on M5 to M7, where the SRAMs have no obstruction, and the hop from
[2,1] to [2,2] runs through the bay.

The placer fills the rows at the force banks' pins up to the density it is given, in the bay as in the
former centre. At a density of 0.45 it covers 35-45% of the bay's lower 240 um. The global route before
detailed routing (after the clock stage and the repairs) then uses at most 94% of M3's tracks in the bay
and 97% where the bay narrows between the position pairs, against 91% in the fifth pass's centre of three
channel widths on the same count (the top's spine record). A density of 0.35 spread the logic to 30-36%
but lengthened the register tree by almost 300 ps, and is not used.

The centre was first one channel wide, with the force banks facing each other. Global placement crowded the
force accumulate logic into that 13 um centre and threw cells across the die. With two channel widths the
global route filled M3 there to 93-98% of its tracks, and the detailed router left four fifths of its
markers there (third pass). The fourth and fifth passes routed only with three channel widths
(67.66 um, 285,757 um2), which the die goal does not allow.

* SRAMs: four ``fakeram_256x64`` of 16.72 by 42.00 um and four ``fakeram_256x128`` of 16.72 by
  84.00 um, 8,427 um2 in all (8,424 um2 in the first estimate, which rounded the width).
* Top logic: the estimate of 14,000 cells at the tile's 0.145 um2 average gave 2,023 um2 and a planned
  spine of 55 um. The first synthesis of the top gave 16,234 cells and 2,654 um2. The current RTL, with the
  export queue as a circular buffer and the import's control registered, synthesizes to 18,691 cells and
  2,556 um2, a third above the estimate.
* The floorplan script counts the top's cells after the scan flops replace the plain ones, 2,886 um2 in the
  current netlist.
* The top's placement puts the SRAMs and the top's cells inside the spine at 53.6% of its area
  (``make top-check-floorplan``), against 37.6% in the fifth pass. Before placement the check counts all
  top cells in the spine, as the width rule does (53.1%).
* Top cells that stand in the channel crossings and margins count outside the spine.

The SRAM columns stand against the spine's edges, 2.16 um (two halos of 1.08 um) from the tiles, which leaves
room for the tiles' edge pins to reach the upper layers. One hop needs about 23 um of M7 at 75% use, or
17 um of M5, which offers 348 tracks over a column.

Channels
--------

A 10 um channel offers one track per pitch on each routing layer. A vertical channel or margin has M3
(36 nm pitch, 277 tracks) and M5 (48 nm, 208), 485 tracks, or about 360 after the global router's layer
adjustment of 0.25, and M7 above them. A horizontal channel has M2, M4 and M6 (259, 208 and 156),
623 tracks, or about 470 after the adjustment.

A hop carries about 265 wires: 62 for the chain slot (strobe, valid, first, last, 10-bit index, 48-bit
position), 96 for the moving force and 107 for the drain (valid, index, 96-bit force).

* A single vertical hop fits in its channel or margin with about 95 tracks to spare, and no channel or
  margin carries two vertical hops over one row boundary (checked by ``make top-check-floorplan``).
* M7 above a tile does not relieve a channel. The tile's abstract blocks M1 to M6 over the whole tile, so
  a hop climbs to M7 only inside the channel, and the two hops of the first chain order overflowed there.
* Horizontal channels carry the load bus (a common 63-bit record in each of four groups and one
  ``load_valid`` per tile), clock, resets and scan, well under 100 wires.

Timing
------

Setup is checked at SS, 0.63 V, 100 C. A ``core_clk`` path has 1,000 ps less 30 ps of uncertainty, and
the 5% late derate on data cells and nets leaves about 924 ps of path delay before derate. Hold is checked
with 8 ps of uncertainty at SS and at FF. ``ring_clk`` has 300 ps of setup uncertainty.

Each tile port except clocks, resets and scan is registered on both sides of the tile boundary. A hop
therefore runs from an output register in one tile through the channel to an input register in the next.
We split the hop's period in three:

* 40% inside the upstream tile, for its output register's clock-to-output and the path to its pin,
* 20% for the channel's wire and the clock skew between the two tiles,
* 40% inside the downstream tile, from its pin to the input register, setup included.

The tile's SDC therefore sets input and output delays of 60% of the period (600 ps) on the ``core_clk``
ports, and 0 for hold. The budgets add up to one period, and two tiles that each meet them also meet the hop.

The tile's chain, drain, ring and scan pins are spread along its west and east edges on M4, each output at
the height of its input. A horizontal hop joins two tiles of one orientation and is a straight 10 um wire.
A vertical hop joins an R0 and an R180 tile, whose pins mirror top to bottom, and its wires run from about
12 um to about 216 um, 114 um on average. On M5 (19 ohm/um, 0.17 fF/um) 216 um is 4.1 kohm and 37 fF,
about 75 ps of wire, and well under the 200 ps share with its driver or one repeater. Hold at the ports
is closed in the tile with no credit for the upstream clock-to-output, and flat timing checks each hop at
SS and FF with the real skew. Ring ports have 50% of the 10 ns ``ring_clk`` period outside the tile, and
scan ports 50% of 10 ns in ``shift``.

The top's ports have these budgets outside the block:

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside
     - Inside, before derate
   * - ``atom_in_*``
     - 350 ps
     - 620 ps into the import's input register (``atom_in_data``) or, for ``atom_in_valid``, through a few
       gates into the capture gate's enable and the import's control flip-flops. ``atom_in_ready`` comes
       straight from a flip-flop.
   * - ``force_out_*``
     - 500 ps
     - 470 ps from the four entries of the export queue, a circular buffer at the spine's south end, through
       one AND-OR level under a registered read select (``force_out_data``), or from the
       ``force_out_valid`` flip-flop. ``force_out_ready`` reaches only the read select, the count and
       ``force_out_valid``.
   * - ``ring_*``
     - 5 ns
     - 4.7 ns from the west edge into the three flip-flops that hold the ring input back, or from tile 15's
       ring output register to the west edge
   * - scan, in ``func``
     - none (core chains), 5 ns (ring chain)
     - The core chains are bounded to 1 ns from the pin to the chain heads in tile 0, and from the last top
       flip-flop of each chain to the pin, with clock latency ignored and no hold. The ring chain is timed as
       in ``shift``.
   * - scan, in ``shift``
     - 5 ns
     - 4.7 ns (ring chain) to 4.97 ns (core chains)

The scan chains carry no functional data. Their ports have no budget in ``func``, and their limit is that
of ``shift``, 100 MHz with 5 ns outside the block. In ``func`` the core chains' ports are
quasi-static, since ``scan_en`` is low and a scan flip-flop then takes its functional input. Timing them
against the 1 GHz clock would put a shift path on the functional critical list, so they are bounded like an
asynchronous input instead. The bound counts from the clock edge at the pin, because clock latency is
ignored at the capturing register. The ring chain runs on ``ring_clk``, which keeps 100 MHz in both modes,
and keeps its 5 ns in ``func`` too.

Targets
-------

.. list-table:: Targets of the specification
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - core clock
     - 1.0 GHz at SS 0.63 V 100 C, 5% OCV, setup uncertainty 30 ps, hold 8 ps at SS and FF
   * - ring clock
     - 100 MHz, asynchronous, setup uncertainty 300 ps
   * - utilization
     - tile 56%, top's own area 52%
   * - channels
     - plain channels at most 10 um
   * - SLVT cells
     - at most 35% at each level
   * - static IR drop
     - 1.0% tile, 2.0% top (3% in all)
   * - throughput
     - ``pairs_per_cycle`` at least 16, forces bit-exact against the model
