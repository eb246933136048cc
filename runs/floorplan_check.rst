Floorplan and scan check on a bad layout
========================================

``flow/check_floorplan.tcl`` holds a floorplan or placed DEF to the flow's targets: the 2:1 outline,
the starting utilization, the macro tiers, orientations and channels, the small macros' places, the
halos, the pin sides and the drain pin order, the routing and grid layers, and the 16 scan chains.
On the placed DEF of ``placement_p12.rst`` it passed all 59 checks.

To see it fail, bank 5 was flipped from R0 to MY in a copy of that DEF, which turns its pins away
from its channel::

   sed 's/\(g_bank\\\[5\\\].u_bank.u_ram.u_macro fakeram_256x128 + FIXED ( 226282 0 )\) N ;/\1 FN ;/' \
     build/flow/place.def > build/flow/bad/place_bank5_flipped.def
   CHECK_DEF=build/flow/bad/place_bank5_flipped.def openroad -no_splash -exit flow/check_floorplan.tcl

It exited with 1::

   FAIL g_bank\[4\].u_bank.u_ram.u_macro faces its partner across a 12.00 um channel
   FAIL g_bank\[5\].u_bank.u_ram.u_macro faces its partner across a 0.00 um channel
   check_floorplan: 57 passed, 2 failed

The check also found two faults of the flow while it was written. Chains were first cut by unit
count, with a synchronizer's two stages as one unit, and came out at 2,006 to 2,011 flops; they are now
cut by flop count and differ by one at most. And a chain seemed broken where the placer had put a
clock inverter (``CKINVDCx16``) on a scan link; the trace now looks through clock inverters too.
