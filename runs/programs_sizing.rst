Choice of PROGRAMS from placed cell counts
==========================================

``PROGRAMS`` is set once, to the value whose placed cell count comes nearest the planned 82,000. The
first synthesis at 32 programs gave 103,064 cells and 118,820 placed cells (``first_synthesis.rst``), so
the value went to 12, the least the architecture allows, at commit 6047d0d. By the time the timing
manager, descriptor writer and packer had been shortened for timing, 12 programs placed at 79,407 cells,
2,593 under the plan, so we ran the two lowest values side by side on the same RTL (commit 7fd3ea8),
each through ``make synth floorplan place`` in its own build folder with only the top's default changed.

========================== ============ ============
Figure                     12 programs  13 programs
========================== ============ ============
Synthesized cells          70,318       72,337
Registers                  20,295       20,784
Area with macros (um2)     40,269.0     40,578.0
Placed cells (no taps)     79,407       81,833
Distance from 82,000       -2,593       -167
WNS setup, SS (ps)         +63.5        +27.8
WNS hold, FF (ps)          -11.4        -11.2
Utilization                67%          67%
========================== ============ ============

Each program costs about 2,400 placed cells here, so 14 programs would land near 84,200. We set
``PROGRAMS = 13``. Rings then hold R = floor(256 / 13) = 19 rows of each bank, 304 words or 4,864 bytes.
Placed timing is on ideal clocks with the 5% derates and 25 ps of setup uncertainty, and hold is
left to the clock tree. Figures that involve the SRAM paths rest on their typical-only views and are
estimates.
