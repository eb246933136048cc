Rewind paths at line rate
=========================

The rewind_paths run of ``make sim`` (from 4b271f6, with the scene settings of ad34da5) holds ``in_valid``
high in every cycle while it builds the cases in which the plan's packer must read the word holding S back
or merge a discard in a second pass. Each scene runs once with ``drain_ready`` held low, taking one word every
48 cycles (24 in three_reads), and once with ``drain_ready`` high. Before each scene the drain is held while
one program's ring fills, and the ingress FIFO is then left to empty, so that a scene starts with no backlog
at the port. A scene passes when ``in_ready`` is high in every cycle with ``in_valid``, every AU's bytes match
the drain image at its decode-start, and the drain and events go quiet within 5,000 cycles.

============ ================================================================================================
Scene        What it builds
============ ================================================================================================
second_pass  A discontinuity beat that starts the next AU at an unaligned S behind the open word, while
             another program's read-back is still open, or with its ring within two words of full. The
             other program's bad PES header discards its own short AU on beat 11, right before the restart.
queued_reads The same pair with a clean program's packet after each round, so that the bad header's read,
             the restart's read and the read of the restarted AU's overflow come within 11 beats, and a
             beat of a program that is not dropping follows them.
three_reads  A full ring whose packets alternate between AUs starting at bytes 181 and 100, so that one
             packet overflows two AUs, and the next packet restarts another program's AU (design review F3).
============ ================================================================================================

Every AU that a ring overflow can discard carries its own PTS, because the model tells apart AUs discarded at
one offset by it. A restart beat takes the PTS that a packet holding only a PES header left pending, and those
packets carry an adaptation field so that they add only 10 ES bytes.

The probes confirm each case from the pass that decides a read-back and from the stage beat. They number
beats as they enter the merge stage, so a packer that holds its front sees the same distances, and they take a
read as open for the 6 beats after its decision, as the plan's cycle model does. Each scene has needs on these
counts and fails the run when it no longer builds its case. Seed 1 on 7bbca6b::

   second_pass_held: 369 read-backs, 210 within 10 beats of another program's, 85 third in 11 beats, 113 restarts behind an open read, 16 restarts within two words of full, 0 clean beats behind three reads, packer front held 904 cycles
   queued_reads_held: 310 read-backs, 185 within 10 beats of another program's, 82 third in 11 beats, 98 restarts behind an open read, 40 restarts within two words of full, 48 clean beats behind three reads, packer front held 777 cycles
   three_reads_held: 161 read-backs, 41 within 10 beats of another program's, 26 third in 11 beats, 37 restarts behind an open read, 0 restarts within two words of full, 0 clean beats behind three reads, packer front held 312 cycles

Results
-------

Both RTLs ran with the bench of ad34da5, seeds 1 to 20 at 13 programs. The figures are cycles with ``in_ready``
low out of cycles with ``in_valid`` on seed 1, then the number of seeds on which the check failed.

=================== ================================ =============================
Scene               51188bd                          7bbca6b
=================== ================================ =============================
second_pass_held    1,333 of 10,933, 20 seeds        794 of 10,394, 20 seeds
second_pass_ready   none, 9 seeds (3 cycles each)    none, no seed
queued_reads_held   1,164 of 11,964, 20 seeds        666 of 11,466, 20 seeds
queued_reads_ready  9 of 10,809, 18 seeds            none, no seed
three_reads_held    488 of 4,328, 20 seeds           200 of 4,040, 20 seeds
three_reads_ready   none, no seed                    none, no seed
stale AU bytes      none, no seed                    2 to 5 AUs a seed, 20 seeds
=================== ================================ =============================

On 7bbca6b three_reads_held lost 148 to 229 cycles over the 20 seeds, and the other scenes the same count on
every seed. ``make sim-programs`` on 7bbca6b failed rewind_paths at 12, 32 and 48 programs on the held
scenes (786, 714 and 811 cycles in second_pass_held). At 32 and 48 programs some scenes miss their needs: the
clean beat behind three reads in queued_reads_held, and at 48 the read-backs of the three scenes with the
drain running, because the rings of 2,048 and 1,280 bytes hold fewer of the scenes' AUs.

Stale bytes of restarted AUs
----------------------------

