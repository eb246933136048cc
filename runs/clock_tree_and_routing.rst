Clock trees, routing and the first whole sign-off
================================================

These runs took the placed database of the RTL at c982f2e (synthesis and ``make place`` of 12:02
and 12:04) through ``make cts route final`` and ``make signoff``. The sign-off ran on a run-time
copy of ``signoff/cpb.toml`` whose ``[files]`` point at ``build/route/final.def`` and
``final.gds``, with a copy of that synthesized netlist, and whose ``[power]`` lists the bumps of
the plan. Three layouts are compared: the first route (r1, an earlier placement), the one that
went through the sign-off (s1) and the one of the committed scripts (r3), which differs from s1 by
delay cells in hold repair, a slew margin in the repair after global routing, and a slew bound on
the feeds of the SRAM clock buffers.

Clock trees
-----------

Every clock has a root buffer at its pin. core_clk rises up the descriptor channel through a
buffer halfway to a head buffer in the strip, and the tree builder grows the rest from there,
after the gated branches, so that it balances each gate with the delay behind it. With half of
the levels on a non-default rule and no bound on wire length, 135 pins of the tree were over
60 ps at the slow corner, the worst at 93.6 ps on a gated branch whose gate stands far from its
flops. Registers aimed at 35 ps, 40 um between tree cells and the wider rule on the root levels
only brought every pin under 60 ps in the placement estimate.

The SRAM clock pins hang on buffers of their own, fed from the tree above the gates. The first
choice by distance alone left the ingress and drain FIFOs 11 to 24 ps late and two banks 122 ps
early at the fast corner. Timing ten feeds for each pin brings most of them 35 to 47 ps ahead::

   pin                                 net                         slow_adv fast_adv
   g_bank[12].u_bank.u_ram.u_macro/clk clknet_13_14_0_core_clk_tree    54.2     38.0
   u_drain.g_ram[0].u_ram.u_macro/wclk clknet_12_8_0_core_clk_tree     72.9     44.2
   u_ingress.g_ram[0].u_ram.u_macro/wclk clknet_leaf_72_core_clk_tree  26.9     14.8
   u_ingress.g_ram[1].u_ram.u_macro/wclk clknet_9_4_0_core_clk_tree   146.0     74.9

The ingress FIFO has no feed between 15 and 75 ps. Hold repair then added 9,767 cells at the
tree stage of s1 and about 2,400 more after global routing. Of the 12,210 hold cells in the s1
layout, 8,677 drive scan inputs and 2,452 data inputs: chains stitched by location before the
tree run between flops of different gated branches. Freeing the kit's delay cells for hold
repair took the tree stage to 7,339 cells in r3.

The feeds first came from up to 40 um away, and with the SDC's clock limit at 60 ps the slow
corner had 24 tree pins over it, up to 85.1 ps at the SRAM buffers' inputs and at a gate on a net
that fed several of them. Feeds are now taken only where the slews on their net stay under 50 ps.

Routing
-------

The first route ended with 889 router markers, all at the ingress FIFO's M4 pins. Those pins lie
0.144 um apart and an M5 track runs down the middle of their column, so the router dropped vias
onto them and could not close the spacing to the macro's obstruction. The route stage now closes
that track along the column, and 8 markers were left in s1, at the read clock pins, next to the
macro's VDD stripe::

   Violations left: 486 Metal Spacing on M4, 196 Lef58SpacingEndOfLine on M4, 100 Corner Spacing ...
     27 at ( 18.26 56.26 ) - ( 18.32 57.58 ): pins or wires hemmed in by obstructions or supply wires
   fail rules/Metal_Spacing/M4: 4 ... VDD and u_ingress_g_ram_0_u_ram_u_macro_rclk_clock14190 at 18.319 87.636 um

Moving the two macros 24 nm east puts their pins between M5 tracks, as at every other macro. That
change belongs to the macro placement and has not been tried.

