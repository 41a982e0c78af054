=========================
firenze-PIA design review
=========================

The architecture plan was reviewed before design work against the requirements alone, with the plan and the
requirements as its only input. Concrete cases were worked through the plan, and only faults that a case could
show were kept. A second review of the same kind covered the interfaces and the schedule as first specified.
Each finding below is fixed in the specification and names the run that covers it. The reviews worked their
cases on the plan's figures, with ``E = 8`` and tiles of about 85 um. Where a case depends on ``E``, the table
gives it at the built ``E = 6``, where blocks hold 96 atoms. Finding 11 keeps the plan's distance, which the
built tile of 104 um only lengthens.

Architecture review
===================

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At ``N = 256`` entry 0 of tile 0 takes atom 96 before atom 0's last write-back lands, so the drain
       files atom 0's total under index 96.
     - serious
     - Each accumulator carries a tag ``{valid, index}`` written by W0 from bits carried down the lane.
       The drain reads tag and total (R2) in the cycle of the write-back of the ``last`` slot's pair,
       through the W0-to-R2 bypass.
     - tile bench ``blocks``, top bench ``frames`` (``n256``) and ``workload``
   * - 2
     - Two frames of ``N = 256``: the old end-of-frame drain and the next frame's first boundary both drain
       the last block, atoms 192 to 255, and a mid-frame core reset leaves the same state.
     - serious
     - Only the ``last`` slot of the block that made a total drains it, and reset clears every tag.
     - tile bench ``blocks`` (a second frame on the same entries), top bench ``frames`` (``n99`` twice back
       to back) and ``resets`` (a full frame after each core reset)
   * - 3
     - At ``N = 98`` the 2-atom last block starts draining tile 0 while tiles 1 and 2 still drain the
       previous block into the common OR tree.
     - serious
     - A registered drain chain through the tiles, and a short last block padded to 16 slots.
     - top bench ``frames`` (``n98``, ``n99``, ``n102``, ``n111``, last blocks of 2, 3, 6 and 15 atoms),
       tile bench ``blocks`` with upstream bursts, RTL assertion on the drain chain
   * - 4
     - A core reset in block 3 leaves register-file valid bits behind closed clock gates at their old (or X)
       value, and the next frame drains stale totals.
     - serious
     - Every gated flop that takes reset has the reset in its gate enable or sits on the ungated clock.
     - tile bench ``core_reset`` (entries left unloaded after a reset must not drain), top bench ``resets``
       (core resets in import, early in block 1 of ``n143`` while block 0 drains, and in export, each
       followed by a full frame)
   * - 5
     - Two table writes to tile 5 during a 2 us core reset leave one pending and the other lost or mixed
       into it, with no back-pressure on the ring.
     - serious
     - A node refuses writes while the core is in reset or its last handshake is pending, and sets a sticky
       ``refused`` bit. A ring reset drops a pending write without a partial write.
     - top bench ``refused`` (writes during a core reset, two writes to tile 5 while its first handshake is
       pending) and ``resets`` (a ring reset while a refused write crosses the tiles, a ring reset that drops
       a pending write), tile bench ``ring``, ``core_reset`` and ``ring_reset``
   * - 6
     - No tile orientation lets one master face every hop, and hops [0,0]-[0,1], [0,2]-[0,3] and
       [4,1]-[4,0] fall on the die's outer edge, where there was no channel.
     - serious
     - Chain and drain pins on the west and east edges, the MX and MY table, and 10 um margins on the west
       edge, east of column 4 and along the notch's west edge.
     - top global route with no overflow on hop nets, flat timing of every hop at SS and FF
   * - 7
     - Separate 106-bit drain buses from six tiles need about 705 wires in the channel between rows 0 and
       1, 151% of its tracks.
     - serious
     - The drain chain of finding 3, so horizontal channels carry only the load bus, clock, resets and scan.
     - top global route overflow, congestion map
   * - 8
     - Frames of 512 and 1,024 atoms timed from frame to frame include 1,024 cycles of import and export,
       so a design with no bubble reports 15.4.
     - moderate
     - Compute time runs from the last accepted ``atom_in`` beat to the first ``force_out_valid``, and the
       figure counts masked pair slots too.
     - top bench ``workload``, ``FIGURE pairs_per_cycle`` (16.0000 on the RTL)
   * - 9
     - A table write during the blocks reaches the 16 tiles at different times, and lowering ``N`` during
       import leaves import waiting forever.
     - moderate
     - ``N`` is latched at ``START`` and configuration writes are refused while the core is busy.
     - top bench ``refused`` (an ``RC2`` broadcast late in import, ``ATOM_COUNT``, ``START`` and a table
       word in mid-frame, the frame unchanged), tile bench ``ring``
   * - 10
     - Four forces of -2^30 on one moving atom wrap its 32-bit partial to 0 at 8 entries but not at 6, so
       results depend on grouping.
     - moderate
     - The force rule ``|F| <= 2,099,202``, a sticky overflow bit per tile, and a model that reproduces the
       hardware's grouping and wrap.
     - model self-test, tile bench ``overflow``, top bench ``frames`` (``wrap`` sets the bits of tiles 4, 5
       and 9, ``wrapmove`` and ``wrapstat`` those of all 16 tiles through moving partials alone and through
       stationary totals alone, read through ``STATUS``)
   * - 11
     - The clock pin of [4,0] lies about 232 um of channel from the spine, and unbuffered M6 gives about
       100 ps of slew against the 60 ps limit.
     - moderate
     - Top cells may stand at channel crossings and in the margins for clock buffers, repeaters and bus
       registers.
     - top sign-off clock slew, clock tree report
   * - 12
     - With the injection read at a fixed phase of its slot, the load of tile 1 entry 0 (atom ``base + 6``)
       and the read of atom ``base + 2`` need bank 2 in one cycle at a block change. Every fixed load offset
       gives 1 to 6 such conflicts per block change.
     - moderate
     - The injection read may use any free cycle of its slot and waits in a holding register.
     - top bench ``workload`` at 16.0, sequencer assertions on injection spacing and on a missed read
   * - 13
     - The partial register adds a cycle, so a partial arrives one cycle after the next tile's first pair of
       that atom and that pair starts from the previous atom's partial.
     - minor
     - The force path between resident registers is one register shorter than the position path.
     - tile bench ``blocks`` and ``random``, ``chain_out_force`` checked for each slot

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The top refuses writes during a frame, but a tile's node writes its own table with no knowledge of the
       frame, so a table write to one tile in mid-frame changes the kernel for some pairs.
     - serious
     - The tile's ``load_busy`` input, high from ``START`` to the end of export. The tile refuses
       configuration writes while it is high.
     - tile bench ``ring``, top bench ``refused``
   * - 15
     - Nothing states what starts a frame or when ``N`` is taken, so the host and the bench cannot start one
       and import may wait on a count that changes.
     - serious
     - The top register ``START`` starts a frame from ``IDLE`` and latches ``N``. It is refused while busy
       or in reset.
     - top bench ``frames`` (``atom_in`` held valid before the first ``START`` and beyond each frame's last
       atom, each new ``ATOM_COUNT`` used by the next ``START``) and ``refused`` (``START`` in mid-frame)
   * - 16
     - Frames of 1,000 and 1,024 atoms both have 11 blocks, so a bubble at each block change appears in
       both compute times and cancels in the difference.
     - moderate
     - The workload uses frames of 512 and 1,024 atoms (6 and 11 blocks), and the sequencer asserts that
       injections are ``E`` cycles apart.
     - top bench ``workload``
   * - 17
     - With ``c0 = 2^31 - 1``, ``c1 = 65,536`` and ``frac = 16,384``, ``f = 2^31 + 16,383``. Cut to 32 bits
       it gives ``Fx = -720,891`` instead of +720,901 at ``dx = 22``.
     - serious
     - ``f`` is a 33-bit signed value, carried to the multipliers without truncation.
     - tile bench ``widef``, top bench ``widef``, model self-test

