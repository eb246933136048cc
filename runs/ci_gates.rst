Landing checks
==============

``.ci/run`` runs the parts of ``make ci`` one at a time and prints ``ci: N passed, N failed``. A dry run
on a clean clone of commit df9c565, with an empty home folder and ``CI=true``, passed all seven parts it
then had in about 35 minutes::

   === ci: function: PASS (1231 s)
   === ci: flow: PASS (75 s)
   === ci: early: PASS (363 s)
   === ci: floorplan: PASS (33 s)
   === ci: scan: PASS (14 s)
   === ci: equivalence: PASS (24 s)
   === ci: slack: PASS (0 s)
   ci: 7 passed, 0 failed

Since then the landing check also builds the routed layout and runs the sign-off's ``macros``, ``grid``,
``routing`` and ``antenna`` checks on it (``make ci-layout``), and the function part adds ``mutants``.
On the routed layout of the main build (RTL 6b1c548, flow 451ce2d) the layout checks gave::

   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 115 s
   PASS  macros       15 of 15 items passed, 154 s
   fail pending/*: nothing fails under the pending row cpb:routing: remove the row

so the row went. The mutants check alone on RTL c54a2ae caught 20 of 30 (bar 26) and 20 of 20 in
control logic (bar 14), in 1,655 s on four cores; that miss stands in ``signoff/pending``.

``make ci-slack`` holds placed setup slack to ``signoff/pending``. It was seen to fail on a made-up
report with -12.5 ps of setup slack and no ``cpb:slack`` row, and to pass on the real one (+52.3 ps)::

   ci-slack: placed setup -12.5 ps, hold -11.0 ps before the clock tree
   ci-slack: negative setup slack that signoff/pending does not list

Placed hold (-11.7 ps on ideal clocks) is left to the tree stage and is not held by this gate.

The whole landing check then ran again on clean clones of commit 41f5ea6 (the function part in one
clone, the rest in another, side by side to save time), and every part passed::

   === ci: function: PASS (1389 s)     design 14 of 14, bench 17 of 17, mutants open (20 of 30)
   === ci: flow: PASS (88 s)
   === ci: early: PASS (340 s)
   === ci: floorplan: PASS (38 s)
   === ci: route: PASS (1028 s)        grid 7 of 7, macros 15 of 15, routing 6 of 6
   === ci: scan: PASS (13 s)
   === ci: equivalence: PASS (25 s)
   === ci: slack: PASS (1 s)

The lock check printed N/A there, since a clone outside the project's folder has no locked copy beside
it. The routed layout of that run had 0 router markers and 0 wiring faults, +28.8 ps of setup and
+8.3 ps of hold by the router's own extraction, 117 gcells of global-route overflow before repair and
1,172 hold cells at the tree stage.

Routed netlist and coverage
---------------------------

Since the landing check builds the layout through detailed routing, its scan shift and equivalence steps
now run on the routed database (``make scan-shift-final`` and ``make equiv-final``), which holds the last
netlist of the flow, and coverage has joined the function checks. Both new targets were first run on a
copy of the routed 13-program layout of the main build (``route_p13.rst``)::

   equiv final: EQUIVALENT, 4939 of 4939 compare points, state elements 21172 (RTL) and 21120 (netlist), wall 23 s, cpu 69 s, peak memory 2.3 GB
   trace_chains: 20852 of 20852 scan flops on 16 chains
   scan_shift: PASS, 16 chains shift in 1529 cycles of 10 ns

``make equiv-final`` took 26 s in all, and ``make equiv-place`` still passed in 23 s. The scan netlist
used to keep the fill, decap and tap cells, which have no simulation model, so the simulator stopped on
the routed netlist::

   build/scan-final-old/cpb.v:213233: error: no module, interface, program or primitive is named DECAPx10_ASAP7_75t_L

The scan writer now leaves out every cell whose LEF class is a spacer, a well tap or an end cap, and the
equivalence writer picks the same cells by class instead of by name. On the routed netlist
``make scan-shift-broken`` still fails chain 5 alone, with its input moved (387 of 813 bits wrong) and
with its enable tied low (69 of 97 bits wrong). ``make equiv-final`` was seen to fail on a copy of the
routed database in which one ``AND2x2`` (``_076397_``) had become an ``OR2x2``::

   equiv final: INCONCLUSIVE, 0 of 4939 compare points, state elements 21172 (RTL) and 21120 (netlist), wall 204 s, cpu 598 s, peak memory 2.6 GB

The checker found no relation between the registers and ended with exit 2, which fails the target.

With coverage added, the function checks ran in the background beside the flow (commit 9407bdf), and the
whole landing check on a clean clone took 2,690 s. The function part was the long pole. Every build of the
bench spends most of its time on one object file (``Vbench_cpb_tb__0.o``, 8.4 MB) on one core, and one
sign-off run built the bench and coverage benches together (17:52 to 18:09), the mutants' bench only after
the bench check (18:09 to 18:28), and then ran the mutants (to 18:36). The bench, coverage and mutants
now run as three sign-off runs that start together, on 2, 2 and 3 cores, while the flow keeps 8. A try
with the mutants split off but bench and coverage in one run on 2 cores (908d735) was stopped after ten
minutes, because the sign-off command gives each build up to 4 cores and so built those two one after the
other. On a clean clone of 8c8a840, with an empty home folder and ``CI=true``, every part passed::

   === ci: flow: PASS (161 s)
   === ci: early: PASS (487 s)
   === ci: floorplan: PASS (51 s)
   === ci: route: PASS (1088 s)
   === ci: scan: PASS (26 s)
   === ci: equivalence: PASS (35 s)
   === ci: slack: PASS (0 s)
   === ci: function: PASS (1483 s)
   === ci: coverage: PASS (1572 s)
   === ci: mutants: PASS (2282 s)
   ci: 10 passed, 0 failed

Coverage reached 98.9% of lines (1,865 of 1,886) and 97.4% of branches (710 of 729) against 90%. The
mutants stay open at 20 of 30 and pass the control draw at 19 of 20. The routed layout of both clean
builds had the same figures as ``route_p13.rst`` (+28.8 ps setup, +8.3 ps hold, 0 router markers).

============ ================================ ========= =========
Part (s)     41f5ea6, placed netlist          9407bdf   8c8a840
============ ================================ ========= =========
function     1389 (with mutants)              2685      1483
coverage     not run                          in above  1572
mutants      in function                      in above  2282
flow         88                               92        161
early        340                              308       487
floorplan    38                               32        51
route        1028                             799       1088
scan         13                               19        26
equivalence  25                               28        35
slack        1                                1         0
wall         2,922 one part after another     2,690     2,287
============ ================================ ========= =========

Both runs shared the machine with a whole sign-off run of the main build, and in the second the load
average stood at 12 to 14, so the flow parts took 25 to 75% longer than in the first. The mutants
(a 24-minute build, then 13 minutes of runs on 3 cores) set the wall time, and an idle machine was not
tried. The lock check printed N/A in both clones, as before. ``make signoff`` was not run as a whole, since
the sign-off command takes an hour and 36 GB. Its three scripts passed one by one on the copied layout:
``make scan-shift-final`` as above, ``make xcheck`` (4,169 core cycles with known control outputs) and
``make checks`` (clock slew in both modes and the trees at SS, TT and FF, SLVT share 6.8%).

Landing check of the frozen layout
----------------------------------

``.ci/run`` on a clean clone of b5b9c3a (the frozen RTL, the new grid and the testbench of b5c4073), with an
empty HOME, ended ``ci: 10 passed, 0 failed`` in 1,971 s of wall time (about 33 minutes), beside a sign-off
run of the IR and mutant checks on the main build. The mutant check caught 24 of 30, still open as listed,
and 19 of 20 in control.

============ =========
Part (s)     b5b9c3a
============ =========
function     1349
coverage     1400
mutants      1973
flow         89
early        359
floorplan    41
route        820
scan         14
equivalence  26
slack        0
============ =========

The same check on a clean clone of 5bca86f, the last commit of these records (only documents and
``signoff/pending`` changed since b5b9c3a), with HOME unset, ended ``ci: 10 passed, 0 failed`` in
2,649 s (about 44 minutes; function 1,914 s, coverage 1,929 s, mutants 2,649 s, route 1,053 s). The
function parts took longer than in the run above, and the cause was not looked into. The mutant check
again caught 24 of 30.

Landing check of 7893502
------------------------

A clean clone of 7893502, whose code is that of the signed-off base 0d5e146 with only documents,
``signoff/pending``, the ECO's configuration and a comment in the view scripts changed, ran ``.ci/run``
with HOME unset and nothing else on the machine. It ended ``ci: 10 passed, 0 failed`` in about 46 minutes
(function 2,156 s, coverage 2,231 s, mutants 2,769 s, route 1,026 s). An earlier clone of 3d15eaa had its
routing part killed for lack of memory while a whole sign-off ran beside it, and was stopped.

Landing check of 53aa954, with the ECO
--------------------------------------

From fa9ac8b the landing check builds the ECO revision on the routed base and checks it: ``make eco``,
the sign-off's frozen, macros, grid, routing and antenna checks on the ECO layout (``make
ci-layout-eco``, on ``signoff/cpb_eco.toml``), ``make checks-eco``, ``make equiv-eco`` and ``make
scan-shift-eco``. A clean clone of 53aa954 ran ``.ci/run`` with HOME unset, while the machine ran nothing
else but the tail of the ECO's whole sign-off (one single-threaded timing job). It ended ``ci: 15 passed,
0 failed`` in 3,236 s (54 minutes):

================ =========
Part (s)         53aa954
================ =========
function         2232
coverage         2265
mutants          2824
flow             101
early            431
floorplan        52
route            1086
scan             24
equivalence      40
slack            0
eco              374
eco-layout       1018
eco-checks       45
eco-equivalence  39
eco-scan         21
================ =========

The clone's routed base (``build/route/final.def``) and ECO (``build/eco/final.def``) have the same
SHA-256 as those of the checkout whose whole sign-offs the README quotes (277fb706... and da0d609c...).
The commits after 53aa954 change only documents and run records.

The landing of 2bbce2b, which added ``make mutant-equiv`` to the check, passed in 3,124 s. Once the
testbench checked the order of overflow events and the pending row for the mutants was taken out, a
clean clone of b3c5639 ran ``.ci/run`` with HOME unset and nothing else on the machine. It ended ``ci: 16
passed, 0 failed`` in 3,401 s (57 minutes). The mutant check now passes outright (26 of 30), and
coverage stays at 99.0% of lines and 97.5% of branches:

================ =========
Part (s)         b3c5639
================ =========
function         2418
coverage         2503
mutants          2944
flow             96
early            427
floorplan        52
route            1035
scan             20
equivalence      33
slack            0
eco              311
eco-layout       1021
eco-checks       84
eco-equivalence  47
eco-scan         31
mutant-equiv     240
================ =========

Both layouts again have the SHA-256 of the whole run of 2bbce2b (277fb706... and da0d609c...). The
commits after b3c5639 change only documents and run records.

The landing check of 67f9c02, which adds only documents and run records to b3c5639, passed in 3,671 s.
Its output was not kept, so only the verdict and the time are on record.

A clean clone of b3dcf82, which records the whole run of 67f9c02, ran ``.ci/run`` with HOME unset and
passed 16 of 16 in 3,227 s (``ci: 16 passed, 0 failed``), the mutant check and ``make mutant-equiv``
included.

Routed slack in the landing check
---------------------------------

Until f8c0103 the only slack the landing check judged was placed setup on ideal clocks (``make
ci-slack``), so a landing that drove routed setup at SS or hold at FF negative passed every part.
``make routed-slack`` and ``make routed-slack-eco`` now read both modes on the final layouts and their
extraction (``flow/check_slack.tcl``), setup with the SS library alone and hold with the FF library
alone, one corner a session. With both corners in one session the cells link to the slow library and
the fast corner's RVT XOR2 and XNOR2 arcs are passed by (STA-1122 in ``build/route/finish.log``), so
hold at FF is never read from such a session. A negative or missing figure fails the part unless
``signoff/pending`` lists the check under its own key. On the released layouts of 67f9c02::

   slack: routed-slack func setup at SS: worst 19.7 ps
   slack: routed-slack func hold at FF: worst 6.1 ps
   slack: routed-slack shift setup at SS: worst 462.2 ps
   slack: routed-slack shift hold at FF: worst 6.1 ps
   slack: routed-slack-eco func setup at SS: worst -30.5 ps
   slack: negative setup slack that signoff/pending does not list

The ECO's figure is the router's reading of the drain outputs, whose output delay it takes at the
reference register's early arrival with reconvergence credit, where the sign-off reads +20.9 ps on the
same layout (``runs/eco.rst``). It stands in ``signoff/pending`` as ``routed-slack-eco``.
``make routed-slack-negative`` runs the judgement on copies of the base's summaries with hold at FF set
to -0.7 ps (``tests/cases/slack_negative``), and it failed as it should::

   slack: routed-slack func hold at FF: worst -0.7 ps
   slack: negative hold slack that signoff/pending does not list

Landing check of 433f590
------------------------

A clean clone of 433f590 ran ``.ci/run`` with HOME unset while a whole ECO sign-off and a partial base
sign-off ran beside it, which the landing check never has to share the machine with. Every part of the
flow passed but one, whose routing check was killed for lack of memory::

   === ci: flow: PASS (73 s)
   === ci: route: PASS (605 s)
   === ci: routed-slack: PASS (15 s)
   === ci: eco: PASS (133 s)
   === ci: eco-layout: FAIL (444 s)
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 59 STEP 3042 ;; ...
   === ci: eco-slack: PASS (12 s)
   === ci: mutant-equiv: PASS (125 s)

With four bench builds of about 10 GB each under way and 1 GB left, the check was stopped before its
function, coverage and mutant parts ended. ``make ci-layout-eco`` then ran alone in the same clone and
passed (frozen, macros, grid and routing, 7 minutes). The function, coverage and mutant parts run the
sign-off's bench, coverage and mutants checks, which the whole runs of ``runs/signoff_closure.rst`` and
``runs/eco.rst`` run on the same RTL and testbench. No landing check of the repaired design has run
whole.

Landing check of 700d1c3: the bench build outran its time-out
-------------------------------------------------------------

The landing check of 700d1c3 failed after 3,665 s. Every part of the flow passed (15 of 18), and the
function, coverage and mutant parts each stopped at the sign-off's 60-minute time-out while compiling
the Verilator model of the testbench::

   ERROR bench        0 of 1 items passed, 3625 s
           error run: make had not finished after 60 minutes (patience = 3 triples every time-out); see
           build/signoff/ci-function/bench/compile.log
   ERROR coverage     1 of 2 items passed, 3624 s
   ERROR mutants      0 of 1 items passed, 3653 s

Verilator inlines every task, so the one initial block that called each test through ``run_test``
became one C++ coroutine of 292,756 lines (``Vbench_cpb_tb__0.cpp``, 21 MB). In the whole sign-off run
of 004152b that file alone compiled for 34 minutes in the bench and 55 in the mutant bench, and with
three such builds beside the flow the landing check went past the hour. From 021ee6b each test has an
initial block of its own, which ``run_test`` starts, so each test is a function of its own:

=========================================  ==================  ==================
bench model, sign-off's build              700d1c3             021ee6b
=========================================  ==================  ==================
largest C++ function                       292,756 lines       52,368 lines
largest file                               21.0 MB             3.8 MB
``make -j 4`` at -O1, wall time            34 min (whole run)  2 min 41 s
peak memory of the build                   about 10 GB         1.6 GB
=========================================  ==================  ==================

The 021ee6b figures come from the sign-off's own Verilator command line, repeated by hand on an idle
machine. ``make sim`` gives the same output for all 14 runs on both commits, and an unknown test name
still ends ``BENCH FAIL``.

Landing check of 6e80fe2
------------------------

A clean clone of 6e80fe2 ran ``.ci/run`` with HOME unset, alone on the machine, and passed 18 of 18 in
1,843 s. The function, coverage and mutant parts, which timed out on 700d1c3, ended while the ECO's
checks were still running::

   === ci: route: PASS (584 s)
   === ci: routed-slack: PASS (10 s)
   === ci: eco-layout: PASS (556 s)
   === ci: mutant-equiv: PASS (129 s)
   === ci: function: PASS (370 s)
   === ci: coverage: PASS (400 s)
   === ci: mutants: PASS (756 s)
   ci: 18 passed, 0 failed

The bench passed 17 of 17, coverage read 98.6% of lines and 97.2% of branches, and the mutant check 26
of 30 with 19 of 20 in control (survivors 18, 20, 22, 25 and 101), the same figures as the whole run of
021ee6b on the testbench before the model mends. The router's routed slack read +7.0 ps setup and
+7.4 ps hold on the base and +5.6 ps and +7.4 ps on the ECO, as on 433f590.

The testbench then changed twice more (the latency run's staging rounds and their covers, and the
48-program trace's records), and the landing check ran again on clean clones with HOME unset, each
alone but for simulator sweeps of two to four threads beside it:

=========  ===========  =========  ========  ======  =====================  ==================
commit     parts        wall time  bench     mutants coverage               router's slack
=========  ===========  =========  ========  ======  =====================  ==================
aced48d    18 of 18     2,206 s    17 of 17  26/30   98.6% and 97.2%        +7.0 and +7.4 ps
bb1b5b7    18 of 18     2,343 s    17 of 17  26/30   98.6% and 97.2%        +7.0 and +7.4 ps
=========  ===========  =========  ========  ======  =====================  ==================

The mutant figures are the whole draw, with 19 of 20 in control on both, and the router's slack is the
base's setup at SS and hold at FF (the ECO's read +5.6 and +7.4 ps on both). The commits after bb1b5b7
change the simulator sweep's summary in ``tools/sim.mk``, which the landing check does not run, and
documents.

Landing check rehearsal of a588b19
----------------------------------

``env -u HOME .ci/run`` on a clean clone of a588b19 (kept-slot RTL, fix stage, held port buffers, the
ECO with held layers and first nets) ran 5,215 s beside the ECO's sign-off and passed 17 of 18 parts.
The floorplan step failed on ``starting utilization 67.0% (target 66%, or the least height that holds
both tiers)``, because the outline stays as fixed at the RTL freeze while the kept slots added
registers. c02f6b6 lets that miss pass only where ``signoff/pending`` lists
``check-floorplan-utilization``, and c33f42f lists it. In that clone, ``make check-floorplan`` then
failed without the row (56 passed, 1 failed) and passed with it (57 and 60 passed). The ECO step took
2,165 s, ``make routed-slack-eco`` passed on the listed drain outputs and ``make ci-checks-eco`` on the
listed clock-slew and port-register misses. The whole landing check was not run again on the final
commit; the commits after a588b19 change that check, ``signoff/pending`` and documents.
