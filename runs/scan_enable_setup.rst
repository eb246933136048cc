Scan enable timed against core_clk in placement
===============================================

The first placement of the 32-program netlist ended 160.8 ps short at the slow corner, with a TNS of
-884,525.6 ps. Nearly every failing endpoint was an ``SE`` pin: the flow leaves ``scan_en`` free of case
analysis so that its buffer tree is built, and the functional constraints give it half a core_clk
period of input delay. The tree from the south edge to 29,180 flops then had to fit in 425 ps, less
the 53 ps setup of ``SDFHx1`` on ``SE``::

   425.50  425.50 v input external delay
     0.00  436.39 v scan_en (in)
   ...
     5.66  933.74 v u_drain.u_acked.taken_program[3]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                 -160.78   slack (VIOLATED)

That path does not exist in use. In functional mode ``scan_en`` is held low, and in shift mode it has
8 ns. The placement stage now adds ``set_false_path -setup -from scan_en`` in its own session, after
reading the functional constraints. The committed constraints are unchanged, the tree is still built
for slew and capacitance, and hold is still repaired on the scan inputs.

============ ============ ============
Figure       Before       After
============ ============ ============
WNS (ps)     -160.8       +19.8
TNS (ps)     -884,525.6   0
Hold (ps)    -12.3        -11.3
============ ============ ============

A later rerun on the same netlist, with chains balanced by flop count, gave +24.4 ps. Hold is before
the clock tree and is left to the clock-tree stage (see ``placement_p12.rst``).
