Integration of the cpb block
============================

The cpb block is one flat ASAP7 macro of 360.18 x 180.09 um, placed four times on the chip, once per
ingest port. It has 580 signal pins on M4 (west and east edges) and M5 (north and south edges), and its
supplies come in on the M9 straps from the chip's bumps. Signals use M1 to M7 inside, and M8 and M9
carry only the grid, so the chip routes nothing over the block. Two revisions are delivered. The base is
the layout of the frozen RTL, and the ECO revision moves the drain link to the north edge and widens two
budgets, with everything else left as it is. The ECO revision is there because the top-level floorplan
revision that moves the memory writer awaits that neighbour's approval (Plan of the cpb block, section
Drain pin move (ECO)), so the block is delivered for both floorplans.

Each figure below names the run that gave it. The figures of release 1.0 come from the whole ``make
signoff`` of a clean checkout of 67f9c02, which signed off both revisions (``runs/signoff_closure.rst``).
The RTL has been repaired since for two failing cases at the ports (an underflow lost when its AU
completed before the timing manager reached it, and the ingress stalls at discards), and both revisions
were laid out again. The timing manager now also keeps the underflow of an owed AU that is discarded,
and the layouts of that RTL (base of a8f17e1 and its ECO) are not signed off: the sign-off passed the base
and failed the ECO on two bank paths, and the project's clock-slew and port-register checks miss at SS
on both (README). Their views were written and read back. The repairs move no pin, budget, supply, clock or reset,
and the outline and the pin script are unchanged, so the pin table and budgets below hold for the
repaired layouts too. The README and ``runs/signoff_closure.rst`` give the figures of the repaired
layouts, which replace those of release 1.0 where they differ.

Pins
----

Pins are 2 um from the corners, spread evenly within their span, and every bus is in ascending bit
order. The order below is the order of the pins in the LEF abstract, and ``make check-views`` holds the
layout and the views to it. The positions are those of the base abstract that ``make views
REVISION=base`` wrote for the layout of 0d5e146. In the ECO abstract (``make views REVISION=eco`` on the
ECO of 316aec0) every pin off the drain link has the same place and layer.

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
REVISION=eco`` on the ECO of 316aec0):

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
check holds these places to the pin table, and it passed all 13 of its items on the views of both
revisions.

Clocks and budgets
------------------

The three clocks are asynchronous to each other, and every crossing inside the block is bounded to one
``core_clk`` period. All ports but the clocks and resets are registered at the boundary.

============ =========== ============================== ==============================
Clock        Period      Mean arrival, base (SS, FF)    Mean arrival, ECO (SS, FF)
============ =========== ============================== ==============================
``core_clk`` 851 ps      491.70 ps and 305.25 ps        492.17 ps and 305.50 ps
``hclk``     2.0 ns      145.64 ps and 88.25 ps         145.64 ps and 88.25 ps
``stc_clk``  37.037 ns   152.86 ps and 93.56 ps         152.86 ps and 93.56 ps
============ =========== ============================== ==============================

Both columns give the mean arrival at the block's registers, from ``make views`` of each revision (base
of 0d5e146, ECO of 316aec0). The ECO keeps every clock cell and wire of the base. Its mean ``core_clk``
arrival is 0.5 ps later at SS, through the coupling of the new drain wires to clock wires; the route stage
keeps new wires off the tracks beside clock wires, which took the latest ``core_clk`` arrival at SS from
570.9 ps back to 563.3 ps against the base's 562.0 ps (``runs/eco.rst``). The hand-off constraints of each
revision carry that revision's own figures.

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

Both revisions were timed by their whole sign-off runs on the sign-off's own extraction with 5% OCV,
and the slack check passed 36 of 36 items in each, with these worst slacks:

======= ======== ====================== ======================
Mode    Corner   Base, setup / hold     ECO, setup / hold
======= ======== ====================== ======================
func    SS       +22.2 / +22.4 ps       +20.9 / +22.4 ps
func    TT       +158.5 / +15.2 ps      +103.1 / +15.2 ps
func    FF       +221.5 / +4.4 ps       +139.8 / +4.4 ps
shift   SS       +466.9 / +22.4 ps      +466.9 / +22.4 ps
shift   TT       +586.9 / +15.2 ps      +586.9 / +15.2 ps
shift   FF       +652.0 / +4.4 ps       +652.0 / +4.4 ps
======= ======== ====================== ======================

In both, the worst setup path at SS is a port path, ``scan_in[13]`` into the scan input of the drain
FIFO's ``spill1_word[149]``, which the functional mode times too. The worst
hold path at FF ends at a descriptor SRAM (``u_desc.write_data[116]`` to ``u_desc.g_ram[2].u_ram.u_macro``).
The slacks rest on the SRAMs' typical-only views with a 10% derate, so they are estimates. The port
registers stand within 36.8 ps (base) and 36.7 ps (ECO) of their clock's mean arrival at SS, against
42.55 ps, both at ``u_drain.u_fifo.spill0_word[138]``.

The port paths in the functional mode, setup at SS and hold at FF, read from each whole run under each
revision's own budgets:

