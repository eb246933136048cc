Ingress rate
============

The block must take one 16-byte beat a cycle with no gap. We measure this in ``make sim`` as the beats taken
over the cycles with ``in_valid`` high, with ``in_valid`` held high through each scene, and each scene prints
it as ``FIGURE in_beats_per_cycle_<scene>``. A scene also fails when ``in_ready`` is low in any such cycle, so a
figure under 1.0000 is always a failing run. The figures come from two RTLs, each named
with its table.

The workload that mixes everything is the duplicates run's mixed scene. Two programs with timestamps fill
their rings while ``drain_ready`` is low for the first 2,250 cycles, and every other program sends clean
packets, repeats half of its packets with the same counter, or breaks half of them, in turn by a skipped
counter, TEI or a PES header without its prefix. The bad headers came in with 630eece, since the scene had held
no TEI packet and no bad header before. Over seeds 1 to 20 it ran 4,548 to 8,520 cycles and held:

==================================== ============
Content of the mixed scene           Seeds 1 to 20
==================================== ============
clean packets                        30 to 85
repeated packets                     11 to 41
counter skips                        5 to 15
TEI packets                          4 to 15
bad PES headers                      3 to 5
ring overflows                       8 to 18
discontinuities                      36 to 75
rewind reads taken by the banks      9 to 25
==================================== ============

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

::

   make sim SIM_THREADS=2                                     (18 of 19 pass, rewind_paths fails)
   make sim-seeds SWEEP_JOBS=2 SWEEP_THREADS=1                (360 of 380, 5.8 minutes)
   make sim-programs SWEEP_JOBS=2 SWEEP_THREADS=1             (54 of 57, 1.0 minute)

On 89f7945 the same two sweeps ended 320 of 380 and 48 of 57.

What failed or was not run
--------------------------

On 7bbca6b rewind_paths failed on every seed and size, as listed, and also with stale bytes of restarted AUs
when the drain runs. On 89f7945 rewind, duplicates and rewind_paths failed for ``in_ready`` alone, and at 32 and
48 programs rewind_paths also missed some of its scene needs (read-backs with the drain running, and the clean
beat behind three reads). Before bfe9d32 the duplicates run did not finish at 48 programs. The figures were not taken in
Verilator, nor by the sign-off's bench, whose list holds neither duplicates nor rewind_paths. No seed beyond 20
and no size but 12, 13, 32 and 48 was run.
