Integration of the cpb block
============================

The cpb block is one flat ASAP7 macro of 360.18 x 180.09 um, placed four times on the chip, once per
ingest port. It has 580 signal pins on M4 (west and east edges) and M5 (north and south edges), and its
supplies come in on the M9 straps from the chip's bumps. Signals use M1 to M7 inside, and M8 and M9
carry only the grid, so the chip routes nothing over the block. Two revisions are delivered. The base is
the layout of the frozen RTL, and the ECO revision moves the drain link to the north edge and widens two
budgets, with everything else left as it is.

Each figure below names the run that gave it. The final base is the layout of a clean checkout of
8f417c7, the RTL with the underflow fix. Its whole sign-off has not finished and its views have not been
built, so the base figures here still come from the frozen layout that commit 098366c builds, which has
the same outline and pins. They will be replaced from ``runs/signoff.csv`` when that sign-off ends. The
ECO figures come from the ECO that ``make eco`` builds at dede921 on the final base, called the ECO of
dede921 below, and from the checks run on it.

The base signed off here is the layout of 0d5e146, whose whole sign-off ended with every check passing
but the mutant score (``runs/signoff_closure.rst``). Its pins, budgets and clocks are those given below
for the earlier bases, since neither the outline, the pins nor the constraints changed. The ECO over
0d5e146 passed the sign-off's layout and timing checks but one: a drain FIFO port register's clock sits
43.0 ps from the mean at the slow corner, 0.4 ps past the bound (``runs/eco.rst``), so the ECO figures
below, taken over the base of 8f417c7, stand until that is closed.

Pins
----

Pins are 2 um from the corners, spread evenly within their span, and every bus is in ascending bit
order. The order below is the order of the pins in the LEF abstract, and ``make check-views`` holds the
layout and the views to it. The positions are those of the base abstract that ``make views
REVISION=base`` wrote for the layout of 098366c (Hand-off views). In the ECO abstract (``make views
REVISION=eco`` on the ECO of dede921) every pin off the drain link has the same place and layer.

.. list-table::
   :header-rows: 1
   :widths: 10 9 31 30 20

   * - Edge
     - Layer
     - Span (um along the edge)
     - Pins, in order
     - Pitch
   * - West
     - M4
     - y = 1.980 (``in_valid``) up to 178.092 (``in_data[127]``)
     - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``, ``in_program``, ``in_data``
     - 1.285 um, 138 pins
   * - East
     - M4
     - y = 178.092 (``drain_valid``) down to 92.028 (``drain_data[127]``)
     - ``drain_valid``, ``drain_ready``, ``drain_program``, ``drain_offset``, ``drain_first``,
       ``drain_last``, ``drain_data``
     - 0.503 um, 172 pins
   * - North
     - M5
     - x = 1.980 (``evt_valid``) to 178.092 (``evt_desc[127]``)
     - ``evt_valid``, ``evt_ready``, ``evt_kind``, ``evt_program``, ``evt_desc``
     - 1.285 um, 138 pins
   * - South
     - M5
     - x = 1.980 to 84.156
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``, ``hreadyout``, ``hrdata``, ``hresp``
     - 0.874 um, 95 pins
   * - South
     - M5
     - x = 86.124 to 110.172
     - ``stc_clk``, ``stc_rst_n``, ``scan_in[14]``, ``scan_out[14]``, ``scan_in[15]``, ``scan_out[15]``
     - 4.810 um
   * - South
     - M5
     - x = 130.908 and 132.924
     - ``core_rst_n``, ``core_clk``
     -
   * - South
     - M5
     - x = 155.820 to 334.188
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for chains 0 to 13
     - 6.370 um, 29 pins

In the ECO revision the drain link leaves the east edge, which then has no pins, and stands on the east
half of the north edge on M5, in the same order. The order runs from east to west, so the bus turns
round the north-east corner. Every other pin keeps its place. From the ECO abstract (``make views
REVISION=eco`` on the ECO of dede921):

.. list-table::
   :header-rows: 1
   :widths: 10 9 31 30 20

   * - Edge
     - Layer
     - Span (um along the edge)
     - Pins, in order
     - Pitch
   * - North (ECO)
     - M5
     - x = 358.188 (``drain_valid``) down to 182.076 (``drain_data[127]``)
     - ``drain_valid``, ``drain_ready``, ``drain_program``, ``drain_offset``, ``drain_first``,
       ``drain_last``, ``drain_data``
     - 1.030 um on average, 172 pins

Neighbouring drain pins stand 0.768 to 1.200 um apart. The event group ends at x = 178.092
(``evt_desc[127]``), so the two groups on the north edge are each about 2 um from its middle. The view
check holds these places to the pin table, and it passed all 13 of its items on the ECO views (Hand-off
views).