Found in the layout
===================

Finding 18 changed the chain order, and the change was reviewed in the same way before it was built. That
review worked the vertical hops, the horizontal channels, the head and tail paths at 1 ns, the notch corner,
the ring and scan routes, the hop lengths between R0 and R180 tiles, and the top's RTL for assumptions about
tile positions. Its two findings are rows 19 and 20.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The channel between tile columns 0 and 1 carries two whole vertical hops, tile 0 to 1 and tile 4 to 5,
       about 570 wires, where a 9.95 um channel holds about 480 tracks on M3, M5 and M7. The top's global
       route overflows by 84,590 (72,621 on M5), all of it at that channel and the tile edges beside it.
     - serious
     - New chain order: east along row 0, west along row 1, up column 2, across the spine in row 3 and down
       the west half two tiles at a time, with rows 0 and 2 placed R0 and rows 1 and 3 R180. Every vertical
       hop then has a channel or margin of its own, and the channel between columns 0 and 1 carries only
       horizontal hops. The chain head moves to the spine's south end, so the injection path from the
       position banks runs about 215 um in two register stages. The load and reset groups follow the new
       positions. The tile's edge pins as M6 stripes of 4 and 8 um were tried first and moved the overflow to
       M7 (251,048 and 251,109).
     - ``make top-check-floorplan`` (no two vertical hops share a row of one channel or margin) and the top's
       global route with no overflow
   * - 19
     - The floorplan check keyed a vertical hop by the column boundary it runs on, so the hops [2,1] to [2,2]
       and [1,2] to [1,1] both fell on the spine's boundary over rows 1 and 2 and failed the check, though
       they run over different SRAM columns, 37 um apart. The key also missed two hops over rows 0 to 1 and
       1 to 2 of one channel, whose wires share row 1.
     - minor
     - The check keys each hop by its channel and by every row it runs along, with the spine's two sides
       apart.
     - ``make top-check-floorplan`` on the placed top, and once on the plan's first order, where it fails
   * - 20
     - The load bus and the reset pipeline grouped the tiles by channel for the plan's first order
       (``TILE_GROUP`` of ``pia_load_bus`` and ``pia_reset_sync``). With the new order one group register
       drove tiles in both east channels, 229 um apart, and two channels carried two records each.
     - minor
     - ``TILE_GROUP`` follows the new positions: tiles 0 to 5 east rows 0 to 1, tiles 6 and 7 east rows 2
       to 3, tiles 8 to 11 west rows 2 to 3, tiles 12 to 15 west rows 0 to 1.
     - top bench (every run loads all 16 tiles) and the top's placement

