Ingress rate
============

The block must take one 16-byte beat a cycle with no gap. We measure this in ``make sim`` as the beats taken
over the cycles with ``in_valid`` high, with ``in_valid`` held high through each scene, and each scene prints
it as ``FIGURE in_beats_per_cycle_<scene>``. A scene also fails when ``in_ready`` is low in any such cycle, so a
figure under 1.0000 is always a failing run. The figures come from three RTLs, each named
with its table.

The workload that mixes everything is the duplicates run's mixed scene. Two programs with timestamps fill
their rings while ``drain_ready`` is low for the first 2,250 cycles, and every other program sends clean
packets, repeats half of its packets with the same counter, or breaks half of them, in turn by a skipped
counter, TEI or a PES header without its prefix. The bad headers came in with 630eece, since the scene had held
no TEI packet and no bad header before. A seed's packets depend on the RTL's timing, so the scene's content
differs between the RTLs. Over seeds 1 to 20 at 13 programs it held:

==================================== ================ ================
Content of the mixed scene           89f7945          95b88a7
==================================== ================ ================
cycles of ``in_valid``               4,548 to 8,520   4,548 to 10,824
clean packets                        30 to 85         30 to 111
repeated packets                     11 to 41         15 to 50
counter skips                        5 to 15          6 to 13
TEI packets                          4 to 15          6 to 13
bad PES headers                      3 to 5           3 to 5
ring overflows                       8 to 18          8 to 16
discontinuities                      36 to 75         36 to 89
rewind reads taken by the banks      9 to 25          11 to 25
==================================== ================ ================

Results on the RTL of 95b88a7
-----------------------------

95b88a7 holds the packer with four read-back slots, whose merge stage waits only in the three cases of the
plan (Bank port protocol). We ran it with the bench of 81cf9e8, which adds the third_repeated run below and
has the probes count those waits. ``make sim`` passed 20 of 20, ``make sim-seeds`` (seeds 1 to 20 at 13
programs) 400 of 400 and ``make sim-programs`` (seed 1) 57 of 60, and they read:

================================================== ============== =========== =========== ===========
Figure (run)                                       13, seeds 1-20 12, seed 1  32, seed 1  48, seed 1
================================================== ============== =========== =========== ===========
in_beats_per_cycle (workload)                      1.0000         1.0000      1.0000      1.0000
in_beats_per_cycle_discards (workload)             1.0000         1.0000      1.0000      1.0000
in_beats_per_cycle_full_rings (workload)           1.0000         1.0000      1.0000      1.0000
in_beats_per_cycle_duplicates (duplicates)         1.0000         1.0000      1.0000      1.0000
in_beats_per_cycle_mixed (duplicates)              1.0000         1.0000      1.0000      1.0000
second_pass_held (rewind_paths)                    1.0000         1.0000      1.0000      1.0000
second_pass_ready (rewind_paths)                   1.0000         1.0000      1.0000      1.0000
queued_reads_held (rewind_paths)                   1.0000         1.0000      1.0000      1.0000
queued_reads_ready (rewind_paths)                  1.0000         1.0000      1.0000      1.0000
three_reads_held (rewind_paths)                    1.0000         1.0000      1.0000      1.0000
three_reads_ready (rewind_paths)                   1.0000         1.0000      1.0000      1.0000
in_beats_per_cycle_third_repeated (third_repeated) 1.0000         1.0000      1.0000      1.0000
cycles with ``in_ready`` low, every scene          0              0           0           0
================================================== ============== =========== =========== ===========

The rewind run's three scenes print no figure, and they refused no beat either. Over the 460 runs ``in_ready``
was high in every cycle of ``in_valid`` outside core resets and the cycle after each, which the probes count
for the whole run. The mixed scene, our workload of clean streams, repeated packets, discontinuities and full
rings, took every beat on every seed and size. The three failures of ``make sim-programs`` are rewind_paths
at 12, 32 and 48 programs, where the scenes miss some of their probe needs::

   rewind_paths-32  BENCH ERROR at 12991.9 ns: the run exercised restarts within two words of full (second_pass_held) 2 times, it needs 4

