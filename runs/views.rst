Hand-off views
==============

``make views REVISION=base`` built the views of the frozen layout that commit 098366c builds, from a
build folder that already held its routed database (``build/route/final.odb``). It ran on 2 threads and
took 132 s from an empty ``build/views/base``. A second call reran nothing but ``make check-views`` (14 s).
The first call of all also streamed ``final.gds`` again (about a minute), since this checkout's
``flow/stream.py`` was newer than the copied GDS. No layout stage ran, because their input sums were
unchanged.

What was built
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Size
     - Contents
   * - ``cpb.gds``
     - 158.8 MB
     - top cell ``cpb`` of 302 cells, 582 pin labels
   * - ``cpb.lef``
     - 225 kB
     - 582 pins (580 signal, ``VDD`` and ``VSS``), 360.18 x 180.09 um, every layer from M1 to M9 and the six Vt layers blocked
   * - ``cpb_slow.lib``, ``cpb_fast.lib``
     - 1.45 and 1.47 MB
     - 580 pins in 19 buses, 1,145 timing groups each: 209 setup and 206 hold checks, 718 clock-to-output arcs
   * - ``cpb.v``
     - 17.9 MB
     - the routed netlist of the flow, 580 ports
   * - ``cpb_slow.spef``, ``cpb_fast.spef``
     - 179.2 MB
     - one extraction of 93,611 nets with 1,269,241 coupling capacitors, written under both corners' names
   * - ``cpb_func_slow.sdc`` and three more
     - 6.5 kB each
     - 58 plain commands each, naming no file

The mean clock arrivals that the constraints carry as numbers, from ``mean_clock_arrival`` on the
extracted layout under the committed constraints, were the same in both modes::

   slow: core_clk 485.30  hclk 128.78  stc_clk 153.55
   fast: core_clk 300.19  hclk 78.40   stc_clk 93.62

Check
-----

``make check-views`` passed all 13 items::

   check-views: LEF pins, shapes and sides against the DEF passes: 582 pins, obstructions on 15 layers
   check-views: LEF pin order against the pin table passes: 580 signal pins in the table's order
   check-views: pin places against the pin table (base) passes: 580 pins on 4 edges, each group in order and on its span and layer
   check-views: GDS against the LEF passes: top cell cpb of 302 cells, 582 pin labels on their pins
   check-views: Liberty pins and directions at the slow corner passes: 580 pins, clocks core_clk, hclk, stc_clk
   ...
   check-views: 13 passed, 0 failed

``make check-views-broken`` swaps the names of ``in_data[0]`` and ``in_data[1]`` in a copy of the LEF
(the ``PIN`` and ``END`` lines of both) and runs the same check on it. The check failed, as it must, on
four items, and passed the other nine::

   check-views: LEF pins, shapes and sides against the DEF FAILS: 2 faults, first in_data[0] has shapes [('M4', (0.0, 16.128, 0.084, 16.152))] against [('M4', (0.0, 14.832, 0.084, 14.856))] ...
   check-views: LEF pin order against the pin table FAILS: 1 faults, first LEF pin 10 is in_data[1] where the table has in_data[0]
   check-views: pin places against the pin table (base) FAILS: 1 faults, first in_data[1] does not follow in_data[0] (ascending along the west edge)
   check-views: GDS against the LEF FAILS: 2 faults, first label in_data[0] at ('M4', 0.042, 14.844) is not on its pin (M4 0.0 16.128) ...

ECO stand-in on the base database
---------------------------------

``build/eco`` did not exist, so the ECO's views were built once from the base database as a stand-in
(``make views REVISION=eco VIEWS_DB_DIR_eco=build/route`` with the base constraints in place of
``eco_func.sdc`` and ``eco_shift.sdc``, 136 s). Every view was built, and the check failed only on the pin
places, as it must for a layout whose drain link is still on the east edge::

   check-views: pin places against the pin table (eco) FAILS: 516 faults, first drain_valid is on the east edge, not the north; drain_valid is on M4, not M5 ...
   check-views: 12 passed, 1 failed

