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

Two revisions are built from the same RTL. The base is the layout that `make final` builds, and the ECO
revision moves the drain link to the north edge on that routed database (`make eco`). Release 1.0
(67f9c02) lost underflows of AUs that completed before the timing manager reached them and stalled the
ingress at every discard. The RTL was repaired for those failing cases (merged at 2256b54 and unchanged
since), and both revisions were laid out again. One whole `make signoff` of both revisions, on a clean
checkout of 021ee6b, gives the figures below unless the run column names another run
(`runs/signoff_closure.rst`, `runs/reports/signoff_021ee6b.txt`). Its layouts are the same bytes as
those of 433f590, on which some of the project's scripts were run by hand.

Timing figures that pass through an SRAM rest on the kit's typical-only SRAM views with a 10% derate, so
they are estimates.

| target | required | base | ECO | run |
|---|---|---|---|---|
| ingress and drain throughput | 1 beat per cycle | 1.0000 in, 1.0000 out; 1.0000 through discards and through full rings | same | sign-off bench (`bench_in_beats_per_cycle_discards`, `_full_rings`) |
| ingress at discards of the review's cases | 1 beat per cycle | 0.9767 on duplicate packets after overflows (open) | same RTL | `make sim-rewind` (`runs/ingress_discards.rst`) |
| testbench | every run passes | sign-off bench 17 of 17, gate-level runs 24 of 24; `make sim` 13 of 15 (rewind and underflow_discard fail, listed) | sign-off bench 17 of 17, gate-level runs 24 of 24 | whole run; `make sim` of 6e80fe2 |
| seeds and sizes | every run passes | the thirteen passing runs 780 of 780 on seeds 1 to 60 (bb1b5b7); 39 of 45 at 12, 32 and 48 programs, rewind and underflow_discard failing as listed | same RTL | `make sim-seeds` of bb1b5b7, `make sim-programs` of 4d9f9fc (`runs/seed_sweep.rst`, `runs/mutant_survivors.rst`) |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 in control | 26 of 30, 19 of 20 | whole run (`runs/mutant_survivors.rst`) |
| coverage | 90% of lines and of branches | 98.6% of lines, 97.2% of branches | same | whole run |
| uncontended drain latency | at most 9 cycles | 5 cycles (`FIGURE drain_latency_cycles`); 9 also asserted in `cpb_drain` | same RTL | `make sim` of 8f417c7; drain unchanged since |
| placed cells | about 82,000 | 73,625 from synthesis; 90,717 placed | 91,232 | whole run |
| setup at SS, routed and extracted | WNS >= 0 | +8.3 ps (func), +455.8 ps (shift) | +9.8 ps (func) | whole run |
| hold at FF, routed and extracted | WNS >= 0 | +7.8 ps | +7.8 ps | whole run |
| routed slack in the router's timing | WNS >= 0 | +7.0 ps setup, +7.4 ps hold | +5.6 ps, +7.4 ps | `make routed-slack`, `make routed-slack-eco` in the landing check of 6e80fe2 |
| port registers near the mean clock arrival | 42.55 ps on `core_clk` | 33.5 ps in the sign-off; 0 of 653 over in `make checks` | 34.1 ps; 0 of 653 over in `make checks-eco` | whole run |
| clock-pin slew, every pin of the tree behind the gates too | 60 ps | 57.3 ps at SS on 26,417 pins (46.2 ps behind gates) | 57.9 ps at SS | `make checks`, `make checks-eco` on the layouts of 433f590, passing again in the whole run (`runs/clock_slew_walk.rst`) |
| SLVT share | at most 35% of cells | 8.9% | 9.5% | whole run |
| outline | 66% at start, 2:1, fixed at RTL freeze | 360.18 x 180.09 um (64,864.8 um2), 667 rows | unchanged (frozen check) | whole run, goals and frozen |
| static IR drop | 3% per rail | 1.53% VDD, 2.00% VSS | 1.53% VDD, 2.00% VSS | whole run |
| power, workload at TT | reported | 204.8 mW | 205.9 mW | whole run |
| equivalence with the RTL | proved | routed netlist proved (sign-off) | ECO netlist proved (sign-off, `make equiv-eco`, 4,942 of 4,942) | whole run |
| scan | 16 chains shift | 16 of 16 on the routed netlist, 1,549 cycles | 16 of 16, 1,549 cycles | whole run |
| four-state reset check | control outputs known | known over 4,169 core cycles | same RTL | whole run |
| router rules, deck DRC, LVS | none | 0 router markers; deck DRC and LVS pass | same | whole run |
| global routing | no overflow before detailed routing | 131 gcells before repair, 298 after (open) | incremental, closed by detailed routing | route stage of the whole run |
| ECO cells added and moved | at most 3% of the base | | 763 of 2,716 (0.84%): 515 added, 248 moved, 331 resized | whole run, goals and `make eco-report` |
| ECO clock tree | frozen, no flop added | | every clock net and clock pin unchanged | whole run, frozen and `make eco-report` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, read back 13 of 13 | built, read back 13 of 13 | whole run, `make views` |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS cpb, 28 checks | SIGNOFF PASS cpb_eco, 29 checks | whole run, 5,544 s for both |

## Status

The repaired design is signed off for both revisions. One whole `make signoff` of a clean checkout of
021ee6b built the base and ended `SIGNOFF PASS cpb: 28 passed`, then built the ECO on it and ended
`SIGNOFF PASS cpb_eco: 29 passed`, with every script of the project and both revisions' views passing
in the same target. Release 1.0's two faults are mended for the cases filed (`runs/underflow_owed.rst`,
`runs/ingress_discards.rst`), and narrower cases of each stay open (below). The clock-slew check follows
the tree through the clock gates, the landing check judges routed setup at SS and hold at FF on both
revisions, and the locked limits of the 32-program derivative stand in `signoff/`.

