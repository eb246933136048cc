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
(67f9c02) lost underflows and stalled the ingress at discards. The RTL was repaired for those cases
(merged at 2256b54), and since then the timing manager keeps the underflow of an owed AU that is
discarded or loses its descriptor (be10cd6, 28ebdc5). The layout now holds the port buffers through
every repair and removes delay cells that the extracted wires show hold no longer needs (a8f17e1).
The base was laid out from the files of a8f17e1 and signed off with `make signoff
SIGNOFF_REVISIONS=base` in a checkout of d393ac6 (`runs/signoff_closure.rst`,
`runs/reports/signoff_d393ac6.txt`), and the ECO on it with `make signoff SIGNOFF_REVISIONS=eco` in a
checkout of f8164b4 (`runs/eco.rst`). The figures below come from those two runs unless the run column
names another.

Timing figures that pass through an SRAM rest on the kit's typical-only SRAM views with a 10% derate, so
they are estimates.

| target | required | base | ECO | run |
|---|---|---|---|---|
| ingress and drain throughput | 1 beat per cycle | 1.0000 in, 1.0000 out; 1.0000 through discards and through full rings | same | sign-off bench (`bench_in_beats_per_cycle_discards`, `_full_rings`) |
| ingress at discards of the review's cases | 1 beat per cycle | 0.9767 on duplicate packets after overflows (open) | same RTL | `make sim-rewind` (`runs/ingress_discards.rst`) |
| testbench | every run passes | sign-off bench 17 of 17, gate-level runs 24 of 24; `make sim` 14 of 16 (rewind and underflow_two_discards fail, listed) | sign-off bench 17 of 17, gate-level runs 24 of 24 | sign-off runs; `make sim` of 15acbf8 |
| seeds and sizes | every run passes | the fourteen passing runs 840 of 840 on seeds 1 to 60, rewind and underflow_two_discards failing as listed; `make sim-programs` not run on this RTL | same RTL | `make sim-seeds` of be10cd6 with the testbench of 15acbf8 (`runs/seed_sweep.rst`) |
| mutants | 26 of 30, and 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 in control | 26 of 30, 19 of 20 | sign-off runs (`runs/mutant_survivors.rst`) |
| coverage | 90% of lines and of branches | 98.6% of lines, 97.2% of branches | same | sign-off runs |
| uncontended drain latency | at most 9 cycles | 5 cycles (`FIGURE drain_latency_cycles`); 9 also asserted in `cpb_drain` | same RTL | `make sim` of 8f417c7; drain unchanged since |
| placed cells | about 82,000 | 75,448 from synthesis; 95,773 placed | 96,319 | sign-off runs |
| setup at SS, routed and extracted | WNS >= 0 | +18.5 ps (func), +476.1 ps (shift) | -12.1 ps (func, one bank path, listed), +476.1 ps (shift); drain outputs pass | sign-off runs |
| hold at FF, routed and extracted | WNS >= 0 | +1.4 ps | +1.7 ps | sign-off runs |
| routed slack in the router's timing | WNS >= 0 | +8.9 ps setup, +3.1 ps hold | -57.4 ps setup on drain outputs (listed), +3.2 ps hold | `make routed-slack`, `make routed-slack-eco` on these layouts |
| port registers near the mean clock arrival | 42.55 ps on `core_clk` | 37.9 ps in the sign-off; 2 of 655 over in `make checks` (44.9 ps, listed) | 40.0 ps in the sign-off; 3 of 655 over in `make checks-eco` (46.9 ps, listed) | sign-off runs, `make checks`, `make checks-eco` |
| clock-pin slew, every pin of the tree behind the gates too | 60 ps | 62.8 ps at SS, 3 of 28,880 pins over (listed); 57.5 ps at TT | 65.0 ps at SS, 6 over (listed) | `make checks`, `make checks-eco` (`runs/clock_slew_walk.rst`) |
| SLVT share | at most 35% of cells | 10.7% | 11.4% | `make checks`, `make checks-eco` |
| outline | 66% at start, 2:1, fixed at RTL freeze | 360.18 x 180.09 um (64,864.8 um2), 667 rows; 67.0% at start on this RTL (listed) | unchanged (frozen check) | sign-off runs, goals and frozen |
| static IR drop | 3% per rail | 1.53% VDD, 2.00% VSS | 1.54% VDD, 2.00% VSS | sign-off runs |
| power, workload at TT | reported | 206.2 mW | 207.5 mW | sign-off runs |
| equivalence with the RTL | proved | routed netlist proved (sign-off) | ECO netlist proved (sign-off, `make equiv-eco`, 4,981 of 4,981) | sign-off runs |
| scan | 16 chains shift | 16 of 16 on the routed netlist, 1,629 cycles | 16 of 16, 1,629 cycles | sign-off runs |
| four-state reset check | control outputs known | known over 4,169 core cycles | same RTL | base run |
| router rules, deck DRC, LVS | none | 0 router markers; deck DRC and LVS pass | 0 router markers; deck DRC and LVS pass; 9 pins over the 320 ps slew limit (listed) | sign-off runs |
| global routing | no overflow before detailed routing | 464 gcells before repair, 760 after (open) | incremental, closed by detailed routing | route stage of the base |
| ECO cells added and moved | at most 3% of the base | | 782 of 2,874 (0.82%) | ECO run, goals and `make eco-report` |
| ECO clock tree | frozen, no flop added | | every clock net and clock pin unchanged | ECO run, frozen and `make eco-report` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, read back 13 of 13 | built, read back 13 of 13 | sign-off runs, `make views` |
| whole sign-off | SIGNOFF PASS and the project's scripts pass | SIGNOFF PASS cpb, 28 checks; `make checks` fails on the listed clock-slew and port-register misses | SIGNOFF FAIL cpb_eco, 27 passed; slack and electrical fail (listed); `make checks-eco` fails as above | sign-off runs |

