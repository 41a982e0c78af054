# firenze-PIA

firenze-PIA is the pair-interaction array of a molecular-dynamics accelerator, on ASAP7 at 1.0 GHz. It takes
a frame of up to 1,024 atoms, evaluates every pair once across a systolic chain of 16 identical tiles and
returns one force of three 40-bit components per atom, bit-exact against the reference model in `model/`.
One tile design, `pia_tile` (six stationary atoms in a flip-flop register file, a 16-stage pair lane, the
kernel table and a ring node), is hardened once and placed 16 times in the L-shaped top `pia_top`, which adds
the sequencer, four position banks and four force banks (SRAM macros), the load bus, the force accumulator,
import, export and the configuration ring's top node.

![Top routed: the L of 16 tiles, the spine with the SRAM columns, the notch blocked](runs/pia_top_route.png)

The picture is the routed top of the fifth pass (`runs/pia_top_route.rst`, route 8a35ada, ECO a58f8ec), with the
spine of three channel widths that the closure pass replaces. The closure pass's spine (the four force banks in
one column facing a logic bay) is shown placed in `runs/pia_top_spine_force_column.png`.

## Status

The design is **not signed off**, and release 1.0 is not made yet.

- Tile: **SIGNOFF PASS** under the locked limits with the outline goal (die 10,856.2 um2 against 10,930 um2),
  recorded at ef48896 on the routed tile of 2d613d2, with the bench's sustained workload run feeding power
  (13.76 mW at TT), and again with `--release` at 597ba40 (28 checks pass, nothing open). Its views now match
  the tile's netlist within 3.7 ps at every pin (`make views-check`).
- Top: the last top with a whole `signoff run` is the fifth pass (data of a58f8ec): **SIGNOFF OPEN**, 27 checks
  pass, and slack (hold -1.4 ps at FF on one endpoint), clocks and electrical are open, as is the outline goal
  (285,757 um2 against 276,800 um2).
- Top, closure pass (a3bb513 to global route, fd2d9be from the detailed route on; `runs/pia_top_route.rst`,
  section Closure pass): the force-column spine of 47.63 um (die 276,788 um2, spine 53.2%), the rebuilt clock
  distribution with a leaf beside every tile clock pin, the corrected tile views, the narrowed crossing
  constraints and the scan ports bounded in the functional mode. It reached global route with no overflow, setup
  +7.5 ps at SS and hold +3.1 ps at FF. Its first detailed route stopped after one pass on an import pin off the
  M4 tracks (DRT-0206); the route stage now moves such pins onto their tracks, and the second detailed route is
  running at the commit that carries this README (22,567 violations after its first pass).

