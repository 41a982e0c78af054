# firenze-PIA

firenze-PIA is the pair-interaction array of a molecular-dynamics accelerator, on ASAP7 at 1.0 GHz. It takes
a frame of up to 1,024 atoms, evaluates every pair once across a systolic chain of 16 identical tiles and
returns one force of three 40-bit components per atom, bit-exact against the reference model in `model/`.
One tile design, `pia_tile` (six stationary atoms in a flip-flop register file, a 16-stage pair lane, the
kernel table and a ring node), is hardened once and placed 16 times in the L-shaped top `pia_top`, which adds
the sequencer, four position banks and four force banks (SRAM macros), the load bus, the force accumulator,
import, export and the configuration ring's top node.

![Top routed: the L of 16 tiles, the spine with the SRAM columns, the notch blocked](runs/pia_top_route.png)

The picture is the routed top of release 1.0 (`runs/pia_top_route.rst`, section Closure pass): the force-column
spine of 47.63 um between tile columns 1 and 2, with the four force banks in one column facing a logic bay.

## Status

Release 1.0 is built from commit 71612ec, both levels from a clean checkout with an empty `build/`
(`make -k -j5 signoff SIGNOFF_CORES=8 SIGNOFF_TOP_CORES=12 SIGNOFF_FLAGS=--record`, flat timing and the
clock report run after it by hand), and its records are committed after it. The design is **not
signed off**: the tile has SIGNOFF PASS and the top has SIGNOFF FAIL.

- Tile: **SIGNOFF PASS** (27 checks) with `--record`, and again with `--release` (28 checks, nothing open), on
  the routed tile of release 1.0, whose figures equal those recorded before. Its views match its netlist
  within 3.7 ps at every pin (`make views-check`, 16 of 16).
- Top, release 1.0: the closure pass (force-column spine, die 276,788 um2 against the goal of 276,800 um2, the
  rebuilt clock distribution, the corrected tile views, the narrowed crossing constraints) went through detailed
  route, ECO and GDS. Its whole `signoff run --record` gives **SIGNOFF FAIL**, 24 checks passed (routing: one M6
  short at tile 2's east edge); `signoff run --release` gives SIGNOFF FAIL, 26 passed, failing routing, slack,
  clocks and electrical, the open items of the record run.
- Top after release 1.0 (commit 60fe641, on release 1.0's routed database): the new reroute stage routed the
  short's net again and the router ended clean. The whole `signoff run --record` on that top is SIGNOFF FAIL
  with the same slack, clocks and electrical misses; the routing check then failed only on its pending row,
  which is removed, and passes on its own (`runs/pia_top_route.rst`, After release 1.0).
- Second closure pass (commit 84eb866, the clock stage balancing `ring_clk` too): detailed route with 2 markers
  at tiles' edges; the reroute stage cleared one and stopped on the other (an M2 spacing marker at tile 6), so
  `make` at this commit stops there (FLW-1005) and the pass has no GDS or whole sign-off run. Judged on a finish
  stage run by hand on its ECO database: the clock report's eight lines all within bounds (`ring_clk` 21.9 ps
  between the levels, against 140.7 ps), sign-off setup +5.0 ps and port register skew met, hold -15.1 ps at FF
  and 63 slew pins (`runs/pia_top_route.rst`, Second closure pass). These are not sign-off figures.

Closed: specification and interface (`doc/`), bit-exact model and generated cases, RTL of both levels at
`STATIONARY_ENTRIES = 6`, tile and top benches, mutants and coverage at both levels (in CI), the four-state reset
check, scan shift simulations of the tile and of the routed top, constraints by mode, the tile routed and signed
off, the top's outline goal, the routing of the rerouted top of release 1.0, its abstract's notch check and floorplan
check, the targets check, the views check, the hand-off views (`make handoff`, at release 1.0), the design
reviews (`doc/design_review.rst`, rows 1 to 27).

Open, each with a row in `signoff/pending`: the top's slack, clocks and electrical items (flat timing finds the
same slack misses and none between the levels on the rerouted top), the `ring_clk` skew between the levels (met
by the second pass, which does not yet route clean), the second pass's last router marker, the conflict between
the 52% spine target and the outline goal, and an ECO that adds cells (on this spine its new cells found no
place, `runs/pia_top_eco_route.rst`).

## Targets and results

