# firenze-PIA

firenze-PIA is the pair-interaction array of a molecular-dynamics accelerator, on ASAP7 at 1.0 GHz. It takes
a frame of up to 1,024 atoms, evaluates every pair once across a systolic chain of 16 identical tiles and
returns one force of three 40-bit components per atom, bit-exact against the reference model in `model/`.
One tile design, `pia_tile` (six stationary atoms in a flip-flop register file, a 16-stage pair lane, the
kernel table and a ring node), is hardened once and placed 16 times in the L-shaped top `pia_top`, which adds
the sequencer, four position banks and four force banks (SRAM macros), the load bus, the force accumulator,
import, export and the configuration ring's top node.

![Top routed: the L of 16 tiles, the spine with the SRAM columns, the notch blocked](runs/pia_top_route.png)

The picture shows the routed signal wires of the top (`runs/pia_top_route.png`, fifth pass: place, clock stage
and detailed route at commit 8a35ada, ECO at a58f8ec, `runs/pia_top_route.rst`): 16 tiles on their pitch, the
spine between tile columns 1 and 2 with the force accumulate logic between the force banks at its south end,
and the notch in the northeast. The third pass's placement density and congestion pictures are
`runs/pia_top_place.png` and `runs/pia_top_congestion.png` (commits 454661b and 78278b3).

## Status

The design is **not signed off**. The tile is: its whole `signoff run` ends **SIGNOFF PASS** (commit 2d613d2,
`runs/signoff.csv`). The top's fifth pass (`runs/pia_top_route.rst`) routed with **0 detailed-route
violations** (8a35ada, 1 h 37 min) and closed most of the fourth pass's misses by an ECO of VT swaps that keeps
every wire (a58f8ec). Its whole `signoff run` with `--record` on that data (run at a58f8ec) ends
SIGNOFF FAIL: its open items (hold at FF on one endpoint, clocks, electrical) were all on the pending list, and the checks routing, drc and record failed only on pending rows left from the fourth pass, under which nothing failed any more (removed at 287a4ac). A second whole run on the same data with the rows of 287a4ac (run at e595131) ends **SIGNOFF OPEN**: 27 checks pass, record included, and slack, clocks and electrical are open. What stands at the commit that carries this README:

- Closed: specification and interface (`doc/`), bit-exact model and generated cases, RTL of both levels at
  `STATIONARY_ENTRIES = 6`, tile and top benches (`FIGURE pairs_per_cycle 16.0000`), mutants and coverage at
  both levels (in CI), the four-state reset check, scan shift simulation of the tile and of the routed top
  through all 16 tiles, constraints by mode, the tile routed and signed off, the top routed with GDS, and in the
  top's whole sign-off run: setup at every corner, gate-level simulations (10 of 10 runs), port buffers, the
  routing check, LVS, IR drop, power grid, equivalence, parasitics, structure, crossings, SDC, mutants and
  coverage, DRC (0 markers in the 576 windows that the deck ran; the fourth pass's 30 came from the trunk's double width); CI (`make test`).
