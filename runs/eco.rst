Drain pin move, trial on the current base
=========================================

This is a trial of the ECO revision on today's routed base layout, the one that the base flow of this
checkout rebuilds (RTL 1812223, the database in ``build/route``, whose input sums match). That base is
not the final one, because the backpressure fault in ``signoff/pending`` needs an RTL fix and a new
layout, and the ECO must then run again on it. ``make eco`` moved the 172 drain pins to the eastern half
of the north edge and rebuilt the drain output paths in about four minutes on 4 threads. The figures
below come from that run (run ``eco-trial`` in ``runs.csv``), from ``make eco-report``, ``make
checks-eco``, ``make equiv-eco`` and ``make scan-shift-eco`` on it, and from the two sign-off runs named
at the end.

First attempts
--------------

The first run let repair work on the drain paths with the rest held by dont_touch, and routed the
changed nets with the others' wires in place. The frozen check failed it twice::

   fail clock_tree: 1 changes: clkbuf_5_2__f__024065_ (was ... at 263.412 175.5 R0, is ... at 263.466 175.5 R0)
   fail placement: 254 changes: _075825_ (was 318.168 130.41 MX, is 318.06 130.41 MX), ...

Repair shifts held neighbours by a site or two to make room for its buffers, a clock buffer among
them, and the detailed router moved the wires of 30 clock nets to make way for the new ones, so the
comparison of the clock trees found 34 differences. The place stage now puts every shifted cell back and
legalizes only the new cells and the port buffers, and the route stage gives each clock net a special
copy of its own wire, which the router takes as fixed metal, for the length of the route. The copies go
afterwards, and the router's rules are checked again without them.

The drain outputs then missed by 80.5 ps after extraction, on a chain of nine small buffers that the
placement estimate had passed. The long drain wires run on M6 and M7 over the banks, so the place
stage now estimates every signal wire on M6 and bounds the drain slew at 60 ps in its own session,
which spaces the repeaters evenly. That gave -14.6 ps. Tighter bounds gave more buffers and worse
slack, as did looser ones, setting the port buffers on their pins before repair, sizing the inverters
behind the port registers, and double spacing for the drain wires. The last two rows ran in a
scratch folder after this run:

=================================================== ============ ===============================
Place stage                                         Cells added  Drain outputs, extracted
                                                    and moved
=================================================== ============ ===============================
platform estimate, inverters sized too, margin 20   348          +12.7 ps, clock tree and
                                                                 placement changed
M6 estimate, no slew bound, margin 30               341          -68.4 ps
platform estimate, margin 40                        524          -80.5 ps
M6, slew 60 ps, margin 40 (this run)                755          -14.6 ps
M6, slew 60 ps, double spacing on M5 to M7          755          -341.6 ps, long detours
M6, slew 60 ps, port buffers fixed at their pins    754          -55.3 ps
M6, slew 50 ps, margin 70                           955          -51.4 ps
M6, slew 75 ps, margin 40                           630          -42.4 ps
M6, slew 60 ps, inverters sized too                 1,349        -78.5 ps
=================================================== ============ ===============================

Cells touched
-------------

``eco/touched_cells.py`` compares the components of the two DEFs (``build/eco/report/touched_cells.txt``
lists every instance)::

   base 222815 instances (90268 logic cells and macros), ECO 223089
   added    logic  585
   moved    logic  170
   resized  logic  155
   added    fill   572
   removed  fill   883
   resized  fill   398
   logic cells added and moved: 755, 0.84% of the base's logic cells
   pins moved: 172, 0 of them off the drain link

The 585 new cells are repeaters on the drain output paths. The 170 moved cells are the port buffers of
the drain outputs, and the 171st, ``output374``, was placed again where it stood. The 155 resized cells
are port buffers too. No flop, clock cell or macro changed, and 755 cells against a bound of 2,708
leaves a wide margin. Fill moves with the new cells and is not counted.

Clock tree
----------

``eco/compare_clock_tree.py`` compares every clock net's pins and wires in the two DEFs, the master and
place of every cell on a clock net (24,279 of them, registers and macros included), and lists the
insertion delays that ``flow/check_clock_tree.tcl`` reports at each corner::

   clock nets: base 3402, ECO 3402
   pins on clock nets: 27687 in the base, 0 nets with other pins in the ECO
   clock nets with other wires in the ECO: 0
   cells on clock nets: base 24279, ECO 24279
   CLOCK TREE UNCHANGED: 0 differences