Figures are from the runs named in `runs/runs.rst`. "Placed" figures have ideal clocks. Release 1.0 (R1.0) is
the build of 71612ec. RR is release 1.0's routed top with the reroute stage of 60fe641, whose sign-off figures
are the top's rows of `runs/signoff.csv` (the tile's rows are release 1.0's); its timing, clocks, power and IR
figures are within 0.6 ps and 0.01 mW of R1.0's.

| target | required | measured | run (commit) | state |
|---|---|---|---|---|
| throughput | 16 pair slots a cycle | 16.0000 (compute 9,954 and 36,066 cycles at N = 512 and 1,024); tile 1.0000 in its sustained run | top and tile sign-off bench runs (R1.0) | met |
| forces | bit-exact against the model | every case file bit-exact, tile and top, RTL and final netlists | sign-off bench and gate-level runs (R1.0) | met |
| core clock, setup | 1.0 GHz at SS 0.63 V 100 C, 30 ps, 5% OCV | tile +9.8 ps; top -5.0 ps at SS on one endpoint (`force_out_ready` to the export's read select) | tile sign-off (R1.0), top sign-off (R1.0, RR) | tile met, top open |
| hold | 8 ps at SS and FF | tile +22.1 ps SS, +4.3 ps FF; top +3.8 ps SS, -4.1 ps FF on 9 endpoints in the sequencer | tile sign-off (R1.0), top sign-off (R1.0, RR) | tile met, top open |
| ring clock | 100 MHz, 300 ps | met at both levels in both modes | tile and top sign-off (R1.0) | met |
| port budgets | 350 ps import, 500 ps export, 5 ns ring | tile port registers within 35 ps of the mean arrival; top port registers within 60.5 ps at SS, 53.7 ps at TT, 49.8 ps at FF (sign-off allows 50 ps) | tile and top sign-off (R1.0) | tile met, top open |
| clock slew | 60 ps at the registers | tile met; top 105.1 ps at TT on 11 of 4,020 pins (the tiles' reset pipeline) | tile and top sign-off (R1.0) | tile met, top open |
| clock skew between the levels | bounds of the specification: 25 ps top to tiles, 45 ps chain neighbours on `core_clk`, 80 ps on `ring_clk` | `core_clk` top to tiles 24.1 ps at SS and 21.4 ps at FF, neighbours 14.3 and 10.3 ps; `ring_clk` top to tiles 140.9 and 100.6 ps, neighbours 91.0 ps at SS; RR within 0.6 ps of these; second pass: all eight within bounds (`ring_clk` 21.9 and 16.0 ps top to tiles, 16.1 and 11.8 ps neighbours) | `make clock-report` (R1.0, RR; second pass on a finish run by hand, 84eb866) | `core_clk` met; `ring_clk` met only on the unfinished second pass |
| flat timing | setup and hold across both levels, SS and FF, both modes | every path between the levels met (setup +0.9 ps at SS, hold +5.2 ps at FF, tile to top); the top's own misses as in its sign-off: setup -10.1 ps at SS from `force_out_ready`, hold -4.1 ps at FF in the sequencer | `make flat-timing` (R1.0) | open (the top's own misses) |
| outline | die goal 10,930 um2 tile, 276,800 um2 top | tile 10,856.2 um2; top 276,788 um2 | tile and top sign-off (R1.0) | met |
| tile utilization | 56% | 56.4% placed, scan flops included (61% routed) | tile placement (e3f8981) | met |
| spine utilization | 52% | 53.2% at the floorplan and 56.1% routed, at the outline goal's width of 47.61 um (52% asks 48.71 um and 277,271 um2) | `make top-check-floorplan` on the final top (R1.0) | open: the two limits conflict |
| channels | at most 10 um | 9.930 to 9.984 um | `make top-check-floorplan` on the final top (R1.0) | met |
| layers | tile M1-M6, top M1-M7, M8/M9 power | tile M1-M6, top M1-M7 with M8 and M9 for supplies only; the top uses M7 outside the tiles too, a decision of the specification | `make targets-check` (R1.0) | met |
| SLVT | at most 35% a level | tile 18.4% routed; top 0% (LVT and RVT only) | tile final report (e3f8981), `make targets-check` (R1.0) | met |
| IR drop | 3% (1.0% tile, 2.0% top) | tile 0.148% at 13.76 mW; top 1.27% VDD, 1.50% VSS at 272.3 mW (static; the SRAMs' power is an estimate) | tile and top sign-off (R1.0) | met |
| power | reported | tile 13.76 mW, top 272.3 mW at TT on the sustained workloads (estimates, the SRAMs at their Liberty plus 3 mW each) | tile and top sign-off (R1.0) | recorded |
| register file | area and worst SS slack of read, write, bypass | 564.6 um2 synthesized; read +535.2, write +9.8, bypass +192.3 ps routed | `make targets-check` (R1.0) | met |
| scan | full scan, 8 + 1 chains a tile, 9 at the top | tile 6,850 flops on 9 chains; top 9 chains through 16 tiles and 4,020 top flops (113,620 in all); shift simulations pass on both routed levels (14 and 19 passed) | `make scan-tile`, `make scan-top` on the final databases (R1.0) | met |
| cells | estimates 28,000 tile and 14,000 top; locked ceilings 56,000 and 28,000 | 39,274 tile, 18,963 top (synthesis), with `STATIONARY_ENTRIES = 6`, the accepted value nearest the tile estimate | synthesis (R1.0) | under the ceilings, over the estimates |
| global route | no overflow | tile 0; top 0 | tile and top back end (R1.0) | met |
| detailed route | no violation | tile 0 after 1 h 25 min; top 1 (an M6 short at tile 2's east edge) after 1 h 25 min, 0 after the reroute stage (4 passes, 26 min); second pass 2 after 1 h 13 min, 1 left by the reroute stage | tile and top route (R1.0), reroute and sign-off routing check (RR), second pass (84eb866) | met on RR, open at HEAD |
| sign-off | SIGNOFF PASS at every level | tile **SIGNOFF PASS** (also with `--release`); top **SIGNOFF FAIL**: R1.0 24 passed with `--record` (routing failed) and 26 with `--release`; RR 25 passed, slack, clocks and electrical open | tile and top sign-off (R1.0, RR) | open at the top |

## Building and testing

The repository builds from its own checkout with the tools installed on the machine: OpenROAD-flow-scripts
(`$FLOW_HOME`, synthesis), OpenROAD, OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the
sign-off command `signoff` (version 1.6d). Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command (CI runs it through `.ci/run` as `make -j3 test`): model self-test, case files against their generator, four-state reset check and its fault run, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement with the floorplan check and its wrong-input test, the tile's scan shift simulation and its broken-chain run, the top's floorplan and grid with their check, and `signoff run --early` at both levels |
| `make` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF, Liberty of the tile, netlists, SPEF, the SDC of each mode written out with its budgets as numbers, bump points) |
| `make -k -j5 signoff` | both levels from the checkout to GDS, `signoff run` on each level (`SIGNOFF_FLAGS=--record` or `--release`, `SIGNOFF_CORES`, `SIGNOFF_TOP_CORES`), and the project's own checks: flat timing, the clock report, the views check, the targets check, scan shift simulations on the routed databases, the reset check, the top's floorplan check and its abstract's notch check; flat timing and the clock report wait for the top's run and are skipped when it fails, so run `make -k flat-timing clock-report` after it |
| `make tile-backend`, `make top-gds` | clock tree, global and detailed route, ECO (the tile's by repair and route, the top's by VT swaps that keep every wire, then `make top-reroute`, which routes the nets of the route's last markers again), fill, GDS and the tile's views |
| `make top-eco-route` | the ECO that adds hold and slew buffers to the routed top and routes the changed nets (outside the chain to GDS) |
| `make flat-timing`, `make clock-report`, `make views-check` | flat timing across both levels at SS and FF in both modes, the clock arrivals of the two levels against the skew bounds of the specification, and the tile's views against its netlist; each has a fault run (`-fault`) |
| `make targets-check` | SLVT share, tile utilization, register-file area and slacks, routing layers |
| `make top-check-abstract`, `make handoff-sdc-fault` | the top's abstract leaves the notch free; the hand-off SDC stops on a constraint that names no object; each has a fault run (`-fault` for the abstract) |
| `make scan-tile`, `make scan-top`, `make xprop` | the scan shift simulations and the four-state reset simulation of both levels |

`runs/signoff.csv` is written by `signoff run --record`. Build outputs go to `build/`. Documents are in `doc/`: the
specification (`spec.rst`), the interface (`interface.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). `runs/` keeps the run table and a record of each run that decided
something.
