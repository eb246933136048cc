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
routed database (`make eco`). The figures come from one whole `make signoff` of a clean checkout of
67f9c02, which built both revisions and signed off each with SIGNOFF PASS in one target
(`runs/signoff_closure.rst`, `runs/eco.rst`). Both layouts came out bit-identical to those of the earlier
whole runs of 0d5e146 (base), 316aec0 and bc5a676 (ECO) and 2bbce2b (both), with the same figures.
Timing figures that pass through an SRAM rest on the kit's typical-only SRAM views with a 10% derate, so
they are estimates.

| target | required | base (67f9c02) | ECO (67f9c02) | run |
|---|---|---|---|---|
| ingress and drain throughput | 1 beat per cycle | 1.0000 in, 1.0000 out | 1.0000 in, 1.0000 out | sign-off bench of each whole run |
| testbench | every run passes | sign-off bench 17 of 17 items, gate-level runs 24 of 24; `make sim` 13 of 13; 780 of 780 runs on seeds 1 to 60 with the overflow order check | sign-off bench 17 of 17, gate-level runs 24 of 24 on the ECO netlist | whole runs; `make sim-seeds` of b3c5639 and 67f9c02 (`seed_sweep.rst`) |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 in control | 26 of 30, 19 of 20 in control | whole runs (`mutant_survivors.rst`) |
| coverage | 90% of lines and of branches | 99.0% of lines, 97.5% of branches | 99.0%, 97.5% | whole runs |
| uncontended drain latency | at most 9 cycles | 5 cycles, the largest of 1,514 uncontended reads (`FIGURE drain_latency_cycles`); 9 also asserted in `cpb_drain` | same RTL | `make sim` of 8f417c7 |
| placed cells | about 82,000 | 72,524 from synthesis; 91,651 after the trees and repair | 92,170 | whole runs |
| setup at SS, routed and extracted | WNS >= 0 | +22.2 ps (func), +466.9 ps (shift) | +20.9 ps (func), +466.9 ps (shift); drain outputs +25.1 ps at 443 ps | whole runs |
| hold at FF, routed and extracted | WNS >= 0 | +4.4 ps | +4.4 ps | whole runs |
| port registers near the mean clock arrival | 42.55 ps on `core_clk` | 36.8 ps | 36.7 ps | whole runs, clocks |
| clock-pin slew | 60 ps | 35.7 ps at TT (sign-off); 52.7 ps at SS (`check_clock_slew`) | 34.8 ps at TT (sign-off); 55.4 ps at SS (`make checks-eco`) | whole runs; `make checks`, `make checks-eco` |
| SLVT share | at most 35% of cells | 9.3% | 10.0% | `make checks`, `make checks-eco` in the whole runs |
| outline | 66% at start, 2:1, fixed at RTL freeze | 360.18 x 180.09 um (64,864.8 um2, goal at most 64,865), 667 rows | unchanged (frozen check) | whole runs, goals |
| static IR drop | 3% per rail | 1.54% VDD, 2.01% VSS | 1.54% VDD, 2.01% VSS | whole runs |
| power, workload at TT | reported | 208.1 mW | 209.2 mW | whole runs |
| equivalence with the RTL | proved | synthesized and routed netlists proved | ECO netlist proved (sign-off and `make equiv-eco`) | whole runs |
| scan | 16 chains shift | 16 of 16 on the routed netlist, 1,529 cycles | 16 of 16, 1,529 cycles | `make scan-shift-final`, `make scan-shift-eco` in the whole runs |
| four-state reset check | control outputs known | known over 4,169 core cycles | same RTL | `make xcheck` in `make signoff` of 67f9c02 |
| router rules, deck DRC, LVS | none | 0 markers; deck and LVS pass | 0 markers; deck and LVS pass | whole runs |
| global routing | no overflow before detailed routing | 351 gcells before repair, 284 after (open) | incremental: 66 gcell edges over their adjusted capacity, all with free tracks | route stage of 0d5e146, the same in 2bbce2b and 67f9c02 (`route_closure.rst`); `make eco` |
| ECO cells added and moved | at most 3% of the base | | 752 of 2,750 (0.82%): 519 added, 233 moved, 320 resized | sign-off frozen check and goals; `make eco-report` |
| ECO clock tree | frozen, no flop added | | every clock cell, place, pin and wire unchanged | sign-off frozen check; `make eco-report` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, read back 13 of 13 | built, read back 13 of 13 | `make views` in each whole run (`views.rst`) |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | SIGNOFF PASS, 29 checks pass (the frozen check too) | `signoff_closure.rst`, `eco.rst`, `runs/reports/signoff_67f9c02.txt`, `signoff_eco_67f9c02.txt` |