========= ============================= ============================= ============================
Corner    core_clk, base (ps)           core_clk, ECO (ps)            hclk and stc_clk
========= ============================= ============================= ============================
SS        495.1 to 561.1, mean 520.5    495.6 to 572.7, mean 523.6    equal
TT        371.1 to 428.6, mean 392.8    371.4 to 433.0, mean 394.9    equal
FF        298.2 to 357.5, mean 320.8    298.4 to 361.0, mean 322.5    equal
========= ============================= ============================= ============================

The tree's cells, places, pins and wires are the base's, but its insertion delay is not quite. The new
drain wires run beside clock wires of the drain FIFO and its gates, whose capacitance grows by up to
4 fF a net in the extraction, and the latest registers (``u_drain.u_acked.taken_last_byte``) arrive
12.4 ps later at SS. The port registers still stand within the 42.6 ps bound at every corner (``make
checks-eco``). The script failed as it should on a copy of the ECO DEF with ``clkbuf_5_2__f__024065_``
shifted by one site (``CLOCK TREE CHANGED: 1 differences``, exit 1), as it had on the first attempt
above with 34.

Port path slacks
----------------

Worst slack in ps, setup at SS and hold at FF in functional mode. The first three columns come from
``flow/eco_port_slack.tcl`` on the router's extraction of each layout. The last comes from the
sign-off's own extraction and timing of the ECO layout (``build/signoff-eco-sta``, its ``sta.tsv`` at
SS and FF):

=============== ================= ================== ================ ==================
Ports           Base, its budgets Base, ECO budgets  ECO layout       ECO layout, sign-off
=============== ================= ================== ================ ==================
Ingress inputs  +201.2 / +22.7    +116.2 / +22.7     +114.2 / +24.4   +114.9 / +23.4
``in_ready``    +266.4 / +34.8    +266.4 / +34.8     +260.1 / +28.4   +313.2 / +56.2
Drain outputs   +116.4 / +24.8    +13.4 / +24.8      -14.6 / +68.3    +22.8 / +90.2
``drain_ready`` +10.7 / +24.8     +10.7 / +24.8      +13.9 / +25.8    +21.0 / +22.9
=============== ================= ================== ================ ==================

The ingress inputs keep over 110 ps at 425 ps, as the plan intended. On the router's figures the drain
outputs, which kept 13.4 ps on the east edge under the ECO's 443 ps, miss by 14.6 ps on the north edge,
and 8 of the 171 are negative. The sign-off passes them with 22.8 ps to spare. The two disagree by
37 ps there and agree within 1 ps on the ingress inputs. Both sessions take a reference register whose
clock arrives near 523 ps at SS, and the router's session read -27.2 ps on the drain outputs with the
sign-off's own parasitics, so the gap lies in how the two time the output delay against that register.
It was not traced further. The place stage aims its repair through the router's session, so it buys
margin that the sign-off does not ask for.

The worst drain output on the router's figures runs from ``u_drain.u_fifo.port_word[117]`` through six
repeaters west along the strip and up the first payload channel to ``drain_data[117]``, with 355 um of
wire for 256 um between the ends. The rest of the design keeps its slack: the sign-off's worst setup
slack at SS is +19.3 ps and its worst hold slack at FF +8.5 ps, both off the ports.

Other checks
------------

========================================= ==================================================================
Check                                     Result on the ECO layout
========================================= ==================================================================
Router rules, wiring, antennas            0 markers, 0 wiring faults, 0 antenna violations
``make checks-eco``                       clock slew passes in both modes at SS, TT and FF; port registers
                                          pass at every corner; SLVT 9.2% of cells
``make equiv-eco``                        EQUIVALENT, 4,939 of 4,939 compare points, in 77 s
``make scan-shift-eco``                   16 of 16 chains shift, 20,852 flops in 1,529 cycles
Four-state reset check                    RTL only, so unchanged
========================================= ==================================================================

Sign-off
--------

Two partial runs of ``signoff/cpb_eco.toml`` judged this layout, which ``signoff validate`` accepts.
``--only slack,clocks`` (``build/signoff-eco-sta``, 4 jobs) ended ``SIGNOFF PARTIAL`` with both
checks passing in 3,832 s::

   PASS  slack        36 of 36 items passed, 1717 s
   PASS  clocks       22 of 22 items passed, 3832 s
   figures: period_ns=0.851 setup_slack_ns=0.019295 hold_slack_ns=0.008505

