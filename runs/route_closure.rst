Layout of the fixed RTL
=======================

The underflow fix (483625f, ``backpressure_seed4.rst``) adds one register to the timing manager, so the
block needed a new layout. Synthesis of the fixed RTL gave 72,551 cells and 20,853 registers, and the
assertion hold-off of cc5fb72 left the netlist byte for byte the same. The outline, rows, macros, pins
and grid are those of the frozen layout. Every run here used 8 threads.

Scan chain ends
---------------

We first ran the flow unchanged on the new netlist (run ``route-fix-snake``). Setup failed after
extraction, and the worst path was the one that the frozen sign-off had named, from a scan input to a
spill register of the drain FIFO in the north-east corner, which the snake stitching had made the first
flop of chain 12::

   Startpoint: scan_in[12] (input port clocked by core_clk)
   Endpoint: u_drain.u_fifo.spill0_word[135]$_DFF_P_
                                    -8.48   slack (VIOLATED)

The stitching now starts each chain at the flop nearest its ``scan_in`` pin and ends it at the flop
nearest its ``scan_out`` pin, each with its clock branch (``flow/scan_stitch.tcl``, 9eac261). On the
frozen netlist this change had lost setup at the route stage on a drain path that it does not touch
(``global_route_strip.rst``), which was the placement's noise. On the fixed netlist the two runs started
from the same floorplan side by side, and the new ends won:

====================================== ===================== =====================
Figure (router's own report)           snake (route-fix-snake) chain ends (route-closure)
====================================== ===================== =====================
Placed setup, ideal clocks             +40.2 ps              +40.6 ps
Global route overflow, before/after    256 / 259             351 / 308
repair
Setup at global route after repair     +2.5 ps               +1.6 ps
Setup at SS after extraction           -8.5 ps               +18.2 ps
Hold at FF after extraction            +8.2 ps               +7.4 ps
Router markers                         0                     0
====================================== ===================== =====================

The worst path of the kept layout runs from ``scan_in[10]`` to a gather register of the drain (+18.2 ps).
The hold cells that the route stage puts on the input paths were left as they were.

The kept layout
---------------

A clean checkout of 8f417c7 rebuilt this layout from synthesis to GDS, and its ``final.def`` has the
same SHA-256 as the one built in the working tree. ``make checks`` on it gave:

========================================= ==============================================
Check                                     Layout of 8f417c7
========================================= ==============================================
Cells                                     91,666, of which 9.1% SLVT, 69.4% of the core
Clock-pin slew, worst                     52.7 ps at SS, 38.3 ps at TT (limit 60)
``core_clk`` insertion at SS              494.7 to 562.3 ps, mean 524.7 ps
Port registers on ``core_clk``            0 of 655 more than 42.6 ps from the mean, every corner
Scan shift of the routed netlist          16 chains in 1,529 cycles
========================================= ==============================================

Global routing still overflows, and more than on the frozen layout: 351 gcells before repair and 308
after. The strip report places most of it on M6 above the banks rather than in the strip itself (271
of the 351 gcells are on M6, 8 of them in the strip). The detailed router closes every one. The
overflow stays open in ``signoff/pending`` with the three attempts of ``global_route_strip.rst``.
``route_closure.png`` is the picture of this layout (macros and clock wiring), and ``eco_closure.png``
that of its ECO revision.

The whole sign-off of this layout (8f417c7) then failed one port check, ``drain_ready`` meeting logic
with no buffer, because the route stage's setup repair had taken its buffer out. From 0d5e146 the route
stage holds every port buffer and the nets from the pins to them through its repairs. Its global route
reads 351 gcells over before repair and 284 after, and the router's extraction setup +17.6 ps and hold
+6.1 ps, and a clean checkout of 0d5e146 rebuilt it with the same ``final.def``. The sign-off of both
layouts is in ``signoff_closure.rst``.
