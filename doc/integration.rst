Integration of the cpb block
============================

The cpb block is one flat ASAP7 macro of 360.18 x 180.09 um, placed four times on the chip, once per
ingest port. It has 580 signal pins on M4 (west and east edges) and M5 (north and south edges), and its
supplies come in on the M9 straps from the chip's bumps. Signals use M1 to M7 inside, and M8 and M9
carry only the grid, so the chip routes nothing over the block. Two revisions are delivered. The base is
the layout of the frozen RTL, and the ECO revision moves the drain link to the north edge and widens two
budgets, with everything else left as it is.

Each figure below names the run that gave it. Figures for the ECO revision that no run has given yet are
marked as not yet measured. The ECO's layout, constraints and sign-off are still being built, so
``make views REVISION=eco`` can't run yet.

Pins
----

Pins are 2 um from the corners, spread evenly within their span, and every bus is in ascending bit
order. The order below is the order of the pins in the LEF abstract, and ``make check-views`` holds the
layout and the views to it. Positions are those of the base abstract (Hand-off views, base run).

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

In the ECO revision the drain link leaves the east edge and stands on the east half of the north edge
(x from 180.09 to 360.18 um), on M5, in the same order. Every other pin keeps its place. The exact span
and pitch of the moved pins are not yet measured, since the ECO layout does not exist yet. Its check
requires the 172 drain pins on the north edge's east half in the order above, in one direction along the
edge.

Clocks and budgets
------------------

The three clocks are asynchronous to each other, and every crossing inside the block is bounded to one
``core_clk`` period. All ports but the clocks and resets are registered at the boundary.

============ =========== ======================================================================
Clock        Period      Mean arrival at the registers, slow and fast corner (Hand-off views)
============ =========== ======================================================================
``core_clk`` 851 ps      485.30 ps and 300.19 ps
``hclk``     2.0 ns      128.78 ps and 78.40 ps
``stc_clk``  37.037 ns   153.55 ps and 93.62 ps
============ =========== ======================================================================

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

The ECO's budgets are those of the specification. Its slack against them is not yet measured. In the
base, the whole sign-off of the frozen layout read setup +15.2 ps at SS and hold +8.4 ps at FF in the
functional mode, and the port registers stood within 39.0 ps of their clock's mean arrival, against
42.6 ps (Whole sign-off of the frozen layout). Those slacks rest on the SRAMs' typical-only views with a
10% derate, so they are estimates. The worst setup paths are port paths: ``scan_in[13]`` and
``drain_ready`` into the drain FIFO's spill registers.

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
(3 mW per 256x128 SRAM and 1 mW per smaller one), not on a power model of the macros. It has not been
measured for the ECO revision, which changes no supply shape.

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

On the routed base netlist the 20,852 flops shift through all 16 chains in 1,529 cycles
(``make scan-shift-final``, Whole sign-off of the frozen layout). The chains of the ECO revision are the
base's, since the ECO adds no flops, but they have not been shifted on its netlist yet.

Views
-----

``make views`` builds every revision's views under ``build/views/REVISION``, and
``make views REVISION=base`` or ``REVISION=eco`` builds one. It reads the revision's routed database
(``build/route`` or ``build/eco``) and constraints (``constraints/func.sdc`` and ``shift.sdc``, or
``eco_func.sdc`` and ``eco_shift.sdc``), and reruns no layout stage while the database is up to date.
It ends with ``make check-views``, which reads every view back against the database and the pin table.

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
  to 16 ps more (Hand-off views). The block was signed off with the tighter reading.
* Figures through an SRAM rest on its typical-only view with a 10% derate, and are estimates. The models'
  arcs start and end at port registers, so none of them passes through an SRAM.