Clocks and budgets
------------------

The three clocks are asynchronous to each other, and every crossing inside the block is bounded to one
``core_clk`` period. All ports but the clocks and resets are registered at the boundary.

============ =========== ============================== ==============================
Clock        Period      Mean arrival, base (SS, FF)    Mean arrival, ECO (SS, FF)
============ =========== ============================== ==============================
``core_clk`` 851 ps      485.30 ps and 300.19 ps        491.71 ps and 305.14 ps
``hclk``     2.0 ns      128.78 ps and 78.40 ps         145.73 ps and 88.28 ps
``stc_clk``  37.037 ns   153.55 ps and 93.62 ps         152.68 ps and 93.47 ps
============ =========== ============================== ==============================

Both columns give the mean arrival at the block's registers. The base column comes from ``make views
REVISION=base`` on the layout of 098366c, and the ECO column from ``make views REVISION=eco`` on the ECO
of dede921. The two differ mainly because the final base was laid out again, with clock trees of its
own. The ECO keeps every clock cell and wire of that base, and its mean ``core_clk`` arrival at SS is
2.3 ps later than the base's (``make eco-report``, under ECO checks below). The hand-off constraints of
each revision carry that revision's own figures.

A port budget is the external delay allowed at the pin, counted from the mean clock arrival at the
block's registers, so the chip must time its side of a port to the clock at the block's registers and
not at the clock pin. Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF in the block's
constraints. In functional mode:

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - Interface
     - Clock
     - Base, in
     - Base, out
     - ECO, in
     - ECO, out
   * - Ingress (``in_``)
     - ``core_clk``
     - 340 ps
     - 340 ps
     - 425 ps
     - 340 ps
   * - Drain link (``drain_``)
     - ``core_clk``
     - 340 ps
     - 340 ps
     - 340 ps
     - 443 ps
   * - Events (``evt_``)
     - ``core_clk``
     - 425 ps
     - 425 ps
     - 425 ps
     - 425 ps
   * - AHB-Lite (``h``)
     - ``hclk``
     - 0.9 ns
     - 0.9 ns
     - 0.9 ns
     - 0.9 ns
   * - Scan (``scan_``)
     - own chain's clock
     - half a period
     - half a period
     - half a period
     - half a period

The ECO's budgets are those of the specification. ``constraints/eco/func.sdc`` sets the two longer
ones on top of the base's functional constraints, and every other budget and the shift mode are the
base's.

In the base, the whole sign-off of the frozen layout of 098366c read setup +15.2 ps at SS and hold
+8.4 ps at FF in the functional mode, and the port registers stood within 39.0 ps of their clock's mean
arrival, against 42.6 ps (Whole sign-off of the frozen layout). The worst setup paths are port paths:
``scan_in[13]`` and ``drain_ready`` into the drain FIFO's spill registers.

The ECO layout was timed by the sign-off slack check of the ECO (signoff run ``signoff/cpb_eco.toml
--only slack,frozen,goals``) on the sign-off's own extraction with 5% OCV. Its slack check passed 36 of
36 items, with these worst slacks:

======= ======== ============ ============
Mode    Corner   Setup        Hold
======= ======== ============ ============
func    SS       +14.9 ps     +23.2 ps
func    TT       +105.6 ps    +15.2 ps
func    FF       +142.2 ps    +5.9 ps
shift   SS       +457.4 ps    +23.2 ps
shift   TT       +580.6 ps    +15.2 ps
shift   FF       +647.6 ps    +5.9 ps
======= ======== ============ ============

The worst setup path at SS stays inside the drain's acked-offset table
(``u_drain.u_acked.taken_program[4]`` to ``u_drain.u_acked.g_program[5].offset[29]``). The worst hold
path at FF ends at a descriptor SRAM (``u_desc.write_data[23]`` to ``u_desc.g_ram[2].u_ram.u_macro``).
In both revisions the slacks rest on the SRAMs' typical-only views with a 10% derate, so they are
estimates.

The port paths of the ECO, in the functional mode with setup at SS and hold at FF, read as follows in the
same sign-off run and in the router's own timing of the ECO layout (``make eco-report``):

================= ========= ========================== ==========================
Ports             Budget    Sign-off, setup / hold     Router, setup / hold
================= ========= ========================== ==========================
Ingress inputs    425 ps    +94.4 / +27.7 ps           +94.5 / +27.1 ps
``in_ready``      340 ps    +316.7 / +54.4 ps          +274.4 / +35.0 ps
Drain outputs     443 ps    +24.2 / +80.9 ps           -28.1 / +50.2 ps
``drain_ready``   340 ps    +54.6 / +6.2 ps            +49.8 / +6.8 ps
================= ========= ========================== ==========================

