Global-route overflow in the strip
==================================

The strip is the 12.07 um band between the two macro tiers (y = 84.00 to 96.07 um). Across the payload
block it carries write buses A and B east from the packer, the bank read data east to the gather
register, the rewind word back west to the packer, the clock spine, and the local wires of whatever
logic sits in it. The frozen layout (commit 098366c) overflowed there by 99 gcells before repair and
311 after, although the detailed router closed every gcell. These runs looked for the cause and tried
three fixes, each judged at global routing (``make global-route``) before any detailed routing. Every
run used 8 threads.

Reading the congestion
----------------------

``flow/strip_congestion.tcl`` runs after each global route of the route stage and writes
``reports/strip_congestion.txt`` (and ``_repaired`` after repair). It sums the router's usage and
capacity by layer over the strip for each bank, each channel mouth and both zones, counts the gcells
over capacity by layer, and counts the nets that cross the middle of each segment east-west, in the
strip and within 24 um of it, by the register or macro that drives them through logic.

On the frozen layout the horizontal layers of the strip are full over the whole payload block, while
the vertical layers are half used. Over bank 5, the east bank of column 1, before repair::

   segment      x_from     x_to layer     usage  capacity   used   over  worst
   bank_5       228.18   244.90 M2         9206      9750    94%      7      1
   bank_5       228.18   244.90 M3         6253     10450    60%      0      0
   bank_5       228.18   244.90 M4         7505      7830    96%     17      2
   bank_5       228.18   244.90 M5         3704      7832    47%      0      0
   bank_5       228.18   244.90 M6         5675      5880    97%      4      1
   bank_5       228.18   244.90 M7         3426      5874    58%      0      0

The overflow sits in columns of gcells just east of the channel mouths of columns 1 and 2 (x = 228 to
233 um and 273 to 276 um) and at the east edge of column 3's channel (x = 318 um), on M2 and M4, with M6 full above
the banks for about 16 um on each side of the strip. Before repair the die had 23 gcells over on M2,
35 on M4 and 55 on M6 (6 of them in the strip). After repair the counts were 69, 133 and 150.

The nets that cross the middle of bank 5 east-west, after repair:

========= ======= ======= ======= ======= ============ ======= ========= ======= =======
Where     Bus A   Bus B   Gather  Rewind  Bank logic   Clock   Macro out Other   Total
========= ======= ======= ======= ======= ============ ======= ========= ======= =======
Strip     69      68      87      70      93           22      0         66      475
Near      53      55      70      17      212          19      12        26      464
========= ======= ======= ======= ======= ============ ======= ========= ======= =======

"Bank logic" counts nets behind the bank controllers' own registers other than their read data (staged
writes, forwarding). These nets should never leave their channel, yet they are the largest group that
crosses the banks. The placed database shows why: about a third of each column's 1,640 controller cells
lay outside its channel, in the strip and in the neighbouring channels (bank 3 had its median cell at
x = 218.9 um, 36 um east of its channel), while the channels themselves were under half full. The
write buses, gather and rewind word together come to about 300 nets, which the strip could carry alone.

Attempts
--------

Attempt 1 held each column's bank controllers to its channel with a placement region per column
(``flow/regions.tcl``). As created, the region is a fence: the placer then kept every other cell out of
the channels, clock buffers and the gather logic included, placed setup fell to -229.7 ps and global
routing overflowed over the whole payload block (729,000 tracks on 284,123 gcell edges after its last
round). As a guide for the global placer only, removed before legalization, the controllers stayed in
their channels, but the drain FIFO's read logic was drawn about 200 um west to the descriptor column,
the half-perimeter wire length rose from 1.25 to 1.90 million um, setup after the trees was -22.5 ps, and global
routing still had 527,633 tracks over after its first rounds and was stopped. Neither form was
kept.

Attempt 2 held the long nets of write buses A and B and of the rewind word (1,144 nets and buffer
branches that run more than 40 um east-west) to M6 and M7, to take them off M2 and M4 in the strip. It
ran together with new scan chain ends (below), so it was compared with the same placement routed without
the layer range. The buses stayed in the strip, now on M6, and M2 and M4 stayed as full as before: 126 gcells over before repair against 117, and 151 after against 140. Setup after
repair was -58.5 ps against -47.0 ps. Not kept.

Attempt 3 held the strip over the bank pairs to 40% density during global placement, leaving the
channel mouths free, so that the channel logic stays in its channels. The strip itself then had room
(M2, M4 and M6 at 91% over bank 5, with no gcell over), but the cells it pushed out piled into channel 3
and the east bank of column 3, where M6 overflowed in 489 gcells outside the strip. Placed setup fell to
+10.1 ps and setup at global routing to -232.6 ps, so the run was stopped before repair. Not kept.

================================= ========== =========== ========== =========== ==================
Run                               Placed     Over before Over after Setup after Over before repair
                                  setup (ps) repair      repair     repair (ps) on M2, M4, M6
