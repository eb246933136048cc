Late mark of an underflow that waits for the event port
=======================================================

The backpressure run passes with the bench's seed 1 but failed on the frozen RTL (1812223) with
``+seed=4``. We ran it with the simulator command of ``tools/sim.mk`` and ``+seed=4`` added, and the
bench reported::

   BENCH ERROR at cycle 7326: program 6: decode-start late flag 0 after 1 underflows, for unit 3 at 0x00000c33, 1493 bytes, DTS 0x0fffffc63
   BENCH ERROR at cycle 8959: program 6: decode-start late flag 1 after 0 underflows, for unit 4 at 0x00001208, 1990 bytes, DTS 0x0fffffc81
   summary: 690 packets parsed, 7638 drain beats, 95 decode-starts, 46 underflows, 0 overflows
   BENCH FAIL

Failing sequence
----------------

A probe bound into ``cpb_timing`` (kept in ``build/``, not committed) traced program 6, which selects
STC 2. Cycles count rising edges of ``core_clk`` from time 0, as the bench's messages do. The run is in
its second part, with ``evt_ready`` held low and ``drain_ready`` toggling every cycle.

=========== ===================================================================================
Cycle       Program 6
=========== ===================================================================================
5696        The AU at 0x9AF (644 bytes, DTS 0x0FFFFFC45, already late) completes, and the AU at
            0xC33 (DTS 0x0FFFFFC63) starts. STC 2 reads 0x0FFFFFCB8, so the new AU is due at once.
5706        Decode-start of the AU at 0x9AF commits and stays on the port, since ``evt_ready`` is
            held low.
5710        The program is picked again. Its list is empty, so the sequencer takes the AU in
            progress, 0xC33, as an underflow.
5714        Drain step: the underflow is decided (due, incomplete, no AU change seen).
5715        Decide step. ``evt_valid`` is still high with the waiting decode-start, so the
            sequencer waits here.
6561        The AU at 0xC33 completes with 1,493 bytes, and the AU at 0x1208 (DTS 0x0FFFFFC81)
            starts. The descriptor of 0xC33 is written with late clear. STC 2 reads 0x0FFFFFCE0.
            The drain has acked up to 0x1121 and passes the AU's end between cycles 6,600 and
            6,800.
7292        ``evt_ready`` returns, the decode-start of 0x9AF leaves, and the underflow commits with
            S = 0xC33 and DTS 0x0FFFFFC63. STC 2 reads 0x0FFFFFD08. The late mark of the commit
            sets the late flag of the AU in progress, which is now 0x1208.
7325        Decode-start of 0xC33, drained, with late clear (the first error).
8945        The AU at 0x1208 completes with 1,990 bytes, and its descriptor is written late.
8959        Decode-start of 0x1208 with late set, and no underflow was sent for it (the second
            error).
=========== ===================================================================================

The case needs three things in one program: an AU that starts already due (its DTS behind the STC),
the program's previous event still on the port with ``evt_ready`` low when that AU is taken as an
underflow, and the AU completing before ``evt_ready`` returns. The drain plays no part in the fault.
It only delays the decode-start of 0xC33 until that AU has drained.

Cause
-----

The sequencer decides an underflow in its drain step, checking that no AU change of the program has
been seen, and commits it in the decide step once the event port is free. The late mark went to the
descriptor writer with the commit, where it sets the late flag of whatever AU is then in progress. The
decide step can wait for the port for any number of cycles, and an AU change during that wait was
neither checked again nor followed by the mark. The event fields come from the snapshot taken at the
pick, so the event and the mark named different AUs.

Rule and fix
------------

An underflow marks late the AU that was in progress when it was found due, which is the AU whose S
and DTS the event carries. That AU's decode-start carries the late flag, and the next AU's carries it
only after an underflow of its own. The specification (Events, in ``doc/interface.rst``) now states this
with the same example. The reference model in ``tb/cpb_ref_pkg.sv`` already checked it this way, so the
testbench is unchanged.