Timing under the hand-off constraints
-------------------------------------

The hand-off constraints were read in the router on the same extraction and compared with the committed
ones, which time the ports from a reference register:

==================================================== ================= =================
Worst setup slack at SS, func                        committed SDC     hand-off SDC
==================================================== ================= =================
Whole design                                         +10.45 ps         +29.49 ps
``scan_in[13]`` to ``u_drain.u_fifo.spill1_word``    +10.45 ps         +45.69 ps
``drain_ready`` to ``u_drain.u_fifo.spill0_word``    +10.66 ps         +45.90 ps
``drain_valid`` output                               +176.91 ps        +192.91 ps
``evt_valid`` output                                 +173.39 ps        +173.07 ps
Hold at FF, whole design                             +8.46 ps          +8.46 ps
==================================================== ================= =================

The input paths gain 35.24 ps, which is the reference register's late clock arrival (520.54 ps, with the
5% derate) less the mean (485.30 ps). We kept the mean, since the specification counts every budget from
it, and say in the integration notes that the block was signed off with the tighter reading. With the
hand-off constraints the worst path is inside the block, at the drain's clock gate
(``u_drain.u_moving_gate``). The constraints without the driving cell, from which the models were written,
give the same slack at SS.

ECO views
---------

``make views REVISION=eco`` on the ECO of dede921 built the ECO's views from its own database
(``build/eco/final.odb``, written by ``make eco`` on the base of 8f417c7) and its own constraints
(``constraints/eco/func.sdc`` and ``shift.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Size
     - Contents
   * - ``cpb.gds``
     - 166.5 MB
     - top cell ``cpb`` of 303 cells, 582 pin labels
   * - ``cpb.lef``
     - 225.5 kB
     - 582 pins (580 signal, ``VDD`` and ``VSS``), 360.18 x 180.09 um, obstructions on 15 layers, the drain
       link on the north edge from x = 358.188 down to 182.076 um
   * - ``cpb_slow.lib``, ``cpb_fast.lib``
     - 1.46 and 1.48 MB
     - 580 pins, 1,145 timing groups each: 209 setup and 206 hold checks, 718 clock-to-output arcs
   * - ``cpb.v``
     - 18.0 MB
     - the routed netlist of the ECO, 580 ports
   * - ``cpb_slow.spef``, ``cpb_fast.spef``
     - 194.0 MB
     - one extraction of 95,551 nets with 1,429,568 coupling capacitors, written under both corners' names
   * - ``cpb_func_slow.sdc`` and three more
     - 6.5 to 7.1 kB
     - 60 plain commands in func and 58 in shift. The two extra commands in func set the longer ingress
       and drain budgets.

The mean clock arrivals in the ECO's constraints were again the same in both modes::

   slow: core_clk 491.71  hclk 145.73  stc_clk 152.68
   fast: core_clk 305.14  hclk 88.28   stc_clk 93.47

They differ from the base's above because the base under the ECO is the layout of 8f417c7, whose clock
trees were built again. The ECO itself changes no clock cell or wire (``make eco-report``).

The first check of these views failed on one item::

   check-views: pin places against the pin table (eco) FAILS: 1 faults, first the north edge's group from evt_valid overlaps the group before it, from drain_valid
   check-views: 12 passed, 1 failed

The pins were where they should be. The check gathered the groups on each edge in the order of the pin
table, in which the drain link comes before the event group, and then compared each group with the one
before it. On the ECO's north edge the event group starts at x = 1.98 um, well before the drain group
ends at 358.188 um, so the pair read as an overlap. ``flow/check_views.py`` now sorts the groups on an
edge by where they start along it before looking for overlaps (01c5b72). Run again on the same views, the
check passed all 13 items::

   check-views: LEF pin order against the pin table passes: 580 signal pins in the table's order
   check-views: pin places against the pin table (eco) passes: 580 pins on 3 edges, each group in order and on its span and layer
   check-views: GDS against the LEF passes: top cell cpb of 303 cells, 582 pin labels on their pins
   ...
   check-views: 13 passed, 0 failed

=================================== ============================ ============================
Pin places on the ECO views         Before the change            After the change
=================================== ============================ ============================
North edge, event and drain groups  FAILS, 1 overlap reported    passes
Whole check                         12 of 13                     13 of 13
=================================== ============================ ============================

The base views were not checked again after the change. On the base every edge but the south one has a
single group, and the four south groups already stand in table order along the edge, so sorting changes
nothing there.

Not checked
-----------

* The timing models were not read back into a timing session at a chip level, nor compared with flat
  timing of the netlist and SPEF. The router warned that they leave out the exceptions with ``-to``
  (the clock-crossing bounds), and each reset pin carries a setup check to its own clock.
* The LEF was not placed and routed to in a chip, and the GDS was not run through DRC or LVS again. It is
  the flow's own GDS, which the whole sign-off passed.
* This extraction differs from the flow's ``final.spef`` in 1,562 lines, by small amounts (one
  element reads 0.566 against 0.551), from the same database and rules, so the extraction is not
  quite repeatable. The views take their own extraction, so that the ECO revision, whose folder holds no
  SPEF, gets the same treatment. The slack above is on this extraction, and matches the router's
  +10.5 ps after the flow (Power grid for static drop, and the frozen layout).
