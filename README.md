# MarlowReach-CPB

The coded picture buffer and decode timing manager of one 100GbE TS-over-IP ingest port of a broadcast
headend transcoder. The block takes demultiplexed TS packets as 16-byte beats, parses PES headers and
timestamps, finds access units by their delimiters, packs each program's elementary stream into a ring
across sixteen payload SRAMs, records one descriptor per access unit in a shared pool of 1,024 entries,
issues decode-start, underflow and overflow events against four STC counters, and drains the rings to the
memory writer. It is one flat ASAP7 level, `cpb`, at 1.175 GHz, with 27 SRAMs and 13 programs.


![Routed layout of the base revision of 95b88a7, macros and clock wiring (runs/layout_95b88a7.rst)](runs/layout_95b88a7_base.png)


The specification is [doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocks, resets, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, registers and behaviour at the ports). The review of the
plan and its fixes are in [doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/), one table (`runs/runs.csv`) and a short record of each run that decided something. What chip
integration needs (pins, budgets, resets, supplies, scan and the hand-off views of each revision) is in
[doc/integration.rst](doc/integration.rst).

## Targets and results

Two revisions are built from the same RTL. The base is the layout that `make final` builds, and the ECO
revision moves the drain link to the north edge on that routed database (`make eco`). Both were laid out
from the RTL of 95b88a7 with the flow of d8cd996, and put through one `make signoff
SIGNOFF_FLAGS=--record` in the checkout of 4741d54, whose ECO part read the finish stage, frozen table and pending list of 702cdd5 (`runs/reports/signoff_95b88a7.txt`,
`runs/reports/signoff_eco_95b88a7.txt`). The record of both layouts is `runs/layout_95b88a7.rst`. The
figures below come from those runs unless the run column names another.

Timing figures that pass through an SRAM rest on the kit's typical-only SRAM views with a 10% derate, so
they are estimates.