With ``drain_ready`` high, 7bbca6b lets the memory writer keep bytes of a discarded AU at the start of the AU
that replaced it::

   BENCH ERROR at cycle 34660: program 2: decode-start for unit 59 at 0x00001bd6, 183 bytes, DTS 0x1000aab08 before the drain delivered it: byte 3 of 183 (offset 0x00001bd9) drained as 0x49, expected 0x09

Byte 3 is the NAL header byte of the delimiter, which differs between the two copies. We traced one case with
a display added to a copy of the RTL under ``build/``. The restart pass of program 8 at S = 0xb8 found the
drain's released word already at 0x0c, so ``read_back`` was low, but ``start_ready`` came from the stage
register, loaded before the release arrived, and was still low::

   PK 10054000 p8 wo 0000016f s 000000b8 rel 00c disc 0 sdisc 1 ustart 1 restart 1 rewind 1 ovf 0 sr 0 hold 0 rb 0 last 0 kept 11 fill 8
        ... capt 1 defer 1 A 0

The pass therefore started a repair (``capture``) and held the filled word off bus A (``defer_now``), while no
read-back was queued, since ``repair_direct`` needs ``read_back``. The held word is never written, the committed
offset moves on, and the drain reads the bank's old copy of word 0x0b. On seed 2 the same display marked such a
pass at the S of each of the four stale AUs, and at one restart more whose AU raised no error. c3378ed, whose
packer has no held word, kept every byte of seeds 1 and 2 and failed only the held scenes, as 51188bd does. The
RTL is not changed here.

On the RTL of 89f7945
--------------------

89f7945 took the packer of 7bbca6b back out for its stale bytes, so main's RTL holds the packer that sends one
rewind read at a time and waits for it, as 51188bd does. With the bench of d4d860f, seeds 1 to 20 at 13
programs read second_pass_held 0.8781 beats per cycle on every seed (1,333 of 10,933 cycles lost on seed 1),
queued_reads_held 0.9027 to 0.9037, queued_reads_ready 0.9992 to 1.0000, second_pass_ready 0.9998 to 1.0000
and three_reads_held 0.8753 to 0.8897. three_reads_ready kept line rate. No byte was wrong on any seed or at 12,
32 and 48 programs, where the held scenes lost about as many cycles and some scene needs were missed at 32 and
48 (``runs/ingress_rate.rst``).

Packer with read slots
---------------------

A packer that mends every path of this run was kept as ``runs/patches/packer_rewind_slots.patch``, the
difference of ``rtl/``, ``model/``, ``doc/`` and ``tb/cpb_probes.sv`` from cf4e7d1 at its branch's commit 4d73bdb
(RTL of 225dd87). Reads take one of four slots and go to the drain back to back, the returned lanes are
patched into the program's open word wherever it is, and a discontinuity beat that starts the next AU merges
in one pass. The probe of a restart beat drops its ``stage_replay`` term, since that packer has no replay
pass. The patch applies to f164ce3 and was merged into the RTL at 95b88a7, which the layouts of
``runs/layout_95b88a7.rst`` hold.

Its first form (06d4eba) drained stale bytes in the overflow run on seed 15 of 1 to 20::

   BENCH ERROR at cycle 8751: program 3: decode-start for unit 125 at 0x0000166e, 9 bytes, DTS 0x0fffffc99 before the drain delivered it: byte 2 of 9 (offset 0x00001670) drained as 0xff, expected 0x01

An overflow rewound program 3 from WO 0x1680 to S = 0x1677 and sent a read-back of word 0x167. The packet's
last beat then brought a boundary that overflowed while the program dropped bytes, its kept bytes filled a
word, and the packer wrote the open word at the packet end. That word was still the copy of word 0x168, and
it landed over word 0x167 before the read. Since 225dd87 a packet end skips that write unless the pass held the
filled word in the rebuilt register. By reading the RTL the same write could follow a restart and then an
overflow within the word holding S, which no run reached.