======================================== ====================== ======================
Figure                                   Base (signoff_frozen)  ECO trial
======================================== ====================== ======================
Setup at SS, func                        +15.2 ps               +19.3 ps
Hold at FF, func                         +8.4 ps                +8.5 ps
Port registers from the mean, core_clk   39.0 ps (limit 42.6)   41.7 ps (limit 42.6)
Clock-pin slew at TT                     45.1 ps (limit 60)     45.2 ps (limit 60)
core_clk mean arrival at SS              not recorded           489.0 ps
======================================== ====================== ======================

The port registers come 2.7 ps nearer their bound than in the base, through the same coupling that
moves the clock arrivals near the drain FIFO, and keep only 0.9 ps. The base column is the whole
sign-off of ``runs/signoff_frozen.rst``, a run of the same layout at an earlier commit.

``--only frozen,placement,goals,sdc,constrained`` (``build/signoff-eco-quick``, 4 jobs)::

   PASS  placement    4 of 4 items passed, 58 s
   PASS  frozen       8 of 8 items passed, 454 s
           note: placement: frozen.except allows 170 changes
           note: pins: frozen.except allows 172 changes
           note: pin_order: frozen.except allows 172 changes

   PASS  constrained  19 of 19 items passed, 3507 s
   PASS  sdc          24 of 24 items passed, 3508 s
           note: the design's flow.sdc names constraints/func.sdc, which the main [[mode]] does not list
   ERROR goals        2 of 4 items passed, 0 s
   SIGNOFF FAIL cpb_eco (not signed off): 4 passed; failed: goals

The frozen check's figures are ``cells_added`` 585, ``cells_moved`` 170, ``cells_resized`` 155,
``cells_removed`` 0 and ``nets_rerouted`` 2,058, so the ECO's goal (``eco_cells_added_and_moved``, 755
against at most 2,708) passes, as does the outline's. The two goals that fail are the locked
throughput goals, ``bench_in_beats_per_cycle`` and ``bench_out_beats_per_cycle``, whose figures come
from the bench check that this run left out. The timing runs read the ECO's budgets as intended: their
``sta.tsv`` holds 443 ps on the drain outputs, 425 ps on the ingress inputs and 340 ps on
``drain_ready`` and ``in_ready``.

The first run of these checks on this layout failed the frozen check on one exception alone, a name
that matched no change (``fail listed: 1 frozen.except names that match no change: output374``), which
is why that buffer left the list.

What stays open
---------------

* The sign-off passes the drain outputs by 22.8 ps, but the router's own timing reads them 14.6 ps short,
  and the 37 ps between the two is not explained. Repair's repeaters follow the strip and a channel,
  with 40% more wire than the distance. Placing the repeaters ourselves, at the tops of the channels under
  the pins and in the east zone, would leave both figures positive with room to spare.
* The clock arrival near the drain FIFO moves by up to 12.4 ps through coupling to the new wires.
* The frozen exceptions name the port buffers of this base (``output211`` to ``output381``, less
  ``output374``). They must be listed again for the final base.
* Global routing of the ECO reports 58 gcell edges over their adjusted capacity before detailed routing,
  which closes them, as in the base.
* No whole sign-off ran. Power, IR, DRC, LVS, electrical and the gate-level bench were not checked on
  the ECO layout, and no LEF abstract or Liberty model was written for it.

On the base of 0d5e146
----------------------

The ECO ran again on the base that the closure signs off (``signoff_closure.rst``), from a checkout of
55fb943 with the base's build copied from a clean checkout of 0d5e146. Two changes came from the trial:
the inverters and buffers behind the drain port buffers may now be sized and placed too (they were
held, and an INVx1 driving the first long wire was the slowest stage), and the frozen table is written
from the cells that the ECO moved (``make eco-frozen``, ``signoff/eco_frozen.toml``), since the port
buffers' names and moves follow the base.

``make eco-report``::

   base 222150 instances (91678 logic cells and macros), ECO 222446
   added    logic  519
   moved    logic  233
   resized  logic  320
   logic cells added and moved: 752, 0.82% of the base's logic cells
   pins moved: 172, 0 of them off the drain link
   CLOCK TREE UNCHANGED: 0 differences