| target | required | base | ECO | run |
|---|---|---|---|---|
| ingress and drain throughput | 1 beat per cycle | 1.0000 in, 1.0000 out; 1.0000 through discards and through full rings | same | sign-off bench (`bench_in_beats_per_cycle_discards`, `_full_rings`) |
| ingress at discards, workload of clean streams, duplicates, discontinuities and full rings | 1 beat per cycle | 1.0000 in every scene on seeds 1 to 20 and at 12, 32 and 48 programs, the mixed scene, third_repeated and the held rewind_paths scenes included, with `in_ready` never low | same RTL | `make sim-seeds`, `make sim-programs` on 95b88a7 with the bench of 1f9e467 (`runs/ingress_rate.rst`) |
| testbench | every run passes | sign-off bench 17 of 17, gate-level runs 24 of 24; `make sim` 20 of 20 and `make sim-verilator` 20 of 20 | sign-off bench 17 of 17, gate-level runs 24 of 24 | sign-off runs; `make sim`, `make sim-verilator` on 95b88a7 with the bench of 1f9e467 |
| seeds and sizes | every run passes | 400 of 400 on seeds 1 to 20, 60 of 60 at 12, 32 and 48 programs | same RTL | `make sim-seeds`, `make sim-programs` on 95b88a7 with the bench of 1f9e467 |
| owed underflows | every one sent, in the order it arose | underflow_two_discards, underflow_discard and underflow_order pass on seeds 1 to 20 and at 12, 32 and 48 programs | same RTL | `make sim-seeds`, `make sim-programs` |
| bank port protocol model | passes within 300 s | bank_messages 135 s, bank_pipeline 86 s; 20 of 20 variants fail as required | same RTL | `make model`, `make model-variants` on a9c8046 (`runs/model_cut.rst`) |
| mutants | 26 of 30, and 14 of 20 in control | 24 of 30 (80%, listed), 18 of 20 in control | 24 of 30 (listed), 18 of 20 | sign-off runs (`runs/mutant_survivors.rst`) |
| coverage | 90% of lines and of branches | 98.6% of lines, 96.6% of branches | same | sign-off runs |
| uncontended drain latency | at most 9 cycles | 5 cycles (`FIGURE drain_latency_cycles`); 9 also asserted in `cpb_drain` | same RTL | `make sim` of 8f417c7 |
| placed cells | about 82,000 | 77,906 from synthesis; 97,082 placed | 97,618 placed | sign-off runs |
| setup at SS, routed and extracted | WNS >= 0 | +14.3 ps (func) | +8.0 ps (func) | sign-off runs |
| hold at FF, routed and extracted | WNS >= 0 | +7.5 ps | +5.7 ps | sign-off runs |
| routed slack in the router's timing | WNS >= 0 | +10.6 ps setup, +8.1 ps hold | -26.3 ps setup on drain outputs (listed), +8.1 ps hold | `make routed-slack`, `make routed-slack-eco` |
| port registers near the mean clock arrival | 42.55 ps on `core_clk` | 30.4 ps in the sign-off; 0 of 656 over in `make checks` | 31.7 ps in the sign-off; 0 of 656 over in `make checks-eco` | sign-off runs, `make checks`, `make checks-eco` |
| clock-pin slew, every pin of the tree behind the gates too | 60 ps | 54.2 ps at SS, 0 of 28,244 pins over | 54.2 ps at SS, 0 pins over | `make checks`, `make checks-eco` |
| signal slew | 320 ps | electrical passes | electrical passes | sign-off runs |
| SLVT share | at most 35% of cells | 9.6% | 10.3% | `make checks`, `make checks-eco` |
| outline | 66% at start, 2:1, fixed at RTL freeze | 360.18 x 180.09 um (64,864.8 um2), 667 rows; 67.5% at start on this RTL (listed) | unchanged (frozen check) | sign-off runs, `make check-floorplan` |
| static IR drop | 3% per rail | 1.59% VDD, 2.00% VSS | 1.57% VDD, 2.00% VSS | sign-off runs |
| power, workload at TT | reported | 210.1 mW | 211.4 mW | sign-off runs |
| equivalence with the RTL | proved | routed netlist proved (sign-off) | ECO netlist proved (sign-off, `make equiv-eco`, 5,026 of 5,026) | sign-off runs |
| scan | 16 chains shift | 16 of 16 on the routed netlist, 1,655 cycles | 16 of 16, 1,655 cycles | sign-off runs |
| four-state reset check | control outputs known | known over 4,169 core cycles | same RTL | sign-off runs |
| router rules, deck DRC, LVS | none | 0 router markers; deck DRC and LVS pass | 0 router markers; deck DRC and LVS pass | sign-off runs |
| global routing | no overflow before detailed routing | 412 gcells before repair, 498 after (open) | incremental, closed by detailed routing | route stage of the base |
| ECO cells added and moved | at most 3% of the base | | 806 (0.83% of the base), within the bound of 2,854 | ECO run, goals and `make eco-report` |
| ECO clock tree | frozen, no flop added | | cells, places and sinks unchanged (frozen check); 35 clock nets routed differently, which `make eco-report` fails on (listed) | ECO run, frozen and `make eco-report` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built, read back 13 of 13 | built, read back 13 of 13 | sign-off runs, `make views` |
| whole sign-off | SIGNOFF PASS and the project's scripts pass | SIGNOFF FAIL cpb, 27 passed, mutants failing at 24 of 30 (listed); scan shift, four-state check, `make checks` and views pass | SIGNOFF FAIL cpb_eco, 28 passed, mutants failing at 24 of 30 (listed); scan shift, equivalence, `make checks-eco` and views pass, `make eco-report` fails (listed) | sign-off runs |

## Status

Neither revision is signed off. Both whole runs of the layouts of 95b88a7 failed on one check alone, the
mutant check, which caught 24 of 30 mutants of the whole draw against the bar of 26 (18 of 20 in control
pass). Every other check passed on both revisions, slack, electrical, DRC, LVS, equivalence, IR drop and the
gate-level runs included, and so did the project's scripts, except the ECO's own record `make eco-report`,
which finds 35 clock nets routed differently from the base. A scene added to the discontinuity run since
then catches survivor 3, and the mutant check alone reads 25 of 30 on it (`runs/mutant_survivors.rst`).
Of the five survivors left, two change no logic (`make mutant-equiv`) and three are not visible at the
ports, so the bar stays missed (`cpb:mutants:all`).

