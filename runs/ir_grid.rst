Power grid for static drop, and the frozen layout
=================================================

The whole sign-off of the 13-program layout (``route_p13.rst``) failed static IR drop at 4.99% on VDD and
5.51% on VSS against 3%, worst at the drain FIFO's register file in the north-east corner. These runs
found where the drop sat and rebuilt the grid, then took the layout of the frozen RTL (1812223) through
the flow again at commit 098366c.

Where the drop sat
------------------

We rebuilt the grid over the routed database of the failed run, with its signal wires removed, and ran
OpenROAD's static analysis (``analyze_power_grid``) on VDD with the instance powers and bump points of
that sign-off run, one change at a time. Each run took 90 s on one thread. Drops are the worst point of
VDD. VSS could not be compared this way, since rebuilding the grid on that database lost the M1 to M2
vias of the rail at the die's south edge, which left the rail's cells unconnected.

=================================================================== ======= ===========================
Grid                                                                 VDD    Worst point
=================================================================== ======= ===========================
As signed off (M7 every 21.6 um, M8 and M9 1.6 um every 21.6 um)    4.99%   drain register file
Bumps as 16 um pads along the strap, grid unchanged                 4.56%
M5 straps over every macro every 1.08 um                            3.95%   partial-word register files
and M8 and M9 at 2.0 um every 10.8 um                               3.98%   drain register file
and M7 every 10.8 um                                                3.05%   row above the descriptor column
M7 every 10.8 um with M8 and M9 as signed off                       3.24%
M8 and M9 at 10.8 um, M7 every 5.4 um                               2.90%   row above the descriptor column
the same, M6 0.416 um wide (M7 every 10.8 um)                       2.97%
the same, core M5 every 2.7 um (M7 every 10.8 um)                   3.02%
M7 every 5.4 um, core straps up to the macros' edges                2.78%   channel of column 3
as built: macro straps held 1 um inside both long edges             2.80%   channel of column 3
=================================================================== ======= ===========================

Two causes stood out. The climb from the M6 straps to the mesh went through M7 straps every 21.6 um, and
making them four times as dense took off more than one point. A macro draws its current through its M4
supply pins alone, and one core M5 strap crossed an 8.36 um register file, so the macros got their own
M5 straps. The wider mesh on M8 and M9 changed little by itself. The worst cell of the later rows sat on
a row just north of the descriptor column. Rows end 1 um short of a macro, and the core's M5 straps
stopped 1.5 um from it, so that row met no strap over 18 um of rail. The macro grids now keep their halo
only east and west.

The macro straps were first drawn from the macro's edge at a fixed pitch, which put one over the pin
column of the descriptor banks. They now start 1 um inside and stop at a fixed count (14 on a bank,
6 on a register file), 0.94 to 1.7 um inside the other edge.

M6 is left at 0.288 um because it is the busiest layer in global routing (43%), and the core M5 pitch
is left at 5.4 um since 2.7 um gained only 0.03 points.

Bumps
-----

The bumps keep their 43.2 um pitch for each net and move with the straps: VDD on every fourth VDD strap
at x = 7.4 + 43.2i um, VSS at x = 23.6 + 43.2i um. Each bump feeds its strap along its 16 um pad,
as points 2 um apart (``signoff/bumps.py``). The sign-off's IR check (``signoff run --only ir``) on the
layout with hold repaired to 0 ps, whose grid is the one built, read 1.53% (10.7 mV) on VDD and
2.00% (14.0 mV) on VSS, both worst at the drain FIFO's register file, against 3%::

   drop/VDD  1.534 % (at most 3), 10.7 mV at u_drain.g_ram[0].u_ram.u_macro (341.36, 166.152)
   drop/VSS  1.9994 % (at most 3), 14 mV at u_drain.g_ram[0].u_ram.u_macro (341.36, 166.152)

The sign-off's drop is lower than the table's, since its points now spread along each pad.

Layout of the frozen RTL
------------------------

``make final`` on 8 threads rebuilt the layout from the floorplan, with the grid above, pin-edge bands
of half density beside every bank's pin column for global placement, hold repaired to 2 ps at the route
stage, and the outline fixed at 667 rows. Two runs from the same inputs gave the same figures.

================================== =================== =================== ===================
Figure                             route_p13 (1812223) hold to 0 ps        as built (098366c)
================================== =================== =================== ===================
Placed setup at SS, ideal clocks   +55.0 ps            +35.4 ps            +35.4 ps
Global route overflow, gcells      117                 99                  99
Overflow after repair, gcells      216                 242                 311
Setup at SS, router's extraction   +28.8 ps            +30.0 ps            +10.5 ps
Hold at FF, router's extraction    +8.3 ps             +0.9 ps             +8.5 ps
Hold cells inserted at route       not kept            1,256               2,180
Router markers, wiring faults      0, 0                0, 0                0, 0
================================== =================== =================== ===================

Repairing hold to 0 left the data inputs of a descriptor bank 0.9 ps from their hold limit, and the
previous sign-off read hold 0.3 ps worse than the router. Repairing to 2 ps costs 20 ps of setup, on
the scan inputs and ``drain_ready`` into the drain FIFO's spill registers, whose input paths took hold
cells. The overflow before repair lies in the strip, at the mouths of the channels of columns 1 to 3;
the pin-edge bands moved it off the pin columns but do not bring it to zero, and the detailed router
still closes every gcell.

The project's layout checks and the whole sign-off of this layout are in ``signoff_frozen.rst``. There
the IR check read 1.53% on VDD and 2.00% on VSS, as above.