======================================= ================== ================== ==================
Port paths, setup at SS / hold at FF    Base, its budgets  Base, ECO budgets  ECO
(router's timing, ``make eco-report``)
======================================= ================== ================== ==================
Ingress inputs                          +182.2 / +26.6 ps  +97.2 / +26.6 ps   +93.9 / +27.1 ps
``in_ready``                            +272.5 / +36.8 ps  +272.5 / +36.8 ps  +273.5 / +35.4 ps
Drain outputs                           +106.0 / +28.5 ps  +3.0 / +28.5 ps    -32.1 / +46.5 ps
``drain_ready``                         +25.4 / +35.2 ps   +25.4 / +35.2 ps   +51.7 / +15.0 ps
======================================= ================== ================== ==================

The sign-off reads the ECO's drain outputs at +26.2 ps (``drain_data[118]``), against -32.1 ps in the
router's timing. The gap, 37 ps in the trial, is 58 ps here, and is still not explained.
``core_clk``'s insertion at SS spans 496.9 to 570.9 ps against 496.6 to 562.0 ps in the base, through
the coupling of the new drain wires to the clock wires near the drain FIFO; no clock cell or wire moved.
``make checks-eco`` passes, with the worst clock-pin slew at SS 59.9 ps at ``clkbuf_leaf_414`` against
the limit of 60 ps, 0.1 ps to spare, and SLVT at 10.0%. ``make equiv-eco`` proves the ECO netlist
equal to the RTL (4,939 compare points) and ``make scan-shift-eco`` shifts all 16 chains.

``signoff run signoff/cpb_eco.toml --only frozen,placement,goals,macros,grid,routing,electrical,slack,
clocks,sdc,constrained,exceptions,corners,parasitics,equiv,lvs -j 3``, beside the base's whole run::

   PASS  frozen       8 of 8 items passed, 450 s
   PASS  lvs          7 of 7 items passed, 630 s
   PASS  equiv        6 of 6 items passed, 798 s
   PASS  electrical   13 of 13 items passed, 1308 s
   PASS  slack        36 of 36 items passed, 1318 s
   PASS  routing      6 of 6 items passed, 1987 s
   FAIL  clocks       21 of 22 items passed, 6026 s
           fail port_skew/func/SS/core_clk: 0.042955 ns (at most 0.04255), u_drain.u_fifo.spill0_word[138]$_DFF_P_/CLK at 0.5383, mean 0.4954; 1 of 654 port registers over
   ERROR goals        2 of 4 items passed, 0 s
   SIGNOFF FAIL cpb_eco (not signed off): 14 passed; failed: clocks, goals

The goals error is the run's own: the two throughput goals read the bench's figures, which ``--only``
left out, while the ECO's goal (752 cells) and the outline passed. The clocks check is a real miss. One
port register of the drain FIFO, ``spill0_word[138]``, has its clock 43.0 ps after the mean at SS,
0.4 ps over the bound, where the base had every port register within 36.8 ps. No clock cell or wire
moved, so the new drain wires' coupling to the clock wires near the drain FIFO is the cause, as with the
insertion delay above. ``make checks-eco`` passed the same register, since it times the router's own
extraction, which reads the coupling lower. The fix would keep the new drain wires off the FIFO's clock
wires (a spacing rule or a blockage for the drain nets there) and was not tried. The row
``cpb_eco:clocks:port_skew/func/SS/core_clk`` in ``signoff/pending`` holds it. The whole output is in
``runs/reports/signoff_eco_0d5e146.txt``.

============================= ============= ============= =============
Sign-off slack, ECO           SS            TT            FF
============================= ============= ============= =============
Setup, func                   +22.6 ps      +103.4 ps     +146.5 ps
Hold, func                    +22.4 ps      +15.2 ps      +4.3 ps
Setup, shift                  +466.9 ps     +586.9 ps     +652.0 ps
============================= ============= ============= =============

Not run on the ECO: the whole sign-off, and with it the deck DRC, static drop, power, the bench,
coverage, mutants and the gate-level runs of its netlist. The bench, coverage and mutants read the RTL
and testbench alone, which the ECO leaves as they are.

New wires kept off the clock wires (24f631c)
--------------------------------------------

The clocks miss above came from coupling, so the route stage now keeps the ECO's new wires off the
tracks beside clock wires. After the first detailed route, every new net that runs at least 1 um on the
track next to a clock wire loses its wire, the stretch where it lay becomes a routing obstruction, and the
net is routed again; this repeats up to six times, and the obstructions go before the rule check. The
held clock copies stay in place throughout, so no clock wire moves. ``make eco`` on the base of
0d5e146 (checkout of 316aec0, 5.5 minutes on 4 threads) logged, in ``build/eco/reports/clock_neighbours.txt``::

   round 1: 416 new nets beside clock wires, 1134 stretches
   round 2: 220 new nets beside clock wires, 419 stretches
   round 3: 110 new nets beside clock wires, 195 stretches
   round 4: 52 new nets beside clock wires, 80 stretches
   round 5: 31 new nets beside clock wires, 49 stretches
   round 6: 14 new nets beside clock wires, 20 stretches
   round 7: 11 new nets beside clock wires, 13 stretches

The last line is the check after the sixth reroute; 13 stretches stay. The router's rule check ends
with 0 markers. Placement is untouched, so the cells (752 added and moved) and ``signoff/eco_frozen.toml``
are the same as before. On the router's extraction (``final.spef`` of each layout, compared net by net
with the base's):

======================================== ================== ================== ==================
Figure                                   Base               ECO before         ECO after
======================================== ================== ================== ==================
Capacitance added to clock nets          --                 344 fF             70 fF
Largest on one clock net                 --                 4.4 fF             1.3 fF
``core_clk`` insertion at SS             496.6 to 562.0 ps  496.9 to 570.9 ps  496.6 to 563.3 ps
Worst clock-pin slew at SS (func)        52.7 ps            59.9 ps            55.4 ps
Drain outputs, router's timing at SS     +3.0 ps (ECO SDC)  -32.1 ps           -23.3 ps
Clock tree (``make eco-report``)         --                 unchanged          unchanged
======================================== ================== ================== ==================

The spill0 gate's tree of the drain FIFO, which clocks ``spill0_word[138]``, had gained 2.0 fF on
``clknet_8_3__f__023863_`` and 1.6 fF on the ``core_clk`` branch above it, from runs of 8 um on M6
and M7 beside ``drain_data[117]`` and three repeater nets.

Whole sign-off of the ECO (316aec0)
-----------------------------------

``make signoff SIGNOFF_REVISIONS=eco SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a checkout of
316aec0 whose build folder held the base layout of the clean checkout of 0d5e146 (the base's RTL,
constraints and flow scripts are the same at both commits, so no base stage ran again) and the ECO
above. The sign-off command took 7,807 s, and the whole target 135 minutes. Every check passed but the
mutant score, the same 25 of 30 with the same five survivors as the base's run, and the run ended
``SIGNOFF FAIL`` rather than ``SIGNOFF OPEN`` because the pending row for the mutants was keyed to the
base's configuration alone (``cpb:mutants:all``). The row now reads ``cpb*:mutants:all`` (53aa954), and
the run has not been repeated with it. The output is in ``runs/reports/signoff_eco_316aec0.txt``::

   PASS  frozen       8 of 8 items passed, 549 s
   PASS  lvs          7 of 7 items passed, 800 s
   PASS  equiv        6 of 6 items passed, 1998 s
   PASS  bench        17 of 17 items passed, 2292 s
   PASS  electrical   13 of 13 items passed, 3229 s
   PASS  slack        36 of 36 items passed, 3241 s
   PASS  routing      6 of 6 items passed, 5398 s
   PASS  gatesim      24 of 24 items passed, 5442 s
   PASS  drc          3 of 3 items passed, 5680 s
   FAIL  mutants      1 of 2 items passed, 5824 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  power        5 of 5 items passed, 5959 s
   PASS  ir           2 of 2 items passed, 6226 s
   PASS  clocks       22 of 22 items passed, 7806 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL cpb_eco (not signed off): 28 passed; failed: mutants

The clocks check now passes: ``spill0_word[138]`` stands 36.7 ps after the mean at SS, against 43.0 ps
before the route change and a bound of 42.55 ps, and it is again the farthest port register, as in the
base (36.8 ps). The project's scripts in the same target passed: ``make scan-shift-eco`` (16 chains in
1,529 cycles), ``make equiv-eco`` (EQUIVALENT, 4,939 of 4,939 compare points), ``make checks-eco``
(clock slew and port registers at SS, TT and FF in both modes, SLVT 10.0%), ``make eco-report`` (752
cells added and moved, clock tree unchanged) and ``make views REVISION=eco`` with its read-back check
(13 of 13). The target exited 2 on the sign-off's verdict alone. ``eco_closure.png`` is the picture of this
ECO layout (macros and clock wiring, drawn from ``build/eco/final.def`` by ``flow/final_picture.tcl``).