Spine and clock distribution review
===================================

The outline goal led to a new spine (the force banks in one column facing a logic bay), and the closure of the
clock classes to a new distribution to the tiles' clock pins (leaves on stretches of row in the plain
channels, one span of at most a tile pitch per net). The changed part of the plan was reviewed in the same way
before the closure pass was routed, against the requirements and the changed text alone, with figures from
the kit's Liberty and LEF files. The review checked the die arithmetic, the SRAM sizes and stack, the chain
order against R0 and R180, the hop arithmetic and the paths from the banks to the export and the chain head,
and found them sound. It did not check the tile's pin positions, the M7 strap pitch or any run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 29 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - With the top's registers matched to the tiles' insertion (670 to 880 ps at SS), an export register's
       data reaches ``force_out`` 300 to 500 ps after the 470 ps that a 500 ps output delay leaves from the
       port edge.
     - serious as stated, not a fault of the design
     - The port budgets count from the mean clock arrival at the top's registers, not from the port edge
       (``at_mean_arrival`` in the constraints, section Timing of the specification), so the tree's
       insertion does not consume them. What remains is the skew of the port registers against that mean,
       which sign-off holds to 50 ps.
     - sign-off's port budgets and port register skew on the closure pass
   * - 22
     - The levels are matched at SS. About 130 ps of the tiles' clock path is wire, which does not shrink at
       FF, while the buffers that delay the register tree do, so at FF the tiles' registers land 35 to 40 ps
       after the top's, and the derate on the paths that the levels do not share adds about 38 ps.
     - moderate
     - The paths between the levels take hold buffers, which sign-off judges. The clock report holds the
       levels within 25 ps at both SS and FF. Taking the register tree's root from the distribution's trunk,
       so that the wire becomes common, was not done.
     - ``make clock-report`` at FF and sign-off's hold at FF on the closure pass
   * - 23
     - An SRAM clock pin (25 fF) joined to a register leaf takes that leaf's slew to 60 to 66 ps and comes 16
       to 35 ps after its registers, and every SRAM input then needs 48 to 68 ps of hold delay at FF.
     - moderate
     - Each SRAM clock pin has a buffer of its own beside it, fed like the leaf it joins. Scheduling the
       SRAMs about 40 ps early was not done.
     - sign-off's clock slew and hold at FF on the closure pass
   * - 24
     - The global route of the new spine fills M3 to 94% in the bay and 97% between the position banks, inside
       the range (93 to 98%) where the third pass did not route.
     - serious
     - The arrangement is taken through the detailed route in the closure pass before it is kept.
     - the closure pass's detailed route (``runs/pia_top_route.rst``)
   * - 25
     - The spine holds its cells and SRAMs at 53.2% (53.6% placed) against the 52% of the requirements. At 52%
       the spine would be 48.71 um wide and the die 277,271 um2, over the locked outline goal of 276,800 um2,
       which was derived from the cell area before the scan flip-flops replaced the plain ones.
     - moderate
     - The outline goal sets the width. The conflict between the two figures is listed in
       ``signoff/pending``.
     - ``make top-check-floorplan``
   * - 26
     - The plan names no supply for the stretches of row in the channels or for the SRAMs' M4 pins, whose
       rails and pins the M7 to M9 grid does not reach.
     - moderate
     - The top's grid has M5 stripes every 2.16 um over the whole core and M2 to M5 vias, which reach every
       stretch's rails, and a macro grid joins the SRAMs' M4 pins from M5. The plan text now names them.
     - the finish stage's supply check, sign-off's grid and IR checks on the closure pass
   * - 27
     - Two chain neighbours share only the distribution's trunk, so the derate on about 200 ps of each one's
       own clock path at FF takes about 20 ps of the 71 ps hop margin, and the bound of 65 ps was too loose.
       Also minor: the SRAMs' pins take 17% of M4 at a bank, not 6% over three layers; a 10 um channel has
       259 M2 tracks, not 277; a 114 um span may reach 62 ps of slew at its far end on M5 at SS; the kit has
       no ``OVERLAP`` layer for an L-shaped abstract.
     - minor
     - The neighbour bound is 45 ps on ``core_clk`` and 80 ps on ``ring_clk``. The spans end at buffer
       inputs, and the 60 ps holds at the registers' and tiles' clock pins. The abstract's obstructions are
       cut to the L, and the integration notes ask the chip to let the router overlap the bounding box.
     - ``make clock-report``, sign-off's clock slew, the notch check of the abstract

