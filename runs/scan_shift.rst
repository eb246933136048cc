Scan shift through every chain
==============================

``make scan-shift`` checks that each of the 16 chains of the stitched netlist shifts. The router writes
the netlist from the placed database (``build/flow/place.odb``, or ``SCAN_DB``) to ``build/scan/cpb.v``.
``tests/scan/trace_chains.tcl`` then walks back from every ``scan_out`` through buffers, inverters and
scan flops (``QN`` to ``SI``) until it reaches an input port. That gives each chain's length and its
inversion, which is the parity of its flops plus its inverters, because ``SDFH`` has only ``QN``. The trace
fails if a chain starts anywhere but its own ``scan_in``, if it meets any other cell, or if a scan flop is
on no chain.

The simulator then runs the netlist from X with the kit's cell models and without specify blocks. The
kit ships RVT models only, so the LVT and SLVT models are run-time copies under new names, and the
project's own ``ICGx1`` and SRAM models replace the kit's. ``scan_en`` is high, ``core_clk``, ``hclk``
and ``stc_clk`` all run from one 10 ns clock, resets are inactive and every functional input is low.
Random bits enter every ``scan_in`` at each falling edge for 1,454 cycles (the longest chain plus 96).
From cycle L on, ``scan_out[i]`` must equal the bit sent L cycles earlier, inverted if the chain
inverts. An unknown value counts as wrong.

Results on the placed database
------------------------------

The placed database of 12 programs (90,938 instances with 10,792 taps, 19,794 scan flops) passed. The
clocks are those that the stitching reports, since the trace does not follow clocks::

   trace_chains: 19794 of 19794 scan flops on 16 chains
   scan_shift: PASS, 16 chains shift in 1454 cycles of 10 ns

===== ========= ====== ========= ======= ======== ============ ======
Chain Clock     Flops  Inverters Buffers Output   Bits checked Result
===== ========= ====== ========= ======= ======== ============ ======
0     core_clk  1,358  114       14      true     96           pass
1     core_clk  1,358  44        15      true     96           pass
2     core_clk  1,358  142       5       true     96           pass
3     core_clk  1,358  22        3       true     96           pass
4     core_clk  1,357  102       6       inverted 97           pass
5     core_clk  1,358  88        12      true     96           pass
6     core_clk  1,358  120       10      true     96           pass
7     core_clk  1,358  160       136     true     96           pass
8     core_clk  1,358  48        40      true     96           pass
9     core_clk  1,357  24        10      inverted 97           pass
10    core_clk  1,358  68        63      true     96           pass
11    core_clk  1,358  10        14      true     96           pass
12    core_clk  1,358  6         7       true     96           pass
13    core_clk  1,357  10        4       inverted 97           pass
14    hclk      452    18        1       true     1,002        pass
15    stc_clk   333    4         1       inverted 1,121        pass
===== ========= ====== ========= ======= ======== ============ ======

The whole target took 16 s of wall time from the database: under a second to write the netlist, 12 s
for the trace and about 3 s in the simulator on four threads.

A broken chain fails
--------------------

``make scan-shift-broken`` runs the same check on two copies of the netlist, each with chain 5 broken
at its middle flop (680 of 1,358, ``u_timing.evt_desc[52]``). It passes only if the check fails on
chain 5 and passes the other 15 chains. In the first copy the flop's ``SI`` is moved to ``scan_in[6]``.
The trace and the simulation both catch it::

   break_chain: chain 5, flop 680 of 1358 (\u_timing.evt_desc[52]$_DFF_P_): SI moved from _011872_ to scan_in[6]
   trace_chains: FAULT chain 5: starts at scan_in[6], not scan_in[5]
   trace_chains: FAULT 679 of 19794 scan flops are on no chain
   scan_shift: chain 5 of 679 flops FAILS: 373 of 775 bits wrong (0 unknown), first at cycle 680

In the second copy the flop's ``SE`` is tied low. The chain still traces whole, so only the simulation
sees the flop capture ``D`` instead of ``SI``::

   break_chain: chain 5, flop 680 of 1358 (\u_timing.evt_desc[52]$_DFF_P_): SE moved from net6376 to 1'b0
   trace_chains: 19794 of 19794 scan flops on 16 chains
   scan_shift: chain 5 of 1358 flops FAILS: 42 of 96 bits wrong (0 unknown), first at cycle 1359

============== ========== ============= ===============
Netlist        Trace      Chain 5       Other chains
============== ========== ============= ===============
placed         pass       pass          15 pass
SI moved       2 faults   373/775 wrong 15 pass
SE tied low    pass       42/96 wrong   15 pass
============== ========== ============= ===============

Not checked
-----------

The flow has no clock-tree or routing stage yet, so the check has run on the placed database only. Once
those stages exist, ``SCAN_DB`` must name the final database. The simulation has no delays, so a
clock tree could in principle let a flop behind more buffers take its neighbour's new value. We checked
that this does not happen in the simulator on a flop pair with ten clock buffers between them, and the
check passed on a netlist with a trial clock tree built in a session of our own (1,346 buffers and
eight levels on ``core_clk``), but not on the flow's own tree. Shift timing at 10 ns is left to the
sign-off's shift mode, and capture with ``scan_en`` low is not tested here. The simulator ran the whole
check, so Verilator was not needed.