================================= ========== =========== ========== =========== ==================
Frozen layout (route-frozen)      +35.4      99          311        +6.6        23, 35, 55
Attempt 1, fence regions          -229.7     20,000      not run    not run     not run
Attempt 1, guide regions          +30.3      stopped     not run    not run     not run
Scan chain ends alone             +36.0      117         140        -47.0       27, 46, 49
Attempt 2, with buses on M6-M7    +36.0      126         151        -58.5       28, 52, 64
Attempt 3, strip at 40%           +10.1      577         not run    not run     39, 58, 508
Frozen layout again (strip-final) +35.4      99          311        +6.6        23, 35, 55
================================= ========== =========== ========== =========== ==================

Setup after repair is the route stage's own figure at the slow corner on global-route wires. An
earlier record (``route_p13.rst``) found that the same settings could differ by tens of gcells between
thread counts, so small differences in this table are within the noise of the router.

Input paths
-----------

The worst path of the frozen sign-off ran from ``scan_in[13]`` to a spill register of the drain FIFO,
which was the first flop of chain 13 although it sits in the north-east corner, far from the pin on the
south edge.
Its input path also carried three hold cells (275 ps at the slow corner). The stitching was changed to
start each chain at the flop nearest its ``scan_in`` pin and to end it at the flop nearest its
``scan_out`` pin, each with its clock-gate branch. Placed setup rose from +35.4 to +36.0 ps and the tree
stage needed 1,525 hold cells against 1,342, but the new placement lost 47 ps of setup at the route
stage on a drain path that the change does not touch (``u_drain.u_acked.taken_last_byte`` to the
program offsets), where the frozen placement had +6.6 ps. The change was not kept.

The hold cells on these inputs come from their budgets. Every input has a minimum delay of 0 from the
mean clock arrival, so an input that reaches a register whose clock comes later than the mean needs
padding. On ``drain_ready`` the route stage put the padding on the shared trunk, ahead of the inverter
that fans out to 32 spill registers, so every endpoint pays for it. In the frozen sign-off report the
path to ``u_drain.u_fifo.spill0_word[159]`` carries ``hold20611`` (HB1), ``hold17843`` (HB3) and
``hold17844`` (BUFx2), 154 ps at SS in all, and still meets setup by 22.7 ps::

   0.3400    0.8601 v input external delay
   0.0279    0.9084 v input2/Y (BUFx3_ASAP7_75t_SL)
   0.0383    0.9467 v hold20611/Y (HB1xp67_ASAP7_75t_R)
   0.0249    0.9717 v remap13441/Y (AND2x4_ASAP7_75t_SL)
   0.0776    1.0492 v hold17843/Y (HB3xp67_ASAP7_75t_R)
   0.0380    1.0872 v hold17844/Y (BUFx2_ASAP7_75t_R)
   0.0312    1.1184 ^ _078858_/Y (INVx3_ASAP7_75t_SL)

Padding at the late endpoints instead of on the trunk would give most of that back, but the repair
has no option for it, and these runs did not try a hand-placed alternative. The hold cells on
``drain_ready`` and the scan inputs therefore stay as they were.

Outcome
-------

None of the three attempts brought the overflow down, so the flow keeps the frozen layout's placement
and layers. ``make final`` on this branch (run route-strip-final) rebuilt it exactly, to the same final
DEF as the signed-off layout of ``signoff_frozen.rst``, and its own checks gave:

=========================================== ==========================================
Figure                                      route-strip-final
=========================================== ==========================================
Global route overflow, before and after     99 and 311 gcells
repair
Router markers, wiring faults               0, 0
Setup at SS, router's extraction            +10.5 ps
Hold at FF, router's extraction             +8.5 ps
SLVT share (``check_cells``)                8.5% of 90,241 cells
Clock-pin slew (``check_clock_slew``)       53.4 ps at SS, 40.1 ps at TT (limit 60)
Port registers on ``core_clk`` at SS        0 of 653 over 42.6 ps from the mean
Scan shift of the routed netlist            16 chains in 1,529 cycles, pass
=========================================== ==========================================

The sign-off's timing was not run again, since the layout is the one it already read (+15.2 ps setup,
+8.4 ps hold, 39.0 ps port register skew).

The cause stands as found. After repair, 475 nets cross the middle of bank 5 east-west in the strip
and 464 more cross within 24 um of it. The write buses, gather and rewind word are about 300 of those
in the strip, and the bank controllers' own logic, spilled out of its channels, is the largest single
share. Each placement constraint that kept that logic home moved the crowding elsewhere or cost timing
(attempts 1 and 3). Moving the buses to other layers did not help, since the strip's M6 is as full as
its M2 and M4.

Open
----

The grid's M6 straps in the strip were not changed. Two pairs of 0.288 um straps cross the strip and
take about 22 of its 188 M6 tracks (an estimate from their width and spacing), so thinner straps there
could free some of them. Any such change needs the static IR check, which these runs did not make. A structural fix of the
controllers' spill (for example, registering the gather per column) would change the RTL, which is
frozen. The overflow stays listed in ``signoff/pending``.