## Status

The base is not signed off. Its sign-off run ended `SIGNOFF PASS cpb: 28 passed`, and the scan
shift, the four-state check and the views passed, but the project's own layout checks fail at SS:
three clock pins of the drain corner read 61.1 to 62.8 ps against the 60 ps limit, and two drain port
registers stand 43.0 and 44.9 ps from the mean against 42.55 ps. The ECO is not signed off either. Its sign-off run passed 27 checks, its frozen check and the 782 added and moved cells among them, and failed slack (one base path of bank 8, -12.1 ps) and electrical (9 pins of bank output nets over the slew limit). The drain outputs themselves pass. The ECO route moves base wires to make room for the drain nets (`runs/eco.rst`), and the same checks of `make checks-eco` as on the base miss. Both misses come from the
tree as built, so mending them needs a new tree and layout of both revisions, which did not fit in this
session. They stand in `signoff/pending` (`checks-clock-slew`, `checks-clock-tree`,
`checks-eco-clock-slew`, `checks-eco-clock-tree`), and the landing check passes listed misses of these
checks while `make signoff` still fails on them.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table with the review of the discard and
  underflow changes (`doc/design_review.rst`, rows F1 to F11) and integration notes
  (`doc/integration.rst`).
- Bank port protocol model-checked in Murphi before its RTL (`make model`); the models leave out the
  read-back queue, the two-word pass and the one-pass restart (design review F9).
- RTL of every unit at 13 programs. The outline was fixed at the RTL freeze (1812223); since then the RTL
  changed for failing cases, each named in its commit: the underflow's late mark (483625f), the owed
  underflow and the stall-free discards (merged at 2256b54), and the kept underflow of a discarded or
  lost owed AU (be10cd6, 28ebdc5), which the underflow_discard run checks in four trials
  (`runs/underflow_owed.rst`).