The RTL keeps every owed underflow (kept slot, underflow entries of the pool, or the overflow record itself)
and sends it before a later overflow event of its program. Its packer takes each rewind read-back into one
of four slots and merges on while the read is out, so the ingress keeps line rate through duplicate packets,
discontinuities and full rings (`runs/ingress_rate.rst`, `runs/rewind_paths.rst`). The merge stage still
holds its front in three cases, a filled word in the rebuilt register, every slot taken, and the cycle after
a placed word. Over every run of the sweeps it held it 34 cycles, in pairs that the ingress FIFO absorbed,
and `in_ready` never fell (design review F3).

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table with the review of the discard and
  underflow changes (`doc/design_review.rst`, rows F1 to F11) and integration notes
  (`doc/integration.rst`).
- Bank port protocol model-checked in Murphi before its RTL (`make model`), both models within the 300 s
  limit. What they leave out is in `doc/plan.rst` and `runs/model_cut.rst`.
- RTL of every unit at 13 programs. The outline was fixed at the RTL freeze (1812223); since then the RTL
  changed for failing cases, each named in its commit: the underflow's late mark (483625f), the owed
  underflow and the stall-free discards (merged at 2256b54), the kept underflow of a discarded or lost owed
  AU (be10cd6, 28ebdc5), every owed underflow kept and sent in the order it arose (fdaf783, merged at
  8b5ab02), and the packer's four read-back slots (95b88a7), for the duplicates, rewind and rewind_paths
  runs that failed on `in_ready`.
- Testbench: the twenty runs of `make sim` pass on seeds 1 to 20 and at 12, 32 and 48 programs, and
  third_repeated fails on the packer that waits (e74a30a). The sign-off's bench list holds at most twelve
  runs, so the other eight run in `make sim` and the sweeps.
- Clock trees: the clock-slew walk goes through every gate, and the tree meets 60 ps at SS, TT and FF in
  both modes on both revisions, with every port register within the bound. The fix stage routes again a
  clock net that the router took the long way round (`runs/layout_95b88a7.rst`).
- Layout to GDS of both revisions, with scan, clock trees, routing, fill and the grid fed at the bumps.
  The fix stage after routing removes delay cells that hold no longer needs and swaps drivers of nets
  over 300 ps of slew. The ECO's finish clears the route's markers, swaps or buffers base nets over
  300 ps, and swaps drivers on register paths that the drain wires slowed (`runs/layout_95b88a7.rst`).
- CI builds both revisions through detailed routing and judges routed slack and the ECO's own layout
  checks against `signoff/pending` (`.ci/run`).

Open (each stands in `signoff/pending` with its figure):

- The mutant check misses its bar on both revisions, 24 of 30 in the whole runs and 25 of 30 with the
  discontinuity scene of 5fe1a61 (`cpb:mutants:all`, `cpb_eco:mutants:all`).
- `make eco-report` finds 35 of the ECO's clock nets routed differently from the base, though the
  sign-off's frozen check passes (`eco-report-clock-wires`).
- The starting utilization is 67.5% against the 66% of the RTL freeze, because the outline stays fixed
  and the owed underflow stores and read-back slots added registers (`check-floorplan-utilization`).
- At the default 13 programs no run serves a rewind read with both staging entries full, and at no size
  one from entry 0 with both full (`bank-staging-rewind`).
- Global routing overflows 412 gcells before repair and 498 after on the base, in the strip over the
  payload block, although detailed routing ends clean (`global-route-overflow`,
  `runs/global_route_strip.rst`).
- The latency run reaches a rewind read from staging entry 1 only at one release delay, so a timing change
  can lose that state without the sign-off's bench seeing it (`latency-entry1-release`).
- Control mutant 101 of an earlier draw and the reference model's choice at 48 programs on two seeds stay
  listed with their reasons (`mutant-control-101`, `sim-overflow-48-silent-sets`).
- The router's timing reads the ECO's drain outputs about 57 ps worse than the sign-off, because its
  session takes an earlier budget reference register (`routed-slack-eco`, -26.3 ps).