- Open at the top: hold at FF by 1.4 ps on one endpoint (import to force bank 3's write enable); 15 pins over
  the 320 ps slew limit at SS (worst 372 ps) and 1 at TT; clock slew at the registers (207.7 ps at TT against
  60 ps, 54 of 4,020 pins, the worst at the core reset synchronizer) and port register skew (50.3 ps at SS,
  59.7 ps at TT, 66.6 ps at FF against 50 ps); flat timing and the tiles' clock spread
  (flat setup -37.9 ps at SS on scan_in[5] into tile 0 in the functional mode, hold -2.4 ps at SS and -14.4 ps at FF; core_clk among the tiles 53.1 ps at SS and 59.4 ps at FF against our own 30 ps); the spine utilization (38.8% against 52%) and with it the outline (285,757 um2 against the goal of 276,800 um2). Each miss has a row in
  `signoff/pending`.

**RTL freeze** is declared at commit e295d2e, the last RTL change (the load and reset groups that follow the
new chain order). Coverage runs in CI from then on, and a later RTL change needs a reason from a report, a
review or a failing test. The fifth pass changed no RTL: the top bench now turns the design's assertions off
until the first core reset has reached every tile (d0eb5c2).

## Targets and results

Figures are from the runs named in `runs/runs.rst`. "Placed" figures have ideal clocks. The top's figures are
from its whole sign-off run of the fifth pass (data of a58f8ec) unless named otherwise.

| target | required | measured | run (commit) | state |
|---|---|---|---|---|
| throughput | 16 pair slots a cycle | 16.0000 (compute 9,954 and 36,066 cycles at N = 512 and 1,024) | top bench `workload` (e2eebd6, again on e295d2e) | met |
| forces | bit-exact against the model | every case file bit-exact, tile and top | both benches (e295d2e) | met |
| core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 30 ps, 5% OCV | tile +9.8 ps at sign-off; top +16.7 ps at sign-off, met at SS, TT and FF in both modes (flow extraction +10.4 ps at SS) | tile sign-off (2d613d2); top sign-off run (a58f8ec) | met |
| hold | 8 ps at SS and FF | tile +22.1 ps SS, +4.3 ps FF at sign-off; top met at SS and TT, -1.4 ps at FF on one endpoint (import to force bank 3's write enable) | tile sign-off (2d613d2); top sign-off run (a58f8ec) | tile met, top open |
| ring clock | 100 MHz, 300 ps | tile and top: met in both modes at sign-off | tile sign-off (2d613d2), top sign-off run (a58f8ec) | met |
| port budgets | 350 ps import, 500 ps export, 5 ns ring | tile port registers within 35 ps of the mean arrival; top port registers within 50.3 ps at SS, 59.7 ps at TT, 66.6 ps at FF (sign-off allows 50 ps) | tile sign-off (2d613d2); top sign-off run (a58f8ec) | tile met, top open |
| clock slew | 60 ps at the registers | tile met; top 207.7 ps at TT (54 of 4,020 pins over, was 342.5 ps and 142) | tile sign-off (2d613d2); top sign-off run (a58f8ec) | tile met, top open |
| tile utilization | 56% | 56.4% placed, scan flops included (61% routed) | tile placement (e3f8981) | met |
| spine utilization | 52% | 38.8% routed (37.6% placed) with a centre of three channel widths | `make top-check-floorplan` on the routed top (a58f8ec) | missed |
| channels | at most 10 um | 9.930 to 9.984 um | `make top-check-floorplan` on the routed top (a58f8ec) | met |
| layers | tile M1-M6, top M1-M7, M8/M9 power | tile M1-M6, top M1-M7 (sign-off routing checks); the top uses M7 outside the tiles too, a decision of the specification (blocked there, the estimate overflowed by 117,414) | tile sign-off (2d613d2), top sign-off run (a58f8ec), global-route trials (454661b) | met |
| SLVT | at most 35% a level | tile 18.4% routed; top 0% (LVT and RVT only) | tile final report (e3f8981), `make targets-check` (a58f8ec) | met |
| IR drop | 3% (1.0% tile, 2.0% top) | tile 0.098% VDD, 0.081% VSS; top 0.60% VDD, 0.67% VSS (static; the SRAMs' power is an estimate from their Liberty) | tile sign-off (2d613d2); top sign-off run (a58f8ec) | met |
| register file | area and worst SS slack of read, write, bypass | 564.6 um2 synthesized; R0 687.8, R1 661.6, R2 599.0, W0 77.9, W1 99.8, bypass 378.3 ps placed | tile placement (e3f8981) | recorded |
| scan | full scan, 8 + 1 chains a tile, 9 at the top | tile 6,850 flops on 9 chains; top 9 chains through 16 tiles and 4,020 top flops; both shift simulations pass, the top's on the routed top (19 passed) | `make scan-tile` (CI), `make scan-top` on the routed top (a58f8ec) | met |
| cells | estimates 28,000 tile and 14,000 top; locked ceilings 56,000 and 28,000 | 39,274 tile, 18,963 top (synthesis), with `STATIONARY_ENTRIES = 6`, the accepted value nearest the tile estimate | synthesis (e3f8981, c112591) | under the ceilings, over the estimates |
| global route | no overflow | tile 0; top 0 with 25% of the tracks kept back (M3 0%) | tile back end (e3f8981), top fifth pass (8a35ada) | met |
| detailed route | no violation | tile 0 after 1 h 25 min, DRC 0 beyond stock, LVS passes; top 0 after 1 h 37 min, sign-off routing check passes, LVS passes; sign-off DRC passes in the 576 windows that it ran | tile sign-off (2d613d2), top route (8a35ada) and sign-off run (a58f8ec) | met |
| sign-off | SIGNOFF PASS at every level | tile **SIGNOFF PASS**; top **SIGNOFF OPEN** (27 checks pass; hold -1.4 ps at FF, clocks and electrical open) | tile sign-off (2d613d2); top sign-off runs on the data of a58f8ec (recorded one, and the second at e595131) | open at the top |

## Building and testing

The repository builds from its own checkout with the tools installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`, synthesis), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the
sign-off command `signoff` (version 1.6d). Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command (CI runs it through `.ci/run` as `make -j3 test`: 748 s in a fresh clone with an empty HOME at 0e20da3): model self-test, case files against their generator, four-state reset check and its fault run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement with the floorplan check and its wrong-input test, the tile's scan shift simulation and its broken-chain run, the top's floorplan and grid with their check, and `signoff run --early` at both levels |
| `make` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF, Liberty of the tile, netlists, SPEF, SDC) |
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` on each level, and the project's own checks: flat timing, the cross-level clock report, the targets check, scan shift simulations on the routed databases, the reset check and the top's floorplan check |
| `make tile-place`, `make top-place` | the tile and the top through synthesis, floorplan, power grid and placement |
| `make tile-backend`, `make top-gds` | clock tree, global and detailed route, ECO (the tile's by repair and route, the top's by VT swaps that keep every wire), fill, GDS and the tile's views |
| `make flat-timing`, `make clock-report` | flat timing across both levels at SS and FF in both modes, and skew and insertion delay between the top's and the tiles' registers, from the sign-off runs' netlists and SPEF |
| `make targets-check` | SLVT share, tile utilization, register-file area and slacks, routing layers |
| `make scan-tile`, `make scan-top` | the scan shift simulations; `make xprop` the four-state reset simulation of both levels |
| `python3 tests/cases/gen_cases.py` | regenerates the committed case files from the model |

`runs/signoff.csv` is written by `signoff run --record`. Build outputs go to `build/`. Documents are in
`doc/`: the specification (`spec.rst`), the interface (`interface.rst`), the review table
(`design_review.rst`) and the integration notes (`integration.rst`). `runs/` keeps the run table and a record
of each run that decided something.