The mark now leaves from a register loaded in the drain step, so it reaches the descriptor writer in
the first cycle of the decide step whether or not the event port is free. In that cycle the AU is
either still in progress, and its late flag is set, or it completes in that cycle, and the descriptor
being written takes the mark, as before. The event itself still commits when the port is free::

   -  assign late_valid = commit && seq_kind == EVT_UNDERFLOW;
      assign late_program = seq_program;
   ...
   +  always_ff @(posedge clk) begin
   +    if (reset) begin
   +      late_valid <= 1'b0;
   +    end else begin
   +      late_valid <= step == DRAIN && seq_kind == EVT_UNDERFLOW && ready;
   +    end
   +  end

A decided underflow always commits, so no mark is left without its event. The program stays masked
until the underflow has left, so the decode-start of the marked AU still follows its underflow.

Results
-------

Every simulation used 2 threads, at most two at a time. The frozen RTL was run from a copy of its
``rtl/`` in ``build/``, with the same testbench.

====================================== ======================= ======================
Check                                  Frozen RTL (1812223)    Fixed RTL (483625f)
====================================== ======================= ======================
backpressure, ``+seed=4``              FAIL (2 errors)         PASS (47 underflows)
backpressure, seeds 1 to 20            11 of 20 pass           19 of 20 pass
``make sim``, 12 runs                  12 of 12                12 of 12
``make xcheck``                        PASS (4,169 cycles)     PASS (4,169 cycles)
``make sim-verilator``, 12 runs        not run                 12 of 12
Verilator, backpressure seeds 4, 20    not run                 both pass
``make synth equiv-synth``             not run                 EQUIVALENT
====================================== ======================= ======================

Synthesis ran with its thread count lowered from 8 to 4 (a copy of the script in ``build/``). It gave
72,551 cells, 20,853 of them registers (one more than the frozen netlist's 20,852, the new mark
register), 40,590.3 um2 with the macros, and an estimate that misses ``core_clk`` by 3 ps::

   Note: [FLOW-040] 72551 cells, 20853 of them registers, area 40590.3; the clock of 851 ps is missed by 3 ps
   equiv synth: EQUIVALENT, 4955 of 4955 compare points, state elements 21173 (RTL) and 21121 (netlist)

No layout, timing or sign-off ran on the fixed RTL. The frozen layout and its sign-off no longer match
the RTL, so the block needs a new layout and a new sign-off. The mutant and coverage checks were not
run again.

On the frozen RTL, seeds 4, 6, 7, 8, 10, 11, 18, 19 and 20 failed. The first eight gave the same pair of
late-flag errors, in programs 2, 6, 7, 10 and 11. All eight pass with the fix.

Seed 20 fails before and after the fix, with a different error::

   BENCH ERROR at cycle 11450: program 10: ring overflow of unit 12 at 0x000038e3, 446 bytes, DTS 0x0fffffd4c, which this run never fills
   BENCH ERROR at cycle 11492: program 10: ring overflow of unit 13 at 0x000038e3, 795 bytes, DTS 0x0fffffd4c (no timestamps), which this run never fills

That is a real ring overflow, which the specification asks for. Program 10 gathers 3,007 bytes behind
the held drain, and afterwards it gets about a tenth of a drain that is ready 80% of the time. From
cycle 10,601 to 11,400 the drain sent a beat in each of its 641 ready cycles, 72 of them for program
10, while program 10 took 158 of the 638 ingress beats. Its write offset ran 4,675 bytes ahead of the
drain at cycle 11,400, with 446 bytes more open, against a ring of 4,864 bytes. The run's stimulus with
this seed breaks the run's assumption that no ring fills. The RTL was not changed for it, and it stays
listed in ``signoff/pending``. The same seed passes in the Verilator build of the bench. We did not look
into how the two builds' runs differ.