- Testbench: the twelve runs of the sign-off's list, underflow_mark and underflow_discard pass on
  seeds 1 to 60. The sign-off's bench list holds at most twelve runs, so the last two run in `make sim`
  and the sweeps.
- Layout to GDS of both revisions, with scan, clock trees, routing, fill and the grid fed at the bumps.
  A fix stage after routing removes delay cells that hold no longer needs (`runs/route_fix.rst`).
- CI builds both revisions through detailed routing and judges routed slack and the ECO's own layout
  checks against `signoff/pending` (`.ci/run`).

Open (each stands in `signoff/pending` with its figure):

- The clock-slew and port-register misses of `make checks` and `make checks-eco` (above).
- The ECO's sign-off misses on base paths and nets of the banks that its route moved: setup -12.1 ps on
  one endpoint and 9 pins over the slew limit (`cpb_eco:slack:setup/func/SS`, `cpb_eco:electrical:slew/*`,
  added after its run, which therefore ended SIGNOFF FAIL).
- The starting utilization is 67.0% against the 66% of the RTL freeze, because the outline stays fixed
  and the kept underflow slots added registers (`check-floorplan-utilization`).
- A discard still costs ingress cycles where a pass that keeps bytes finds its program's rewind read
  out, which the rewind run shows on duplicate packets after overflows (212 of 9,092 beats refused, its
  only error on seeds 1 to 60). Reads go one at a time (`ingress-discard-waits`, design review F3 and
  F4). Read-back slots in the packer kept `in_ready` high in the simulator, but their layout did not
  route, and they are kept as a patch (`runs/ingress_discards.rst`).
- A program keeps one owed underflow of a discarded AU, so the second of two such AUs gets none
  (`underflow-kept-one-deep`, `sim-underflow-two-discards`).
- At the default 13 programs no run serves a rewind read with both staging entries full, and at no size
  one from entry 0 with both full (`bank-staging-rewind`).
- Global routing overflows 464 gcells before repair and 760 after on the base, in the strip over the
  payload block, although detailed routing ends clean (`runs/global_route_strip.rst`).
- The router's timing reads the ECO's drain outputs 60 to 70 ps worse than the sign-off
  (`routed-slack-eco`, `runs/eco.rst`).

Noticed and left: the control mutant 101 of the sign-off's draw survives. It changes the packer's
dropping flag for a tag that names no program, which no beat carries while `scan_en` is 0, so no run
can catch it, and the equivalence check gave no answer for it (`runs/mutant_survivors.rst`). The
reference model fails the overflow run at 48 programs on seeds 19 and 32 of 1 to 60 on an earlier
testbench (`runs/seed_sweep.rst`). The testbench's order check of overflow events assumes that a record
waits within 2,100 cycles of its program's last packet, which is reasoned from the RTL and held by the
probes of `make sim`, not proved. The base's hold slack at FF is +1.4 ps in the sign-off.

## Building and testing

The project needs the tools installed on its machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) (all their commands
and options stand in `tools/`), OpenROAD, KLayout, Verilator and Murphi's `rumur` (for `make model`
only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the flow at full size through detailed routing, the early sign-off on the placed layout, the floorplan and scan checks, macros, supplies, routing and antennas of the routed layout, the scan shift through all 16 chains and equivalence with the RTL, both on the routed netlist, placed slack and routed setup at SS and hold at FF in both modes against `signoff/pending`, and the ECO revision on that routed base with the sign-off's frozen, macros, supplies, routing and antenna checks, clock slew and port registers against `signoff/pending` (`make ci-checks-eco`), equivalence and scan shift, and the mutant equivalence check |
| `make sim`, `make sim-RUN`, `make xcheck` | the twelve testbench runs of the sign-off's list, underflow_mark, rewind, underflow_discard and underflow_two_discards in the simulator, one run, and the four-state reset check; `make sim` also compiles `tb/cpb_probes.sv`, which looks inside the block for the bank staging states and the drain latency |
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
