====================================
firenze-PIA interface specification
====================================

``pia_top`` meets the node router through a 64-bit atom stream, the integration unit through a 128-bit
force stream, and the host through a byte-wide configuration ring. Inside, the top drives each ``pia_tile``
through the chain, load, drain and ring ports. The arithmetic, the schedule and the resets are given in the
specification.


Top ports
=========

.. list-table:: ``pia_top`` ports
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 1.0 GHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - 100 MHz ring clock, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``atom_in_valid``
     - in
     - 1
     - an atom record is offered
   * - ``atom_in_data``
     - in
     - 64
     - ``{reserved[15:0], z, y, x}``, ``x`` in bits 15:0, reserved bits ignored
   * - ``atom_in_ready``
     - out
     - 1
     - high from the second cycle of ``IMPORT`` until the ``N``-th record is taken
   * - ``force_out_valid``
     - out
     - 1
     - high only during ``EXPORT``
   * - ``force_out_data``
     - out
     - 128
     - ``{8'b0, fz, fy, fx}``, 40 bits each, ``fx`` in bits 39:0
   * - ``force_out_ready``
     - in
     - 1
     - the receiver takes the record
   * - ``ring_in_valid``, ``ring_in_start``, ``ring_in_data``
     - in
     - 1, 1, 8
     - configuration ring from the host
   * - ``ring_out_valid``, ``ring_out_start``, ``ring_out_data``
     - out
     - 1, 1, 8
     - configuration ring back to the host
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``, tied low in the RTL until scan insertion

A transfer on ``atom_in`` or ``force_out`` takes place at a rising edge of ``core_clk`` at which valid and
ready are both high. The sender holds valid and data while ready is low. ``force_out_data`` stays stable
while ``force_out_valid`` is high and ``force_out_ready`` low.

Import accepts ``N`` records after ``START``, the first as atom 0. ``atom_in_ready`` stays low after
the ``N``-th transfer. Export sends ``N`` records in index order, the first as atom 0, and
``force_out_valid`` stays low after the ``N``-th transfer.


Tile ports
==========

Each tile port except clocks, resets and scan is registered inside the tile, at the input and at the
output. A value that one tile drives on an output in cycle ``t`` is at the next tile's input in cycle
``t``, except across the spine, where the top adds one register stage between tiles 7 and 8.

.. list-table:: ``pia_tile`` ports
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset, active low, synchronized at the top with the same depth to all tiles
   * - ``ring_clk``
     - in
     - 1
     - 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - synchronous ring reset on ``ring_clk``, active low
   * - ``chain_in_slot``
     - in
     - 1
     - a slot is presented in this cycle (one-cycle strobe)
   * - ``chain_in_valid``
     - in
     - 1
     - the slot holds an atom (low on a padding slot)
   * - ``chain_in_first``
     - in
     - 1
     - first slot of a block
   * - ``chain_in_last``
     - in
     - 1
     - last slot of a block
   * - ``chain_in_index``
     - in
     - 10
     - atom index
   * - ``chain_in_position``
     - in
     - 48
     - ``{z, y, x}``, ``x`` in bits 15:0
   * - ``chain_in_force``
     - in
     - 96
     - upstream partial ``{fz, fy, fx}``, 32 bits each, 17 cycles after the slot
   * - ``chain_out_slot``, ``chain_out_valid``, ``chain_out_first``, ``chain_out_last``,
       ``chain_out_index``, ``chain_out_position``
     - out
     - 1, 1, 1, 1, 10, 48
     - the slot, passed on
   * - ``chain_out_force``
     - out
     - 96
     - the slot's partial after this tile
   * - ``load_valid``
     - in
     - 1
     - a load for this tile is presented in this cycle
   * - ``load_entry``
     - in
     - 4
     - entry number, 0 to ``E - 1``. A larger value writes no entry
   * - ``load_atom_valid``
     - in
     - 1
     - the loaded entry holds an atom
   * - ``load_index``
     - in
     - 10
     - its index
   * - ``load_position``
     - in
     - 48
     - ``{z, y, x}``
   * - ``load_busy``
     - in
     - 1
     - the core is busy with a frame, from ``START`` to the end of export (the top's busy flag after the
       load bus's channel register)
   * - ``drain_in_valid``, ``drain_in_index``, ``drain_in_force``
     - in
     - 1, 10, 96
     - drain records from upstream tiles
   * - ``drain_out_valid``, ``drain_out_index``, ``drain_out_force``
     - out
     - 1, 10, 96
     - drain records to downstream, ``{fz, fy, fx}``
   * - ``ring_in_valid``, ``ring_in_start``, ``ring_in_data``
     - in
     - 1, 1, 8
     - configuration ring, ``ring_clk`` domain
   * - ``ring_out_valid``, ``ring_out_start``, ``ring_out_data``
     - out
     - 1, 1, 8
     - configuration ring to the next node
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     - chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - tied low in the RTL until scan insertion

At the chain head the top drives ``chain_in_force`` with zero and ``drain_in_valid`` low. The tail's
outputs go to the force accumulator.


Tile timing
-----------

Take a slot ``S`` presented at ``chain_in`` in cycle ``c`` (``chain_in_slot`` high). ``E`` is
``STATIONARY_ENTRIES``, 6 as built.

.. list-table:: Timing at the tile ports
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - ``S`` at ``chain_in``
     - ``c``
   * - upstream partial of ``S`` on ``chain_in_force``, taken in this cycle only
     - ``c + 17``
   * - ``S`` at ``chain_out`` (``chain_out_slot`` high for one cycle, same valid, first, last, index and
       position, which hold until the next slot)
     - ``c + E + 2``
   * - partial of ``S`` after this tile on ``chain_out_force``, held until the next slot's partial
     - ``c + E + 19``
   * - if ``S`` is ``last``, drain record of entry ``e`` on ``drain_out`` (only if its tag is valid)
     - ``c + 21 + e``
   * - a record on ``drain_in`` in cycle ``t`` on ``drain_out``
     - ``t + 2``
   * - load of entry ``e`` for the block whose first slot is ``S``
     - any cycle from ``c - E + 2 + e`` to ``c + 1 + e``

Inside the tile, ``S`` is resident from cycle ``c + 2``. The lane reads entry ``e`` (R0) in cycle
``c + 2 + e``, and the force of that pair reaches both accumulators in cycle ``c + 18 + e``. The position
and partial presented in the same cycle as ``S`` belong to different slots, because the partial trails its
slot by 17 cycles. After a core reset, ``chain_out_valid``, ``chain_out_first`` and ``chain_out_last`` are low,
``chain_out_index`` and ``chain_out_position`` carry no meaning until the next slot, and ``chain_out_force``
none until the next partial.

The top keeps these rules:

* Slots follow each other at least ``E`` cycles apart, and exactly ``E`` within a frame. A slot that comes
  sooner replaces the resident one. Pairs of the earlier slot that were already read still reach the
  stationary accumulators, from the add stage when the slots are one cycle apart and through the W0-to-R1
  bypass when they are two cycles apart. Its other pairs
  are not evaluated, and neither it nor its partial reaches ``chain_out``. A replaced ``last`` slot drains
  only the entries whose pairs it read.
* A load earlier than its window overwrites a position that the previous block still reads, and a later
  one is missed. The tile writes W1 one cycle after the load port, and the W1-to-R0 bypass serves a write
  in the cycle of the read. For the first block after reset or after an idle period, the window opens once
  the previous block's reads are over.
* A drain record is the tag's index (the atom whose total it is) and the total after ``S``'s pair.
* An upstream record and the tile's local record do not leave in the same cycle. The schedule rules this
  out, and the RTL asserts it. If both meet, the upstream record is passed on and the local record is lost.
* ``chain_out_force`` of a padding slot carries no meaning, and the top drops it.


Register file
-------------

``pia_rf`` holds ``E`` entries, each a position part ``{valid, index[9:0], x, y, z}`` and an accumulator
part ``{tag_valid, tag_index[9:0], fx, fy, fz}`` (32 bits each).

.. list-table:: Register-file ports
   :header-rows: 1
   :widths: 12 18 70

   * - Port
     - Kind
     - Use
   * - R0
     - read
     - position part, for the lane
   * - R1
     - read
     - accumulator part, for the read-add-write
   * - R2
     - read
     - accumulator part, for the drain
   * - W0
     - write
     - accumulator part with tag, from the lane's write-back
   * - W1
     - write
     - position part, from the load port

.. list-table:: Ports on one entry in one cycle
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Outcome
   * - W1 and R0
     - R0 returns the new position (bypass)
   * - W0 and R1
     - R1 returns the data being written (bypass)
   * - W0 and R2
     - R2 returns the data being written (bypass)
   * - W0 and W1
     - both take effect, because they write disjoint fields
   * - W0 and R0, W1 and R1, W1 and R2
     - no interaction, because the fields are disjoint
   * - R0, R1 and R2 together
     - each reads, with the bypasses above
   * - two writes on one port
     - cannot occur, because a port writes one entry a cycle

A core reset clears the position valid and tag valid of all entries.


Configuration ring
==================

The ring carries bytes on ``ring_*_data`` with ``ring_*_valid`` high, and ``ring_*_start`` marks byte 0 of a
packet. A node reads ``ring_in_start`` and ``ring_in_data`` only while ``ring_in_valid`` is high. Gaps with
valid low may stand between the bytes of a packet. A packet is 6 bytes.

.. list-table:: Packet
   :header-rows: 1
   :widths: 12 18 70

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - hit, set by the node that handled the packet
   * - 0
     - 6
     - 1 for a write, 0 for a read
   * - 0
     - 5
     - broadcast to all tiles
   * - 0
     - 4:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2 to 5
     - 7:0
     - 32-bit data, least significant byte first

The ring runs from ``ring_in`` through the top's node and then tiles 0 to 15 in chain order to ``ring_out``.
Each node passes a byte on after 2 ``ring_clk`` cycles (input and output register). The top holds ``ring_in``
back by 3 more cycles, so that a ring reset ends at the pins when ``ring_rst_n`` rises (specification, section
Resets). A byte takes 37 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. A start byte begins a new
packet. A packet cut short before byte 5 writes no register, and each node passes its bytes on as it would a
full packet's (hit or hop count in byte 0, a read's data bytes replaced). Bytes after byte 5, and bytes before
the first start byte after a ring reset, pass unchanged until the next start.

Addressing
----------

* A tile handles all broadcast packets. The top's node passes a broadcast packet on unhandled.
* Any node handles a packet without the broadcast bit when its hop count is 0 and hit is clear.
* A node that handles a packet sets hit and leaves the hop count. A node that passes a packet unhandled
  decrements the hop count modulo 32 and leaves the other bits.
* The top's node is therefore hop 0 and tile ``k`` is hop ``k + 1``. The hop count of a broadcast packet
  has no effect.
* A packet that no node handles returns to ``ring_out`` as it was sent, except that its hop count is 17
  less, modulo 32. A broadcast packet returns with hit set and its hop count one less, from the top's node.

Reads and writes
----------------

A read replaces bytes 2 to 5 with the handling node's ``STATUS`` in bits 3:0 and zero elsewhere. Only
``STATUS`` can be read, and any other address reads 0. A broadcast read returns tile 15's ``STATUS``,
because each tile replaces the data in turn. A write leaves bytes 1 to 5 unchanged.

A write to ``STATUS`` acts in the ring domain when byte 5 arrives, with no handshake. A write to ``STATUS`` is
never refused. Writing 1 to bit 0 clears ``refused``.

Any other write enters the core domain. The node captures address and data in a hold register and starts a
four-phase handshake. The node raises a request, the core side answers on one of two acknowledge lines
(accept or refuse), the request falls, and then the acknowledge falls. Each line passes a two-flop
synchronizer, and the hold register stays stable while the request is up. A write that the core side
accepts is performed in the core in full, one ``core_clk`` cycle after the core side takes the request. A
write that lands at the edge at which the internal core reset is asserted is performed and accepted only for
a ``TABLE`` word, which has no reset. Any other such write is cleared by the reset, and the request, still up
after the reset, is refused.
Writes to addresses that the node does not decode pass the handshake like others and are then ignored.

A write is refused, not performed, and sets the node's sticky ``refused`` bit when:

* the node's previous handshake is still pending (request or acknowledge up) when byte 5 arrives,
* the core is in reset, as seen through a synchronizer in the ring domain,
* the core side answers with the refuse line, because the core is busy (a frame is running at the top,
  ``load_busy`` is high at a tile), or because the request was already up when the core side left reset.
  The core side accepts only a request that it saw low after its reset.

A refusal that the core side returns sets ``refused`` when the acknowledge arrives. A refusal and a
``STATUS`` clear in one cycle leave ``refused`` set.

With the core running, a handshake completes within 12 ``ring_clk`` cycles of byte 5. The host must leave at
least 16 ``ring_clk`` cycles between byte 5 of one write packet and byte 5 of the next to the same node,
and a broadcast counts as a write to each tile. For packets sent without gaps this is 16 cycles between
their starts. Writes to different nodes may follow each other directly.

Tile registers
--------------

A tile answers at hop ``k + 1`` or to a broadcast.

.. list-table:: Tile registers
   :header-rows: 1
   :widths: 14 14 22 50

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x00 to 0x3F
     - ``TABLE``
     - write
     - address ``2s`` is ``c0`` of segment ``s``, ``2s + 1`` is ``c1`` (32-bit signed)
   * - 0x40
     - ``RC2``
     - write
     - cutoff bound, 32 bits unsigned, reset 0
   * - 0x41
     - ``SEG_SHIFT``
     - write
     - bits 4:0, reset 0
   * - 0x80
     - ``STATUS``
     - read, write 1 to bit 0
     - bit 0 ``refused`` (ring domain, sticky), bit 1 overflow (core domain, sticky, synchronized),
       bit 2 ``load_busy`` (synchronized), bit 3 core in reset (synchronized)

``TABLE`` has no reset. The overflow bit is set by any 32-bit accumulate of the tile that overflows and
cleared by a core reset and by the rising edge of ``load_busy``. The tile registers ``load_busy`` first, so
the clear acts in the cycle after ``load_busy`` rises at the port.

A pair takes ``RC2`` and ``SEG_SHIFT`` as they stand five cycles after its R0 read, and its ``TABLE`` words as
they stand six cycles after it. A write that lands while pairs are in the lane therefore reaches only the
later pairs. Because the write crosses from ``ring_clk``, its landing cycle is known only to within a few
core cycles. In the array this cannot happen, because ``load_busy`` is high for the whole frame and the
tiles refuse such writes. A test of the tile alone must likewise configure it with no slot in the lane.

Top registers
-------------

The top answers at hop 0.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 14 16 22 48

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x42
     - ``ATOM_COUNT``
     - write
     - ``N - 1`` in bits 9:0, reset 0
   * - 0x43
     - ``START``
     - write, any data
     - starts a frame and latches ``N``, refused while busy
   * - 0x80
     - ``STATUS``
     - read, write 1 to bit 0
     - bit 0 ``refused``, bit 1 reads 0, bit 2 busy (synchronized), bit 3 core in reset (synchronized)


Meeting requests
================

The outcomes at a single tile's ports (slots closer than ``E`` cycles, a load in the cycle of its read,
drain records that meet, a configuration write while pairs are in the lane) are given in sections Tile
timing and Tile registers. At the top's ports and registers:

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a partial from the chain tail and a drain total for one force word, in any order or cycle
     - both are added, and the order is free because a 40-bit sum of given records does not depend on it
   * - two records of any kind for one force word in consecutive cycles
     - both are added, and the accumulator forwards the newer sum to the younger record
   * - configuration write (``TABLE``, ``RC2``, ``SEG_SHIFT``, ``ATOM_COUNT``) during a frame
     - refused, ``refused`` set, the frame unchanged
   * - ``START`` while busy
     - refused, ``refused`` set, the running frame unchanged
   * - any core-domain write while the core is in reset
     - refused, ``refused`` set
   * - ``STATUS`` write during a frame or a core reset, or while a handshake is pending
     - performed in the ring domain
   * - ``STATUS`` read while a handshake of that node is pending
     - returns the bits as they stand when byte 2 passes the node. A refusal returned later shows in the
       next read
   * - an overflow in a tile while ``load_busy`` rises
     - an overflow in the cycle after ``load_busy`` rises at the tile's port leaves the bit set. One in the
       cycle of the rise itself is cleared
   * - a second write to one node while its handshake is pending
     - the second is refused and sets ``refused``, and the first completes
   * - a broadcast write and a write to one tile within 16 ``ring_clk`` cycles
     - whichever reaches that tile's byte 5 second is refused there if the first one's handshake is still
       pending, and performed otherwise. Within the host's 16 cycles either can happen
   * - a tile write whose handshake completes as ``START`` is accepted
     - the tile performs it if it saw ``load_busy`` low and refuses it otherwise. A performed write lands
       before the frame's first pair, because import and the first loads take longer than the load bus. The
       host finishes configuration, and reads ``STATUS``, before it writes ``START``.
   * - a core reset during a write's handshake
     - the write is performed in full or not at all, and ``refused`` is set exactly when it is not performed.
       A write that the core side takes lands at the next ``core_clk`` edge. If the internal core reset is
       asserted there, a ``TABLE`` word takes the write and it is accepted, and any other register is
       cleared and the write is refused
   * - a ring reset during a write's handshake
     - the pending request is dropped. If the core side had seen it, the write completes in full. Otherwise
       it does not happen
   * - ``atom_in`` during a core reset
     - ``atom_in_ready`` falls after the fourth ``core_clk`` edge that samples ``core_rst_n`` low, one cycle
       before the internal reset takes hold. A beat can be taken at the fourth edge and none from the fifth on.
       A frame in progress is abandoned, and a new ``START`` is needed
   * - ``force_out`` during a core reset
     - ``force_out_valid`` falls after the same fourth edge, so no record is handed over from the fifth edge
       on. The records not yet taken are lost
   * - ``atom_in_valid`` outside ``IMPORT``
     - not accepted, ``atom_in_ready`` is low
   * - chain, load or drain inputs of a tile during its core reset
     - ignored
   * - ring bytes during a ring reset
     - ``ring_out_valid`` falls after the third ``ring_clk`` edge that samples ``ring_rst_n`` low, when the
       internal ring reset is asserted, so no byte leaves ``ring_out`` from the fourth edge on. A byte can
       still leave at the first three edges, and a packet cut there is lost. Bytes at ``ring_in`` sampled
       while ``ring_rst_n`` is low are dropped, and nothing is handled
   * - a transfer in the first cycle after either reset ends
     - taken as normal. A ring packet whose byte 0 is sampled at the first ``ring_clk`` edge that samples
       ``ring_rst_n`` high is handled.