The third_repeated run sends every program in turn one AU a packet, 184 ES bytes behind a delimiter at the
first payload byte with no other zero byte, and every third packet a second time right behind its copy with
the same counter. ``drain_ready`` is low for 3,000 cycles and then high for 1,200 more while the stream goes
on, and ``evt_ready`` stays high. The run fails if ``in_valid`` or ``in_ready`` is low in any cycle between its
first and last beat, and if an AU misses its decode-start. On 95b88a7 it took 4,248 beats in 4,248 cycles (354
packets, 88 of them repeats) at 12, 13, 32 and 48 programs and on seeds 1 to 20. On e74a30a, the packer that
waits for its read-back, the same bench without the probes failed::

   BENCH ERROR at 5355.4 ns: ingress rate rule broken (third_repeated): in_ready low in 163 of 4255 cycles of in_valid at line rate, 0.9617 beats per cycle where the block must take one beat a cycle with no gap

At 48 programs it refused 135 of 4,275 beats there (0.9684 beats per cycle).

The probes count a cycle in which the merge stage waits under the first case that it meets, in the order
below, and report the cycles of each case per scene and per run:

======================================== ================ =================== ==========================
Wait of the merge stage                  13, seeds 1-20   12, 32, 48, seed 1  ``in_ready`` low from it
======================================== ================ =================== ==========================
a filled word in the rebuilt register    17 cycles        0                   0
every read slot taken                    0                0                   0
the cycle after a placed word            17 cycles        0                   0
======================================== ================ =================== ==========================

All 34 cycles fell in three_reads_held, one of the first case and one of the third on each of 17 seeds (all
but 1, 6 and 10). Each pair held the front for 2 cycles, which the ingress FIFO took up, so no beat was
refused. No other scene or run waited, and no run took all four slots.

With the bench of 1f9e467, whose rewind_paths scenes build their cases at every size
(``runs/rewind_paths.rst``, Scenes at other sizes), ``make sim`` passed 20 of 20, ``make sim-seeds`` 400 of 400
and ``make sim-programs`` 60 of 60. Every figure of the table above read 1.0000 again, on every seed and size,
and ``in_ready`` was never low outside reset. On seeds 1 to 20 the merge stage waited in the same 34 cycles as
above. At 12, 32 and 48 programs it waited 2 cycles, both in three_reads_ready at 32 programs, one on a filled
word in the rebuilt register and one after its placement, with the front held for 2 cycles and no beat refused.

Results on the RTL of 89f7945
-----------------------------

The packer of 7bbca6b patched read-backs into its own copy of the word, and its figures follow below. It drained
stale bytes in the rewind_paths run (``runs/rewind_paths.rst``), so 89f7945 went back to the packer that sends
one rewind read at a time and waits for it, which is the RTL of the signed-off layouts. On 89f7945, with the
bench of d4d860f, ``make sim-seeds`` (seeds 1 to 20 at 13 programs) and ``make sim-programs`` (seed 1) read:

=========================================== ================ =========== =========== ===========
Figure (run)                                13, seeds 1-20   12, seed 1  32, seed 1  48, seed 1
=========================================== ================ =========== =========== ===========
in_beats_per_cycle (workload)               1.0000           1.0000      1.0000      1.0000
in_beats_per_cycle_discards (workload)      1.0000           1.0000      1.0000      1.0000
in_beats_per_cycle_full_rings (workload)    1.0000           1.0000      1.0000      1.0000
in_beats_per_cycle_duplicates (duplicates)  0.9514 to 0.9833 0.9719      0.9833      0.9810
in_beats_per_cycle_mixed (duplicates)       1.0000           1.0000      1.0000      1.0000
second_pass_held (rewind_paths)             0.8781           0.8886      0.8796      0.8786
second_pass_ready (rewind_paths)            0.9998 to 1.0000 0.9990      1.0000      1.0000
queued_reads_held (rewind_paths)            0.9027 to 0.9037 0.9037      0.9037      0.9027
queued_reads_ready (rewind_paths)           0.9992 to 1.0000 0.9980      1.0000      1.0000
three_reads_held (rewind_paths)             0.8753 to 0.8897 0.8759      0.9481      0.9670
three_reads_ready (rewind_paths)            1.0000           1.0000      1.0000      1.0000
=========================================== ================ =========== =========== ===========

The sweeps ended 320 of 380 and 48 of 57. Rewind, duplicates and rewind_paths failed on every seed and size,
for ``in_ready`` alone, and every other run passed. No byte was wrong in any run. The mixed scene keeps line
rate here too, since its repeats and skips come far enough apart for each read-back to return before the next
AU of the program starts, but a repeated packet right behind its copy costs 1.7 to 4.9% of the beats with the
drain held, and the rewind_paths scenes up to 12%.