Open coverage
=============

The runs of the back end that cover findings 6, 7 and 11 need the routed top; the fifth pass's
(``runs/pia_top_route.rst``, route 8a35ada, ECO a58f8ec) were run:

- Finding 6: the top's global route ends with no overflow, and the detailed route with no violation. Flat
  timing of every hop (``make flat-timing``, both netlists with their SPEF): setup +41.1 ps or more at SS and
  hold +27.6 ps or more at FF. Covered.
- Finding 7: the global route has no overflow in the horizontal channels (third to fifth passes, congestion map
  ``runs/pia_top_congestion.png``). Covered.
- Finding 11: the tiles' clock pins are fed from leaves in the crossings and margins, about 57 um from each
  pin. Their slew, read by the flow's timer on the extracted top at SS, is 67.0 to 110.6 ps, over the 60 ps that
  sign-off holds the registers' clock pins to at TT; sign-off's clock slew check covers the top's 4,020
  registers (207.7 ps at the worst, 54 over) and not the tiles' pins. Not covered: open.

Findings 21 to 27 on release 1.0
--------------------------------

The closure pass was taken to GDS and through a whole sign-off run as release 1.0 (build of 71612ec,
``runs/pia_top_route.rst``, section Closure pass). What the covering runs gave:

- Finding 21: sign-off's port budgets pass in both modes, and the port registers' spread against their mean is
  60.5 ps at SS and 53.7 ps at TT (49.8 ps at FF) against 50 ps. Covered, and open in ``signoff/pending``.
- Finding 22: the clock report holds ``core_clk`` between the levels within 24.1 ps at SS and 21.4 ps at FF
  against 25 ps, and flat timing holds every path between the levels at FF (+5.2 ps tile to top, +12.0 ps top
  to tile). Covered. ``ring_clk`` is not balanced between the levels (140.9 ps at SS), which flat timing
  tolerates but the bound does not: open.
