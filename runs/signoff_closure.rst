Whole sign-off of the fixed RTL
===============================

The layout of the fixed RTL (``route_closure.rst``) was built again from a clean checkout of 8f417c7, and
``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran on it, base revision only, with nothing else
pending than the mutant score and the project's own rows. The sign-off command took 7,544 s. The scan
shift of the routed netlist, the four-state check and the layout checks ran after it and passed.

Run of 8f417c7
--------------

The run ended ``SIGNOFF FAIL`` on one item of the electrical check, with the mutant score open and every
other check passing::

   FAIL  electrical   12 of 13 items passed, 5024 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: drain_ready
   OPEN  mutants      1 of 2 items passed, 6368 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 7544 s
   SIGNOFF FAIL cpb (not signed off): 26 passed; failed: electrical; open: mutants

The route stage's setup repair had taken out the buffer that placement put on ``drain_ready`` and hung
the port's three gates on the pin. The frozen layout had kept it by chance. The route stage now holds
every port buffer, and the net from each pin to it, through its repairs (0d5e146). Held alone, the
buffer got an inverter pair in front of it, which is why the nets are held too. On the rebuilt layout
every port meets a buffer, and the router's extraction reads setup +17.6 ps and hold +6.1 ps.

============================================ ===================================
Figure                                       Run of 8f417c7
============================================ ===================================
Setup at SS, func and shift                  +23.2 ps, +457.4 ps
Hold at FF, both modes                       +5.9 ps (a descriptor SRAM's data input)
Port registers on ``core_clk`` at SS         35.2 ps from the mean (limit 42.6)
Clock-pin slew at TT                         36.2 ps (limit 60)
Static drop, VDD and VSS                     1.54% and 2.01% (limit 3%)
Power on the workload run                    208.0 mW
Coverage, lines and branches                 99.0% and 97.5%
Mutants, whole draw and control              25 of 30 and 19 of 20
Placed cells, utilization                    91,666 cells, 69.4% of the core
Wire length                                  1,275,343 um
Deck DRC, LVS, router rules                  pass
============================================ ===================================

Not run in this record: the ECO revision's whole sign-off. Its frozen, slack and goals checks ran on the
ECO over this base (``eco.rst``).
