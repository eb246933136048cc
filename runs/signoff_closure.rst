Whole sign-off of the fixed RTL
===============================

The layout of the fixed RTL (``route_closure.rst``) was built again from a clean checkout of 8f417c7, and
``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran on it, base revision only, with nothing else
pending than the mutant score and the project's own rows. The sign-off command took 7,544 s. The scan
shift of the routed netlist, the four-state check and the layout checks ran after it and passed.

Run of 8f417c7
--------------

The run ended ``SIGNOFF FAIL`` on one item of the electrical check, with the mutant score open and every
other check passing::

   FAIL  electrical   12 of 13 items passed, 5024 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: drain_ready
   OPEN  mutants      1 of 2 items passed, 6368 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 7544 s
   SIGNOFF FAIL cpb (not signed off): 26 passed; failed: electrical; open: mutants

The route stage's setup repair had taken out the buffer that placement put on ``drain_ready`` and hung
the port's three gates on the pin. The frozen layout had kept it by chance. The route stage now holds
every port buffer, and the net from each pin to it, through its repairs (0d5e146). Held alone, the
buffer got an inverter pair in front of it, which is why the nets are held too. On the rebuilt layout
every port meets a buffer, and the router's extraction reads setup +17.6 ps and hold +6.1 ps.

============================================ ===================================
Figure                                       Run of 8f417c7
============================================ ===================================
Setup at SS, func and shift                  +23.2 ps, +457.4 ps
Hold at FF, both modes                       +5.9 ps (a descriptor SRAM's data input)
Port registers on ``core_clk`` at SS         35.2 ps from the mean (limit 42.6)
Clock-pin slew at TT                         36.2 ps (limit 60)
Static drop, VDD and VSS                     1.54% and 2.01% (limit 3%)
Power on the workload run                    208.0 mW
Coverage, lines and branches                 99.0% and 97.5%
Mutants, whole draw and control              25 of 30 and 19 of 20
Placed cells, utilization                    91,666 cells, 69.4% of the core
Wire length                                  1,275,343 um
Deck DRC, LVS, router rules                  pass
============================================ ===================================

Run of 0d5e146
--------------

A clean checkout of 0d5e146 rebuilt the layout, whose ``final.def`` has the same SHA-256 as the working
tree's, and ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on it. The
sign-off command took 6,849 s and renewed ``runs/signoff.csv``. It ended ``SIGNOFF OPEN``, with the
mutant score as the only item open and every other check passing::

   PASS  electrical   13 of 13 items passed, 1541 s
   PASS  slack        36 of 36 items passed, 1554 s
   PASS  clocks       22 of 22 items passed, 5460 s
   PASS  power        5 of 5 items passed, 6107 s
   PASS  drc          3 of 3 items passed, 6131 s
   PASS  ir           2 of 2 items passed, 6365 s
   OPEN  mutants      1 of 2 items passed, 6418 s
   PASS  gatesim      24 of 24 items passed, 6849 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN cpb (not signed off): 27 passed; open: mutants

The project's scripts then ran from the same target and passed: the scan shift of the routed netlist
(16 chains in 1,529 cycles), the four-state check (4,169 cycles), ``make checks`` (clock slew and port
registers at SS, TT and FF, SLVT 9.3%), and ``make views REVISION=base`` with its read-back check (13 of
13). The target exited 0.

============================================ ===================== =====================
Figure                                       Run of 8f417c7        Run of 0d5e146
============================================ ===================== =====================
Setup at SS, func (worst path)               +23.2 ps              +22.2 ps (``scan_in[13]``)
Setup at SS, shift                           +457.4 ps             +466.9 ps
Hold at FF                                   +5.9 ps               +4.4 ps (a descriptor SRAM input)
Port registers on ``core_clk`` at SS         35.2 ps               36.8 ps (limit 42.6)
Clock-pin slew at TT                         36.2 ps               35.7 ps (limit 60)
Static drop, VDD and VSS                     1.54% and 2.01%       1.54% and 2.01% (limit 3%)
Power on the workload run                    208.0 mW              208.1 mW
Coverage, lines and branches                 99.0% and 97.5%       99.0% and 97.5%
Mutants, whole draw and control              25 of 30, 19 of 20    25 of 30, 19 of 20
Placed cells, utilization                    91,666, 69.4%         91,651, 69.5%
Port buffers (electrical)                    ``drain_ready`` fails pass
Verdict                                      FAIL                  OPEN (mutants)
============================================ ===================== =====================

The ECO revision over this base ran the sign-off's layout and timing checks, not the whole sign-off
(``eco.rst``).

Run of 2bbce2b, both revisions
------------------------------

A clean checkout of 2bbce2b, with an empty build folder, ran ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``, so both revisions were built and signed off in one target: the base layout,
its sign-off, scan shift, four-state check, layout checks and views, then ``make eco`` on that layout,
the ECO's sign-off, scan shift, equivalence, layout checks, records and views. The target exited 0
after 14,348 s. Both layouts came out bit-identical to the earlier runs (``final.def`` SHA-256
277fb706... for the base as at 0d5e146, da0d609c... for the ECO as at 316aec0), and ``--record`` left
``runs/signoff.csv`` unchanged. Each sign-off ended ``SIGNOFF OPEN`` with the mutant score as the only
open item (``runs/reports/signoff_2bbce2b.txt``, ``runs/reports/signoff_eco_2bbce2b.txt``)::

   SIGNOFF OPEN cpb (not signed off): 27 passed; open: mutants
   SIGNOFF OPEN cpb_eco (not signed off): 28 passed; open: mutants

=========================================== ========================= =========================
Figure                                      Base                      ECO
=========================================== ========================= =========================
Sign-off command                            6,495 s                   6,704 s
Setup at SS, func                           +22.2 ps                  +20.9 ps
Hold at FF                                  +4.4 ps                   +4.4 ps
Static drop, VDD and VSS                    1.54% and 2.01%           1.54% and 2.01%
Power on the workload run                   208.1 mW                  209.2 mW
Mutants, whole draw and control             25 of 30, 19 of 20        25 of 30, 19 of 20
Scan shift, 16 chains                       1,529 cycles              1,529 cycles
SLVT share                                  9.3%                      10.0%
Views read back                             13 of 13                  13 of 13
ECO equivalence and clock tree              not applicable            EQUIVALENT, 0 differences
=========================================== ========================= =========================

The mutant draw kept the same five survivors. The testbench has since been given the order of waiting
overflow records, which catches one of them (``mutant_survivors.rst``).

Run of 67f9c02, both revisions: SIGNOFF PASS
--------------------------------------------

A clean checkout of 67f9c02, with an empty build folder, ran the same target, ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``. Its RTL, constraints and flow are those of 2bbce2b; its
testbench checks the round-robin order of waiting overflow records (``mutant_survivors.rst``). The
target exited 0 after 14,655 s. Both layouts came out bit-identical again (``final.def`` SHA-256
277fb706... for the base, da0d609c... for the ECO), ``--record`` left ``runs/signoff.csv`` unchanged,
and both sign-offs passed every check (``runs/reports/signoff_67f9c02.txt``,
``runs/reports/signoff_eco_67f9c02.txt``)::

   PASS  mutants      2 of 2 items passed, 6485 s
   SIGNOFF PASS cpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 6130 s
   SIGNOFF PASS cpb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================== ========================= =========================
Figure                                      Base                      ECO
=========================================== ========================= =========================
Sign-off command                            6,756 s                   6,780 s
Setup at SS, func                           +22.2 ps                  +20.9 ps
Hold at FF                                  +4.4 ps                   +4.4 ps
Static drop, VDD and VSS                    1.54% and 2.01%           1.54% and 2.01%
Power on the workload run                   208.1 mW                  209.2 mW
Coverage, lines and branches                99.0% and 97.5%           99.0% and 97.5%
Mutants, whole draw and control             26 of 30, 19 of 20        26 of 30, 19 of 20
Scan shift, 16 chains                       1,529 cycles              1,529 cycles
Four-state reset check                      4,169 core cycles known   same RTL
SLVT share                                  9.3%                      10.0%
Views read back                             13 of 13                  13 of 13
ECO equivalence and clock tree              not applicable            EQUIVALENT, 0 differences
=========================================== ========================= =========================

The mutant draw left survivors 18, 20, 22 and 25 in the whole draw and 100 in control; survivor 21 is
caught by the overflow run. The project's own scripts passed on both layouts in the same target: scan
shift through all 16 chains, the four-state check, ``make checks`` and ``make checks-eco`` (clock slew,
clock tree at each corner, port registers, SLVT share), ``make equiv-eco`` (4,939 of 4,939 compare
points), ``make eco-report`` (0 clock-tree differences) and ``make views`` with ``make check-views`` for
each revision. This is the run that signs off release 1.0. Since both ``final.def`` files are the same
bytes as before, the layout pictures ``runs/route_closure.png`` (base) and ``runs/eco_closure.png`` (ECO)
show these layouts.

Repaired RTL: whole run of the base of 004152b
----------------------------------------------

The RTL was repaired after release 1.0 for two failing cases (``runs/underflow_owed.rst``,
``runs/ingress_discards.rst``), and the route stage gained a second setup repair after hold. A clean
checkout of 004152b ran ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
and exited 2 after 5,194 s. The sign-off command passed every check
(``runs/reports/signoff_004152b.txt``)::

   PASS  bench        17 of 17 items passed, 4311 s
   PASS  mutants      2 of 2 items passed, 4751 s
   PASS  clocks       22 of 22 items passed, 4959 s
   SIGNOFF PASS cpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

but the project's clock-tree script failed at SS on one port register, the last flop of scan chain 8::

   FAIL core_clk: 653 port registers, 1 more than 42.6 from the mean
        45.6  g_bank[0].u_bank.g_entry[0].data[1]$_DFF_P_/CLK (scan_out[8])

The sign-off's own clocks check read the port registers within 41.8 ps of its mean, under its bound of
42.55 ps, so the two measures differ by a few ps at that register. The flop sits behind bank 0's staging
entry 0 gate, whose branch comes out 36 ps later than entry 1's. Stitching had picked it by place before
the tree existed. ``flow/scan_ends.tcl`` now runs on the built trees and swaps such an end with a flop of
its own chain near the pin whose arrival lies near the mean (here ``g_entry[1].data[0]``). Its first
version moved a buffer that repair shares with functional loads, and equivalence of the routed netlist
then ended inconclusive with 0 of 4,942 points proved; the version in the tree moves only the scan
path's own load, and equivalence is proved again (4,942 of 4,942).

Final layouts of 433f590
------------------------

These layouts differ from 004152b only by that chain end, the routing around it and, on the ECO, the
repair effort (``runs/eco.rst``). The RTL and the sign-off bench are the same, so the bench, coverage,
mutant and RTL checks of the whole run above stand for them. On the final base the sign-off ran
slack, electrical, equiv and routing; its clocks check was stopped for lack of memory while the ECO's
whole run and a landing check ran beside it, and the deck DRC, LVS, static drop, power and gate-level
runs were not run again. On the final base (``final.def`` SHA-256
e4cd7451...):

=========================================== =========================== ======================================
Figure                                      Base of 004152b (whole run) Final base (433f590)
=========================================== =========================== ======================================
Sign-off                                    SIGNOFF PASS, 28 checks     slack, electrical, equiv, routing pass
Setup at SS, func (sign-off)                +8.1 ps                     +8.3 ps
Hold at FF (sign-off)                       +7.9 ps                     +7.8 ps
Port registers from the mean (sign-off)     41.8 ps (bound 42.55)       not run
Router's setup and hold (make routed-slack) +9.5 ps, +7.7 ps            +7.0 ps, +7.4 ps
Clock tree check at SS (make checks)        FAIL, 45.6 ps (chain 8)     PASS, 0 of 653 over
Clock slew at SS, every pin                 57.4 ps (26,417 pins)       57.3 ps (26,417 pins)
Clock slew at SS, behind gates              46.1 ps (22,661 pins)       46.2 ps (22,661 pins)
Static drop, worst rail                     2.00%                       not run
Power on the workload run                   204.7 mW                    not run
Coverage, lines and branches                98.6% and 97.2%             same RTL and bench
Mutants, whole draw and control             26 of 30, 19 of 20          same RTL and bench
Scan shift, 16 chains                       1,549 cycles                1,549 cycles
Four-state reset check                      4,169 core cycles known     same RTL
Equivalence of the routed netlist           proved (sign-off)           proved (sign-off, make equiv-final)
SLVT share                                  8.4%                        8.9%
Global routing, before and after repair     136 and 332 gcells          131 and 298 gcells
Views read back                             13 of 13                    not run
=========================================== =========================== ======================================

The mutant draw left survivors 18, 20, 22 and 25 in the whole draw and 101 in control, with two
control mutants hung. The synthesized netlist has 73,625 cells, against 72,524 in release 1.0.

Whole run of both revisions on 021ee6b: SIGNOFF PASS
----------------------------------------------------

A clean checkout of 021ee6b, with an empty build folder, ran ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record``: the base, its sign-off, scripts and views, then the ECO on that base, with its
own. Its RTL, constraints and flow are those of 433f590, and its testbench gives each run an initial block
of its own (``runs/ci_gates.rst``), which brought the sign-off's bench build from 34 minutes to under
three. The target exited 0 after 5,544 s. Both layouts came out bit-identical to those of 433f590
(``final.def`` SHA-256 e4cd7451... for the base, 38c77735... for the ECO), and both sign-offs passed
every check (``runs/reports/signoff_021ee6b.txt``)::

   PASS  mutants      2 of 2 items passed, 2412 s
   SIGNOFF PASS cpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS cpb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================== ========================= =========================
Figure                                      Base                      ECO
=========================================== ========================= =========================
Sign-off command                            2,538 s                   2,395 s
Setup at SS, func and shift                 +8.3 ps, +455.8 ps        +9.8 ps (func)
Hold at FF                                  +7.8 ps                   +7.8 ps
Port registers from the mean (sign-off)     33.5 ps (bound 42.55)     34.1 ps
Static drop, VDD and VSS                    1.53% and 2.00%           1.53% and 2.00%
Power on the workload run                   204.8 mW                  205.9 mW
Placed cells (sign-off's count)             90,717                    91,232
Bench and gate-level runs                   17 of 17, 24 of 24        17 of 17, 24 of 24
Coverage, lines and branches                98.6% and 97.2%           98.6% and 97.2%
Mutants, whole draw and control             26 of 30, 19 of 20        26 of 30, 19 of 20
ECO cells added and moved                   not applicable            763 (bound 2,716)
Scan shift, 16 chains                       1,549 cycles              1,549 cycles
Four-state reset check                      4,169 core cycles known   same RTL
Clock slew and clock tree (make checks)     pass at SS, TT and FF     pass at SS, TT and FF
SLVT share                                  8.9%                      9.5%
ECO equivalence and clock tree              not applicable            EQUIVALENT (4,942 of 4,942), 0 differences
Views read back                             13 of 13                  13 of 13
=========================================== ========================= =========================

The project's own scripts all passed in the same target: ``make scan-shift-final``, ``make xcheck`` and
``make checks`` on the base, and ``make scan-shift-eco``, ``make equiv-eco``, ``make checks-eco`` and
``make eco-report`` (515 cells added and 248 moved, 0.84% of the base's logic cells, clock tree
unchanged) on the ECO, then ``make views`` and ``make check-views`` for each. The mutant draw left
survivors 18, 20, 22 and 25 in the whole draw and 101 in control (``mutant_survivors.rst``). This run
signs off the repaired design for both revisions. Since both ``final.def`` files are the same bytes as those of 433f590, the
pictures ``runs/route_closure.png`` (base) and ``runs/eco_closure.png`` (ECO), drawn from those layouts,
show the signed-off layouts.

Base of the kept-slot RTL (a8f17e1)
-----------------------------------

The first base sign-off of the kept-slot RTL (0590ce1) stopped on two findings. The design check allows
at most twelve runs in the bench list (``bench/runs: 14 runs (at most 12)``), so underflow_mark and
underflow_discard went back to ``make sim``. The rtl check could not read the RTL, because the kept
slot array was taken as a memory with a write port on each of thirteen gated clocks
(``$mem_v2``), and 28ebdc5 gives each slot a register of its own. The next run (e1b06d3) passed 27
checks and failed electrical, ``ports meet logic with no buffer or pad between: drain_ready``: the place
stage's setup repair had folded that port's buffer into the logic behind it. a8f17e1 holds the port
buffers and port nets through the repairs of the place and tree stages, as the route stage already
did.

On the files of a8f17e1 the flow's final timing read +8.9 ps setup and +2.9 ps hold, with 0 router
markers, and ``make signoff SIGNOFF_REVISIONS=base SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a
checkout of d393ac6 (same files, layout already built by ``make ci-layout``) ended after 3,044 s
(``runs/reports/signoff_d393ac6.txt``)::

   PASS  electrical   13 of 13 items passed, 798 s
   PASS  slack        36 of 36 items passed, 815 s
   PASS  bench        17 of 17 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 2043 s
   PASS  mutants      2 of 2 items passed, 2454 s
   SIGNOFF PASS cpb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============= ================
Figure                          433f590       a8f17e1
=============================== ============= ================
setup at SS, func / shift       +8.3 / +455.8 +18.5 / +476.1 ps
hold at FF                      +7.8 ps       +1.4 ps
port skew (sign-off)            33.5 ps       37.9 ps
static drop VDD / VSS           1.53 / 2.00%  1.53 / 2.00%
power, workload at TT           204.8 mW      206.2 mW
synthesized / placed cells      73,625/90,717 75,448 / 95,773
coverage, lines / branches      98.6 / 97.2%  98.6 / 97.2%
mutants, all / control          26/30, 19/20  26/30, 19/20
=============================== ============= ================

In the same target the scan shift (16 of 16 chains in 1,629 cycles), the four-state check and the
views (13 of 13) passed, and ``make checks`` failed at SS. The clock-slew walk read 62.8 ps at the
clock inputs of the drain FIFO register file's clock buffers and 61.1 ps at
``clkbuf_leaf_252_core_clk_tree15809/A``, 3 of 28,880 pins over 60 ps, and the port register check
read ``u_drain.u_fifo.current_valid`` 44.9 ps and ``u_drain.u_fifo.port_valid`` 43.0 ps from the mean,
against 42.6 ps. TT and FF passed both. The sign-off's own clocks check passed. The target therefore
exited 1, and the base is not signed off. Both misses are listed in ``signoff/pending``
(``checks-clock-slew``, ``checks-clock-tree``). The tree stage picks each SRAM clock feed where the
feeding net stays under 50 ps on placement estimates, and the routed wires of the north-east corner
added up to 13 ps. Mending that needs a new tree, layout and ECO.
