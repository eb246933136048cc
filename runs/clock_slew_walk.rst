Clock-slew check through the clock gates
========================================

``flow/check_clock_slew.tcl`` walks each clock's tree from its port and reads the slew at every pin
against the SDC's clock-path limit (60 ps). The walk did not go on through any master that Liberty
marks sequential, and the kit's integrated clock gates (ICGx1 to ICGx6p67DC of the L library) are
such cells. So it stopped at every gate's clock pin and never read the nets behind the 268 gates. On
the released base layout (67f9c02, final.def 277fb706) it read 4,190 pins of ``core_clk``, where the
layout has 20,853 registers.

The walk now asks the library whether a sequential master is a clock gate (``is_clock_gate``) and
follows its output. Each clock's line gives the pins read, the register and macro clock pins among
them, the worst pin, and the worst pin behind a gate, and the pins over the limit are marked when they
lie behind a gate. On the same layout at SS::

   PASS core_clk: 27263 pins (20087 register and macro clock pins), worst 55.0 ps at g_bank_10_u_bank_u_ram_u_macro_clk_clock17749/A, limit 60.0 ps, 0 over
     behind clock gates: 23073 pins, worst 49.0 ps at clkbuf_leaf_10__023923_/A
   PASS hclk: 535 pins (467 register and macro clock pins), worst 36.0 ps at u_regs.prog_cfg[9][13]$_DFFE_PP_/CLK, limit 60.0 ps, 0 over
   PASS stc_clk: 419 pins (333 register and macro clock pins), worst 27.0 ps at u_stc.g_stc[1].base[5]$_DFFE_PP_/CLK, limit 60.0 ps, 0 over

The register and macro clock pins of the three clocks add up to 20,887, which covers the 20,853
registers and 27 macros (the seven register files have a read and a write clock pin). At TT the old
walk read 39.8 ps as its worst (ungated) pin, while the worst pin behind a gate reads 41.7 ps.
``make check-clock-slew-limit`` runs the check at TT with the limit lowered to 40.5 ps
(``tests/cases/clock_slew_limit.sdc``), between those two figures, and passes only when the check fails
on gated pins. It failed as it should::

   FAIL core_clk: 27263 pins (20087 register and macro clock pins), worst 41.7 ps at clkbuf_leaf_10__023923_/A, limit 40.5 ps, 3 over
        41.7 ps  clkbuf_leaf_10__023923_/A  behind a clock gate
        41.4 ps  clkbuf_leaf_11__023923_/A  behind a clock gate
        40.9 ps  clkbuf_leaf_12__023923_/A  behind a clock gate

The tree needed no change: behind the gates it already meets 60 ps at SS, in both modes, with the
worst pin of the whole tree on a macro clock buffer outside any gate. The figures of the repaired
layouts are in ``runs/signoff_closure.rst`` and ``runs/eco.rst``.