==================================== =========================== =============================================
Figure (whole sign-off)              Base, 0d5e146               ECO, 316aec0
==================================== =========================== =============================================
Setup at SS, func (worst path)       +22.2 ps (``scan_in[13]``)  +20.9 ps (``scan_in[13]``)  
Setup at SS, shift                   +466.9 ps                   +466.9 ps
Hold at FF                           +4.4 ps                     +4.4 ps (a descriptor SRAM input)
Drain outputs, setup at SS           not read out; budget 340 ps +25.1 ps (``drain_data[118]``); budget 443 ps
Port registers on ``core_clk`` at SS 36.8 ps                     36.7 ps (limit 42.55)
Clock-pin slew at TT                 35.7 ps                     34.8 ps (limit 60)
Static drop, VDD and VSS             1.54% and 2.01%             1.54% and 2.01% (limit 3%)
Power on the workload run            208.1 mW                    209.2 mW
Placed cells                         91,651                      92,170
Wire length                          1,275,360 um                1,296,131 um
Frozen check                         --                          8 of 8: 519 added, 233 moved, 320 resized, 0 removed, 3,857 nets routed again
Deck DRC, LVS, router rules          pass                        pass
Gate-level runs                      24 of 24                    24 of 24
Mutants, whole draw and control      25 of 30, 19 of 20          25 of 30, 19 of 20
==================================== =========================== =============================================

