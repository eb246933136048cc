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

What failed or was not run
--------------------------

The base's sign-off ended FAIL on the one slew pin, and its pending row was written after the run started.
The first ``make eco`` of this base and the one inside ``make signoff`` ran at the same time in one build
folder, so the second was stopped, and the ECO's whole sign-off ran as ``make signoff SIGNOFF_REVISIONS=eco``
on the finished layout. No mend of the slew misses was tried on a layout.