On 225dd87 ``make sim`` passed 19 of 19 and every run passed seeds 1 to 20 (380 of 380) with the bench of
8cea04f (below), ``make model`` passed both models at 254 and 278 s of their 300 s limit, and ``make xcheck``
and ``make sim-random-start`` passed with the bench before it. Every scene of rewind_paths, duplicates and
rewind read 1.0000 beats per cycle on seeds 1 to 20. The front was still held once, for 2 cycles, in
three_reads_held on 17 of the 20 seeds: a discontinuity beat of another program that starts an AU met the
rebuilt register holding a filled word, and the ingress FIFO took up both cycles. A returned word that finds
that register taken is read again (248 times in seed 1 of rewind_paths), and the wait with all four slots
taken was reached by no run. At 12, 32 and 48 programs rewind_paths missed some scene needs, among them
restarts within two words of full in second_pass_held at 12 and 32 programs. Synthesis with four threads gave
77,906 cells and met the clock by 3 ps on the layout estimate, where the same script gave 76,294 cells and 0 ps
on cf4e7d1. Applied to f164ce3, whose bench is that of 8cea04f, the patch passed ``make sim`` 19 of 19 at two threads.
``make sim-verilator``, ``make model-variants``, the mutants, equivalence, layout and sign-off were not run on it.

Overflows while the record waits
--------------------------------

The packer with four read slots at 225dd87 keeps ``in_ready`` high in every scene. With the bench of c041197,
rewind_paths then failed at the end of three_reads_held on 18 of seeds 1 to 20, seed 1 here::

   BENCH ERROR at cycle 78869: program 9: unit 292 at 0x00005fd7, 89 bytes, DTS 0x1001cf798 not drained after the traffic ended: byte 3 of 89 (offset 0x00005fda) drained as 0x46, expected 0x47
   BENCH ERROR at cycle 78869: program 9: unit 293 at 0x00006030, 183 bytes, DTS 0x1001cf798 (no timestamps) not drained after the traffic ended: byte 0 of 183 (offset 0x00006030) drained as 0xd8, expected 0x00

The fault was in the model. In every round the packet with an AU at byte 100 overflows the AU of the round
before and then its own. At line rate the second overflow reaches the descriptor writer 5 cycles after the
first (cycles 76076 and 76081 on seed 1, by a display on the descriptor writer that we did not repeat), while
the first one's record still waits for the port. The block counts it and makes no event, as *Interface of the
cpb block* (Events) asks, and the scene's closing AU starts at the same S. The drained image at 0x5fd7 holds
that closing AU exactly. In earlier rounds a later overflow event names an AU further on and the model passes
over the one that went, but the closing AU stays open, so after the last round no event of the program follows.
The model kept unit 292 as complete and expected the closing AU 89 bytes further on. The packer of 89f7945
holds its front for the read, so there the second overflow mostly comes after the record was taken and has an
event of its own.

At the end of each rewind and path scene the model now looks for complete units after the program's last
overflow event that no event has named. Where the drain image leaves one of them out, the bench reads
``PROG_ERRORS`` and ``PROG_OFFSET`` of the program, and the model takes the units that the write offset leaves
out as discarded while the record waited. A unit behind one that completed or that an overflow event named
surely started, or its boundary beat overflowed, and either is counted. For such a unit the run fails when its
last packet entered more than 11 cycles after the program's last overflow event was taken, since its boundary
beat then entered after the record had gone, or when the counter holds fewer overflows than the model is sure
of. A unit behind a discontinuity or behind a unit passed over is taken as an unsure overflow, which may also
have started in a dropped beat. On seed 1 of 225dd87::

   program 9: unit 292 at 0x00005fd7, 89 bytes, DTS 0x1001cf798 taken as discarded while the record waited (write offset 0x0000608e, 139 overflows counted)

The bench of 1a84dc7 read the registers wherever such units were left, with or without a gap in the image. The
reads move every later scene in time, and seed 9 of the rewind run on 89f7945 then took other programs in "two
rewinds a packet" and failed there::

   BENCH ERROR at cycle 34149: program 0: unit 399 at 0x00001ad4, 184 bytes, DTS 0x1000aa5c8 (no timestamps) not drained after the traffic ended: byte 0 of 184 (offset 0x00001ad4) never drained

The block was right. Its last overflow event of program 0 (0x1ad4, 140 bytes, no timestamps) discarded the open
AU, but the scene's plain packets start AUs without timestamps, all at 0x1ad4 once the ring is full, and the
model had matched such events to the AU of the round before. The reads are now made only where the image
has a gap, and the logs of the 19 runs of ``make sim`` on 89f7945 are the same as with the bench of c041197.