* On the ECO views, ``make check-views-broken`` was not run, the hand-off constraints were not compared
  with the committed ones in the router, and the GDS has not been through DRC or LVS, since the ECO's
  whole sign-off has not run.
* The figures above are from the views of 098366c and of the ECO of dede921. The views of the final
  revisions are in the section below.

Views of the final revisions
----------------------------

Each revision's ``make signoff`` ended with ``make views REVISION=...``: the base's in the clean checkout
of 0d5e146 (``runs/signoff_closure.rst``), and the ECO's in the checkout of 316aec0 (``runs/eco.rst``).
Both read-back checks passed 13 of 13; the ECO's::

   check-views: LEF pins, shapes and sides against the DEF passes: 582 pins, obstructions on 15 layers
   check-views: LEF pin order against the pin table passes: 580 signal pins in the table's order
   check-views: pin places against the pin table (eco) passes: 580 pins on 3 edges, each group in order and on its span and layer
   check-views: GDS against the LEF passes: top cell cpb of 303 cells, 582 pin labels on their pins
   check-views: SDC of func at the slow corner passes: 60 commands, 69 port patterns
   check-views: 13 passed, 0 failed

============================= ====================== ======================
File                          Base, 0d5e146          ECO, 316aec0
============================= ====================== ======================
``cpb.gds``                   164.0 MB               167.2 MB
``cpb.lef``                   225 kB                 226 kB
``cpb_slow.lib``              1.45 MB                1.46 MB
``cpb_fast.lib``              1.46 MB                1.48 MB
``cpb.v``                     18.0 MB                18.0 MB
``cpb_slow.spef``             191.6 MB               195.8 MB
``cpb_func_slow.sdc``         58 commands            60 commands
============================= ====================== ======================

The mean clock arrivals that the hand-off constraints carry:

========= ================================= =================================
Corner    Base, 0d5e146 (ps)                ECO, 316aec0 (ps)
========= ================================= =================================
slow      core_clk 491.70, hclk 145.64,     core_clk 492.17, hclk 145.64,
          stc_clk 152.86                    stc_clk 152.86
fast      core_clk 305.25, hclk 88.25,      core_clk 305.50, hclk 88.25,
          stc_clk 93.56                     stc_clk 93.56
========= ================================= =================================

The ECO's functional constraints have two commands more than the base's, the longer ingress and drain
budgets set again on the same reference. ``make check-views-broken REVISION=eco`` failed the ECO's LEF
with ``in_data[0]`` and ``in_data[1]`` swapped, as it must, on four items (LEF shapes, LEF order, pin
places, GDS labels). Not done on these views: that negative run on the final base's views, a read-back
of the timing models into a timing session, and DRC or LVS of the view GDS beyond the whole sign-off of
the same layout.
