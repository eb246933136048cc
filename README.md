# MarlowReach-CPB

The coded picture buffer and decode timing manager of one 100GbE TS-over-IP ingest port of a broadcast
headend transcoder. The block takes demultiplexed TS packets as 16-byte beats, parses PES headers and
timestamps, finds access units by their delimiters, packs each program's elementary stream into a ring
across sixteen payload SRAMs, records one descriptor per access unit in a shared pool of 1,024 entries,
issues decode-start, underflow and overflow events against four STC counters, and drains the rings to the
memory writer. It is one flat ASAP7 level, `cpb`, at 1.175 GHz, with 27 SRAMs and 13 programs.

![Routed layout of the base revision, macros and clock wiring (runs/route_closure.rst)](runs/route_closure.png)

The specification is [doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocks, resets, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers and behaviour at the ports). The review of the
plan and its fixes are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), one table (`runs/runs.csv`) and a short record of each run that decided something. What chip
integration needs (pins, budgets, resets, supplies, scan and the hand-off views of each revision) is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Two revisions are built from the same RTL (1812223 with the underflow fix of 483625f). The base is the
layout that `make final` builds, and the ECO revision moves the drain link to the north edge on that
routed database (`make eco`). Figures come from the runs named in the last column (records in `runs/`).
Timing figures that pass through an SRAM rest on the kit's typical-only SRAM views with a 10% derate,
so they are estimates.

| target | required | base | ECO | run |
|---|---|---|---|---|
| ingress and drain throughput | 1 beat per cycle | 1.0000 in, 1.0000 out | same RTL | whole sign-off of 0d5e146, bench (`signoff_closure.rst`) |
| testbench | every run passes | sign-off bench 17 of 17 items, gate-level runs 24 of 24; `make sim` 13 of 13; 780 of 780 runs on seeds 1 to 60 | gate-level runs not run on the ECO netlist | whole sign-off of 0d5e146; `make sim-seeds` of 8f417c7 (`seed_sweep.rst`) |
| mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (open), 19 of 20 in control | same RTL and bench | whole sign-off of 0d5e146; `signoff/pending` names the five survivors |
| coverage | 90% of lines and of branches | 99.0% of lines, 97.5% of branches | same RTL and bench | whole sign-off of 0d5e146 |
| uncontended drain latency | at most 9 cycles | 5 cycles, the largest of 1,514 uncontended reads (`FIGURE drain_latency_cycles`); 9 also asserted in `cpb_drain` | same RTL | `make sim` of 8f417c7 |
| placed cells | about 82,000 | 72,524 from synthesis; 91,651 after the trees and repair | 752 added or moved | whole sign-off of 0d5e146; `make eco-report` |
| setup at SS, routed and extracted | WNS >= 0 | +22.2 ps (func), +466.9 ps (shift) | +22.6 ps (func); drain outputs +26.2 ps at 443 ps | whole sign-off of 0d5e146; layout checks of the ECO over 0d5e146 (`eco.rst`) |
| hold at FF, routed and extracted | WNS >= 0 | +4.4 ps | +4.3 ps | same runs |
| port registers near the mean clock arrival | 42.6 ps on `core_clk` | 36.8 ps | 43.0 ps, 0.4 ps over (open) | same runs, clocks |
| clock-pin slew | 60 ps | 35.7 ps at TT (sign-off); 52.7 ps at SS (`check_clock_slew`) | sign-off passes at TT; 59.9 ps at SS (`make checks-eco`) | same runs; `make checks`, `make checks-eco` |
| SLVT share | at most 35% of cells | 9.3% | 10.0% | `make checks`, `make checks-eco` |
| outline | 66% at start, 2:1, fixed at RTL freeze | 360.18 x 180.09 um (64,864.8 um2, goal at most 64,865), 667 rows | unchanged | whole sign-off of 0d5e146, goals |
| static IR drop | 3% per rail | 1.54% VDD, 2.01% VSS | not run | whole sign-off of 0d5e146 |
| power, workload at TT | reported | 208.1 mW | not run | whole sign-off of 0d5e146 |
| equivalence with the RTL | proved | synthesized and routed netlists proved | ECO netlist proved (sign-off and `make equiv-eco`) | same runs |
| scan | 16 chains shift | 16 of 16 on the routed netlist, 1,529 cycles | 16 of 16 | `make scan-shift-final`, `make scan-shift-eco` |
| four-state reset check | control outputs known | known over 4,169 core cycles | same RTL | `make xcheck` in `make signoff` of 0d5e146 |
| router rules, deck DRC, LVS | none | 0 markers; deck and LVS pass | 0 markers, router rules and LVS pass; deck not run | whole sign-off of 0d5e146; ECO layout checks |
| global routing | no overflow before detailed routing | 351 gcells before repair, 284 after (open) | incremental | route stage of 0d5e146 (`route_closure.rst`) |
| ECO cells added and moved | at most 3% of the base | | 752 of 2,750 (0.82%) | `make eco-report` over 0d5e146 |
| ECO clock tree | frozen, no flop added | | every clock cell, place, pin and wire unchanged | `make eco-report` over 0d5e146 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, read back 13 of 13 | built, read back 13 of 13 (ECO over 8f417c7) | `make views` in `make signoff` of 0d5e146; `views.rst` |
| whole sign-off | SIGNOFF PASS | OPEN: 27 checks pass, mutants open | not run; its layout and timing checks pass but for one port register's clock | `signoff_closure.rst`, `runs/reports/` |


## Status