The unsure case comes from a trial in a bench copy that counted, in mid-scene, every AU passed over behind a
discontinuity as an overflow. On 225dd87 it failed seed 4 of the rewind run with "program 0 counts 190
overflows, 190 seen and 25 inferred". In "two rewinds a packet" an AU started by a discontinuity beat at a full
ring went with neither an event nor a count, each time ahead of an overflow event of the next AU at the same S.
The bench of 8cea04f therefore holds only units that surely started to the record and the counter. On 89f7945
the same trial passed seeds 1 to 5 of every run apart from the ingress rate, and met the case once in seeds 1
to 4 of the rewind run.

Each new check failed on a bad input in a copy of the bench of 8cea04f under ``build/``, on seed 1 of
rewind_paths on 225dd87:

======================== ============================================ ==========================================
Check                    Bad input                                    Result
======================== ============================================ ==========================================
Record still waiting     last overflow event noted 3,000 cycles       unit 292 "is missing from the write offset
                         before it was taken                          0x0000608e, but no overflow record of the
                                                                      program waited after it started", with the
                                                                      event at 73088 and its packet at 76059
Overflow counter         ``PROG_ERRORS[15:8]`` read as 86, then as 0  "PROG_ERRORS counts 86 overflows, but 87
                                                                      are sure with the AUs discarded while the
                                                                      record waited"
Bytes of the kept AU     byte 5 of the closing AU changed in the      unit 293 at 0x5fd7, "byte 5 of 183 (offset
                         image after the units were taken             0x00005fdc) drained as 0xd3, expected 0xd2"
======================== ============================================ ==========================================

The results below use the bench of 8cea04f. On 225dd87 the bench copy keeps that branch's own probe of the
restart beat, since its packer has no ``stage_replay``.

====================================== ================================== ==================================
Run                                    89f7945                            225dd87
====================================== ================================== ==================================
``make sim``, bench of c041197         16 of 19, in_ready alone           rewind_paths alone, fails
``make sim``, bench of 8cea04f         16 of 19, in_ready alone, logs     19 of 19
                                       unchanged
rewind_paths seeds 1 to 20, c041197    not run again                      18 fail, seeds 7 and 19 pass
Every run, seeds 1 to 20, 8cea04f      320 of 380, in_ready alone         380 of 380
====================================== ================================== ==================================

On 89f7945 rewind, duplicates and rewind_paths fail on every seed, only on the ingress rate (second_pass_held
0.8781, queued_reads_held 0.9027, queued_reads_ready 0.9992 and three_reads_held 0.8872 beats per cycle on seed
1). On 225dd87 every scene of the three runs read 1.0000 on seed 1, and on the 18 seeds that failed before the
model took exactly one unit each as discarded while the record waited, always an 89-byte AU at the S of the
closing AU and always one that surely started. The counter read 255 on seeds 2 and 16, where
the count can no longer be checked, and 132 to 247 on the others. The benches of 1a84dc7 and 84c6638 gave the
same results on both RTLs over seeds 1 to 10 (84c6638 also over 11 to 20), apart from seed 9 of rewind above.

On the RTL of 95b88a7
---------------------

95b88a7 merged the slot packer of the patch above into the RTL. With the bench of 81cf9e8, rewind_paths
passed seeds 1 to 20 at 13 programs, and every scene read 1.0000 beats per cycle on every seed and at 12, 32
and 48 programs, with no byte wrong. The only waits of the merge stage were in three_reads_held, one cycle
with a filled word in the rebuilt register and one after its placement, on 17 of the 20 seeds, which the
ingress FIFO took up (``runs/ingress_rate.rst``). On 18 seeds (all but 7 and 19) the model took one 89-byte
unit of three_reads_held as discarded while the record waited, as on 225dd87. At 12, 32 and 48 programs the run
failed on scene needs alone, which the next section mends.

``make sim-verilator`` built the bench of 95b88a7 in 24.5 minutes on two threads and passed 19 of 19 runs,
rewind_paths in 4.4 s, and the bench of 81cf9e8 in 29 minutes, passing 20 of 20. ``make xcheck`` passed
(4,169 core cycles with known control outputs) and ``make sim-random-start`` passed 32 of 32 with 3 checks
fired by the forced bad state. ``make model`` failed, because each model ran past its 300 s limit on four
threads, on a machine shared with a layout run. With the limit raised both passed with every cover hit,
``bank_messages`` in 341 s (17,659,476 states) and ``bank_pipeline`` in 428 s (7,710,659 states).
``make model-variants`` stopped at variant 7 of ``bank_messages``, whose liveness failure comes only after the
whole state space. With the limit raised it failed as required after 330 s, and so did the other 19 variants
The models were then cut down to 135 and 86 s, and every variant fails within the limit
(``runs/model_cut.rst``).