The commits after 021ee6b change no RTL, constraint or flow file. They mend the testbench's reference
model where it bound PES timestamps to AU boundaries that the block drops with an overflowing beat
(`runs/seed_sweep.rst`, `runs/rewind_timestamps.rst`), add the underflow_discard run, which shows a
listed RTL fault and is not in the sign-off's bench list (`runs/underflow_owed.rst`), add staging rounds
and covers to the latency run (`runs/mutant_survivors.rst`), and change the sweep summary, documents and
run records. The sign-off's bench, coverage and mutant checks ran again on that testbench in the landing
check of bb1b5b7, on a clean clone with HOME unset, which passed 18 of 18 parts in 2,343 s with the same
figures as the whole run (`runs/ci_gates.rst`).

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table with the review of the discard and
  underflow changes (`doc/design_review.rst`, rows F1 to F11) and integration notes
  (`doc/integration.rst`).
- Bank port protocol model-checked in Murphi before its RTL (`make model`); the models leave out the
  read-back queue, the two-word pass and the one-pass restart (design review F9).
- RTL of every unit at 13 programs. The outline was fixed at the RTL freeze (1812223); since then the RTL
  changed for three failing cases, each named in its commit: the underflow's late mark (483625f), the
  owed underflow and the stall-free discards (merged at 2256b54).
- Testbench: the twelve runs of the sign-off's list and underflow_mark pass on seeds 1 to 60, with the
  checks of the owed underflow (stc) and of line-rate discards and full rings (workload). The latency
  run's staging rounds reach both age orders at 12 programs too, and serve a rewind read from staging
  entry 1 at every bank from 13 programs up (`runs/mutant_survivors.rst`). Each test is an initial block of its own, so the
  sign-off builds the bench in minutes (`runs/ci_gates.rst`).
- Layout to GDS of both revisions, with scan, clock trees, routing, fill and the grid fed at the bumps,
  signed off in one whole run.
- CI builds both revisions through detailed routing and judges routed slack on each (`.ci/run`).

Open (each stands in `signoff/pending` with its figure, and none is a sign-off check):

- A discard still costs ingress cycles where a pass that keeps bytes finds its program's rewind read
  out, which the rewind run shows on duplicate packets after overflows (212 of 9,092 beats refused, its
  only error on seeds 1 to 60). Reads go one at a time (`ingress-discard-waits`, design review F3 and F4).
- An owed underflow is cancelled when its AU is discarded before the underflow is decided, which breaks
  "nothing is dropped" of the interface's Events section. The underflow_discard run shows it in both its
  trials, a continuity skip and a TEI packet, on every seed (`underflow-cancelled-by-discard`,
  `sim-underflow-discard`).
- At the default 13 programs no run serves a rewind read with both staging entries full, and at no size
  one from entry 0 with both full. From 13 programs on every bank serves one from entry 1
  (`bank-staging-rewind`).
- Global routing overflows 131 gcells before repair and 298 after on the base, in the strip over the
  payload block, although detailed routing ends clean (`runs/global_route_strip.rst`).

Noticed and left: the control mutant 101 of the sign-off's draw survives. It changes the packer's
dropping flag for a tag that names no program, which no beat carries while `scan_en` is 0, so no run
can catch it, and the equivalence check gave no answer for it (`runs/mutant_survivors.rst`). The
reference model fails the overflow run at 48 programs on seeds 19 and 32 of 1 to 60. On both it keeps
a different set of silently discarded AUs than the block, one of the same length, and at seed 19 only a
later decode-start tells the two apart (`runs/seed_sweep.rst`). The testbench's order check of overflow
events assumes that a record waits within 2,100 cycles of its program's last packet, which is reasoned
from the RTL and held by the probes of `make sim`, not proved. The router's timing reads the ECO's drain
outputs about 4 ps worse than the sign-off.

## Building and testing

The project needs the tools installed on its machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) (all their commands
and options stand in `tools/`), OpenROAD, KLayout, Verilator and Murphi's `rumur` (for `make model`
only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the flow at full size through detailed routing, the early sign-off on the placed layout, the floorplan and scan checks, macros, supplies, routing and antennas of the routed layout, the scan shift through all 16 chains and equivalence with the RTL, both on the routed netlist, placed slack and routed setup at SS and hold at FF in both modes against `signoff/pending`, and the ECO revision on that routed base with the sign-off's frozen, macros, supplies, routing and antenna checks, clock slew and port registers, equivalence and scan shift, and the mutant equivalence check |
| `make sim`, `make sim-RUN`, `make xcheck` | the twelve testbench runs of the sign-off's list, underflow_mark, rewind and underflow_discard in the simulator, one run, and the four-state reset check; `make sim` also compiles `tb/cpb_probes.sv`, which looks inside the block for the bank staging states and the drain latency |
| `make sim-seeds`, `make sim-programs` | every run on seeds 1 to 20 (`SEEDS`), and every run at 12, 32 and 48 programs (outside CI) |
| `make eco-frozen` | write the ECO's frozen table (`signoff/eco_frozen.toml`) from the base cells that the ECO moved |
| `make sim-random-start` | the reset runs from eight random start states, then a forced bad state that the checks must catch |
| `make synth floorplan place` | synthesis, floorplan with power grid and scan swap, placement with scan stitching |
| `make cts route final checks` | clock trees, routing, the final layout and GDS, and the project's own layout checks |
| `make routed-slack`, `make routed-slack-eco` | routed setup at SS and hold at FF of each mode, each corner alone, against `signoff/pending` (in CI); `make routed-slack-negative` and `make check-clock-slew-limit` show the slack judgement and the clock-slew check failing on bad inputs |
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