Closed: specification and interface (`doc/`), bit-exact model and generated cases, RTL of both levels at
`STATIONARY_ENTRIES = 6` (RTL freeze e295d2e), tile and top benches (`FIGURE pairs_per_cycle 16.0000` at the top,
1.0000 in the tile's sustained run), mutants and coverage at both levels (in CI), the four-state reset check,
scan shift simulations of the tile and of the routed top, constraints by mode, the tile routed and signed off,
the top routed with GDS (fifth pass), the design reviews (`doc/design_review.rst`, rows 1 to 27).

Open, each with a row in `signoff/pending`: the top's sign-off items above, flat timing and the clock report on
the closure pass, the conflict between the 52% spine target and the outline goal (53.2% at the goal's width),
an ECO that adds cells (its one complete run left 32 router violations, `runs/pia_top_eco_route.rst`), and the
release (a clean-checkout `make signoff` and `signoff run --release` on both levels).

## Targets and results

Figures are from the runs named in `runs/runs.rst`. "Placed" figures have ideal clocks.

| target | required | measured | run (commit) | state |
|---|---|---|---|---|
| throughput | 16 pair slots a cycle | 16.0000 (compute 9,954 and 36,066 cycles at N = 512 and 1,024); tile 1.0000 in its sustained run | top bench `workload` (e295d2e); tile bench `workload` (ef48896) | met |
| forces | bit-exact against the model | every case file bit-exact, tile and top | both benches (e295d2e, ef48896) | met |
| core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 30 ps, 5% OCV | tile +9.8 ps at sign-off; top +16.7 ps at sign-off (fifth pass), +7.5 ps at the closure pass's global route | tile sign-off (ef48896); top sign-off run (a58f8ec); closure pass (a3bb513) | tile met, top met at its last sign-off |
| hold | 8 ps at SS and FF | tile +22.1 ps SS, +4.3 ps FF; top -1.4 ps at FF on one endpoint (fifth pass), +3.1 ps at FF at the closure pass's global route | tile sign-off (ef48896); top sign-off run (a58f8ec); closure pass (a3bb513) | tile met, top open |
| ring clock | 100 MHz, 300 ps | tile and top: met in both modes at sign-off | tile sign-off (ef48896), top sign-off run (a58f8ec) | met |
| port budgets | 350 ps import, 500 ps export, 5 ns ring | tile port registers within 35 ps of the mean arrival; top port registers within 50.3 ps at SS, 59.7 ps at TT, 66.6 ps at FF (sign-off allows 50 ps) | tile sign-off (ef48896); top sign-off run (a58f8ec) | tile met, top open |
| clock slew | 60 ps at the registers | tile met; top 207.7 ps at TT (54 of 4,020 pins, fifth pass); closure pass 16 of 4,092 clock pins over 45 ps at SS on the clock stage's estimate | tile sign-off (ef48896); top sign-off run (a58f8ec); closure pass (a3bb513) | tile met, top open |
| outline | die goal 10,930 um2 tile, 276,800 um2 top | tile 10,856.2 um2; top 285,757 um2 (fifth pass), 276,788 um2 (closure pass) | tile sign-off (ef48896); top sign-off run (a58f8ec); closure floorplan (a3bb513) | tile met, top open until the closure pass's sign-off |
| tile utilization | 56% | 56.4% placed, scan flops included (61% routed) | tile placement (e3f8981) | met |
| spine utilization | 52% | 53.2% at the outline goal's width of 47.63 um (52% asks 48.71 um and 277,271 um2); 38.8% in the fifth pass | closure floorplan (a3bb513); `make top-check-floorplan` (a58f8ec) | open: the two limits conflict |
| channels | at most 10 um | 9.930 to 9.984 um | `make top-check-floorplan` on the routed top (a58f8ec) | met |
| layers | tile M1-M6, top M1-M7, M8/M9 power | tile M1-M6, top M1-M7 (sign-off routing checks); the top uses M7 outside the tiles too, a decision of the specification | tile sign-off (ef48896), top sign-off run (a58f8ec) | met |
| SLVT | at most 35% a level | tile 18.4% routed; top 0% (LVT and RVT only) | tile final report (e3f8981), `make targets-check` (a58f8ec) | met |
| IR drop | 3% (1.0% tile, 2.0% top) | tile 0.148% VDD and VSS at 13.76 mW; top 0.60% VDD, 0.67% VSS with the tiles at 4.11 mW (static; the SRAMs' power is an estimate from their Liberty) | tile sign-off (ef48896); top sign-off run (a58f8ec) | met |
| register file | area and worst SS slack of read, write, bypass | 564.6 um2 synthesized; R0 687.8, R1 661.6, R2 599.0, W0 77.9, W1 99.8, bypass 378.3 ps placed | tile placement (e3f8981) | recorded |
| scan | full scan, 8 + 1 chains a tile, 9 at the top | tile 6,850 flops on 9 chains; top 9 chains through 16 tiles and 4,020 top flops; both shift simulations pass, the top's on the routed top (19 passed) | `make scan-tile` (CI), `make scan-top` on the routed top (a58f8ec) | met |
| cells | estimates 28,000 tile and 14,000 top; locked ceilings 56,000 and 28,000 | 39,274 tile, 18,963 top (synthesis), with `STATIONARY_ENTRIES = 6`, the accepted value nearest the tile estimate | synthesis (e3f8981, c112591) | under the ceilings, over the estimates |
| global route | no overflow | tile 0; top 0 (fifth pass and closure pass) | tile back end (e3f8981), top (8a35ada, a3bb513) | met |
| detailed route | no violation | tile 0 after 1 h 25 min; top 0 after 1 h 37 min (fifth pass), sign-off DRC passes in the 576 windows that it ran | tile sign-off (ef48896), top route (8a35ada) and sign-off run (a58f8ec) | met on the fifth pass |
| sign-off | SIGNOFF PASS at every level | tile **SIGNOFF PASS** (also with `--release`); top **SIGNOFF OPEN** (fifth pass) | tile sign-off (ef48896, 597ba40); top sign-off run (e595131, data of a58f8ec) | open at the top |

## Building and testing

The repository builds from its own checkout with the tools installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`, synthesis), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the
sign-off command `signoff` (version 1.6d). Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command (CI runs it through `.ci/run` as `make -j3 test`): model self-test, case files against their generator, four-state reset check and its fault run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement with the floorplan check and its wrong-input test, the tile's scan shift simulation and its broken-chain run, the top's floorplan and grid with their check, and `signoff run --early` at both levels |
| `make` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF, Liberty of the tile, netlists, SPEF, SDC, bump points) |
| `make -k signoff` | both levels from the checkout to GDS, `signoff run` on each level, and the project's own checks: flat timing, the clock report, the views check, the targets check, scan shift simulations on the routed databases, the reset check and the top's floorplan check |
| `make tile-backend`, `make top-gds` | clock tree, global and detailed route, ECO (the tile's by repair and route, the top's by VT swaps that keep every wire), fill, GDS and the tile's views |
| `make top-eco-route` | the ECO that adds hold and slew buffers to the routed top and routes the changed nets (outside the chain to GDS) |
| `make flat-timing`, `make clock-report`, `make views-check` | flat timing across both levels at SS and FF in both modes, the clock arrivals of the two levels against the skew bounds of the specification, and the tile's views against its netlist; each has a fault run (`-fault`) |
| `make targets-check` | SLVT share, tile utilization, register-file area and slacks, routing layers |
| `make scan-tile`, `make scan-top`, `make xprop` | the scan shift simulations and the four-state reset simulation of both levels |

`runs/signoff.csv` is written by `signoff run --record`. Build outputs go to `build/`. Documents are in `doc/`: the
specification (`spec.rst`), the interface (`interface.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). `runs/` keeps the run table and a record of each run that decided
something.
