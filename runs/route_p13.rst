Routed layout of 13 programs and its sign-off
=============================================

These runs rebuilt the layout from synthesis at 13 programs with ``make place cts route final`` on
8 pinned threads, after the fixes that the first whole sign-off asked for (``clock_tree_and_routing.rst``).
The netlist is one synthesis of the RTL as it stands at commit 1812223 (72,153 cells, 20,833 registers,
40,572 um2), which estimated a 77 ps miss on ideal clocks and a 7 ps margin with the trees.

Fixes to the layout
-------------------

The ingress FIFO moved 24 nm east (``ingress_x`` 10.024), which puts its pin column midway between two M5
tracks as at the banks. At 13 programs the descriptor column moved and the partial-word stack landed with
an M5 track down its pin column (at x = 102.828 um), so that stack is now snapped to the M5 half pitch by
the track grid (x = 102.792 um). Both pairs of FIFOs and the stack then routed with no marker, and the
route stage no longer closes any M5 track.

The grid used to reach the M8 and M9 mesh from M6 by via stacks, whose M7 pad was as wide as the M9 strap
(1.6 um, against the deck's 0.64 um for M7) and whose V6 cuts stood 34 nm apart. M6 now meets M7 straps
of 0.544 um under every M9 strap with cuts at a 0.078 um pitch, M7 meets M8, and M8 meets M9 at a
0.114 um pitch. The floorplan check allows M7 straps up to 0.64 um wide and still bars signal wires above
M7 (60 of 60 items pass).

``buffer_ports`` after the scan stitching put a buffer at every port but the clocks: 210 inputs and 359
outputs.

Scan chains now keep each clock-gate branch together: within a chain's slice, the flops of one branch
follow each other in the order of the snake, starting where the branch first comes up. The hold cells
added at the tree stage fell from 7,339 (r3) to 1,172, and the final layout holds 4,070 hold cells in
all (3,130 of them ``HB1xp67``), against 12,210 in the s1 layout. ``make scan-shift`` passes on the
routed database (16 chains, longest 1,433 flops, 1,529 cycles).

Global-route overflow
---------------------

We tried the read path first, as the first record suggested, and judged each try at global routing of the
placed or clock-tree database (``global_route`` with the stage's layer adjustments, 4 threads each). The
first three rows ran on an earlier synthesis of 13 programs and the rest on the netlist above. The same
settings gave 27 gcells on 4 threads and 117 in the 8-thread flow, so differences of a few tens are noise.
"Placement" is the global route of the placed database and "tree" that of the clock-tree stage:

=========================================================== =================
Placement guidance                                          Gcells over
=========================================================== =================
Bank read registers near the strip, gather in the east zone 1,001 (full flow)
Gather register alone in the east zone at the strip         415 (placement)
No regions on the read path                                 32 (placement)
Gather register alone in the strip over column 3            1,112 (tree)
Drain corner at 35% density                                 101 (tree)
Drain corner at 25%                                         51 (tree)
Drain corner at 35%, channel tops at 50%                    45 (tree)
Drain corner at 25%, channel tops at 50%                    27 (tree)
The same, with the channel crossings of the strip at 50%    67 (tree)
=========================================================== =================

Every region on the read path made it worse: the 128-bit words then crossed the south tier to reach the
regions. With the read path left free, the overflow gathers in the north-east, where the drain's words
and the drain link cross bank 15 on M6 to reach the FIFO and the drain corner, and at the north ends of
channels 2 and 3. The flow now holds the drain corner to 25% density and the top 24 um of each payload
channel to 50% during global placement, and drops both limits before legalization.

On the same netlist the full flow gave::

   before (corner at 50%):  route: 394 gcells over capacity after global routing
                            route: 469 gcells over capacity after repair
   after:                   route: 117 gcells over capacity after global routing
                            route: 216 gcells over capacity after repair

The last 117 lie at the top of channel 3 (x 300 to 320 um, y 132 to 180 um) and where channels 2 and 3
cross the strip, all horizontal and mostly on M6. The repair after global routing adds about 2,800 hold
cells, which brings the count to 216. The detailed router closed all of them (0 markers, 0 wiring faults).
The overflow is not zero.

Results
-------

=========================== ================= ================= =================
Figure                      corner at 50%     final (flow)      sign-off
=========================== ================= ================= =================
Gcells over, GR / repaired  394 / 469         117 / 216
Router markers              0                 0                 0
Wiring faults               0                 0                 no open or short
WNS setup, SS (ps)          +35.4 own RC      +28.8 own RC      +44.9
WNS hold, FF (ps)           +4.1 own RC       +8.3 own RC       +8.0
Hold cells at the tree      732               1,172
Design area (um2)           44,861            44,781
=========================== ================= ================= =================

``make checks`` on the final layout printed::

   check_clock_slew: func SS passes  (and TT, FF, and shift at all three)
     PASS core_clk: 3895 pins, worst 55.2 ps at u_desc_g_ram_1_u_ram_u_macro_clk_clock14087/A, limit 60.0 ps, 0 over
   check_clock_tree: SS passes       core_clk: 20052 registers, insertion delay 523.5 to 586.8, mean 548.3, skew 63.3
   check_clock_tree: FF passes       core_clk: 20052 registers, insertion delay 310.6 to 361.8, mean 339.0, skew 51.2
   PASS SLVT share 6.8%, limit 35%

A partial sign-off (``--only slack,electrical,clocks,structure,grid,macros,placement,antenna``) on this
layout passed electrical (13 of 13, so every port has its buffer and no pin is over its slew limit),
structure, grid, macros and placement. It was stopped in the clocks check at 14:48 to leave the machine to
the whole run. ``make equiv-route FLOW_DIR=build/route`` proved the routed netlist equal to the RTL (4,939 of 4,939
compare points, 35 s). ``make check-floorplan`` passed 57 and 60 items.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from 14:50 to 16:30 on this layout with 8 pinned threads and
ended::

   SIGNOFF FAIL cpb (not signed off): 20 passed; failed: mutants, routing, ir, drc, lvs, parasitics, slack, clocks
   FAIL  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   FAIL  ir           fail drop/VDD: 4.9897 % (at most 3), 34.9 mV at u_drain.g_ram[0].u_ram.u_macro (341.36, 166.152)
                      fail drop/VSS: 5.5099 % (at most 3), 38.6 mV at u_drain.g_ram[0].u_ram.u_macro (341.36, 166.152)
   FAIL  drc          fail pending/*: nothing fails under the pending row cpb:drc: remove the row
           note: the deck ran on 141 of the die's 703 windows; --seed draws others

Routing, DRC, LVS, parasitics, slack and clocks fail only on pending rows that have nothing left under them.
The deck found no M7.W.2 or V6.S.1-2-3 marker in its 141 windows, and the router's check none at all. The
sign-off's worst setup slack is +44.9 ps (func, SS) and its worst hold slack +8.0 ps (FF), on estimates for
paths through the SRAMs. Bench, coverage, gatesim, electrical (every port buffered, no slew miss), power,
crossings, equiv and rtl passed, and the project's own checks after the command passed as well.
``runs/signoff.csv`` holds the run's 17 figures.

The static drop, fed at the bumps, misses the 3% limit on both nets. The worst nodes are the register-file
macros (the drain FIFO at 34.9 and 34.5 mV, the partial-word stack at 30.6 to 32.0 mV). Each draws its
1 mW at one point, and we think through the one or two M5 straps that cross its 8.36 um wide M4 supply
pins, which has not been checked. The standard cells alone reach 21.5 mV on VDD (3.07%) and 23.7 mV on
VSS (3.39%), against the plan's estimate of 10.8 and 20.2 mV, so the grid itself also needs more metal or
bumps. The mutant score belongs to the testbench.

What was not checked
--------------------

The deck saw 141 of 703 windows, so the new M7 straps and cut pitches are judged on a fifth of the die.
The scan shift ran on a copy of the routed database without its 120,919 fill and decap cells, because
the netlist written from the routed database names the LVT and SLVT fill cells, for which the shift
simulation has no model.