Earlier layouts and patches stay in the tree outside the build and CI. The layouts of 89f7945 and their
sign-off runs are recorded in `runs/layout_89f7945.rst` (the base signed off at e74a30a with the flow of
0948f7d). `runs/patches/packer_rewind_slots.patch` is the read-slot packer as it applied to f164ce3 before
its merge at 95b88a7, and `runs/patches/packer_readback_slots.patch` an earlier three-slot packer that
applies to bab11f7 and did not route (`runs/ingress_discards.rst`).

Noticed and left: an owed underflow is lost, neither sent nor counted, when the program's kept slot is
taken and the pool has no free entry (`doc/interface.rst`, Events), which no run builds. The control
mutant 101 of an earlier sign-off draw changes the packer's dropping flag for a tag that names no
program, which no beat carries while `scan_en` is 0, so no run can catch it, and the equivalence check gave
no answer for it (`runs/mutant_survivors.rst`). The reference model fails the overflow run at 48 programs
on seeds 19 and 32 of 1 to 60 on an earlier testbench (`runs/seed_sweep.rst`). The testbench's order check
of overflow events assumes that a record waits within 2,100 cycles of its program's last packet, which is
reasoned from the RTL and held by the probes of `make sim`, not proved. A seed's packets depend on the
RTL's timing, because the bench's per-cycle draws share the generator that picks packets, so counts
compared across RTL versions mix both effects. The rewind_paths scenes at 12, 32 and 48 programs were run
on seeds 1 to 7 only, and sizes other than 12, 13, 32 and 48 were not run.

## Building and testing

The project needs the tools installed on its machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst) (all their commands
and options stand in `tools/`), OpenROAD, KLayout, Verilator and Murphi's `rumur` (for `make model`
only). The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is
never committed.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutant checks of the sign-off, the flow at full size through detailed routing, the early sign-off on the placed layout, the floorplan and scan checks, macros, supplies, routing and antennas of the routed layout, the scan shift through all 16 chains and equivalence with the RTL, both on the routed netlist, placed slack and routed setup at SS and hold at FF in both modes against `signoff/pending`, and the ECO revision on that routed base with the sign-off's frozen, macros, supplies, routing and antenna checks, clock slew and port registers against `signoff/pending` (`make ci-checks-eco`), equivalence and scan shift, and the mutant equivalence check |
| `make sim`, `make sim-RUN`, `make xcheck` | the twelve testbench runs of the sign-off's list, underflow_mark, rewind, underflow_discard, underflow_two_discards, underflow_order, duplicates, rewind_paths and third_repeated in the simulator, one run, and the four-state reset check; `make sim` also compiles `tb/cpb_probes.sv`, which looks inside the block for the bank staging states and the drain latency |
| `make sim-seeds`, `make sim-programs` | every run on seeds 1 to 20 (`SEEDS`), and every run at 12, 32 and 48 programs (outside CI) |
| `make eco-frozen` | write the ECO's frozen table (`signoff/eco_frozen.toml`) from the base cells that the ECO moved |
| `make sim-random-start` | the reset runs from eight random start states, then a forced bad state that the checks must catch |
| `make synth floorplan place` | synthesis, floorplan with power grid and scan swap, placement with scan stitching |
| `make cts route final checks` | clock trees, routing, the final layout and GDS, and the project's own layout checks |
| `make routed-slack`, `make routed-slack-eco` | routed setup at SS and hold at FF of each mode, each corner alone, against `signoff/pending` (in CI); `make routed-slack-negative` and `make check-clock-slew-limit` show the slack judgement and the clock-slew check failing on bad inputs |
| `make global-route` | global routing and its repair alone, from the clock-tree database, with the strip's usage by layer in `build/route/reports/strip_congestion*.txt` |
| `make signoff` | for each revision (`SIGNOFF_REVISIONS`, base and eco), its layout, the whole sign-off run (about an hour and up to 36 GB each), the project's own scripts on that layout (scan shift, four-state check, layout checks, and for the ECO its equivalence and records), and its hand-off views; each of them runs, and any failure fails the target |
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
to `make signoff`, since each takes about an hour (about 80 minutes for each revision of 95b88a7, on a machine shared with other runs).