Results on the RTL of 7bbca6b
-----------------------------

These were taken with the bench of ad34da5.

=========================================== ================ =========== =========== ===========
Figure (run)                                13, seeds 1-20   12, seed 1  32, seed 1  48, seed 1
=========================================== ================ =========== =========== ===========
in_beats_per_cycle (workload)               1.0000           1.0000      1.0000      1.0000
in_beats_per_cycle_discards (workload)      1.0000           1.0000      1.0000      1.0000
in_beats_per_cycle_full_rings (workload)    1.0000           1.0000      1.0000      1.0000
in_beats_per_cycle_duplicates (duplicates)  1.0000           1.0000      1.0000      1.0000
in_beats_per_cycle_mixed (duplicates)       1.0000           1.0000      1.0000      1.0000
second_pass_held (rewind_paths)             0.9236           0.9243      0.9308      0.9221
second_pass_ready (rewind_paths)            1.0000           1.0000      1.0000      1.0000
queued_reads_held (rewind_paths)            0.9413 to 0.9419 0.9413      0.9413      0.9413
queued_reads_ready (rewind_paths)           1.0000           1.0000      1.0000      1.0000
three_reads_held (rewind_paths)             0.9437 to 0.9629 0.9380      1.0000      1.0000
three_reads_ready (rewind_paths)            1.0000           1.0000      1.0000      1.0000
=========================================== ================ =========== =========== ===========

The rewind_paths rows are ``in_beats_per_cycle_`` followed by the scene. The columns give ``PROGRAMS``. Clean
streams, discontinuities at 1 packet in 20, full rings and the mixed workload keep line rate at every size.
The rate falls only where discards come close together with the drain held: a discontinuity beat that must
take a second pass, read-backs of two programs within a few beats, and two overflows of one packet ahead of
another program's restart (``runs/rewind_paths.rst``, ``signoff/pending`` rows ``ingress-discard-waits`` and
``sim-rewind-paths``). At 32 and 48 programs three_reads_held keeps line rate, and several scenes there miss
the probes' needs for their case, so those columns say less than the one at 13.

Commands
--------

On 7bbca6b::

   make sim SIM_THREADS=2                                     (18 of 19 pass, rewind_paths fails)
   make sim-seeds SWEEP_JOBS=2 SWEEP_THREADS=1                (360 of 380, 5.8 minutes)
   make sim-programs SWEEP_JOBS=2 SWEEP_THREADS=1             (54 of 57, 1.0 minute)

On 89f7945 the same two sweeps ended 320 of 380 and 48 of 57. On 95b88a7 with the bench of 81cf9e8::

   make -j2 sim SIM_THREADS=2                                 (20 of 20 pass, 34 s)
   make sim-seeds SWEEP_JOBS=2 SWEEP_THREADS=2                (400 of 400, 13.7 minutes)
   make sim-programs SWEEP_JOBS=2 SWEEP_THREADS=2             (57 of 60, 2.9 minutes)

With the bench of 1f9e467 on the same RTL::

   make -j3 sim SIM_THREADS=2                                 (20 of 20 pass, 31 s)
   make sim-programs SWEEP_JOBS=3 SWEEP_THREADS=2             (60 of 60, 2.0 minutes)
   make sim-seeds SWEEP_JOBS=3 SWEEP_THREADS=2                (400 of 400, 9.0 minutes)

What failed or was not run
--------------------------

On 95b88a7 with the bench of 81cf9e8 rewind_paths failed at 12, 32 and 48 programs on scene needs alone, and
every other run passed every seed and size. With the bench of 1f9e467 every run passed every seed and size, but
that bench was not run in Verilator. The Verilator results of that RTL are in ``runs/rewind_paths.rst``. The
sign-off's bench was not run on it, and no seed beyond 20 nor size but 12, 13, 32 and 48.

On 7bbca6b rewind_paths failed on every seed and size, as listed, and also with stale bytes of restarted AUs
when the drain runs. On 89f7945 rewind, duplicates and rewind_paths failed for ``in_ready`` alone, and at 32 and
48 programs rewind_paths also missed some of its scene needs (read-backs with the drain running, and the clean
beat behind three reads). Before bfe9d32 the duplicates run did not finish at 48 programs. The figures were not taken in
Verilator, nor by the sign-off's bench, whose list holds neither duplicates nor rewind_paths. No seed beyond 20
and no size but 12, 13, 32 and 48 was run.