The port paths in functional mode, read from the ``sta.tsv`` of each whole run (setup at SS, hold at
FF, worst endpoint of each group), under each revision's own budgets:

================= ================ ======================= ================ =======================
Ports             Base budget      Base, 0d5e146           ECO budget       ECO, 316aec0
================= ================ ======================= ================ =======================
Ingress inputs    340 ps           +182.4 / +25.6 ps       425 ps           +96.1 / +25.6 ps
``in_ready``      340 ps           +312.8 / +56.4 ps       340 ps           +314.1 / +56.4 ps
Drain outputs     340 ps           +161.6 / +59.0 ps       443 ps           +25.1 / +75.5 ps
``drain_ready``   340 ps           +33.0 / +43.5 ps        340 ps           +60.4 / +13.7 ps
================= ================ ======================= ================ =======================

The ingress inputs give up 86 ps to the 85 ps longer budget and keep 96 ps. The drain outputs
keep 25.1 ps (``drain_data[118]``) under the 103 ps longer budget.
``drain_ready`` moved 3 um round the corner and its hold into the drain FIFO's spill registers fell to
13.7 ps, on wires that the ECO routed again.

The router's timing still reads the drain outputs short (-23.3 ps in ``make eco-report``) where the
sign-off reads +25.1 ps. The two reports of ``drain_data[118]`` show why. Both launch from
``u_drain.u_fifo.port_word[118]`` and arrive within 3 ps of each other, and both resolve
``at_mean_arrival core_clk`` to a register whose late clock arrival at SS is about the mean: the
router's session to ``g_bank[6].u_bank.g_entry[0].data[72]`` (527.0 ps late), the sign-off's to
``u_counters.g_program[9].aus_low_full``. The sign-off then takes 529.5 ps for the output delay's capture
edge, with no reconvergence credit. The router takes its register's early arrival, 457.3 ps under the
5% derates, and adds 23.9 ps of reconvergence credit, 481.2 ps in all. The 48.3 ps between the two
capture edges is the gap. The place stage aims its repair at the router's figure, so the ECO buys
margin that the sign-off does not ask for.

Second whole run of the ECO (bc5a676)
-------------------------------------

The same target ran again on a checkout of bc5a676, whose pending row for the mutants covers both
configurations and whose layout inputs are those of 316aec0 (no stage ran again). The sign-off command
took 6,994 s, beside other work on the machine, and ended ``SIGNOFF OPEN`` with the mutant score as the
only open item (``runs/reports/signoff_eco_bc5a676.txt``)::

   OPEN  mutants      1 of 2 items passed, 5857 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  clocks       22 of 22 items passed, 6993 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN cpb_eco (not signed off): 28 passed; open: mutants

Every figure equals the first run's: setup +20.9 ps, hold +4.4 ps, port registers 36.7 ps, clock-pin
slew 34.8 ps at TT, static drop 2.01%, power 209.2 mW, 752 cells added and moved. The project's
scripts and the ECO's views passed again, and the target exited 0.

Both revisions in one target (2bbce2b)
--------------------------------------

``make signoff`` of a clean checkout of 2bbce2b built and signed off the base and then the ECO in one
target (``signoff_closure.rst``). ``make eco`` rebuilt the ECO layout bit-identical to that of 316aec0,
and the ECO's sign-off ended ``SIGNOFF OPEN`` on the mutant score alone, with every figure as in the two
runs above (``runs/reports/signoff_eco_2bbce2b.txt``). Its scan shift, ``make equiv-eco`` (EQUIVALENT,
4,939 of 4,939 compare points), ``make checks-eco`` (SLVT 10.0%), ``make eco-report`` (clock tree
unchanged, 0 differences) and its views (13 of 13) passed in the same target.