The worst drain output is ``drain_data[118]`` and the worst ingress input ``in_data[95]``. The two
timers agree within 1 ps on the ingress inputs, but the router's timing reads the drain outputs 28.1 ps
short where the sign-off passes them with 24.2 ps. A gap of the same kind (37 ps) showed up in the trial
on an earlier base (Drain pin move, trial on the current base), and it has not been explained. The ECO is
judged on the sign-off's figure.

``make checks-eco`` on the ECO of dede921 finds every one of the 655 ``core_clk`` port registers within
42.6 ps of the mean arrival at SS, TT and FF. That check gives no worst distance, and the sign-off's
clocks check, which does, has not been run on the ECO.

Resets
------

Each domain has an active-low reset, asynchronous at the pin and synchronized inside. Every clock must
run while its reset is low, because the flops behind the synchronizers reset synchronously. The block's
constraints bound each reset pin's wire to one ``core_clk`` period (851 ps) and check no hold on it.

============== ========== ================= ===============================================
Reset          Domain     Low for           Ports held inactive
============== ========== ================= ===============================================
``core_rst_n`` core_clk   at least 1.0 us   ``in_ready``, ``drain_valid``, ``evt_valid`` at 0
``hresetn``    hclk       at least 1.0 us   ``hreadyout`` 1, ``hresp`` 0, ``hrdata`` 0
``stc_rst_n``  stc_clk    at least 1.0 us   none, and STC accesses get ERROR
============== ========== ================= ===============================================

The 1.0 us covers the longest chain inside, about 227 ns for an STC reset with a transfer to the core in
flight (Plan of the cpb block, section Resets). Resets may start in any cycle and in any order. The
Interface of the cpb block, section Resets, gives the port behaviour edge by edge.

Supplies and static drop
------------------------

The supply pins are ``VDD`` and ``VSS``. Each has 2.0 um M9 straps every 10.8 um across the die, side by
side with the other net's, and the chip's bumps land on them. The straps are the block's M8 and M9 mesh,
so the chip's own mesh stops at the block's edge. The abstract also lists the grid's shapes where M1,
M2, M5, M6 and M8 meet the die edge, as parts of the same two pins.

The block is designed for bumps on the M9 straps at a 43.2 um pitch for each net, with 16 um pads
(Plan of the cpb block, section Power grid):

====== ============================== ============================== =======
Net    x (um)                         y (um)                         Bumps
====== ============================== ============================== =======
VDD    7.4 + 43.2 i                   2.8 + 43.2 j                   45
VSS    23.6 + 43.2 i                  24.4 + 43.2 j                  32
====== ============================== ============================== =======

Fed that way, the block drops 1.53% (10.7 mV) on VDD and 2.00% (14.0 mV) on VSS at the typical corner,
worst at the drain FIFO's register file in the north-east corner (Whole sign-off of the frozen layout,
and Power grid for static drop, and the frozen layout). The limit is 3% per rail for the whole path from
the bump, so the chip level has 1.47% on VDD and 1.00% on VSS left, since the drops of the levels add.
The drop rests on the workload's 206.6 mW at the typical corner and on the specification's macro powers
(3 mW per 256x128 SRAM and 1 mW per smaller one), not on a power model of the macros. These figures are
from the layout of 098366c. Static drop and power have not been run on the ECO revision, which changes no
supply shape.

Scan
----

Scan is full scan in 16 chains, with ``scan_en`` high for shift. Chains 0 to 13 shift on ``core_clk``,
chain 14 on ``hclk`` and chain 15 on ``stc_clk``, so no chain mixes clocks and no lockup latches are
needed. ``scan_en`` also opens every clock gate.

========= ================================================ ==================================
Mode      Case analysis and clocks                         Port budgets
========= ================================================ ==================================
func      ``scan_en`` = 0, clocks as above                 as in the table above
shift     ``scan_en`` = 1, all three clocks at 10 ns       2 ns (20% of the period) on every port
========= ================================================ ==================================

On the routed base netlist of 098366c the 20,852 flops shift through all 16 chains in 1,529 cycles
(``make scan-shift-final``, Whole sign-off of the frozen layout). The ECO adds no flops and keeps the
base's chains, and its routed netlist shifts all 16 chains in 1,529 cycles as well (``make
scan-shift-eco`` on the ECO of dede921).

ECO checks
----------