Global routing never reached zero overflow. With the platform's adjustment of 0.25 everywhere and
the clock rule on half of the tree, r1's first global route was 902 tracks over on 861 gcell
edges, and the rule alone made 334 of them. The rule on the roots only and 0.15 on M5 to M7 took
that placement to 58 tracks. The placement puts the drain's read gather and some banks' output
registers at the north ends of the payload channels, so 128-bit read data runs east and west across
the tops of the channels on M6, the only horizontal layer over the macros. There and where channels
2 to 4 cross the strip, 253 gcells stayed over in s1 and 241 in r3 (in s1 at most 121% of what the
detailed router can fill). The detailed router closed every one of those places, so the stage
records the overflow and goes on.

Results
-------

=========================== ============ ============== ==============
Figure                      r1           s1             r3
=========================== ============ ============== ==============
Gcells over after repair    709          253            241
Router markers              889          8              4
Wiring faults               not run      0              0
Hold cells at the tree      8,419        9,767          7,339
WNS setup, SS (ps)          -94.8 (GR)   +40.2 sign-off +5.3 own RC
WNS hold, FF (ps)           +2.8 (GR)    +3.9 sign-off  +2.7 own RC
Worst tree pin, SS (ps)     93.6 (est.)  not measured   59.3
core_clk skew, SS (ps)      not measured 81.3           82.1
Port registers off mean     not measured 41.4 of 42.6   within 42.6
SLVT share                  not measured 8.2%           8.4%
=========================== ============ ============== ==============

The sign-off of s1 ended ``SIGNOFF FAIL``. Slack, clocks, parasitics and LVS failed only on
pending rows that no longer have a miss under them. Its own misses::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 1 pins over; worst rebuffer27129/Y 0.3215 ns (at most 0.32)
           fail port_buffers: 41 ports meet logic with no buffer or pad between: core_rst_n, drain_ready, ...
   OPEN  drc          3 of 5 items passed
           fail rule/M7.W.2: 130 of 'Max. horizontal width of M7 : 640nm' at (307.60, 81.90) ...
           fail rule/V6.S.1-2-3: 1338 of 'Min. spacing between V6 : 45nm' at (308.08, 82.01) ...
   FAIL  structure    fail unread_input: 8 unread inputs ...: hburst[0], hburst[1], hburst[2], hprot[0], ...
   ERROR bench, coverage, mutants, gatesim, power, ir, goals: the design's bench needs "top" and "files"
   ERROR record       runs/signoff.csv has no row for cpb

Both deck rules fall on the grid's via stacks from M6 to M9, whose M7 pad is as wide as the M9
strap. The slew miss led to the 10% margin of the repair in r3.

Checks of the final layout
--------------------------

``make checks`` on r3 printed::

   check_clock_slew: func SS FAILS        (and the five other modes and corners: no clock-path limit)
   check_clock_tree: SS passes            core_clk: 19109 registers, insertion delay 520.2 to 602.2, mean 549.6, skew 82.1
   check_clock_tree: FF passes            core_clk: 19109 registers, insertion delay 316.7 to 390.1, mean 339.7, skew 73.4
   PASS SLVT share 8.4%, limit 35%

Each check was also seen to fail on a bad input. The slew check with the 60 ps limit failed the
layout before the feed bound at SS (24 pins over). The tree check failed a copy of an earlier
final database in which six BUFx2 were put ahead of the clock pin of ``u_ingress.port_data[0]``
(89.5 ps from the mean, against 42.6). The cell check failed the same copy with every RVT cell
swapped to its SLVT twin (69.5%).

What was not checked
--------------------

Static IR drop and power did not run, because ``design.json`` names no bench, so the bump sources
are untested. The deck saw a fifth of the die, as it does at this size. r3 has not been through a
sign-off run: it was refused because ``tb/pending`` and ``signoff/pending`` both exist. The clock
slew check of ``make signoff`` fails on every mode and corner, because the SDC sets no clock-path
limit; the figures above for r3 come from the same check with ``set_max_transition -clock_path 60``
added to a copy of each mode's SDC. All timing through the SRAMs rests on their typical-only views
and is an estimate.
