# MarlowReach-CPB

The coded picture buffer and decode timing manager of one 100GbE TS-over-IP ingest port of a broadcast
headend transcoder. The block takes demultiplexed TS packets as 16-byte beats, parses PES headers and
timestamps, finds access units by their delimiters, packs each program's elementary stream into a ring
across sixteen payload SRAMs, records one descriptor per access unit in a shared pool of 1,024 entries,
issues decode-start, underflow and overflow events against four STC counters, and drains the rings to the
memory writer. It is one flat ASAP7 level, `cpb`, at 1.175 GHz, with 27 SRAMs and 13 programs.

![Routed layout of cpb at 13 programs (runs/route_p13.rst)](runs/route_p13.png)

The specification is [doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocks, resets, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers and behaviour at the ports). The review of the
plan and its fixes are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), one table (`runs/runs.csv`) and a short record of each run that decided something.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on the commit given there.
Timing figures that pass through an SRAM rest on the kit's typical-only SRAM views with a 10% derate,
so they are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| ingress throughput | 1 beat per cycle | 1.0000 (24,000 beats over 24,000 cycles with `in_valid`) | sign-off bench, workload run, 41f5ea6 |
| drain throughput | 1 beat per cycle | 1.0000 (1,356-beat backlog) | sign-off bench, workload run, 41f5ea6 |
| testbench | every run passes | 12 of 12 runs pass in both simulators; sign-off bench 17 of 17 items | `make sim`, `make sim-verilator`, c54a2ae; landing check, 41f5ea6 |
| mutants | 26 of 30, and 14 of 20 in control | 20 of 30 (open), 19 of 20 in control | landing check, 8c8a840 |
| coverage | 90% of lines and of branches | 98.9% of lines (1,865 of 1,886), 97.4% of branches (710 of 729) | landing check, 8c8a840 |
| uncontended drain latency | at most 9 cycles | 5 cycles by design, 9 asserted in `cpb_drain` | `doc/plan.rst`, drain latency budget |
| placed cells | about 82,000 | 81,772 at 13 programs (89,433 after the trees and repair) | landing check, df9c565 (`programs_sizing.rst` for the choice) |
| setup at SS, 851 ps, placed | within 5% of the period | +55.0 ps on ideal clocks | landing check, df9c565 |
| setup at SS, routed and extracted | WNS >= 0 | +28.8 ps (router's own extraction); +40.2 ps by the sign-off on the earlier 12-program layout | landing check, 41f5ea6; `clock_tree_and_routing.rst` (s1), c982f2e |
| hold at FF, routed | WNS >= 0 | +8.3 ps (router's own extraction, 1,172 hold cells at the tree); +3.9 ps by the sign-off on the 12-program layout | landing check, 41f5ea6; s1, c982f2e |
| port registers near the mean clock arrival | 42.6 ps | 41.4 ps | `clock_tree_and_routing.rst` (s1), c982f2e |
| clock-pin slew at typical | 60 ps | 34.3 ps | `clock_tree_and_routing.rst` (s1), c982f2e |
| SLVT share | at most 35% of cells | 8.4% | `clock_tree_and_routing.rst` (r3), c982f2e |
| starting utilization | 66% | 65.8% (360.18 x 180.09 um core, 2:1) | landing check, df9c565 |
| equivalence with the RTL | proved | synthesized and placed netlists proved; routed netlist proved (4,939 of 4,939 compare points) | landing check, df9c565; routed: landing check, 8c8a840 |
| scan | 16 chains shift | 16 of 16 on the placed and on the routed netlist (20,852 flops) | landing check, df9c565; routed: landing check, 8c8a840 |
| router rule check, opens, shorts | none | 0 markers, 0 wiring faults; sign-off routing, grid and macros checks pass | landing check, 41f5ea6 and main build |
| whole sign-off, 13-program layout | SIGNOFF PASS | FAIL on IR drop and mutants only: setup +44.9 ps (SS), hold +8.0 ps (FF), deck DRC, LVS, electrical, clocks (port skew 20.2 ps, slew 29.9 ps) pass; 205.9 mW | `route_p13.rst`, layout of 1812223 |
| static IR drop | 3% per rail | 4.99% VDD, 5.51% VSS (open) | `route_p13.rst`, layout of 1812223 |


## Status

The block is not signed off. The trial netlist milestone is closed: specification, model check, the whole
RTL at full size, the testbench, constraints by mode, and the flow through placement on the designed
floorplan, with placed timing inside 5% of the period and the landing checks below passing. The layout
has also been taken through clock trees, routing and GDS, and a whole sign-off of the 13-program layout
(`runs/route_p13.rst`, `runs/signoff.csv`) fails only on static IR drop and the mutant score. The RTL is
not frozen yet.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`) and review table (`doc/design_review.rst`), with
  every finding of the plan's review and of the second review covered by a run or an assertion.
- Bank port protocol model-checked in Murphi before its RTL (`make model`: two models pass, and all 18
  broken variants fail their check).
- RTL of every unit at 13 programs, 27 SRAMs behind wrappers, clock gates and synchronizers behind wrappers.
- Testbench: 12 of 12 runs pass in both simulators, throughput 1.0 in and out, four-state reset check.
- Synthesis, floorplan, power grid, scan swap and stitching, placement: early sign-off, floorplan check,
  scan shift through all 16 chains and equivalence of the placed netlist with the RTL all pass.
- Landing check through detailed routing, with coverage: the routed netlist shifts through all 16 chains
  and is proved equal to the RTL, and coverage reaches 98.9% of lines and 97.4% of branches
  (`runs/ci_gates.rst`).

Open (each stands in `signoff/pending` with its figure):

- Mutants: 20 of 30 caught against a bar of 26 (the control draw passes). Ten survivors need directed
  tests; they are listed in the pending row.
- IR drop: the whole sign-off of the 13-program layout fails only on static drop (4.99% VDD, 5.51% VSS
  against 3%) and on mutants; the grid needs more metal or bumps near the small register files.
- Global routing still overflows 117 gcells before repair, although detailed routing ends clean.
- RTL freeze with the outline fixed, and the post-route I/O ECO revision.
- From a random start state the RTL assertions fire before the synchronized reset has acted
  (`make sim-random-start`); the runs themselves pass.


## Building and testing

The project needs the tools installed on its machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) (all their commands
and options stand in `tools/`), OpenROAD, KLayout, Verilator and Murphi's `rumur` (for `make model`
only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the flow at full size through detailed routing, the early sign-off on the placed layout, the floorplan and scan checks, macros, supplies, routing and antennas of the routed layout, the scan shift through all 16 chains and equivalence with the RTL, both on the routed netlist, and placed slack against `signoff/pending` |
| `make sim`, `make sim-RUN`, `make xcheck` | the twelve testbench runs in the simulator, one run, and the four-state reset check |
| `make synth floorplan place` | synthesis, floorplan with power grid and scan swap, placement with scan stitching |
| `make cts route final checks` | clock trees, routing, the final layout and GDS, and the project's own layout checks |
| `make signoff` | the whole sign-off run on the final layout (about an hour and 36 GB), then the scan shift of the routed netlist, the four-state reset check and the project's own layout checks; each of them runs, and any failure fails the target |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed or routed netlist with the RTL |
| `make scan-shift`, `make scan-shift-final` | shift through every chain of the placed or the routed netlist |
| `make model` | the two Murphi models of the bank port (outside CI) |

`.ci/run` runs the bench, coverage and mutant checks in the background, on 2, 2 and 3 cores, while the flow and
its checks run one by one on 8, and prints one summary line that counts every part.
