Whole sign-off of the frozen layout
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of the frozen RTL (1812223) that commit 098366c
builds, with the grid of ``ir_grid.rst``, on 8 jobs. The sign-off command took 7,351 s and wrote
``runs/signoff.csv``. The project's layout checks ran after it, and the scan shift of the final netlist
and the four-state simulation ran just after, by hand (``make scan-shift-final xcheck``), since the
target's own call of them landed while the run was under way.

Verdict
-------

The run ended ``SIGNOFF FAIL``, on two rows of ``signoff/pending`` alone. The static drop rows were still
listed when the run read the file, and the IR check passed both rails under them, so it failed them as
rows with nothing under them. They were removed at 0a0454d. The mutant score stays open (20 of 30 with
the testbench of that run). Every other check passed::

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           2 of 4 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  clocks       22 of 22 items passed
   SIGNOFF FAIL cpb (not signed off): 26 passed; failed: ir; open: mutants

Figures
-------

====================================== ============================ ==============================
Figure                                 route_p13 (layout of 1812223) frozen layout (098366c)
====================================== ============================ ==============================
Setup at SS, func                      +44.9 ps                     +15.2 ps
Hold at FF, func                       +8.0 ps                      +8.4 ps
Port register skew, core_clk at SS     20.2 ps (limit 42.6)         39.0 ps (limit 42.6)
Clock-pin slew at TT                   29.9 ps                      45.1 ps (limit 60)
Static drop, VDD and VSS               4.99% and 5.51%              1.53% and 2.00% (limit 3%)
Power on the workload run              206.0 mW                     206.6 mW
Cell area                              14,643.1 um2                 14,771.1 um2
Wire length                            1,192,910 um                 1,204,200 um
Deck DRC, LVS, router rules, opens     pass                         pass
====================================== ============================ ==============================

The worst setup path runs from ``scan_in[13]`` to a spill register of the drain FIFO in the functional
mode, where the scan inputs have half the period, and the hold cells that the route stage put on such
input paths cost the setup margin (``ir_grid.rst``). Coverage reached 98.9% of lines and 97.4% of
branches, and the netlists passed every run from three random starts and from all ones.

The project's own scripts
-------------------------

All pass on this layout:

- ``check_clock_slew`` in both modes at SS, TT and FF: worst 53.4 ps on ``core_clk`` at SS (an SRAM
  clock buffer's input), 33.9 ps on ``hclk`` and 32.2 ps on ``stc_clk``, against 60 ps.
- ``check_clock_tree`` at each corner: every port register within 5% of the period of its clock's mean
  arrival. At SS, ``core_clk`` reaches 20,052 registers at 495 to 561 ps (mean 521 ps), ``hclk`` 467
  at 133 to 148 ps and ``stc_clk`` 333 at 161 to 168 ps. At FF, ``core_clk`` takes 298 to 358 ps.
- ``check_cells``: 90,241 cells, of which 8.5% SLVT, and 69.2% of the core.
- ``make scan-shift-final``: all 16 chains shift on the routed netlist, in 1,529 cycles.
- ``make xcheck``: the control outputs are known over 4,169 core cycles after the resets.

Checks run again
----------------

With the drop rows removed and the testbench of b5c4073 merged, ``signoff run signoff/cpb.toml --only
ir,mutants --record`` ran on the same layout (4,046 s on 4 jobs, beside the landing check of a clean clone)::

   OPEN  mutants      1 of 2 items passed, 3647 s
   PASS  ir           2 of 2 items passed, 4046 s
   ERROR record       0 of 1 items passed, 0 s
           error run: the checks that ran gave no figure

The IR check now passes both rails with nothing pending (1.534% and 1.9996%), and the mutant check caught
24 of 30 and 19 of 20 in control. The record check had nothing to renew, since neither check gives one
of the main figures, so ``runs/signoff.csv`` keeps the whole run's figures. A whole run with no stale
row has not been made since.

Not run in this record: the ECO revision, which has not started.