## Status

Release 1.0 is signed off at 67f9c02. A whole `make signoff` of a clean checkout of 67f9c02 built both
revisions, ran every sign-off check, the project's own scripts and the hand-off views of each in one
target, and exited 0 after 14,655 s. The base ended `SIGNOFF PASS cpb: 28 passed` and the ECO
`SIGNOFF PASS cpb_eco: 29 passed`; scan shift (16 of 16 chains), the four-state check, the layout checks,
the ECO's equivalence and clock-tree records and the views (13 of 13 each) passed on both layouts
(`runs/signoff_closure.rst`, `runs/eco.rst`). The commits after 67f9c02 change only documents and run
records. Three items stay open in `signoff/pending`; none of them is a sign-off check.

The landing check builds and checks both revisions and runs the mutant equivalence check. It passed on
the landing of 2bbce2b, and 16 of 16 on a clean clone of b3c5639 with the current testbench, with the
mutant check passing outright, in 57 minutes (`runs/ci_gates.rst`). The RTL, constraints, flow and
testbench of b3c5639 are those of 67f9c02, and the landing check of 67f9c02 itself passed in 3,671 s.
A clean clone of b3dcf82, which records the signed-off run, passed it 16 of 16 in 3,227 s.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`).
- Bank port protocol model-checked in Murphi before its RTL (`make model`).
- RTL of every unit at 13 programs, frozen at 1812223 with the outline. One change since, with its
  failing test as the reason: the underflow's late mark now leaves when the underflow is decided
  (483625f, `runs/backpressure_seed4.rst`), and the RTL assertions wait for their domain's reset.
- Testbench: the twelve runs of the sign-off's list and underflow_mark pass, and the overflow run checks
  the round-robin order of overflow events (8ba847f). The testbench of 8f417c7 passed every run on seeds
  1 to 60 and at 12, 32 and 48 programs but one cover point (below), and the reset runs from eight
  random starts (`runs/seed_sweep.rst`). On the testbench of b3c5639 every run passes on seeds 1 to 60
  (780 of 780) and in Verilator, and at 12, 32 and 48 programs but the same cover point. The bank staging states are reached at every bank, and the
  drain latency is measured (`runs/mutant_survivors.rst`).
- Layout to GDS of both revisions, with scan, clock trees, routing, fill and the grid fed at the bumps.
  The ECO moves the drain link with the clock tree, every flop and every other pin left as they were,
  and keeps its new wires off the tracks beside clock wires, which closed its port register bound
  (`runs/eco.rst`). Hand-off views of both revisions are built and read back (`make views`,
  `runs/views.rst`).
- Sign-off: SIGNOFF PASS for both revisions in one whole `make signoff` of 67f9c02.
- CI builds both revisions through detailed routing and checks each (`.ci/run`).

Open (each stands in `signoff/pending` with its figure, and none is a sign-off check):

- No run serves a rewind read from staging entry 1, or with both entries full.
- At 12 programs the latency run misses its staging cover (entry 1 the older never reached); every data
  check passes.
- Global routing overflows 351 gcells before repair and 284 after on the base, mostly on M6 above the
  banks, although detailed routing ends clean. Three attempts at the strip's cause did not bring it down
  (`runs/global_route_strip.rst`).

Noticed and left: the testbench's order check of overflow events assumes that a record waits within
2,100 cycles of its program's last packet. That margin is worked out from the RTL and held by the probes
of `make sim` in every run, but it is not proved, and the sign-off's bench has no such probe
(`runs/mutant_survivors.rst`). The router's own timing reads the ECO's drain outputs 48 ps worse than the sign-off,
because it times the output delay's capture edge at its reference register's early clock arrival, where
the sign-off takes the late one (`runs/eco.rst`); the ECO's place stage repairs against that figure, so
it adds more repeaters than the sign-off needs.

## Building and testing

The project needs the tools installed on its machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) (all their commands
and options stand in `tools/`), OpenROAD, KLayout, Verilator and Murphi's `rumur` (for `make model`
only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the flow at full size through detailed routing, the early sign-off on the placed layout, the floorplan and scan checks, macros, supplies, routing and antennas of the routed layout, the scan shift through all 16 chains and equivalence with the RTL, both on the routed netlist, placed slack against `signoff/pending`, and the ECO revision on that routed base with the sign-off's frozen, macros, supplies, routing and antenna checks, clock slew and port registers, equivalence and scan shift, and the mutant equivalence check |
| `make sim`, `make sim-RUN`, `make xcheck` | the twelve testbench runs of the sign-off's list, underflow_mark and rewind in the simulator, one run, and the four-state reset check; `make sim` also compiles `tb/cpb_probes.sv`, which looks inside the block for the bank staging states and the drain latency |
| `make sim-seeds`, `make sim-programs` | every run on seeds 1 to 20 (`SEEDS`), and every run at 12, 32 and 48 programs (outside CI) |
| `make eco-frozen` | write the ECO's frozen table (`signoff/eco_frozen.toml`) from the base cells that the ECO moved |
| `make sim-random-start` | the reset runs from eight random start states, then a forced bad state that the checks must catch |
| `make synth floorplan place` | synthesis, floorplan with power grid and scan swap, placement with scan stitching |
| `make cts route final checks` | clock trees, routing, the final layout and GDS, and the project's own layout checks |
| `make global-route` | global routing and its repair alone, from the clock-tree database, with the strip's usage by layer in `build/route/reports/strip_congestion*.txt` |
| `make signoff` | for each revision (`SIGNOFF_REVISIONS`, base and eco), its layout, the whole sign-off run (about two hours and up to 36 GB each), the project's own scripts on that layout (scan shift, four-state check, layout checks, and for the ECO its equivalence and records), and its hand-off views; each of them runs, and any failure fails the target |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed or routed netlist with the RTL |
| `make scan-shift`, `make scan-shift-final` | shift through every chain of the placed or the routed netlist |
| `make mutant-equiv` | proves the two survivors of the sign-off's mutant draw that change no logic equivalent to the RTL, and shows the proof failing on a control mutation (in CI) |
| `make model` | the two Murphi models of the bank port (outside CI) |
| `make views`, `make views REVISION=base` or `REVISION=eco` | the hand-off views of every revision or of one, in `build/views/REVISION` (GDS, LEF abstract, Liberty models at SS and FF, netlist, SPEF and the constraints of each mode and corner), then `make check-views` |
| `make check-views`, `make check-views-broken` | read the views back against the database and the plan's pin table, and show the check failing on a LEF with two pins swapped |
| `make eco` | the ECO revision on the routed base: drain pins to the north edge, repeaters, routing and final files in `build/eco` |
| `make checks-eco`, `make equiv-eco`, `make scan-shift-eco`, `make eco-report` | the layout checks, equivalence with the RTL, scan shift and the records of `runs/eco.rst`, on the ECO layout; `signoff/cpb_eco.toml` is its sign-off configuration |

`.ci/run` runs the bench, coverage and mutant checks in the background, on 2, 2 and 3 cores, while the flow and
its checks, then the ECO and its checks, run one by one on 8, and prints one summary line that counts every part.
The whole sign-off of either revision (deck DRC, static drop, power, clocks and the gate-level runs) is left
to `make signoff`, since each takes about two hours.
