Layouts of 89f7945
==================

This record covers the flow changes that took the clock-slew and port-register misses out of the layouts of
the kept-slot RTL (a8f17e1), the ECO changes that kept its base nets in place, and the layouts of both
revisions from the RTL of 89f7945, which the sign-off judged.

Clock tree
----------

On the base of a8f17e1 ``make checks`` read 62.8 ps at SS on the clock buffers of the drain FIFO's register
files, and two drain port registers stood 43.0 and 44.9 ps from the mean arrival. The register files' hang
buffer took its feed from a driver 107 um away, and the drain corner's branch was a chain of BUFx4f and BUFx6f
cells that came out 43 ps later than the mean (565 against 522 ps). ``flow/cts.tcl`` now puts a BUFx12f
repeater halfway on any hang feed longer than 40 um, and builds the tree from BUFx8 and larger cells only. A
try that also lifted the port registers one level in the tree met the port bound but took the slew behind
the gates to 95 ps, and was dropped.

Routing
-------

Detailed routing of the first try left one M6 short (``_032785_`` against ``scan_out[10]``), which the
extraction of the fix stage refused. ``flow/route.tcl`` now reroutes the nets named in the router's markers,
through incremental global routing, for up to three rounds. Every base since ended with 0 markers.

ECO
---

The ECO's detailed route used to move base wires to make room for the drain nets, which cost a bank path
12.1 ps of setup and put 9 bank output pins over the slew limit on the ECO of a8f17e1. During that route
every clock net, and every base net whose driver has under 150 ps of setup slack or whose loads see over
150 ps of slew on the global routes, is now held as a special copy of its own wire, which the router keeps,
and the copy goes afterwards. On the trial base of 7bbca6b the drain outputs then read -432.6 ps in the
router's timing: a delay cell of the base (hold24306, HB1xp67) sat between the port register's inverter and
the port buffer, the walk back from the output stopped at it, and it drove the whole wire to the new north
pin. The walk now passes through delay cells too, so repair buffers that wire and may size them
(bb6c26d), and the repair's setup margin went from 40 to 90 ps (0d2b392).

Results
-------

================================== ================== ===================== =====================
Figure                             a8f17e1            7bbca6b (trial)       89f7945
================================== ================== ===================== =====================
global route overflow, gcells      464, 760 repaired  58, 56 repaired       1,797, 1,591 repaired
router markers after routing       0                  0                     0
base clock slew at SS (make checks) 62.8 ps, 3 over   57.6 ps, 0 over       51.5 ps, 0 over
base port registers over 42.55 ps  2 of 655           0 of 656              0 of 655
base setup, router / sign-off      +8.9 / +18.5 ps    +34.1 / +42.0 ps      +10.7 / +12.7 ps
base hold, router / sign-off       +3.1 / +1.4 ps     +3.4 / +3.5 ps        +6.6 / +6.1 ps
base pins over 320 ps slew         0                  0                     1 (320.2 ps)
ECO clock slew at SS               65.0 ps, 6 over    57.6 ps, 0 over       51.8 ps, 0 over
ECO setup, router / sign-off       -57.4 / -12.1 ps   -35.7 / +21.5 ps (40) -35.0 / +13.8 ps (90)
ECO pins over 320 ps slew          9                  0                     3 (331.7 ps)
================================== ================== ===================== =====================

The 7bbca6b column is a trial on the packer of ac1b688, which was taken back out, with the sign-off run
``--only slack,electrical,frozen`` on its layouts and the ECO margin at 40 ps. Its ECO with the margin at
90 ps read -21.2 ps in the router's timing and was not given to the sign-off. The 89f7945 column is the whole
sign-off (``runs/reports/signoff_89f7945.txt``, ``runs/reports/signoff_eco_89f7945.txt``).

The global route overflow moved from 58 to 1,797 gcells between two netlists of the same flow, which differ by
the packer alone. The detailed router closed both, so the overflow row stays open in ``signoff/pending`` and
no setting was changed for it.

The base misses one pin: hold23379/Y, a delay cell at (312, 28) um that drives a 39 um wire to
``g_bank[12].u_bank.u_ram.u_macro/wd_in[96]`` at (307, 67), 14.0 fF, read 320.2 ps by the sign-off and
323.0 ps by the router's own final report, which the route stage's repair had left. The kit's delay cells all
have the xp67 drive, so the mend is a buffer after the delay cell near the macro pin, in the fix stage after
routing. The ECO leaves three pins of base bank nets over the limit, worst ``g_bank[10].u_bank.read_data[30]/D`` at 331.7 ps in the sign-off and 332.0 ps in the router's report. Its route held base nets by their global-route estimate, which read these under 150 ps of slew and over 150 ps of slack, so they were routed again around the drain wires.

