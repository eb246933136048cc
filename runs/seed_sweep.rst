Seed sweep, program counts and random starts
============================================

Every run of the top-level testbench draws its ES streams, packet gaps, bursts and ready patterns from
``+seed`` (1 when it is not given), so all twelve runs are randomized. The landing check only ever runs
seed 1. ``make sim-seeds`` runs each of the twelve on seeds 1 to 20 (``SEEDS`` changes the list), three
simulations at a time on two threads each, and writes one log per run and seed to
``build/bench/seeds/RUN-SEED.log``. It prints a pass count per run and one line per failure, says whether
``tb/pending`` lists the failure, and fails if any run fails. ``make sim-programs`` runs the twelve at
seed 1 with the top's ``PROGRAMS`` at 12, 32 and 48. The bench must not override a parameter itself, so a
second top (``tb/cpb_tb_programs.sv``) sets it with a defparam and prints the value. Neither target is
part of ``make ci``. A sweep of 240 runs took 3 to 5 minutes on six cores.

Results
-------

The first sweep ran the bench of 8a5e110 on the frozen RTL (1812223). The second ran after the fixes
below, with the RTL of cc5fb72, whose synthesized logic is that of 1812223.

=============== ==================== ==================== =====================
Run             seeds 1 to 20 before seeds 1 to 20 after  seeds 21 to 60 after
=============== ==================== ==================== =====================
workload        20                   20                   40
backpressure    11                   12 (8 listed)        26 (14 listed)
discontinuity   20                   20                   40
overflow        15                   20                   40
descriptors     20                   20                   40
malformed       17                   20                   40
stc             20                   20                   40
reset_core      20                   20                   40
reset_ahb       20                   20                   40
reset_stc       20                   20                   40
reset_all       20                   20                   40
latency         20                   20                   40
all runs        223 of 240           232 of 240           466 of 480
=============== ==================== ==================== =====================

=============== ============ ============
PROGRAMS        before       after
=============== ============ ============
12              12 of 12     12 of 12
32              11 of 12     12 of 12
48              10 of 12     12 of 12
=============== ============ ============

Seeds 21 to 60 were first run part way through the fixes, which is how the last four fixes below were
found. The column gives the final bench, which also ran on all 60 seeds in one call::

   overflow        60 of  60 pass
   sim-seeds: 698 of 720 runs pass

On seeds 1 to 20 the failures left are all the known underflow fault of the frozen RTL, and each stands
in ``tb/pending``::

   FAIL backpressure-4   BENCH ERROR at cycle 7326: program 6: decode-start late flag 0 after 1 underflows,
                         for unit 3 at 0x00000c33, 1493 bytes, DTS 0x0fffffc63, listed in tb/pending
   sim-seeds: 232 of 240 runs pass

Backpressure and the known underflow fault
------------------------------------------

Seeds 4, 6, 7, 8, 10, 11, 18 and 19 fail the same way. While the drain is held, the timing manager sends an
underflow that names a complete AU waiting for the drain (its S and DTS), although the underflow is
specified for the AU in progress only. The late mark then lands on the AU in progress. The named AU's
decode-start carries late 0 and a later AU's carries late 1. We checked each seed with a probe in the
reference model: the named AU had been complete at the ingress for 230 to 1,500 cycles when its underflow
came. The RTL is not changed here, since its fix needs a new layout and sign-off.

Seed 20 failed differently: program 10 raised a ring overflow in a run that counts every ring overflow
as an error. A probe on the packer showed a real full ring at cycle 11,436 (write word 930, first unread
word 627, and a beat that spills into word 931, which is 304 words on). With the drain ready 80% of the
time and resending partial words, one program can fall a whole ring behind. At 32 and 48 programs the
rings hold only 2,048 and 1,280 bytes, and the run fills one on its first seed. The bench now paces each
program's packets in this run to the room left in its ring, counting the bytes not yet drained and those
still queued, and ends the held-drain traffic early when a ring is out of room. At seed 1 and 13 programs
the pacing never acts, and the run gives the same 690 packets, 7,674 drain beats and 104 decode-starts as
before.

Malformed packets
-----------------

