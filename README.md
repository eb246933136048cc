# MarlowReach-CPB

The coded picture buffer and decode timing manager of one 100GbE TS-over-IP ingest port of a broadcast
headend transcoder. The block takes demultiplexed TS packets as 16-byte beats, parses PES headers and
timestamps, finds access units by their delimiters, packs each program's elementary stream into a ring
across sixteen payload SRAMs, records one descriptor per access unit in a shared pool of 1,024 entries,
issues decode-start, underflow and overflow events against four STC counters, and drains the rings to the
memory writer. It is one flat ASAP7 level, `cpb`, at 1.175 GHz, with 27 SRAMs and 13 programs.

![Routed layout of the frozen RTL (runs/signoff_frozen.rst)](runs/route_frozen.png)

The specification is [doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocks, resets, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers and behaviour at the ports). The review of the
plan and its fixes are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), one table (`runs/runs.csv`) and a short record of each run that decided something. What chip
integration needs (pins, budgets, resets, supplies, scan and the hand-off views of each revision) is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), on the commit given there.
Timing figures that pass through an SRAM rest on the kit's typical-only SRAM views with a 10% derate,
so they are estimates.

| target | required | measured | run, commit |
|---|---|---|---|
| ingress throughput | 1 beat per cycle | 1.0000 (24,000 beats over 24,000 cycles with `in_valid`) | whole sign-off, bench, layout of 098366c (`signoff_frozen.rst`) |
| drain throughput | 1 beat per cycle | 1.0000 (1,356-beat backlog) | whole sign-off, bench, 098366c |
| testbench | every run passes | 12 of 12 runs of the sign-off's list; `make sim` also runs underflow_mark, which fails on the frozen RTL (`mutant_survivors.rst`); sign-off bench 17 of 17 items, and the netlists pass every run from three random starts and all ones | whole sign-off, 098366c; `make sim` of e4477ff and `make sim-verilator` of f45ae73 |
| mutants | 26 of 30, and 14 of 20 in control | 25 of 30 (open), 19 of 20 in control | mutant check of the testbench of 2fd0723 (`mutant_survivors.rst`); `signoff/pending` names the five survivors |
| coverage | 90% of lines and of branches | 98.9% of lines (1,865 of 1,886), 97.4% of branches (710 of 729) | whole sign-off, 098366c |
| uncontended drain latency | at most 9 cycles | 5 cycles, the largest of 1,514 uncontended reads (`FIGURE drain_latency_cycles`); 9 also asserted in `cpb_drain` | `make sim-latency` on RTL 1812223 |
| placed cells | about 82,000 | 81,772 at 13 programs; 90,241 after the trees and repair | landing check, df9c565 (`programs_sizing.rst`); `signoff_frozen.rst` |
| setup at SS, 851 ps, placed | within 5% of the period | +35.4 ps on ideal clocks | `ir_grid.rst`, 098366c |
| setup at SS, routed and extracted | WNS >= 0 | +15.2 ps (func), +437 ps (shift) | whole sign-off, 098366c |
| hold at FF, routed and extracted | WNS >= 0 | +8.4 ps in both modes | whole sign-off, 098366c |
| port registers near the mean clock arrival | 42.6 ps on `core_clk` | 39.0 ps | whole sign-off, clocks, 098366c |
| clock-pin slew | 60 ps | 45.1 ps at TT (sign-off); 53.4 ps at SS (`check_clock_slew`) | whole sign-off and `make checks`, 098366c |
| `core_clk` insertion delay and spread, SS | reported | 495 to 561 ps (spread 66 ps) | `make checks`, 098366c |
| SLVT share | at most 35% of cells | 8.5% | `make checks`, 098366c |
| starting utilization and outline | 66%, 2:1, fixed at RTL freeze | 65.9%; 360.18 x 180.09 um core and die (667 rows) | floorplan of 098366c (`doc/plan.rst`, Utilization and outline) |
| static IR drop | 3% per rail | 1.53% VDD, 2.00% VSS | whole sign-off, 098366c (`ir_grid.rst`) |
| power, workload at TT | reported | 206.6 mW | whole sign-off, 098366c |
| equivalence with the RTL | proved | synthesized and routed netlists proved | whole sign-off, 098366c; landing check (`make equiv-final`), 8c8a840 |
| scan | 16 chains shift | 16 of 16 on the routed netlist (20,852 flops, 1,529 cycles) | `make scan-shift-final`, 098366c |
| four-state reset check | control outputs known | known over 4,169 core cycles | `make xcheck`, 098366c |
| router rules, opens, shorts, deck DRC, LVS | none | 0 markers, 0 opens, 0 shorts; deck (258 rules) and LVS pass | whole sign-off, 098366c |
| global routing | no overflow before detailed routing | 99 gcells before repair, 311 after (open, three attempts missed); detailed routing clean | `global_route_strip.rst`, layout of 098366c rebuilt |
| ECO: drain outputs at 443 ps, ingress inputs at 425 ps | WNS >= 0 | sign-off: drain outputs +22.8 ps, ingress inputs +114.9 ps, all setup +19.3 ps and hold +8.5 ps; the router's own timing reads the drain outputs at -14.6 ps (open) | trial of `make eco` on the current base, `--only slack,clocks` (`eco.rst`) |
| ECO: cells added and moved | at most 3% of the base's 90,268 placed cells | 755 (0.84%): 585 repeaters added, 170 port buffers moved | `eco.rst` |
| ECO: clock tree frozen, no flop added | no clock cell or wire changes | cells, places, pins and wires of every clock net unchanged; latest core_clk arrival 12.4 ps later at SS through coupling, port registers 41.7 ps from the mean (limit 42.6) | `eco.rst` |
| ECO: equivalence and scan | proved, 16 chains shift | EQUIVALENT (4,939 points); 16 of 16 chains | `make equiv-eco`, `make scan-shift-eco` (`eco.rst`) |
| whole sign-off | SIGNOFF PASS | FAIL: 26 checks pass; IR failed only on two pending rows its drop no longer needed (since removed), and mutants are open. Run again after the removal, IR passes 2 of 2 | `signoff_frozen.rst`, 098366c |


