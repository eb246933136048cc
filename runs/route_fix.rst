Delay cells that the extracted wires no longer need
===================================================

The first layout of the kept-slot RTL (be10cd6, flow as at 70f3570) missed setup in its final
timing by 12.9 ps at SS, on one endpoint. It was the path from ``scan_in[8]`` to the SI pin of its
chain's first register, ``g_bank[0].u_bank.read_data[33]``, through the port buffer, one repair
buffer and four delay cells::

   425.50  954.62 v input external delay
    55.19 1011.39 v input208/Y (BUFx3_ASAP7_75t_R)
    52.80 1064.19 v rebuffer21675/Y (BUFx3_ASAP7_75t_SL)
    84.37 1148.56 v hold19787/Y (HB3xp67_ASAP7_75t_R)
    56.62 1205.18 v hold19788/Y (HB2xp67_ASAP7_75t_R)
    54.72 1259.90 v hold23800/Y (HB2xp67_ASAP7_75t_R)
    56.19 1316.09 v hold24588/Y (HB2xp67_ASAP7_75t_R)
                 -12.90   slack (VIOLATED)

The same path had 63.4 ps of hold slack at FF in a session with the fast library alone, and 66.5 ps
in the two-corner session of the final timing. Two of the cells came from the tree stage's hold
repair, on placement wires, and two from the route stage's, on global-route wires. At the tree stage
the path read +38 ps of hold with the first two cells in place. The port budgets count from the
register nearest the mean clock arrival, which the constraints pick on the wires that are loaded when
they are read, so each stage times the scan inputs against its own reference register. A session that
read the constraints before the extracted wires chose another reference and read +8.3 ps setup on the
same routed database, where the final timing, which reads them after the wires, reads -12.9 ps.

A fix stage now runs between routing and the final files (``flow/route_fix.tcl``). It extracts the
routed layout, reads the constraints after the wires, and takes every delay cell on a path with less
than 5 ps of setup slack at SS. Slowest first, a cell goes when the FF hold slack at its output, less
its own FF delay and the delay of the cells already taken from that path, stays above 15 ps. The
sites are filled again, the touched nets lose their wires and are routed again, and the stage writes
``route_fixed.odb``, which ``flow/finish.tcl`` reads. Its table is ``build/route/reports/route_fix.txt``.

On that layout (trial build of be10cd6 with the stage):

================ ======== ======= ======= ======= =======
Cell             Setup ps Hold ps FF ps   SS ps   Action
================ ======== ======= ======= ======= =======
hold21053        1.2      43.8    36.4    87.4    kept
hold19787        -12.9    66.5    29.0    67.7    removed
hold21052        1.2      43.8    27.8    66.9    removed
hold23735        1.2      43.8    22.1    54.1    kept
hold24588        -12.9    66.5    20.0    48.0    removed
hold19788        -12.9    66.5    19.5    48.0    kept
hold23800        -12.9    66.5    19.0    46.6    kept
hold26296        4.7      56.3    13.4    32.7    removed
hold24795        4.7      56.3    12.7    31.3    removed
hold23972        4.7      56.3    11.9    30.0    removed
================ ======== ======= ======= ======= =======

All ten are on scan input paths. The router left 0 markers after the stage, and the sign-off's
macros, grid and routing checks passed on the result (``make ci-layout``).

======================== ============= =============
Final timing (flow)      Before        After
======================== ============= =============
worst setup, SS          -12.9 ps      +10.8 ps
worst hold, FF           +3.1 ps       +3.1 ps
======================== ============= =============

The stage does not move the tree or hold repair to the final reference register. Reading the
constraints again after the wires at the tree and route stages would be the fix at the cause, and was
not tried, because it changes every repair of the layout.

Registers behind clock gates in shift mode
------------------------------------------

With ``scan_en`` held at 1 in shift mode, every clock gate's test enable is 1. A stock timer passes
no rising edge through such a gate and leaves its registers untimed, while the sign-off times them. On
the signed-off base layout of 433f590 the router's timer, with ``constraints/shift.sdc`` at SS, found a clock on
the CLK pin of all 21,131 registers, the same count as in functional mode, and timed the gated
register ``u_timing.g_head[0].head_group[0]`` through ``u_timing.g_head[0].u_gate.u_icg/GCLK``
(setup and hold reports of that endpoint). So ``make routed-slack`` in shift mode judges the gated
registers too, and the flow needs no change for it.