The block is not signed off. The whole sign-off of the base, on the layout that a clean checkout of
0d5e146 builds, ended SIGNOFF OPEN: every check passed but the mutant score, which is open at 25 of 30
against 26, and the project's own scripts and the hand-off views passed in the same `make signoff`. The
ECO revision over that base passed the sign-off's frozen, timing, electrical, routing, LVS and
equivalence checks, but its clocks check finds one drain FIFO register's clock 0.4 ps past the port
register bound, and its whole sign-off has not run. Release 1.0 is not declared. The figures above come
from the runs named in the table, on 0d5e146 unless another commit is named. The landing check passed
10 of 10 on a clean clone of 7893502 (`runs/ci_gates.rst`).

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`).
- Bank port protocol model-checked in Murphi before its RTL (`make model`).
- RTL of every unit at 13 programs, frozen at 1812223 with the outline. One change since, with its
  failing test as the reason: the underflow's late mark now leaves when the underflow is decided
  (483625f, `runs/backpressure_seed4.rst`), and the RTL assertions wait for their domain's reset.
- Testbench: the twelve runs of the sign-off's list and underflow_mark pass, every run passes on seeds
  1 to 60 and at 12, 32 and 48 programs but one cover point (below), and the reset runs pass from eight
  random starts (`runs/seed_sweep.rst`). The bank staging states are reached at every bank, and the
  drain latency is measured (`runs/mutant_survivors.rst`).
- Layout to GDS of both revisions, with scan, clock trees, routing, fill and the grid fed at the bumps.
  The ECO moves the drain link with the clock tree, every flop and every other pin left as they were
  (`runs/eco.rst`). Hand-off views of both revisions are built and read back (`make views`,
  `runs/views.rst`).

Open (each stands in `signoff/pending` with its figure):

- Mutants: 25 of 30 caught against a bar of 26 (the control draw passes). Of the five survivors, two
  change no output, two are not visible at the ports, and one changes an order that the specification
  leaves free.
- No run serves a rewind read from staging entry 1, or with both entries full.
- At 12 programs the latency run misses its staging cover (entry 1 the older never reached); every data
  check passes.
- Global routing overflows 351 gcells before repair and 284 after on the base, mostly on M6 above the
  banks, although detailed routing ends clean. Three attempts at the strip's cause did not bring it down
  (`runs/global_route_strip.rst`).
- ECO revision: one port register of the drain FIFO is 43.0 ps from the mean clock arrival at SS, 0.4 ps
  over its bound, through the coupling of the new drain wires to the clock wires there. Its whole
  sign-off has not run (deck DRC, static drop, power and the gate-level runs are missing on its
  layout). The router's own timing reads its drain outputs 32 ps short where the sign-off reads +26.2
  ps, and that gap is not explained.


## Building and testing

The project needs the tools installed on its machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) (all their commands
and options stand in `tools/`), OpenROAD, KLayout, Verilator and Murphi's `rumur` (for `make model`
only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the flow at full size through detailed routing, the early sign-off on the placed layout, the floorplan and scan checks, macros, supplies, routing and antennas of the routed layout, the scan shift through all 16 chains and equivalence with the RTL, both on the routed netlist, and placed slack against `signoff/pending` |
| `make sim`, `make sim-RUN`, `make xcheck` | the twelve testbench runs of the sign-off's list and underflow_mark in the simulator, one run, and the four-state reset check; `make sim` also compiles `tb/cpb_probes.sv`, which looks inside the block for the bank staging states and the drain latency |
| `make sim-seeds`, `make sim-programs` | every run on seeds 1 to 20 (`SEEDS`), and every run at 12, 32 and 48 programs (outside CI) |
| `make eco-frozen` | write the ECO's frozen table (`signoff/eco_frozen.toml`) from the base cells that the ECO moved |
| `make sim-random-start` | the reset runs from eight random start states, then a forced bad state that the checks must catch |
| `make synth floorplan place` | synthesis, floorplan with power grid and scan swap, placement with scan stitching |
| `make cts route final checks` | clock trees, routing, the final layout and GDS, and the project's own layout checks |
| `make global-route` | global routing and its repair alone, from the clock-tree database, with the strip's usage by layer in `build/route/reports/strip_congestion*.txt` |
| `make signoff` | for each revision (`SIGNOFF_REVISIONS`, base and eco), its layout, the whole sign-off run (about two hours and up to 36 GB each), the project's own scripts on that layout (scan shift, four-state check, layout checks, and for the ECO its equivalence and records), and its hand-off views; each of them runs, and any failure fails the target |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed or routed netlist with the RTL |
| `make scan-shift`, `make scan-shift-final` | shift through every chain of the placed or the routed netlist |
| `make model` | the two Murphi models of the bank port (outside CI) |
| `make views`, `make views REVISION=base` or `REVISION=eco` | the hand-off views of every revision or of one, in `build/views/REVISION` (GDS, LEF abstract, Liberty models at SS and FF, netlist, SPEF and the constraints of each mode and corner), then `make check-views` |
| `make check-views`, `make check-views-broken` | read the views back against the database and the plan's pin table, and show the check failing on a LEF with two pins swapped |
| `make eco` | the ECO revision on the routed base: drain pins to the north edge, repeaters, routing and final files in `build/eco` |
| `make checks-eco`, `make equiv-eco`, `make scan-shift-eco`, `make eco-report` | the layout checks, equivalence with the RTL, scan shift and the records of `runs/eco.rst`, on the ECO layout; `signoff/cpb_eco.toml` is its sign-off configuration |

`.ci/run` runs the bench, coverage and mutant checks in the background, on 2, 2 and 3 cores, while the flow and
its checks run one by one on 8, and prints one summary line that counts every part.