Seeds 3, 11 and 20 missed the second PES header error. The run sets the header length to 9, which is
short only for a header with PTS and DTS, and these seeds picked a header with PTS alone. The length is
now one byte short of whatever the header carries (9 or 4). Seed 11 also parsed 149 packets against a
floor of 150, because the share of the disabled program 4 in the last traffic depends on the seed. Only
111 packets are sure to be parsed, so the floor is now 110. At 48 programs, tag 47 is a real program, so
the middle out-of-range tag is now halfway between ``PROGRAMS`` and 63.

Overflow and the reference model
--------------------------------

The overflow run lets program 7 overflow over and over while events are held, so many AUs leave no
event of their own. The model infers them from the offsets of later events, and two seeds showed where
that falls short.

Seeds 2 and 9 ended with program 7's last AU dropped at a boundary while its overflow record waited.
The specification allows this, but no later event names an AU behind it, so the model kept it as open
and found its bytes never drained. At the end of such a run the bench now reads ``PROG_OFFSET`` and
``PROG_ERRORS``, and the trailing AUs that the write offset shows never stored a byte are taken as lost
(counted when the counter has an overflow to spare). The write offset is still checked after that.

Seeds 10 and 20 counted one overflow fewer than the model inferred (26 against 9 seen and 18 inferred
at seed 10). Probes on the descriptor writer's unit events and the overflow counter showed the
difference. Unit 14 had its boundary in the beat that the overflow at cycle 10,177 dropped. That beat
started no AU and is not counted, while the model had counted unit 14 as an AU discarded while the
record waited. From the offsets alone the two are the same, so each AU that an event passes over is now
counted as unsure. The counter must reach the sure count, and where no ring may fill, stay at or below
the whole count.

A wider sweep (seeds 21 to 60) showed two more faults of the model here. At seed 53 a ring overflow
named a no-timestamp AU at 0x12b1 with 587 bytes discarded, and the model took it for an earlier
no-timestamp AU of 393 bytes at the same offset. A ring overflow now matches only an AU that its length
fits. At seeds 36 and 56, two AUs of equal length (412 bytes at seed 36) lie among those that an overflow
event passes over. The block kept the earlier one, a no-timestamp AU, and the model kept the later one,
so the decode-starts that follow found the wrong AU at the head. The offsets cannot tell the two apart,
and at 4% drain readiness the bytes that could are not yet drained when the event comes. Now, when an
event finds such an AU in its way, and an earlier AU of the same length that the overflow passed over is
the one the event names, with only discarded AUs between them, the two change places. The decode-start
still checks the drained bytes of the AU it names.

Seed 7 did not reach an overflow at a boundary while dropping, which the run requires. The discarded
AU's start lay 24 bytes short of the ring's end, so every AU of 8 to 24 bytes overflowed by itself and no
boundary ever found the ring full. When the small AUs end without that case, AUs of 4 to 10 bytes now
follow until a boundary finds the ring full. Seed 1 sends the same traffic as before, and its run ends
about 470 ns later because of the end-of-run register reads.

Other runs on seeds 21 to 60
----------------------------

Discontinuity seed 43 failed on a duplicate packet of program 3. The block discarded the AU at 0x829
and the next AU started at the same offset with the same DTS. Its underflow at cycle 5,179 was for the
AU in progress, as specified, but the model pinned it on the discarded AU, so the later decode-start with
the late flag looked wrong. An underflow that matches a discarded AU now goes to the AU that replaced
it, when that one has the same offset and DTS. Underflows that name AUs discarded after the event was
picked still match as before.

Workload seeds 42 and 48 gave 59 decode-starts against a floor of 60, with every AU released as the
model expects. The count follows the AU sizes that a seed draws (59 to 78 over seeds 1 to 60, 62 at
seed 1), so the floor is now 50.

The backpressure failures of seeds 34, 36, 38, 39, 43, 45, 46, 48, 50, 52, 53, 55, 56 and 57 are the
known fault. Each was probed as above, and each stands in ``tb/pending``.

Random start
------------

From a random start state (``make sim-random-start``, two-state simulation with random registers in
``cpb``), the assertions in ``cpb_ingress``, ``cpb_drain`` and ``cpb_packer`` fired at the first
``core_clk`` edge (556 ps), before the synchronized reset had cleared the state::

   ERROR: rtl/cpb_ingress.sv:239: [ProcAssertFail] concurrent assertion failed
          Time: 556  Scope: cpb_tb.dut.u_ingress

