==========================================
Interface specification against the RTL
==========================================

We read the interface specification line by line against the RTL and checked every port, width,
encoding, register address and bit, latency, handshake rule, reset behaviour, refusal rule and outcome that
it states. Where the document disagreed with the RTL we corrected the document. The RTL, benches, flow,
constraints and sign-off files are unchanged. Three small Icarus simulations of the tile settled the points
that reading alone did not.


Simulations
===========

The simulations used ``pia_tile`` and its units as they stand, with a behavioural latch model of the
clock gate, in a scratch bench outside the repository. ``core_clk`` ran at 1.0 GHz and ``ring_clk`` at
100 MHz. The kernel was ``c0 = 2^16`` and ``c1 = 0`` in every segment, so each force equals the difference.
Entries 0 to 5 held atoms 0 to 5 at ``x = 100 (e + 1)``, and slot A (index 100, ``x = 1000``, ``first``)
was followed by slot B (index 101, ``x = 2000``, ``last``). Entry 0 must drain -2,800 when both pairs
land.

.. code-block:: text

    -- slots 1 cycles apart
    DRAIN cycle 12496 index 0 fx -1800
    DRAIN cycle 12497 index 1 fx -1600
    -- slots 2 cycles apart
    DRAIN cycle 12497 index 0 fx -2800
    DRAIN cycle 12498 index 1 fx -2600

With slots one cycle apart, A's pair on entry 0 is lost. With two cycles it lands through the W0-to-R1
bypass.

Two writes to ``RC2`` with their byte 5 six to twelve ``ring_clk`` cycles apart, at three phases between
the clocks, were both performed and nothing was refused. The handshake's pending state ended five cycles
after byte 5:

.. code-block:: text

    t=405.01 lbw=1 req=0 acc_s=0 ref_s=0 pending=0 refused=0
    t=455.01 lbw=0 req=0 acc_s=1 ref_s=0 pending=1 refused=0
    t=465.01 lbw=1 req=0 acc_s=0 ref_s=0 pending=0 refused=0

A write of ``TABLE`` word 44 was followed by a core reset at the tile, with the reset taking hold 1 to 13
edges after the edge that performed the write, at six phases of ``ring_clk``. At every phase the word
changed. ``STATUS`` read ``refused`` for holds at edges 1 to 6 at phases 0.0, 0.3, 4.7, 7.3 and 9.6 ns, and at
edges 1 to 5 at 2.5 ns. Later holds were reported accepted.

.. code-block:: text

    phase 0.0 shift 5 status 0001 word44 deadbeef
    phase 0.0 shift 6 status 0000 word44 deadbeef
    phase 2.5 shift 4 status 0001 word44 deadbeef
    phase 2.5 shift 5 status 0000 word44 deadbeef

``shift`` counts edges after the performing edge, less one.


Interface specification re-read against the RTL
================================================

Read, at ``a0eae2f`` (``rtl/`` last changed at ``e295d2e``, the interface specification at ``91c6296``,
the specification at ``fe1967c``, all unchanged at ``d160066``):

* ``doc/interface.rst`` in full,
* ``rtl/pia_top.sv``, ``pia_pkg.sv``, ``pia_reset_sync.sv``, ``pia_sequencer.sv``, ``pia_import.sv``,
  ``pia_position_banks.sv``, ``pia_load_bus.sv``, ``pia_spine_stage.sv``, ``pia_force_accumulate.sv``,
  ``pia_force_banks.sv``, ``pia_export.sv``, ``pia_sram_256x64.sv``, ``pia_sram_256x128.sv``,
  ``pia_clock_gate.sv``, ``pia_sync.sv``,
* ``rtl/pia_tile.sv``, ``pia_moving.sv``, ``pia_stationary_control.sv``, ``pia_rf.sv``, ``pia_lane.sv``,
  ``pia_kernel_table.sv``, ``pia_ring_node.sv``,
* ``doc/spec.rst`` sections Frame, Block schedule, Latencies, Throughput and Resets,
* ``runs/mutant_survivors.rst``.