The ECO is a script on the routed base database (Plan of the cpb block, section Drain pin move). Besides
the timing above, these checks have run on the ECO of dede921:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - Result
     - Run
   * - Cells added and moved
     - 740 (510 buffers added, 230 cells moved), 0.81% of the base's 91,693 logic cells and macros,
       and 310 cells resized. The goal allows 2,750, which is 3% of this base. No flop was added.
     - ``make eco-report``, and the goals check of the sign-off slack check of the ECO
   * - Pins moved
     - 172, none of them off the drain link
     - ``make eco-report``
   * - Frozen table (ports, logic, clock tree, placement, pins, pin order, outline, listed exceptions)
     - 8 of 8 pass
     - sign-off slack check of the ECO
   * - Clock tree
     - Unchanged, with 0 differences over 3,666 clock nets, 24,544 cells and 28,216 pins. At SS
       ``core_clk`` reaches its registers from 494.7 to 567.8 ps (mean 527.0), against 494.7 to
       562.3 ps (mean 524.7) in the base, through coupling to the new drain wires. ``hclk`` and
       ``stc_clk`` are equal at every corner.
     - ``make eco-report``
   * - Clock-pin slew and port registers
     - Pass at SS, TT and FF in both modes. The worst clock-pin slew is 58.1 ps at SS, against 60 ps.
     - ``make checks-eco``
   * - SLVT share
     - 9.8% of cells, against at most 35%
     - ``make checks-eco``
   * - Equivalence with the RTL
     - EQUIVALENT, 4,939 of 4,939 compare points
     - ``make equiv-eco``
   * - Scan shift
     - 16 of 16 chains in 1,529 cycles
     - ``make scan-shift-eco``
   * - Router rules and antennas
     - 0 violations, 0 antenna violations
     - ``make eco``

The ECO's whole sign-off has not run. The sign-off slack check of the ECO ended ``SIGNOFF FAIL`` on its
goals check alone, because the throughput goals and the die area get their figures from checks that the
run left out. Static drop, power, electrical checks, the sign-off's clocks check, deck DRC, LVS and the
gate-level bench have not been run on the ECO layout.

Views
-----

``make views`` builds every revision's views under ``build/views/REVISION``, and
``make views REVISION=base`` or ``REVISION=eco`` builds one. It reads the revision's routed database
(``build/route`` or ``build/eco``) and constraints (``constraints/func.sdc`` and ``shift.sdc``, or
``constraints/eco/func.sdc`` and ``shift.sdc``), and reruns no layout stage while the database is up to
date. It ends with ``make check-views``, which reads every view back against the database and the pin
table. The base views were built on the layout of 098366c and the ECO views on the ECO of dede921, and
each passed the check with 13 of 13 items (Hand-off views). The views of the final base have not been
built yet.

=========================== ==============================================================================
File                        Contents
=========================== ==============================================================================
``cpb.gds``                 The routed layout merged with the kit's cells. The SRAMs stay empty cells,
                            because the kit ships no layout for them.
``cpb.lef``                 Abstract with every pin at its shapes and layers in the order above, and each
                            used layer blocked over the die
``cpb_slow.lib``,           Timing models in functional mode at SS and FF, with port checks and arcs,
``cpb_fast.lib``            clock tree delays, pin loads and limits
``cpb.v``                   Routed netlist, with the physical cells
``cpb_slow.spef``,          Parasitics of the routed layout. ASAP7 has one set of extraction rules, so both
``cpb_fast.spef``           corners carry the same extraction.
``cpb_func_slow.sdc`` and   Constraints of each mode at each corner as plain commands. The port delays count
three more                  from the corner's mean clock arrival written as a number.
=========================== ==============================================================================

Note these points when using them:

* The timing models were written from constraints without the port driving cell, because the model
  would otherwise count that cell's delay into every arc from a port. The chip's own drivers take its
  place.
* The models leave out the clock-crossing bounds (``set_max_delay -from`` one clock ``-to`` another),
  which only matter inside the block. Each reset pin appears with a setup check to its own clock. The
  chip should treat the resets as asynchronous and check only that bound.
* The hand-off constraints count from the mean arrival itself. The block's committed constraints count
  from the register nearest the mean, and for an input the timer takes that register's late arrival,
  after the 5% derate on its clock path. At SS that register sees the clock from 450.06 to 520.54 ps,
  so an input path reads 35.2 ps more setup slack with the hand-off constraints. Output paths read 0.3
  to 16 ps more. These figures are from the base views of 098366c (Hand-off views), and the comparison
  has not been made on the ECO views. The block's own sign-off uses the tighter reading.
* Figures through an SRAM rest on its typical-only view with a 10% derate, and are estimates. The models'
  arcs start and end at port registers, so none of them passes through an SRAM.