## Status

The block is not signed off. The RTL is frozen at 1812223 and the outline with it (360.18 x 180.09 um,
`doc/plan.rst`). The whole sign-off of the frozen layout (`runs/signoff_frozen.rst`) passed every check
but two: the IR check failed only on the two pending rows of the old grid's drop, which its pass made
stale and which were then removed, and the mutant score is open. The figures above are from the layout
that commit 098366c builds, and the testbench of 2fd0723 for the mutant score.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`) and review table (`doc/design_review.rst`), with
  every finding of the plan's review and of the second review covered by a run or an assertion.
- Bank port protocol model-checked in Murphi before its RTL (`make model`: two models pass, and all 18
  broken variants fail their check).
- RTL of every unit at 13 programs, 27 SRAMs behind wrappers, clock gates and synchronizers behind
  wrappers, frozen with the outline.
- Testbench: the twelve runs of the sign-off's list pass in both simulators, with throughput 1.0 in and
  out, every bank's staging entries full in each age order, an uncontended drain latency of 5 cycles,
  and a four-state reset check.
  Every run also passes at 12, 32 and 48 programs, and the reset runs pass from eight random starts
  (`runs/seed_sweep.rst`).
- Layout to GDS: scan, clock trees, routing, fill, and the power grid fed at the bumps (`runs/ir_grid.rst`).
  Setup, hold, clocks, static drop, DRC, LVS, equivalence and gate-level simulation pass in the whole
  sign-off.
- Landing check through detailed routing, with coverage: the routed netlist shifts through all 16 chains
  and is proved equal to the RTL, and coverage reaches 98.9% of lines and 97.4% of branches
  (`runs/ci_gates.rst`).

Open (each stands in `signoff/pending` with its figure):

- Mutants: 25 of 30 caught against a bar of 26 (the control draw passes). Of the five survivors, two
  change no output, two are not visible at the ports, and one changes an order that the specification
  leaves free.
- No run serves a rewind read from staging entry 1, or with both entries full. Drain reads are served
  from both entries in either age order, and rewind reads from entry 0 with one entry full.
- Global routing overflows 99 gcells before repair and 311 after, in the strip at the channel mouths,
  although detailed routing ends clean. The strip's M2, M4 and M6 are about 95% full over the payload
  block, mostly with bank controller logic that spills out of its channels. Three attempts (placement
  regions for the controllers, the strip buses on M6 and M7, a density limit on the strip) did not
  bring it down (`runs/global_route_strip.rst`).
- The backpressure run failed with `+seed=4` on the frozen RTL, because an underflow that waited for
  the event port marked the next AU late. The RTL change at 483625f fixes it (`runs/backpressure_seed4.rst`),
  and the synthesized netlist is proved equal to the changed RTL, but the layout and sign-off above are
  of 1812223 and must be run again. The underflow_mark run of `make sim` repeats the
  failing sequence on the default seed; it fails on 1812223 and passes on the changed RTL.
- The post-route I/O ECO (drain link to the north edge) has run only as a trial on the current base
  (`runs/eco.rst`). Its slack and frozen checks pass in the sign-off, but the router's own timing reads
  the drain outputs 14.6 ps short, and no whole sign-off of it has run.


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
| `make sim-random-start` | the reset runs from eight random start states, then a forced bad state that the checks must catch |
| `make synth floorplan place` | synthesis, floorplan with power grid and scan swap, placement with scan stitching |
| `make cts route final checks` | clock trees, routing, the final layout and GDS, and the project's own layout checks |
| `make global-route` | global routing and its repair alone, from the clock-tree database, with the strip's usage by layer in `build/route/reports/strip_congestion*.txt` |
| `make signoff` | the whole sign-off run on the final layout (about two hours and 36 GB), then the scan shift of the routed netlist, the four-state reset check and the project's own layout checks; each of them runs, and any failure fails the target |
| `make equiv-synth`, `make equiv-place`, `make equiv-final` | equivalence of the synthesized, placed or routed netlist with the RTL |
| `make scan-shift`, `make scan-shift-final` | shift through every chain of the placed or the routed netlist |
| `make model` | the two Murphi models of the bank port (outside CI) |
| `make views`, `make views REVISION=base` or `REVISION=eco` | the hand-off views of every revision or of one, in `build/views/REVISION` (GDS, LEF abstract, Liberty models at SS and FF, netlist, SPEF and the constraints of each mode and corner), then `make check-views` |
| `make check-views`, `make check-views-broken` | read the views back against the database and the plan's pin table, and show the check failing on a LEF with two pins swapped |
| `make eco` | the ECO revision on the routed base: drain pins to the north edge, repeaters, routing and final files in `build/eco` |
| `make checks-eco`, `make equiv-eco`, `make scan-shift-eco`, `make eco-report` | the layout checks, equivalence with the RTL, scan shift and the records of `runs/eco.rst`, on the ECO layout; `signoff/cpb_eco.toml` is its sign-off configuration |

`.ci/run` runs the bench, coverage and mutant checks in the background, on 2, 2 and 3 cores, while the flow and
its checks run one by one on 8, and prints one summary line that counts every part.