Scenes at other sizes
---------------------

The scenes were tuned at 13 programs, and with the bench of 81cf9e8 on 95b88a7 ``make sim-programs`` failed
rewind_paths at 12, 32 and 48 programs on scene needs alone (seed 1)::

   rewind_paths-32  BENCH ERROR at 44679.4 ns: the run exercised three read-backs in 11 beats (queued_reads_held) 0 times, it needs 15

We traced the misses with a copy of the probes that displayed the used words of the program at each read-back
and restart, which was not kept. There were three causes.

* The other program of a scene sent 12 plain AUs of 179 bytes in the fill, 44% of its ring at 13 programs but
  more than the whole ring of 2,048 and 1,280 bytes at 32 and 48 programs, so there it started the scenes with a
  full ring too.
* With the drain running, the other programs' packets of the fill, one a round, keep the drain behind the two
  programs. The fill takes 34 rounds at 13 programs and 13 at 48, so at 48 the drain caught up within the first
  rounds, and the read-backs stopped. On seed 1 the restart program's ring went from 60 used words at its first
  restart to none at its fifth.
* With the drain held, a full ring's room at the restarts stays where the fill left it until the drain's
  round-robin comes to the program. At 13 programs the restarts of queued_reads_held found 300 of 304 words
  used, and the restarted AU's overflow read came 6 beats after the restart. At 32 every restart found 118 of
  128 words used, and that read came 11 beats after, one too late for three reads in 11 beats. At 48 it came 5
  beats after, and the clean program's first beat fell just outside the 6 beats behind it. At 12 the first 81
  of the 123 restarts of second_pass_held found 326 of 336 words used, and only 2 came within two words of full.

The room that the fill leaves depends on the ring size and the length of the fill's AUs in no simple way. In
trials with the fill's AUs shortened by 10 to 60 bytes, queued_reads_held at 32 programs passed with some lengths
and missed with others, and the set moved with every other change to the bench. At 48 one length of the six
passed. Drain pulses of 40 to 72 cycles in place of 48 left queued_reads_held at 32 with no three reads in 11
beats.

The bench of 1f9e467 therefore makes three changes, and leaves every need as it was:

* The other program's plain AUs in the fill take four ninths of its ring at 179 bytes each, which gives 12 at 13
  programs, 13 at 12, 5 at 32 and 3 at 48.
* With the drain running, the other programs hold at least 34 packets when a scene starts, the backlog of the fill
  at 13 programs. At 32 and 48 programs 16 and 21 more packets follow the fill.
* A scene that misses a need is built again from its fill, with new programs and the fill's AUs cut by 7 bytes
  more each time (by an adaptation field), up to 8 times. The checks then take the counts of the last try.
  Every try keeps the checks of ``in_ready``, bytes and settling. With a step of 10 bytes, queued_reads_held at 32
  needed up to 6 tries on seeds 2 to 7. With 7 bytes no scene needed more than 4 tries at 12, 32 and 48 programs
  on seeds 1 to 7.

At 13 programs the first try of each scene is the scene as before, and on seeds 1 to 20 no scene was built
again. Seed 1 of ``make sim-programs`` gave:

======== ================================================= ==================================================
Programs Bench of 81cf9e8                                  Bench of 1f9e467
======== ================================================= ==================================================
12       fails: 2 restarts within two words of full in     passes: second_pass_held on its third try (AUs cut
         second_pass_held, it needs 4                      by 14 bytes) with 91 such restarts
13       passes                                            passes, every scene at the first try
32       fails: 2 restarts within two words of full in     passes: second_pass_held at the first try with 5
         second_pass_held, and no three reads in 11 beats  such restarts, queued_reads_held on its fourth try
         (needs 15) or clean beat behind them (needs 5) in (21 bytes) with 99 of each
         queued_reads_held