================= ====================== ====================== ======================
Ports             Base                   ECO                    ECO, router's timing
================= ====================== ====================== ======================
Ingress inputs    +182.4 / +25.6 ps      +96.1 / +25.6 ps       +96.8 / +26.9 ps
``in_ready``      +312.8 / +56.4 ps      +314.1 / +56.4 ps      +259.6 / +28.8 ps
Drain outputs     +161.6 / +59.0 ps      +25.1 / +75.5 ps       -23.3 / +46.4 ps
``drain_ready``   +33.0 / +43.5 ps       +60.4 / +13.7 ps       +53.4 / +15.8 ps
================= ====================== ====================== ======================

The worst drain output of the ECO is ``drain_data[118]`` and the worst ingress input ``in_data[95]``. The
last column is the router's own timing (``make eco-report``). It reads the drain outputs 48 ps short of
the sign-off, because it times the output delay's capture edge at the reference register's early clock
arrival, where the sign-off takes the late one (``runs/eco.rst``). The ECO is judged on the sign-off's figure.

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

Fed that way, the base drops 1.54% (10.8 mV) on VDD and 2.01% (14.0 mV) on VSS at the typical corner,
worst at the drain FIFO's register file in the north-east corner (whole sign-off of 0d5e146), and the
ECO the same, 1.54% and 2.01% (14.1 mV) at the same place (whole sign-off of 316aec0). The limit is 3%
per rail for the whole path from the bump, so the chip level has 1.46% on VDD and 0.99% on VSS left,
since the drops of the levels add. The drop rests on the workload's power at the typical corner
(208.1 mW in the base, 209.2 mW in the ECO) and on the specification's macro powers (3 mW per 256x128
SRAM and 1 mW per smaller one), not on a power model of the macros.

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

On the routed base netlist of 0d5e146 the 20,852 flops shift through all 16 chains in 1,529 cycles
(``make scan-shift-final`` in its ``make signoff``). The ECO adds no flops and keeps the base's chains,
and its routed netlist shifts all 16 chains in 1,529 cycles as well (``make scan-shift-eco`` in the
``make signoff`` of 316aec0).

ECO checks
----------

The ECO is a script on the routed base database (Plan of the cpb block, section Drain pin move). Besides
the timing above, these checks ran on the ECO of 316aec0, all in its ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Check
     - Result
     - Run
   * - Cells added and moved
     - 752 (519 cells added, 233 cells moved), 0.82% of the base's 91,678 logic cells and macros,
       and 320 cells resized. The goal allows 2,750, which is 3% of this base. No flop was added.
     - ``make eco-report``; the sign-off's frozen check and goals
   * - Pins moved
     - 172, none of them off the drain link
     - ``make eco-report``
   * - Frozen table (ports, logic, clock tree, placement, pins, pin order, outline, listed exceptions)
     - 8 of 8 pass; 3,857 nets routed again
     - the sign-off's frozen check
   * - Clock tree
     - Unchanged, with 0 differences over 3,666 clock nets, 24,544 cells and 28,216 pins. At SS
       ``core_clk`` reaches its registers from 496.6 to 563.3 ps (mean 527.5) on the router's
       extraction, against 496.6 to 562.0 ps (mean 527.0) in the base, through coupling to the new
       drain wires. ``hclk`` and ``stc_clk`` are equal at every corner.
     - ``make eco-report``
   * - Clock-pin slew and port registers
     - Pass at SS, TT and FF in both modes. The worst clock-pin slew is 55.4 ps at SS (router's
       extraction) and 34.8 ps at TT (sign-off), against 60 ps. The farthest port register is 36.7 ps
       from the mean at SS, against 42.55 ps.
     - ``make checks-eco``; the sign-off's clocks check
   * - SLVT share
     - 10.0% of cells, against at most 35%
     - ``make checks-eco``
   * - Equivalence with the RTL
     - EQUIVALENT, 4,939 of 4,939 compare points; the sign-off's equivalence and RTL checks pass
     - ``make equiv-eco``; the sign-off
   * - Scan shift
     - 16 of 16 chains in 1,529 cycles
     - ``make scan-shift-eco``
   * - Router rules, deck DRC, LVS, electrical
     - 0 router markers, deck DRC with 0 judged markers, LVS and electrical pass
     - ``make eco``; the sign-off
   * - Gate-level runs, static drop, power
     - 24 of 24; 1.54% and 2.01%; 209.2 mW
     - the sign-off

Views
-----

``make views`` builds every revision's views under ``build/views/REVISION``, and
``make views REVISION=base`` or ``REVISION=eco`` builds one. It reads the revision's routed database
(``build/route`` or ``build/eco``) and constraints (``constraints/func.sdc`` and ``shift.sdc``, or
``constraints/eco/func.sdc`` and ``shift.sdc``), and reruns no layout stage while the database is up to
date. It ends with ``make check-views``, which reads every view back against the database and the pin
table. The base views were built on the layout of 0d5e146 and the ECO views on the ECO of 316aec0, each
in its revision's ``make signoff``, and each passed the check with 13 of 13 items.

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
