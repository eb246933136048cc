Synthesis and placement at 12 programs
======================================

This run took the RTL of commit 6e907c1 (``PROGRAMS = 12``) through ``make synth floorplan place``,
then ``make check-floorplan`` and ``signoff run signoff/cpb.toml --early`` on the placed DEF. It is the
first run of the whole flow on the frozen parameter.

Synthesis gave 70,478 cells, 19,794 of them registers, and 40,217.9 um2 with the macros. Its estimate
missed core_clk by 98 ps on an AHB read path that placement later met with room to spare::

   Note: [FLOW-040] 70478 cells, 19794 of them registers, area 40217.9; the clock of 851 ps is
   missed by 98 ps, at core_clk, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from haddr[10] to u_ahb.u_hrdata_gate.u_icg/ENA

The floorplan derived the outline from the scan-mapped netlist::

   floorplan: cells 12445.1 um2 + macros 29821.8 um2 = 42266.9 um2
   floorplan: core area 42266.9 / 0.66 = 64040.7 um2, height sqrt(64040.7 x 0.50) = 178.94 um
   floorplan: core 358.020 x 179.010 um (663 rows), utilization 66.0%
   floorplan: west zone 0 to 110.68, descriptor column to 152.12, payload block to 333.88, east zone to 358.02 um
   floorplan: south tier 0 to 84.00, strip to 94.96, north tier to 179.01 um

Placement stitched 14 chains of 1,357 or 1,358 flops on core_clk, 452 flops on hclk and 333 on
stc_clk, and repaired at both corners. Timing below is at the slow corner with the 5% derates, the
10% macro derates and 25 ps of setup uncertainty, on ideal clocks and placement wires.

========================== ============ ============
Figure                     6047d0d      6e907c1
========================== ============ ============
Synthesized cells          70,873       70,478
Placed cells (no taps)     80,144       80,119
Area, cells, taps, macros  43,282.8     43,312.9
WNS setup, SS (ps)         -23.7        +25.9
TNS setup, SS (ps)         -29.4        0
WNS hold, FF (ps)          -11.6        -11.3
========================== ============ ============

The first column is the same flow on the RTL of an hour earlier. Its worst path,
``u_timing.seq_end`` to ``u_timing.seq_drained`` (17 cells, 707 ps of logic), moved with the RTL. The
worst path now runs inside the drain's row recovery::

   Startpoint: u_drain.g_row_divide.u_recover.remainder[0]$_DFF_P_
   Endpoint: u_drain.g_row_divide.u_recover.remainder[2]$_DFF_P_
   771.65   data arrival time
   797.52   data required time
    25.87   slack (MET)

Every hold miss is at the payload banks' write-data pins, which need 50 ps of hold against a flop
that the ideal clock reaches at the same time. The clock tree is to clock the macros about 40 ps
early, so hold is not repaired here. Of the placed cells, taps aside, 35% are LVT, 55% RVT and 10%
SLVT, within the 35% SLVT bound. The limits report (slew, capacitance, fanout) lists no violator.

The early sign-off run passed every check it makes::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   SIGNOFF PARTIAL cpb (not signed off)

``signoff run signoff/cpb.toml --only crossings`` on the same DEF passed 6 of 6 items once the reset,
toggle and held-word entries were listed. Not run here: the clock tree, routing, the full sign-off
and hold repair. The timing figures rest on the SRAMs' typical-only views and are estimates.