Every run still ended ``BENCH PASS``, but the simulator's exit status was 1 in 12 of 32 runs (random
starts 1, 2 and 4, in all four reset runs), with 36 firings in ``cpb_drain``, 12 in ``cpb_ingress`` and 4
in ``cpb_packer``, all at 556 ps.

Each module with assertions (``cpb_ingress``, ``cpb_drain``, ``cpb_drain_fifo``, ``cpb_bank``,
``cpb_desc_alloc``, ``cpb_packer``) now holds them off with a flag that an initial block sets one cycle
after the first edge at which its domain's synchronized reset is high. A flag set at that edge itself was not enough, because the
assertion there still sampled the state from before the reset. Once set, the flag never clears, so
resets later in a run are covered by ``disable iff`` on the reset as before. Synthesis leaves the
initial blocks out, and the netlist of cc5fb72 is byte for byte the one of the frozen RTL (73,026 cells,
20,852 registers).

The target now runs the four reset runs from eight random starts (32 runs) and checks the exit status
too. All 32 pass. It then forces a bad ingress FIFO fill and drain read-valid pattern 20 cycles after the
core reset, from a random start, and the checks must fire::

   bad state forced at 1017418
   ERROR: rtl/cpb_ingress.sv:250: [ProcAssertFail] concurrent assertion failed
   ERROR: rtl/cpb_drain.sv:778: [ProcAssertFail] concurrent assertion failed
   ERROR: rtl/cpb_drain.sv:779: [ProcAssertFail] concurrent assertion failed

The ``sim-random-start`` row of ``signoff/pending`` is removed.

Seed 1 and the sign-off bench
-----------------------------

At seed 1, which the sign-off runs, every run of the final bench gives the same packets, drain beats
and events as the bench of 8a5e110, and ends at the same time, with two exceptions. The overflow run
ends 468 ns later because of its end-of-run register reads, and the malformed run sends its middle
out-of-range tag as 38 rather than 47. The bench built with Verilator, as the sign-off builds it,
passes all twelve runs in 15.9 s together::

   workload         1354 ms  BENCH PASS
   reset_core       4287 ms  BENCH PASS
   latency           307 ms  BENCH PASS

On the fixed RTL
----------------

With the underflow fix of 483625f, the bank staging rounds, the drain latency figure and the underflow_mark run
merged (main at 8f417c7), ``make sim-seeds SEEDS="1 ... 60"`` ran all thirteen runs of ``make sim`` on 60 seeds
each. Every run passed, and the 22 backpressure seeds that failed on the underflow fault pass now, so their rows
and ``tb/pending`` itself are gone (the sign-off refuses a second list of open items)::

   backpressure    60 of  60 pass
   underflow_mark  60 of  60 pass
   sim-seeds: 780 of 780 runs pass

``make sim-programs`` on the same tree (68a385b) passed 38 of 39 runs. The latency run at 12 programs fails the
staging cover that came with the bank staging rounds: at every bank both entries fill with entry 0 the older,
but never with entry 1 the older, while every data check of the run passes::

   cover: bank 0 both full 16 with entry 0 older, 0 with entry 1 older; drain reads from entry 0 1, entry 1 2; ...
   BENCH ERROR: bank 0 missed a staging state
   sim-programs: 38 of 39 runs pass

The rounds need a chain of one-word reads of every program at one bank, and with 12 programs the chain does
not reach the second age order. This was not traced further, and it stands in ``signoff/pending``
(``sim-programs-latency-12``). The signed-off size of 13 programs, and 32 and 48, reach every state.

Not run or still open
---------------------

The whole sign-off of 0d5e146 ran this bench, with 25 of 30 mutants caught and 99.0% of lines and 97.5%
of branches covered (``signoff_closure.rst``). No separate bench of the
front units exists in this repository, so the top-level runs at 32 programs are all that cover that
size, and they saw no missing beat. The runs at 12, 32 and 48 programs used seed 1 only.

Testbench with the overflow order check
---------------------------------------