Both revisions in one target, signed off (67f9c02)
--------------------------------------------------

``make signoff`` of a clean checkout of 67f9c02, whose testbench checks the order of waiting overflow
records, built and signed off the base and then the ECO in one target (``signoff_closure.rst``).
``make eco`` rebuilt the ECO layout bit-identical again (da0d609c...), and the ECO's sign-off ended
``SIGNOFF PASS cpb_eco: 29 passed``, the frozen check with 0 changes in each of its eight items and the
goal of 752 cells added and moved (at most 2,750) among them (``runs/reports/signoff_eco_67f9c02.txt``).
Setup +20.9 ps, hold +4.4 ps, static drop 2.01%, power 209.2 mW, mutants 26 of 30. In the same target
its scan shift (16 of 16 chains, 1,529 cycles), ``make equiv-eco`` (EQUIVALENT, 4,939 of 4,939 compare
points), ``make checks-eco`` (SLVT 10.0%), ``make eco-report`` (519 added, 233 moved, 320 resized logic
cells; clock tree unchanged, 0 differences) and its views (13 of 13) passed.

ECO on the repaired base (433f590)
----------------------------------

The ECO script ran unchanged on the base rebuilt from the repaired RTL and read the drain outputs 182 ps
short in the router's timing. Its setup repair had been taken back whole: on the session's M6 estimates
it cost hold slack at ``u_drain.gather_data[32]`` (-3.2 ps there before any repair). With hold into
registers cut in that session alone, as the paths from ``drain_ready`` already were, the repair stood,
but on the base with the scan-end change it stopped at +3 ps on its estimates because further steps
gained less than the area they cost, and the sign-off's slack check read -20.2 ps at ``drain_data[122]``.
A repair hook now lets the ECO trade more area for slack (``tools/hooks/eco_repair.tcl``), and the
repair meets its 40 ps margin:

============================================ =========== =========== =============
ECO on the base of                           004152b     5b69869     5b69869, hook
============================================ =========== =========== =============
Router's setup at SS (make routed-slack-eco) -14.1 ps    -62.8 ps    +5.6 ps
Sign-off setup at SS (--only slack)          +9.7 ps     -20.2 ps    +9.8 ps
Sign-off hold at FF                          +7.9 ps     +7.8 ps     +7.8 ps
Cells added and moved (bound 2,716)          not counted not counted 763 (0.84%)
============================================ =========== =========== =============

The frozen table was written again for each base (``make eco-frozen``, 248 changed base cells excepted
on the last), and the cell bound is 2,716, 3% of the 90,544 placed cells of the base of 004152b and under the 2,722
that 3% of the final base's 90,744 would allow. ``make eco-report``
reads 515 cells added, 248 moved and 331 resized, 172 pins moved and none off the drain link, and every
clock net and clock pin as in the base. ``make checks-eco`` passes (clock slew 57.9 ps at SS over 26,417
pins, port registers 0 of 653 over 42.6 ps at SS, SLVT 9.5%), and so do ``make equiv-eco`` (4,942 of 4,942)
and ``make scan-shift-eco``.