Corrections to the interface specification:

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Section
     - Old claim
     - RTL fact
   * - Top ports, ``atom_in_ready``
     - high during ``IMPORT``
     - a register that is set one cycle after ``importing`` rises, so it is low in the first cycle of
       ``IMPORT`` (``pia_import.sv:125-139``)
   * - Tile timing, after a core reset
     - chain outputs other than ``chain_out_slot`` carry no meaning
     - the reset opens the output gate and clears ``chain_out_valid``, ``chain_out_first`` and
       ``chain_out_last`` (``pia_moving.sv:122-135``)
   * - Tile timing, slots closer than ``E``
     - pairs of the replaced slot that were read still reach the stationary accumulators
     - true from two cycles apart, at two through the W0-to-R1 bypass. One cycle apart, the newer pair's
       R1 (lane stage 15) comes one cycle before the older pair's W0 (``pia_lane.sv:321-324``,
       ``pia_stationary_control.sv:349-351`` and ``374-395``), and the bypass acts only in the same cycle
       (``pia_rf.sv:113``, ``117``), so the older update is lost. Simulated above
   * - Reads and writes, handshake
     - an acknowledge with an ``accepted`` bit
     - two acknowledge lines, accept and refuse, each with its own two-flop synchronizer, and the write
       performed one cycle after the take (``pia_ring_node.sv:110-116``, ``237-259``)
   * - Tile registers, overflow bit
     - cleared by the rising edge of ``load_busy``
     - the tile registers ``load_busy`` first, so the clear acts one cycle after the port's rise
       (``pia_tile.sv:70-77``, ``pia_stationary_control.sv:418-435``)
   * - Meeting requests, overflow as ``load_busy`` rises
     - cleared and set again, ends up set
     - an overflow in the cycle after the port's rise ends up set, and one in the cycle of the rise is
       cleared (same lines)
   * - Meeting requests, broadcast and tile write within 16 cycles
     - the second at that tile is refused
     - refused only while the first handshake is pending (``pia_ring_node.sv:128-133``). At the nominal
       clocks both were performed six cycles apart. Simulated above
   * - Meeting requests, ``atom_in`` during a core reset
     - not accepted, ``atom_in_ready`` low
     - the internal reset is four flip-flops behind the pin (``pia_reset_sync.sv:19-53``) and
       ``atom_in_ready`` is a register, so a beat can be taken at the fifth edge that samples the pin low
       and is dropped by the reset of ``write_valid`` (``pia_import.sv:121-158``)
   * - Meeting requests, ``force_out`` during a core reset
     - ``force_out_valid`` low
     - ``force_out_valid`` is a register cleared at the same fifth edge, so a record can leave at it
       (``pia_export.sv:277-291``)

Rewording of points listed under Not covered by the testbenches:

* The ``atom_in`` beat at the edge at which the internal reset takes hold. The old text spoke only of the
  bank write. It now says that the port takes the beat, that the same edge clears the bank write
  (``pia_import.sv:150-158``), and that taking it breaks the reset rule and is open.
* The tile write reported refused although performed. The old text gave one to five core cycles before the
  reset. It now gives the cause in the RTL (the core reset clears the acknowledge before a ``ring_clk`` edge
  samples it, and the request is refused after the reset because ``armed`` is low,
  ``pia_ring_node.sv:228-252``) and the window simulated above, five or six edges by phase. Only a ``TABLE``
  word keeps the write, since ``RC2`` and ``SEG_SHIFT`` take the reset and the words do not
  (``pia_kernel_table.sv:143-190``).
* The tile write as ``load_busy`` rises now names an overflow within a cycle of that rise, after the
  correction above.

RTL points that look wrong against the requirements, listed and not fixed:

* A tile ``TABLE`` write performed one to six core cycles before a core reset takes hold in the tile is
  reported ``refused``. Known, and kept in the interface specification's list.
* ``atom_in`` takes a beat at the edge at which the internal core reset takes hold, against the rule that
  no port accepts a transfer while the logic behind it is in reset. Known, and kept in the list.
* ``force_out_valid`` is high at that same edge, so a record can be handed over while the export is in
  reset. This has the same cause as the ``atom_in`` point and is listed beside it. It rests on reading
  ``pia_export.sv``. No simulation was run.

The specification's section Resets still says that ``atom_in_ready`` and ``force_out_valid`` are low while
the internal core reset is asserted. We left that sentence as it is, because it states the rule that the
two points above break.

Not read or not run: ``tb/`` (only a few lines, to see how the benches keep a handshake pending),
``doc/integration.rst``, ``doc/design_review.rst``, the rest of ``doc/spec.rst``, ``flow/``,
``constraints/`` and ``signoff/``. The benches, ``make`` and sign-off were not run. The simulations
covered the tile only, at the nominal clock ratio. The top's reset edge was not simulated here.