48       fails: 3, 4 and 8 read-backs with the drain       passes: 14, 16 and 21 read-backs, 4 restarts behind
         running (needs 10), no restart behind an open     an open read and 7 read-backs near another
         read (second_pass_ready) or read-back within 10   program's, all at the first try, and
         beats of another program's (queued_reads_ready),  queued_reads_held on its second try (7 bytes) with
         no clean beat behind three reads                  294 clean beats
         (queued_reads_held)
======== ================================================= ==================================================

Every scene kept ``in_ready`` high at every size. The only waits of the merge stage at 12, 32 and 48 programs
were in three_reads_ready at 32, one cycle on a held word and one after its placement, which the ingress FIFO
took up.

With the bench of 1f9e467 on the RTL of 95b88a7, ``make -j3 sim SIM_THREADS=2`` passed 20 of 20 runs in 31 s,
``make sim-programs SWEEP_JOBS=3 SWEEP_THREADS=2`` 60 of 60 in 2.0 minutes, and ``make sim-seeds SWEEP_JOBS=3
SWEEP_THREADS=2`` (seeds 1 to 20 at 13 programs) 400 of 400 in 9.0 minutes. rewind_paths took 80 to 124 us of
its 400 us watchdog. Verilator's lint of the bench (``--lint-only``), with the probes and without them, passed
with 39 warnings, none in the changed lines.

Checks seen to fail
-------------------

* ``in_ready``: every held scene fails on 51188bd and on 7bbca6b. three_reads_ready passes on both, so a bench
  copy under ``build/`` forced ``u_packer.front_advance`` low for 150 cycles in mid-scene, and on 51188bd it
  then failed every scene, three_reads_ready with 123 of 5,883 cycles.
* Bytes: the drain-running scenes fail on 7bbca6b, as above.
* Scene needs: in a bench copy whose restart packets kept their counter, seed 1 failed eight needs, among them
  ``restarts behind another program's open read (second_pass_held) 0 times, it needs 40``.
* Overflows while the record waits: the record, counter and byte checks fail on the bad inputs in the table
  above.
* Tries of a scene: in a copy of the bench of 1f9e467 under ``build/`` whose restart packets kept their counter,
  seed 1 at 13 programs built second_pass_held, second_pass_ready and queued_reads_held 8 times each, missing
  their needs every time, and then failed them, the first with ``the run exercised restarts behind another
  program's open read (second_pass_held) 0 times, it needs 40``. The watchdog ended the run at 400,000 ns in
  the second try of queued_reads_ready, with ``BENCH FAIL``.

What was not run
----------------

The bench was built in Verilator up to its C++ compile, which was stopped after 30 minutes, so ``make
sim-verilator`` was not run. The sign-off's bench list is unchanged. Two ways of holding the scenes were
dropped because the model lost track, not the block: two AUs a packet without a PTS for the second, and
matching the block's offset register at the end of a scene while ring overflows took AUs without an event
(``model.explain_end``), which at 255 overflows no longer counts them.

For the overflows while the record waits, ``make sim-programs``, ``make xcheck`` and ``make sim-random-start``
were not run with the bench of 8cea04f. Verilator's lint of it (``--lint-only``) passed with the 38 warnings of
the bench of c041197, and it was not built there. Three weaknesses of the model remain. An AU that a later
event passes over in mid-scene is still taken as gone with a dropped beat, which is not counted and is not held
to a waiting record, so there a block that drops an AU with no record waiting would pass, and the counter is
only a lower bound (on seed 1 of 225dd87 program 9 counted 139 overflows where the model was sure of 87). A
unit behind a discontinuity is not held to a record at a scene's end either. In the rewind scenes the model can
match an overflow event to the wrong one of several AUs without timestamps at one offset, as on seed 9 above.
Whether *Interface of the cpb block* (Events) allows the AU of a discontinuity beat at a full ring to go with
no count, as it did on seed 4 of the rewind run on 225dd87, was not settled.

For the scenes at other sizes, ``make sim-verilator``, ``make xcheck``, ``make sim-random-start`` and the
sign-off's bench were not run with the bench of 1f9e467. Without the probes a scene is built once, as before.
rewind_paths was run at 12, 32 and 48 programs on seeds 1 to 7 only, and at no size but 12, 13, 32 and 48. A
change of the packer's or the drain's timing can move the room that the fill leaves, and a scene whose eight
tries all miss a need fails the run.
