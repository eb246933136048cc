Port registers kept beside their pins
=====================================

After the bank gap, the drain link's port registers lay on average 99 um from their pins on the east
edge and up to 313 um, some of them in the west zone with the logic that feeds them. The plan puts
them in the north-east corner, where both the east pins and the north-edge pins of the later pin
move are short. The same held, less badly, for the decode-event registers (31 um on average, up to
179 um).

The floorplan now puts three groups of registers into placement regions (``flow/regions.tcl``),
found by tracing each port through buffers to its flop: the ingress registers in a 10 um band at
the west edge, the event registers in a 20 um band along the north edge of the west zone, and the
drain registers in the east zone's northern half. The first try failed in detailed placement::

   [ERROR DPL-0036] Detailed placement failed.

The legalizer took the drain corner's 50% density blockage for a hard one, so the region had no room.
This also explains why the corner had been left nearly empty before. The blockage now guides global
placement only and goes before the first legalization. The east zone also keeps a fixed 24 um now,
instead of a share of the width.

========================== ============ ============
Figure                     Bank gap     Regions
========================== ============ ============
Drain registers to pins    99.4 / 312.6 28.3 / 81.3
Event registers to pins    30.9 / 178.7 35.4 / 107.4
Ingress registers to pins  19.8 / 42.8  15.2 / 37.0
Placed cells (no taps)     79,817       81,527
WNS setup, SS (ps)         -5.3         -1.5
TNS setup, SS (ps)         -10.3        -2.7
WNS hold, FF (ps)          -13.6        -11.1
========================== ============ ============

Distances are the mean and the largest, in um, measured along x and y from each pin to its flop.
The worst setup paths are now several deep cones within a few ps of each other (19 to 33 gates, in
the descriptor allocator, the timing manager's sequencer and the packer), so the slack is at the
noise of the placement. The floorplan check passed (56 and 59 checks), and so did the early
sign-off run (lock, placement, constrained, exceptions and sdc; SIGNOFF PARTIAL).