Both sweeps ran again on a clean clone of b3c5639, whose testbench checks the round-robin order of
overflow events (``mutant_survivors.rst``), with 7 jobs of 2 threads each::

   make sim-seeds SWEEP_JOBS=7 SWEEP_THREADS=2       (2.5 minutes)
   sim-seeds: 260 of 260 runs pass

   make sim-programs SWEEP_JOBS=7 SWEEP_THREADS=2    (31 s)
   FAIL latency-12             BENCH ERROR: bank 0 missed a staging state, listed in signoff/pending
   sim-programs: 38 of 39 runs pass

The overflow run passed on seeds 1 to 20 and at 12, 32 and 48 programs, so the order check raised no
error on the RTL in any of them. The one miss is the listed staging cover at 12 programs.

Seeds 21 to 60 then ran on the same testbench, at 67f9c02 (whose testbench and RTL are those of b3c5639),
with two jobs of one thread each at low priority beside a whole sign-off, followed by the Verilator build
of the bench::

   make sim-seeds SEEDS="21 ... 60" SWEEP_JOBS=2 SWEEP_THREADS=1      (724 s)
   sim-seeds: 520 of 520 runs pass

   make sim-verilator                                                  (1,993 s with the build)
   every one of the thirteen runs ends BENCH PASS

So on this testbench every run passes on seeds 1 to 60 (780 of 780), the overflow run included.

Repaired RTL (deadc9e)
----------------------

``make sim-seeds`` on seeds 1 to 20 of the repaired RTL and its testbench passed 260 of 260 runs of
the thirteen runs that were there before, and failed all 20 of the new rewind run (1 minute 41 s)::

   workload        20 of  20 pass
   stc             20 of  20 pass
   underflow_mark  20 of  20 pass
   rewind           0 of  20 pass

Seventeen rewind runs fail first on the ingress rate rule in the scene of duplicate packets after
overflows, and three on a reference-model overflow event ahead of it, as ``signoff/pending`` lists
under ``sim-rewind``. Seeds 21 to 60 and ``make sim-verilator`` were not run on this RTL.

``make sim-programs`` on the same commit passed 38 of 42 runs at 12, 32 and 48 programs. The misses are
the latency run's staging cover at 12 programs, as before, and the rewind run at all three sizes, each
first on a reference-model overflow event (``sim-rewind``).

Overflow seeds 44 and 52 on the repaired RTL
--------------------------------------------

The overflow run of the repaired RTL failed on seeds 44 and 52 of 1 to 60, and both were faults of the
reference model. We traced them with ``+trace``, a probe on the packer's unit events and on the event held
in the descriptor writer, and prints in the model, none of which were kept.

At seed 44 the beat of program 7 that held a PES header with DTS 0x0fffffc2e and the boundary of the next
AU found the ring full at cycle 11,745. Its unit event carried the discard and the timestamps but no
boundary, so the descriptor writer made the timestamps pending, and the boundary at 0x1273 at cycle 11,780
bound them::

   11745: packer event discard 1 overflow 1 end 0x000013fc ts 1 dts_valid 1 dts 0x0fffffc2e boundary 0
   11747: desc held discard 1 boundary 0 held.timestamps 1 pending_valid 0 pending_dts 0x0fffffc2d
   11780: packer event discard 0 overflow 0 end 0x00001273 ts 0 dts_valid 0 dts 0x1bc4009c0 boundary 1
   11782: desc held discard 0 boundary 1 held.timestamps 0 pending_valid 1 pending_dts 0x0fffffc2e

That is what the interface asks. The beat is dropped whole with its boundary, a discard leaves the pending
timestamps as they are, and the first boundary that starts an AU binds them. The model had given them to
the AU whose boundary fell in the dropped beat, so its unit 42 had none::

   BENCH ERROR at cycle 12448: program 7: decode-start event (offset 0x00001273, DTS 0x0fffffc2e) while
   unit 42 at 0x00001273, 536 bytes, DTS 0x0fffffc2e (no timestamps) stands ahead of it

An AU that an overflow event passes over either had its boundary in a dropped beat or started and
overflowed while the record waited, and the offsets cannot tell which. Our first mend handed the
timestamps on in every case, and the sweep then failed seeds 40, 54, 56 and 60, where the AUs passed over
had started. At seed 40 the packer started each of them at 0x11f6, the last at cycle 10,921, so the AU that
the block kept there has no timestamps. So the next AU without a PES header of its own now keeps its own binding and gets the other as
an alternative, and the first event that names it settles which one holds. A ring overflow that discards
bytes is also no longer matched to an AU that was discarded before at the same offset, since only an
overflow of length 0 can name one.

