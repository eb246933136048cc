Scan flops free to be sized
===========================

The placement's list of barred cells still held the synthesis list, which bars every ``SDF`` cell
so that synthesis maps to plain flops. After the scan swap that kept each of the 19,794 flops at the
size synthesis had chosen, and the worst paths of ``port_regions.rst`` (-1.5 ps) started at flops
driving 19 to 33 levels of logic with no stronger flop to choose. The placement now bars only what
the plan excludes: plain flops, latches, falling-edge scan flops, scan flops and clock gates other
than LVT, and the fractional sizes.

Repair sized 566 flops up (417 to ``SDFHx2``, 22 to ``SDFHx3``, 127 to ``SDFHx4``), all LVT. The
clock gates stayed at ``ICGx1``.

========================== ============ ============
Figure                     SDF barred   LVT SDFH free
========================== ============ ============
Placed cells (no taps)     81,527       80,943
WNS setup, SS (ps)         -1.5         +36.9
TNS setup, SS (ps)         -2.7         0
WNS hold, FF (ps)          -11.1        -10.9
========================== ============ ============

The worst path is now inside the timing manager::

   Startpoint: u_timing.step[2]$_SDFFE_PP0P_
   Endpoint: u_timing.step[1]$_SDFFE_PP0P_
                                    36.85   slack (MET)

Of the placed cells, taps aside, 34% are LVT, 56% RVT and 9% SLVT. The drain registers stay 29 um
from their pins on average. The floorplan check passed (56 and 59 checks), and the early
sign-off run passed its five checks (SIGNOFF PARTIAL). ``place.png`` shows this layout. Hold is
before the clock tree and is left to it.
