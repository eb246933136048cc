First synthesis at 32 programs
==============================

The first synthesis of the whole block ran at ``PROGRAMS = 32`` on the RTL of commit 4466f13, with the
drain engine as it then stood in the working copy (``make synth``, slow corner, 851 ps). It gave 103,064
cells, 29,180 of them registers, and 45,500.8 um2 with the macros (15,679 um2 of cells). The synthesis
estimate missed the clock by 64 ps. A placement of that netlist (``runs.csv``, rows ``place-p32*``)
reached 118,820 placed cells, far over the planned 82,000::

   Note: [FLOW-040] 103064 cells, 29180 of them registers, area 45500.8; the clock of 851 ps is
   missed by 64 ps, at core_clk, by an estimate of the layout

Because each program costs about 1,610 synthesized cells here, ``PROGRAMS`` was set to 12 (commit 6047d0d), which
the architecture allows. The same flow then gave 70,873 synthesized and 80,144 placed cells
(``placement_p12.rst``).

======================== ============ ============
Figure                   32 programs  12 programs
======================== ============ ============
Synthesized cells        103,064      70,873
Registers                29,180       19,794
Area with macros (um2)   45,500.8     40,234.4
Placed cells             118,820      80,144
Core (um)                382.9 x 191.4 358.0 x 179.0
======================== ============ ============

The 32-program placement ran on RTL that was still being written, so its timing is not carried over.