- Finding 23: the SRAM clock pins come 13.1 ps before the top's registers on average at SS (clock report).
  The hold misses at FF are all nine on ``u_sequencer.chain_position`` (flat timing at FF), none at an SRAM
  input. Sign-off's clock slew check reads the 4,020 register clock pins, whose worst is in the tiles' reset
  pipeline, and not the SRAM clock pins, whose slew was not read. Covered for hold, not for slew.
- Finding 24: the detailed route of the new spine ran to its end in 1 h 25 min. Its one remaining violation is
  an M6 short at tile 2's east edge, outside the spine, and the spine itself routed clean. Covered.
- Finding 25: the spine holds 56.1% of its area on the routed top (53.2% at the floorplan) at the outline
  goal's width. Covered, and the conflict stays open in ``signoff/pending``.
- Finding 26: sign-off's grid check passes and the static drop is 1.27% on ``VDD`` and 1.50% on ``VSS`` against
  2.0%. Covered.
- Finding 27: the clock report holds ``core_clk`` chain neighbours within 14.3 ps at SS against 45 ps, and
  ``ring_clk`` neighbours reach 91.0 ps at SS against 80 ps (open). The notch check of the cut abstract passes
  (``make top-check-abstract``). Covered for ``core_clk`` and the abstract.

After release 1.0 (``runs/pia_top_route.rst``, sections After release 1.0 and Sign-off of the rerouted top):
the reroute stage routed finding 24's short clean, and sign-off's routing check passes on the rerouted top.
For findings 22 and 27, a clock stage that balances ``ring_clk`` brings the tiles' ``ring_clk`` pins within
23.1 ps of each other at global route (218.3 ps in release 1.0), with an insertion difference of 25.8 ps between
the levels there; no top with it has been routed, so both stay open for ``ring_clk``.

Second closure pass completed (built at 98a8bb6, ``runs/pia_top_route.rst``, section Second closure pass
completed): the top's whole sign-off run passes. What it gives the findings above:

- Finding 11: sign-off's register clock slew check passes (40.1 ps at worst at TT, none of 4,020 pins over
  60 ps); on the second pass before its ECO eight pins were over, up to 99.7 ps, on channel registers that the
  leaves reached across 50 to 96 um, and the ECO's clock buffers now drive them. The tiles' clock pins are not judged by that check; the clock report below reads the levels'
  balance. Covered for the registers.
- Finding 21: the port registers stand within 29.9 ps of their mean at SS, 34.6 ps at TT and 36.0 ps at FF,
  after the port register skew stage sized the import's and the export's clock gates. Covered.
- Finding 23: hold passes at every corner (+4.4 ps at FF), the SRAM inputs included. Covered for hold.
- Finding 24: the route stage's two markers at tiles' edges were traced to tracks beside the tiles that hold a
  wire but not a via; the reroute stage with strips over those tracks and every later router run ended clean,
  and sign-off's routing and DRC checks pass. Covered.
- Finding 25: the spine holds 56.1% of its area on this top at the outline goal's width; the conflict with the
  52% target stays open in ``signoff/pending``.
- Finding 26: static drop 1.32% on ``VDD`` and 1.55% on ``VSS`` against 2.0%. Covered.

Third closure pass (52% outline, ``runs/pia_top_pass3.rst``): the locked die goal now allows the spine that the
52% rule asks for.

- Finding 25: the floorplan check reads 51.9% for the spine on the scan netlist (48.71 um, die 277,272 um2
  against 277,400 um2), with every channel at most 10 um and each force bank facing an open bay. Covered.
- Finding 24: the first ECO round's full route (a542191) ended with no marker after 38 passes; the second
  round's (0cbf258) ended at 2 markers, a VIA67 on the M7 track 0.16 um inside tile 15's east edge whose M6
  landing lies in the tile's obstruction, as the first round's first run had left at tile 11. The second round
  now blocks the M7 tracks within 0.3 um inside the tiles' side edges while it routes; not yet run. Open.
- Finding 21: on a trial of the second round's full-route database taken through finish by hand (not a result
  of ``make``), sign-off reads the import's ``write_position`` registers up to 65.0 ps from the mean arrival of
  all ``core_clk`` registers at SS, the other 491 port registers within 22 ps; the ECO now measures against that
  mean in its second round. Open.