At seed 52 the block kept program 7's unit 12 at 0x113f (314 bytes, boundary at cycle 10,931, complete at
10,952), and the AUs after it overflowed while the record waited. The model's search over the silently
discarded AUs kept unit 34 instead, which also has 314 bytes and no timestamps, so both choices reach the
next overflow event at 0x1279. The decode-start then found the bytes of unit 12 drained::

   BENCH ERROR at cycle 13318: program 7: decode-start for unit 34 at 0x0000113f, 314 bytes, DTS 0x0fffffc2b
   (no timestamps) before the drain delivered it: byte 3 of 314 (offset 0x00001142) drained as 0x49,
   expected 0x09

A decode-start comes only after the drain has delivered its AU, so where the image holds the earlier of two
such units and not the later, the model now swaps them before its checks. The image check still applies
to the AU named. The RTL is unchanged.

``make sim-seeds`` on seeds 1 to 60 ran with two jobs of two threads each, before on the testbench of
021ee6b and after on that of 1efc07f (12 and 11 minutes):

=============== ============ ============
Run             before       after
=============== ============ ============
overflow        58 of 60     60 of 60
rewind          0 of 60      0 of 60
other twelve    720 of 720   720 of 720
all runs        778 of 840   780 of 840
=============== ============ ============

Apart from those of overflow seeds 44 and 52, the 780 logs of the runs other than rewind are the same before and
after, line for line, less the simulated time. The rewind runs fail first on the same line on all 60 seeds,
and the model reports fewer errors after the first on 33 of them and more on none (at seed 1 the errors
around program 10's unit 335 stay). ``make sim`` after passes 13 of 14, with rewind failing as listed.

The overflow run at 48 programs now passes on seed 9, on the testbench before as well as after. Its
failure was seen when the owed underflow came in (``underflow_owed.rst``), and we did not look for the
change that removed it. After, the run at 48 programs passes 57 of seeds 1 to 60 and fails 19, 20 and 32,
which fail the same way before (of seeds 13 to 60, only these three ran before). At seed 19 the block kept
the AU at 0x345 with DTS 0x0fffffc1e (309 bytes), while the silent search kept a later one of 345 bytes
and a different set of AUs after it that reaches the same offset. Seeds 20 and 32 fail on the same kind of
event and were not traced. The other runs at 48 programs, ``make sim-programs`` and ``make sim-verilator``
were not run.

Testbench of 6e80fe2
--------------------

The testbench of 6e80fe2 holds both mends of the reference model (``rewind_timestamps.rst``) and the new
underflow_discard run (``underflow_owed.rst``), on the RTL of 2256b54. We ran every sweep once more on
it, with two jobs of two threads each while the landing check's rehearsal ran beside them::

   make sim-seeds SEEDS="1 ... 60" SWEEP_JOBS=2 SWEEP_THREADS=2      (11 minutes)
   sim-seeds: 780 of 900 runs pass

   make sim-programs SWEEP_JOBS=2 SWEEP_THREADS=2                   (45 s)
   sim-programs: 38 of 45 runs pass

   make sim-verilator SIM_THREADS=2                                  (9 minutes with the build)

=================================== =============== ================= ====================
Run                                 seeds 1 to 60   12, 32 and 48     Verilator, seed 1
                                                    programs, seed 1
=================================== =============== ================= ====================
the twelve of the sign-off's list   720 of 720      35 of 36          12 of 12
underflow_mark                      60 of 60        3 of 3            pass
rewind                              0 of 60         0 of 3            fail
underflow_discard                   0 of 60         0 of 3            fail
=================================== =============== ================= ====================

Every rewind log holds one error, the ingress rate rule in the scene of duplicate packets after
overflows (``sim-rewind``), and every underflow_discard log holds two, one for each trial
(``sim-underflow-discard``). The miss at 12 programs is the listed staging cover of the latency run.
Under Verilator the rewind run refuses 167 of 9,035 beats where the simulator refuses 212 of 9,092. We
did not trace why the two builds differ there.

The overflow run at 48 programs, alone on seeds 1 to 60 with the second top of ``make sim-programs``,
passes 58 and fails seeds 19 and 32 in the reference model (``sim-overflow-48-silent-sets``). Seed 20,
which failed on 1efc07f, passes::

   BENCH ERROR at cycle 11430: program 7: decode-start event (offset 0x00000345, DTS 0x0fffffc1e) while
   unit 14 at 0x00000345, 345 bytes, DTS 0x0fffffc24 (no timestamps) stands ahead of it
   BENCH ERROR at cycle 11465: program 7: decode-start event (offset 0x000004a4, DTS 0x0fffffc31) while
   unit 8 at 0x000004a4, 467 bytes, DTS 0x0fffffc1e stands ahead of it

Staging cover at 12 programs
----------------------------

In each staging round of the latency run (``mutant_survivors.rst``, Bank staging rounds) the end of
program 5's short packet and the first beat of program 3's packet fill both entries of the bank with entry
0 the older, and program 7's first beat writes the bank again one ingress packet later, twelve cycles after
program 3's. Entry 1 becomes the older only if the bank is read in every one of those twelve cycles, so
that both entries are still full when program 7's word arrives. The chain of one-word reads that does this
has one word per program, but it loses a cycle after its first read. That read is program 0's, and
program 0 was the only program with a word when the held drain took it, so the drain's pick register
still names program 0 afterwards. The rest of the chain gives one read fewer than the programs, which is
12 at 13 programs and 11 at 12. At 12 programs the last read (program 3's word, from entry 1) came two
cycles before program 7's write, and the cycle between flushed entry 0. Bank 0 in the first round, before::

   cycle 6568  staged 11  older 0  read of row 63 served
   cycle 6569  staged 11  older 0  no read, entry 0 flushed
   cycle 6570  staged 10           write of row 147 (program 7)
   cycle 6571  staged 01           entry 1 flushed, program 7's word in entry 0

Below 13 programs, program 0 now sends the short packet in place of program 5. Its word has already been
read at the start of the chain, so the two new bytes make it eligible again, and the round-robin wraps to
it just before program 3 and reads it from entry 0. That adds the missing read::

   cycle 6568  staged 11  older 0  read of row 2 (program 0) from entry 0
   cycle 6569  staged 11  older 0  read of row 63 (program 3) from entry 1
   cycle 6570  staged 11  older 0  write of row 147, read refused
   cycle 6571  staged 11  older 1

At 13 programs and more the rounds keep program 5, and the latency logs at 13, 32 and 48 programs are
the same before and after, line for line, less the simulated time. The release timing, the rewind rounds
and the drained-byte and rewind data checks are unchanged. Per bank (every bank prints the same counts):

=============== ============ ============ ============= ============= ================
Programs        entry 0      entry 1      drain read    drain read    rewind read,
                older        older        from entry 0  from entry 1  one entry full
=============== ============ ============ ============= ============= ================
12, before      16           0            1             2             1
12, after       17           1            1             2             1
13              18           1            1             2             1
32              24           34           1             2             1
48              24           66           1             2             1
=============== ============ ============ ============= ============= ================

We ran, with two jobs of two threads each::

   make sim-programs SWEEP_JOBS=2 SWEEP_THREADS=2
   sim-programs: 39 of 45 runs pass

   make sim
   13 of 15 pass, rewind and underflow_discard fail as listed

   make sim-seeds SEEDS="1 ... 20" SWEEP_JOBS=2 SWEEP_THREADS=2
   sim-seeds: 260 of 300 runs pass

The latency run passes at 12, 32 and 48 programs and on seeds 1 to 20 at 13, and the only failures are
the rewind and underflow_discard runs at every size and seed (``sim-rewind``, ``sim-underflow-discard``).
The latency run at 12 programs also passes alone on seeds 1 to 20. ``make sim-verilator`` was not run, and
the rounds were not tried below 12 programs, where the chain is shorter still.

Overflow seeds 19 and 32 at 48 programs
---------------------------------------

Both failures were faults of the reference model. We traced them with ``+trace``, ``+trace_drain`` and
prints of program 7's unit list at each of its events, none of which were kept.

At seed 19 program 7 had an overflow event for unit 3 at 0x345 (435 bytes, cycle 10,437), and its next
one came at cycle 11,259, at 0x778 with 136 bytes and no timestamps. Of the 31 units in between, none
had an event of its own. The block kept units 7, 33 and 34 (309 + 451 + 315 = 1,075 bytes), and the
136 bytes were those of unit 35. The model's silent search took the first set that reached 0x778, units
14, 27 and 29 (345 + 318 + 412 = 1,075 bytes), and gave the event to unit 34, which also has no
timestamps. From there on its view agreed with every overflow
event and none of the decode-starts::

   11259: event 2 program 7 start 0x00000778 length 136 DTS 0x000000000 PTS 0x000000000 flags 01
   11430: event 0 program 7 start 0x00000345 length 309 DTS 0x0fffffc1e PTS 0x0fffffc1f flags 00
   BENCH ERROR at cycle 11430: program 7: decode-start event (offset 0x00000345, DTS 0x0fffffc1e) while
   unit 14 at 0x00000345, 345 bytes, DTS 0x0fffffc24 (no timestamps) stands ahead of it

Seed 32 is the same case. The block kept units 33, 34 and 35 (587 + 381 + 353 = 1,321 bytes) ahead of
the overflow at 0x9cd at cycle 11,262, while the model kept units 8, 17 and 19 (467 + 333 + 521 =
1,321 bytes). The later decode-starts at 0x4a4, 0x6ef, 0x86c and 0x9cd carry the DTS of units 33, 34,
35 and 40.

The block is right by the interface specification (Events, on overflows while a record waits). Every
AU that overflows while the record waits is counted and discarded without an event, and the next event
can name an AU further on. Which AUs fit depends on how much the drain has freed, and the model does
not follow ring space, so the offsets alone cannot choose between two sets of the same length.

At seed 32 the drain image can choose. When the overflow at 0x9cd arrived, it already held the first 28
bytes of unit 33 at 0x4a4, while the model's unit 8 agrees there in 4 bytes, three of them its start code. At seed 19 it
cannot. The bytes that it held at 0x345 then belong to neither set, and unit 7 and unit 14 each agree
with them in scattered bytes only (15 and 10 of them). There, only the decode-start at
cycle 11,430 tells the sets apart, so the model must revisit a choice made 171 cycles before, with the
overflow event at 0x778 given to unit 35 in place of unit 34.

We tried a silent search that carries, for each reachable offset, the most bytes that the image agrees
with over the units kept on the way, with ties going to the earlier match as before. It passed the
overflow run at 48 programs on all of seeds 1 to 60, and left every other log of ``make sim-seeds``
(seeds 1 to 60, 780 of 900), ``make sim`` (13 of 15) and ``make sim-programs`` (38 of 45) the same as
before, line for line, less the simulated time. We did not keep it, because at seed 19 it chose the
right set on those 15 against 10 chance matches. A count of matching bytes from the start of each unit
would decide seed 32 on the same evidence and leave seed 19 failing. It was not run through the sweeps.
The RTL and the testbench are unchanged, and the miss stays listed (``sim-overflow-48-silent-sets``).

Testbench of bb1b5b7
--------------------

With the staging rounds of the two sections above in the latency run, the sweeps ran once more on
bb1b5b7, with two jobs of two threads each beside the landing check::

   make sim-seeds SEEDS="1 ... 60" SWEEP_JOBS=2 SWEEP_THREADS=2      (15.5 minutes)
   latency         60 of  60 pass
   rewind           0 of  60 pass
   underflow_discard   0 of  60 pass
   sim-seeds: 780 of 900 runs pass

   make sim-verilator SIM_THREADS=2                                  (11 minutes with the build)

The twelve runs of the sign-off's list and underflow_mark passed on every seed, and under Verilator,
where rewind and underflow_discard fail as listed. Since 95ab252 the sweep's summary finds a run's own
row in ``signoff/pending`` (``sim-rewind``, ``sim-underflow-discard``), so those misses print as listed.
With the ``sim-underflow-discard`` row taken out of a copy of the file, that run's miss printed as not
listed.

RTL with the kept underflow slot
--------------------------------

On the RTL of be10cd6 and the testbench of 15acbf8 (underflow_discard with its lost descriptor and
ring full trials, and the new underflow_two_discards run), with two jobs of two threads beside layout
runs::

   make sim-seeds SEEDS="1 ... 60" SWEEP_JOBS=2 SWEEP_THREADS=2      (14.3 minutes)
   underflow_mark  60 of  60 pass
   rewind           0 of  60 pass
   underflow_discard  60 of  60 pass
   underflow_two_discards   0 of  60 pass
   sim-seeds: 840 of 960 runs pass

   make sim-verilator SIM_THREADS=4

The fourteen runs of the sign-off's list, which now has underflow_mark and underflow_discard too,
passed on every seed and under Verilator (16.1 s together there). rewind and underflow_two_discards
fail on every seed, for their listed faults (``sim-rewind``, ``sim-underflow-two-discards``), and the
summary printed each of those misses as listed. ``make sim-programs`` was not run on this RTL.

Packer with the repaired read-back (7bbca6b)
--------------------------------------------

On 7bbca6b with its own bench, ``make sim-seeds SWEEP_JOBS=2 SWEEP_THREADS=2`` passed 355 of 360 runs. The
five failures were needs of the bench, not rules of the block::

   FAIL duplicates-7      BENCH ERROR at 11218.0 ns: the run exercised counter skips in the mixed scene 3 times, it needs 5
   FAIL discontinuity-10  BENCH ERROR: only 4924 drain beats, the run needs 5000

Seeds 9, 13 and 19 of duplicates failed like seed 7. The mixed scene chose its skips at random, 25% of the
packets of the programs given that role, and on those seeds its 4,500 cycles held 3 or 4. It now keeps sending
at line rate with the drain running until every kind of packet has reached its need, at most three times its
planned length (4de7a2b), so the needs are unchanged.

The drain count of discontinuity seed 10 fell from 5,041 words on c3378ed to 4,924. A run's packets are not the
same on two RTLs, though, because the bench draws its idle noise, ready patterns and STC extensions from the
generator that also chooses packets, so the number of cycles the block takes shifts the stream. We therefore
ran a bench copy under ``build/`` whose per-cycle draws use a second generator, with ``+trace_drain`` on both
RTLs, and counted the words per program. For seed 10:

============================================ ============ ============
Figure (seed 10, same packets)               c3378ed      7bbca6b
============================================ ============ ============
drain words                                  4,980        4,912
bytes in those words                         76,619       75,628
partial words                                407          391
decode-starts                                70           70
bytes of AUs checked at their decode-starts  43,905       43,905
============================================ ============ ============

All 68 fewer words belong to program 8, which breaks its counter in each of 262 packets. Its words that the
rewinds took back carried 12,513 bytes on c3378ed and 11,522 on 7bbca6b, exactly the 991 bytes of the
difference, because the new packer holds the program's committed offset at S while a repaired word is held and
so lets the drain read less of an AU that is discarded next. Over seeds 1 to 20 with the same packets on both
RTLs, 7bbca6b sent 32 to 115 fewer words and 9 to 24 fewer partial words, with the same decode-starts and the
same checked bytes on every seed. The block delivers what it must, and the word count measured resends.

The run now needs 40,000 bytes of AUs compared with the drain image at their decode-starts (fe7a5a3). The
model counts them and the summary prints them. 7bbca6b checked 43,116 bytes or more on seeds 1 to 60
(discontinuity seed 26 had also fallen to 4,910 words), and c3378ed 42,226 or more on seeds 1 to 20. With the
need set at 100,000 in a bench copy, seed 1 failed with ``only 50807 bytes of AUs checked at their
decode-starts, the run needs 100000``. The need is 5% under the lowest figure seen, so a seed of a later RTL
can still fall below it without a fault.

With these changes and the rewind_paths run, ``make sim-seeds SWEEP_JOBS=2 SWEEP_THREADS=1`` on 7bbca6b and
the bench of ad34da5 passed every seed of the 18 earlier runs (360 of 380, rewind_paths failing on all 20 as
listed). The duplicates run also looped without end at 48 programs on the bench of 7bbca6b, where its repeats
scene ran out of rings with room, and now ends that scene early (bfe9d32).