A whole ``make signoff SIGNOFF_REVISIONS=eco SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` of a clean checkout
of 433f590 rebuilt the base and the ECO and ran the ECO's sign-off beside other work. It passed every
check (``runs/reports/signoff_eco_433f590.txt``)::

   PASS  frozen       8 of 8 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 463 s
   PASS  slack        36 of 36 items passed, 3409 s
   PASS  clocks       22 of 22 items passed, 6510 s
   PASS  coverage     3 of 3 items passed, 8127 s
   PASS  bench        17 of 17 items passed, 8497 s
   PASS  ir           2 of 2 items passed, 8736 s
   PASS  drc          3 of 3 items passed, 9227 s
   PASS  mutants      2 of 2 items passed, 9508 s
   PASS  gatesim      24 of 24 items passed, 9668 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cpb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup reads +9.8 ps, hold +7.8 ps, static drop 1.53% on VDD and 2.00% on VSS, power 205.9 mW, and 763
cells are added and moved. The survivors of the mutant draw are 18, 20, 22 and 25, as on the base. The
ECO's scripts and views in the same target were still running when this record was written, so their
results and the run's rows of ``runs/signoff.csv`` are not on record; the same scripts passed on the
same layout run by hand (above).

The whole ``make signoff`` of both revisions on a clean checkout of 021ee6b then built the same ECO layout
(``final.def`` SHA-256 38c77735..., as on 433f590) on the same base, and ended ``SIGNOFF PASS cpb_eco: 29
passed`` with the same figures, after the base's ``SIGNOFF PASS cpb`` (``runs/signoff_closure.rst``,
``runs/reports/signoff_021ee6b.txt``). In that target ``make scan-shift-eco``, ``make equiv-eco``
(4,942 of 4,942), ``make checks-eco``, ``make eco-report`` (763 added and moved, clock tree unchanged)
and the ECO's views (13 of 13 read back) all passed, and ``--record`` wrote the ECO's rows of
``runs/signoff.csv``.

ECO on the base of the kept-slot RTL
------------------------------------

The ECO script as it stood (1bd938c) ran on a trial base of the kept-slot RTL (be10cd6 with the fix
stage). Its place stage met its estimates as before (drain outputs +21.0 ps after legalization, the
repair held at its worst end ``u_drain.request[48]`` with +38.6 ps against its 40 ps margin), but the
sign-off's slack check of the routed ECO read the drain outputs 15.2 ps short on 8 of 359 endpoints.
The worst, ``drain_data[123]``, runs from the drain FIFO in the east zone west along the strip between
the tiers to the far end of the pin row, and the router had put 60 um of its longest net on M2 and M3
(``net24774``, 117 um for an 80 um span). On that base the strip is fuller on M4 and M6 over banks 1
and 2 (93% against 83 to 88% on the base of 433f590), where the timing manager's new registers sit
beside it.

Each attempt below ran the ECO's route on the same place stage where it could, and was judged by
``signoff run signoff/cpb_eco.toml --only slack``:

======================================== ========================== ====================================
ECO route                                Sign-off setup at SS       Cause read from the reports
======================================== ========================== ====================================
as at 1bd938c                            -15.2 ps, 8 drain outputs  drain nets on M2 and M3 in the strip
drain path nets held to M4 to M7         -55.7 ps, 3 bank outputs   the router moved ``_061292_`` from
                                         (outputs met)              41 to 105 um to make room
held layers, every base net first, every -28.4 ps, 1 bank output;   base wires held, drain nets longer
round                                    -23.4 ps, 3 drain outputs
held layers, base nets under 100 ps of   stopped                    one round ran over 27 minutes
slack first, every round
held layers and more area for slack      stopped                    the place stage came out the same
(``-area_per_period 60``) or closing     (+21.0 and +21.3 ps)
reachable ends
======================================== ========================== ====================================

The ECO now holds the drain path nets to M4 to M7 (hook ``eco_layers``, set before the repeaters so that
the nets behind them take it over), and its first detailed route takes every base net whose driver has
less than 100 ps of setup slack on the global routes as a first net, which gives way last. The rounds
that move new wires off the clock wires route without them. The router's own final timing of these
ECOs read the drain outputs 60 to 90 ps short, far more than the sign-off, so the ECO is judged by the
sign-off's figures.

With those settings ``make eco`` ran on the base of a8f17e1 (782 cells added and moved of 2,874, the
frozen table written again by ``make eco-frozen`` with 236 changed base cells), and ``make signoff
SIGNOFF_REVISIONS=eco SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a checkout of f8164b4 ran its sign-off
in 3,431 s (``runs/reports/signoff_eco_f8164b4.txt``)::

   FAIL  electrical   11 of 13 items passed, 1124 s
         fail slew/func/SS: 9 pins over; worst g_bank[4].u_bank.read_data[126]$_DFF_P_/D 0.3682 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 1140 s
         fail setup/func/SS: -0.012135 ns (at least 0), g_bank[8].u_bank.read_data_valid$_SDFF_PP0_/QN to u_drain.gather_data[67]$_DFF_P_/D; 1 of 48069 endpoints miss
   SIGNOFF FAIL cpb_eco (not signed off): 27 passed; failed: slack, electrical

The drain outputs met, and the frozen check, equivalence (4,981 of 4,981), scan shift, DRC, LVS, static
drop (1.54% and 2.00%), power (207.5 mW), mutants and gate-level runs passed. Both misses are on base
nets of the banks' outputs that pass in the base's sign-off and that the ECO's detailed route moved to
make room for the drain nets held to M4 to M7. The first nets covered base nets under 100 ps of slack on
the global routes, which these paths had passed on those estimates. ``make checks-eco`` failed at SS as
on the base, with 65.0 ps of clock slew (6 pins over) and 3 port registers over 42.6 ps, and
``make eco-report`` read the clock tree unchanged. The ECO is not signed off, and the misses stand in
``signoff/pending``. Holding every base wire, or routing the drain nets only where they leave room, is
the next step, and was not tried.