Not covered by the testbenches
==============================

The tile and top testbenches check the rules above at the ports, with these exceptions, which no run is
built to reach:

* Outcomes that the top does not cause at a tile: an upstream and a local drain record in one cycle, and a
  configuration write while pairs are in the lane. The schedule never brings two pairs on one entry closer
  than ``E`` cycles (specification, section Latencies). The tile bench's window run covers slots one to five
  cycles apart, which reach the add stage's forward and the W0-to-R1 bypass, a ``first`` slot one cycle after
  a ``last`` slot, and loads of entries ``E`` to 15. Every other run fails if its slots make two pairs on one
  entry meet.
* At the top, a table word's gate that writes whenever the node's captured address names the word, without
  ``config_write``. The node captures address and data together, only at a take that it accepts, and each
  such take lands its write at the next edge, also when a core reset is asserted there. Such a gate
  therefore only rewrites the word's own value, and no port shows it.
* At the top, bit 3 of a tile's load entry. The sequencer numbers the entries of a block from 0 to ``E - 1``
  and the load bus passes them unchanged, so no top run sets that bit, and no port of the top shows it.
* At the top, a ``START`` accepted in the two cycles before the internal core reset takes hold. It starts a
  frame that the reset abandons before ``atom_in_ready`` can rise, so no port shows that it was performed.
  The top bench's refused run tells it from a refusal by the outcomes at the offsets around it.
* A tile write whose handshake completes in the cycle in which ``load_busy`` rises, and an overflow within a
  cycle of that rise.
* A refusal and a ``STATUS`` clear in one cycle.
* A broadcast read through the whole array. The tile bench checks broadcast reads at one node.
* Clock ratios other than the nominal 10 to 1. Both benches run ``core_clk`` at 1.0 GHz and ``ring_clk`` at
  100 MHz with a fixed offset between their edges.
* Scan. No bench drives ``scan_en``. The scan shift simulation checks the shift of each chain on the netlists,
  and capture is not simulated.
* At the top, a fault that rewrites a tile's table word of a segment that no case reaches. Such a mutant
  survives the top bench. The tile bench sweeps each segment after configuration and covers it at the tile.