``layout_89f7945_base.png`` and ``layout_89f7945_eco.png`` are pictures of the two layouts (macros and clock
wiring).

Slew repairs after routing
--------------------------

The fix stage after routing (``flow/route_fix.tcl``) now reads slew at SS on the extracted wires and swaps the
driver of any net with a pin over 300 ps for the smallest stronger cell of its family and threshold voltage,
a buffer in place of a delay cell, where the net then reads under 300 ps, hold keeps 15 ps at FF and the worst
setup slack stays above 5 ps. The wider cell is legalized in place and its nets are routed again. On the base of
89f7945 it swapped two drivers, with 0 router markers after::

   route fix: _103942_ (OR3x1_ASAP7_75t_R) drives _050285_ at 370.6 ps, OR3x2_ASAP7_75t_R 193.3 ps, hold 66.2 ps
   route fix: hold23379 (HB1xp67_ASAP7_75t_R) drives net21033 at 323.0 ps, BUFx2_ASAP7_75t_R 113.7 ps, hold 22.2 ps

``_103942_`` drives a bank's ``ce_in`` at 282.6 ps and was not over the limit of its own pin. A try with the
figure at 225 ps swapped 74 drivers and moved 44 cells, and ``net10515``, routed again at 267 um, then read
340.3 ps in the sign-off (``--only slack,electrical``), so the figure stays at 300 ps.

The ECO's base wires were held by their global-route estimate. Taking the held set on the base's extracted wires
alone stopped the route before it began (no access point for ``load_slew26135/A``), and keeping held wires
0.3 um from the pins to route left 1,160 router markers after seven rounds. The held set is now the estimate's,
plus the free nets over 200 ps on the base's extracted wires that lie clear of the pins to route (2 of 4
nets). The ECO's finish then swaps combinational drivers over 300 ps where fill or decap cells lie beside
them, which took ``_056782_`` from 320.0 to 172.0 ps. It found no room beside ``rebuffer22000`` and
``rebuffer15204``, and it leaves registers alone, so three base nets stay over the limit in the router's own
report: ``_001351_``, which the ECO route took from 33 to 118 um (395.4 ps at ``_101881_/A2``),
``net19780`` (248.5 ps in the base, 338.3 ps on the same 96 um wire with the drain wires beside it) and
``net15204`` (277.4 to 332.0 ps).

Both layouts with these repairs went through one ``make signoff SIGNOFF_FLAGS=--record`` in the checkout of
e74a30a (``runs/reports/signoff_89f7945.txt``):

===================================== ==========================================================
Figure                                89f7945 with the flow of 0948f7d
===================================== ==========================================================
base verdict                          SIGNOFF PASS cpb, 28 passed
base setup / hold, sign-off           +14.9 / +6.1 ps
base setup / hold, router             +9.4 / +6.6 ps
base power, IR drop                   206.9 mW; 1.53% VDD, 2.00% VSS
base port skew                        28.7 ps
base scripts                          scan shift 16 chains in 1,637 cycles, four-state check over
                                      4,169 cycles, make checks (clock slew 51.5 ps at SS, 0 of
                                      28,054 pins over; 0 of 655 port registers over 42.6 ps; SLVT
                                      9.2%), views 13 of 13
ECO checks seen passing               frozen 8 of 8, equiv, lvs, slack 36 of 36, corners, rtl, macros
ECO electrical                        open (listed): 7 pins over 320 ps, worst _101881_/A2 375.0 ps
ECO setup / hold, sign-off            +3.8 / +6.1 ps (runs/signoff.csv, written by the run)
ECO power, cells added and moved      208.1 mW; 777 of 2,854 (runs/signoff.csv)
ECO setup on drain outputs, router    -52.4 ps at drain_data[66] (listed, routed-slack-eco)
===================================== ==========================================================

The ECO's part of that run was still going when the session ended, and the machine's build folder was lost
with it, so its last line and its scripts were not recorded; the figures it wrote with ``--record`` into
``runs/signoff.csv`` stand in the table. Its excerpt
``runs/reports/signoff_eco_89f7945.txt`` is still the earlier ECO's, on the base without the slew swaps.

What failed or was not run
--------------------------

The first base sign-off (checkout of 4a6c88d) ended FAIL on the one slew pin; the fix stage's swaps then
passed. The ECO keeps three base nets over the limit (``cpb_eco:electrical:slew/*``): a buffer on
``_001351_`` and room or a buffer for ``rebuffer22000`` and ``rebuffer15204`` were not tried. The ECO's
whole sign-off on the repaired base was not seen to its end (above).
