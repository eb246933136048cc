Layouts of 95b88a7
==================

Both revisions were laid out once from the RTL of 95b88a7, the packer with four read-back slots, and put
through one ``make signoff SIGNOFF_FLAGS=--record``, started in the checkout of 4741d54. The ECO's finish,
its frozen table and the pending list were completed while the base's part ran, so the ECO's part read the
files of 702cdd5 (``runs/reports/signoff_95b88a7.txt``, ``runs/reports/signoff_eco_95b88a7.txt``). The base comes from
``make final`` and the drain pin move from ``make eco`` on that routed base, with the ECO's frozen table
written against it (``make eco-frozen``).

Base
----

Synthesis gave 77,906 cells, 22,622 of them registers, against 76,267 cells on 89f7945, so the floorplan
starts at 67.5% in the fixed outline (listed, ``check-floorplan-utilization``). Global routing
overflowed 412 gcells and 498 after repair, against 1,797 and 1,591 on 89f7945, all in the strip between the
tiers (listed, ``global-route-overflow``), and detailed routing ended with 0 markers.

The first ``make checks`` failed the clock-slew walk. Two nets of the bank staging gates' trees,
``clknet_2_1_0__025695_`` and ``clknet_2_0_0__025688_``, had been routed 130 and 112 um for a span of about
25 um: the wire to ``clkbuf_3_5__f__025695_`` ran down M7 over g_bank[5]'s SRAM to y = 36 um and back,
around the crowded strip, and read 76.3 ps at SS against the 60 ps limit::

   FAIL core_clk: 28244 pins (21856 register and macro clock pins), worst 76.3 ps at clkbuf_3_5__f__025695_/A, limit 60.0 ps, 2 over

Routed again alone on the finished layout, the two nets took 51 and 55 um and read 22.6 ps. The fix stage
(``flow/route_fix.tcl``) now routes again every clock net with a pin over 55 ps at SS on the extracted wires.
On this base that took three nets, and ``make checks`` then passed with 54.2 ps at SS. The same stage
swapped 13 drivers of nets over 300 ps of slew.

ECO
---

The ECO route ended with 84 router markers once the held copies of the base wires went, 30 of them M6
shorts at the pins on the west edge of g_bank[7]'s SRAM, where the drain nets pass. The ECO's finish
(``flow/eco_finish.tcl``) now routes the signal nets of those markers again, which cleared all 84 in one
round.

The drain wires along the strip slowed a base path from ``g_bank[15].u_bank.read_data_valid`` to
``u_drain.gather_data[50]`` from +30.1 to -15.0 ps at SS in the router's timing, with the same cells and wire
lengths, each net a few ps later from coupling. The finish now swaps drivers on the worst path to each
register endpoint under 5 ps for stronger cells where fill lies beside them::

   eco: rebuffer1330 (BUFx3_ASAP7_75t_SL) on the path to u_drain.gather_data[50]$_DFF_P_/D, BUFx5_ASAP7_75t_SL, -15.0 to -13.5 ps
   eco: _101726_ (OA332x1_ASAP7_75t_L) on the path to u_drain.gather_data[50]$_DFF_P_/D, OA332x2_ASAP7_75t_L, -13.5 to -8.6 ps
   eco: rebuffer5029 (BUFx2_ASAP7_75t_L) on the path to u_drain.gather_data[50]$_DFF_P_/D, BUFx3_ASAP7_75t_L, -8.6 to 13.1 ps

Seven base nets read over 300 ps of slew after the ECO route. Six drivers were swapped, two of them found no
fill beside them, and for one (``_112244_``, OAI22x1) no stronger cell met the limit, so those three nets got a BUFx4f after
their driver in the nearest fill (``eco_slew_buffer27097`` to ``27099``). The router's final report then
lists no pin over a limit, and its timing is negative only on drain outputs (-26.3 ps in ``make
routed-slack-eco``, listed as ``routed-slack-eco``, where the sign-off is the judge).

Results
-------

================================== ========================== ==========================
Figure                             base                       ECO
================================== ========================== ==========================
verdict                            SIGNOFF FAIL cpb, 27       SIGNOFF FAIL cpb_eco, 28
                                   passed, mutants failing    passed, mutants failing
setup / hold at SS / FF, sign-off  +14.3 / +7.5 ps            +8.0 / +5.7 ps
setup / hold, router               +10.6 / +8.1 ps            -26.3 (drain outputs) / +8.1 ps
slew, capacitance (electrical)     13 of 13 pass              13 of 13 pass
clock slew at SS (make checks)     54.2 ps, 0 over            54.2 ps, 0 over
port registers over 42.55 ps       0 of 656                   0 of 656
placed cells                       97,082                     97,618
power at TT, IR drop VDD / VSS     210.1 mW, 1.59% / 2.00%    211.4 mW, 1.57% / 2.00%
mutants, all and control           24 of 30, 18 of 20         24 of 30, 18 of 20
coverage, lines and branches       98.6%, 96.6%               same RTL
router markers, deck DRC, LVS      0, pass, pass              0, pass, pass
scan shift, four-state check       16 chains in 1,655         16 chains in 1,655
                                   cycles; 4,169 cycles       cycles; same RTL
views read back                    13 of 13                   13 of 13
================================== ========================== ==========================


What failed or was not run
--------------------------

Both whole runs failed on the mutant check alone, 24 of 30 against 26 (listed, ``cpb:mutants:all``). The
discontinuity scene of 5fe1a61 since catches survivor 3, and ``signoff run --only mutants`` then reads 25 of 30
(``runs/mutant_survivors.rst``), which was not put through a whole sign-off. ``make eco-report`` failed on its
own comparison of clock wires, 35 of 3,278 clock nets routed differently from the base (listed,
``eco-report-clock-wires``). The ECO's equivalence (5,026 of 5,026 compare points), scan shift, ``make
checks-eco`` and views passed. The landing check on a clean clone was not run on these commits.
