Underflows owed to AUs that complete before the sequencer reaches them
=====================================================================

An AU in progress was found due only through the timing manager's round-robin pick and the
sequencer's underflow decision, which alone sends the late mark. The one sequencer serves a program in
about 12 cycles and holds at its decide step while ``evt_valid`` is high, so no other program is picked
meanwhile. When the AU completed before its program was picked, the pick took the decode-start path with
the late flag clear, and the fact that the AU had fallen due in progress was lost. The interface
requires an underflow, sent once, for every AU in progress that falls due with timestamps while its
program is enabled.

The stc run has two new scenes. With ``evt_ready`` held low, three programs on STC 0 start AUs at 0
that are due from their first byte, and the third completes and drains before ``evt_ready`` rises. Then,
in eight trials, one ``STC_LOAD`` makes every program's head due at once while one program's AU is
still open and completes 15 to 130 cycles after the new value reads back. On the released RTL (67f9c02),
seed 1::

   program 3 counts 0 underflows in PROG_ERRORS[23:16], expected 1
   AU at 0x00000000 with DTS 0x01ffffffd fell due in progress and got no underflow
   decode-start of the AU at 0x00000000 has the late flag clear

and trials 0, 1 and 2 of the second scene (completion 15, 40 and 53 cycles after the read-back) failed
the same way. The reference model accepted this outcome, so it was mended from the rule too: an AU that
was the head in progress, enabled, with timestamps and surely due before it completed now owes an
underflow.

Fix
---

``rtl/cpb_timing.sv`` keeps a flag per program, ``underflow_owed``, set by the stage-2 due result of
the AU in progress and cleared when the underflow commits, or when the AU is discarded or loses its
descriptor. While it stands the program is a candidate and no decode-start of it leaves. If the AU is
still in progress when the sequencer reaches the program, the underflow goes out from the AU's own
fields as before. If it has completed, the sequencer reads its descriptor, sends the underflow with
that AU's S, DTS and PTS and then marks the head late, so its decode-start carries bit 127. Three more
ways to lose an owed underflow went with it: a program masked while the sequencer serves it, a waiting
overflow record, and an undecided underflow that an AU change, a new overflow record or a backward
STC load aborted.

On the repaired RTL the stc run passes both scenes, ``make sim`` passes 13 of 13, ``make xcheck``
passes and ``make sim-seeds`` on seeds 2 to 5 passed 52 of 52.

The change moved event timing by a few cycles, which made the overflow run fail at 48 programs on
seeds 1 and 6. Both were faults of the reference model, which matched ring overflows to AUs by offset
alone: it now bounds the match by the event's length and never matches a length-0 overflow to the last
AU it knows. Seeds 1 to 8 at 48 programs then passed. Seed 9 at 48 programs still fails in the model,
where two different sets of silently discarded AUs reach the same offset and pass the length bound;
the RTL's events follow the interface there. Seeds 13 and up at 48 programs were not run.

Owed underflows of AUs discarded before the sequencer reaches them
------------------------------------------------------------------

The fix above still clears ``underflow_owed`` when the owed AU is discarded or loses its descriptor
before the sequencer decides its underflow (``rtl/cpb_timing.sv``, lines 277 and 278, on the AU change
of ``rtl/cpb_desc.sv`` line 608 that leaves the list empty). With ``evt_ready`` low that underflow never
goes out. The Events section requires an underflow, sent once, for every AU in progress that falls due
with timestamps while its program is enabled, and says that nothing is dropped while ``evt_ready`` is
low. The row of Where requests meet for this case describes the outcome of the RTL instead. The fault
stands in ``signoff/pending`` as underflow-cancelled-by-discard.

The underflow_discard run builds the scene of the port-held case in the stc run. Three programs a, b and
c on STC 0 are enabled with no cap, ``evt_ready`` is held low and ``drain_ready`` stays high. Each
starts an AU at S = 0 with a DTS three ticks behind the STC, 200 cycles apart, so a's underflow takes the
port register, b's holds the sequencer at its decide step, and c's AU is owed while no pick can reach c.
A packet of c with payload and no start code then discards the AU, in the first trial by a counter skip
of 4 and in the second by the transport error indicator. ``evt_ready`` rises 100 cycles later, and the
run checks at the event port that c gets exactly one underflow with S 0, its DTS and bit 127 set. With
``make sim``, the probes print ``underflow_owed`` of c before and after the discard.

On 39cd4c0, seed 1, both trials fail for the listed fault and for no other reason::

   counter skip: before the discard program 5 owes its underflow, program 9 waits on the port, the sequencer holds program 11
   counter skip: after the discard program 5 owes 0 (underflow_owed in the timing manager)
   BENCH ERROR at 4748.8 ns: underflow rule broken (counter skip): program 5, AU at 0x00000000 with DTS 0x01ffffffd fell due in progress and was discarded before the sequencer reached it, and no underflow names it
   transport error: after the discard program 3 owes 0 (underflow_owed in the timing manager)
   BENCH ERROR at 8875.0 ns: underflow rule broken (transport error): program 3, AU at 0x00000000 with DTS 0x01ffffffd fell due in progress and was discarded before the sequencer reached it, and no underflow names it

A watch on the timing manager showed ``underflow_owed`` of program 5 set at 3895.9 ns, with the
sequencer at its decide step on program 11 and ``evt_valid`` high, and cleared at 4415.6 ns, after the AU change of the discard, while the sequencer was still on
program 11. Neither the commit nor the reset could clear it there, so it was the clear of lines 277
and 278. Programs a and b got their underflows, and ``PROG_ERRORS`` agreed with
the events. Seeds 2 to 8 failed the same way in both trials, with the scene built every time.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Trial
     - Event port on the RTL
     - Required by the Events section
   * - Counter skip on c
     - no underflow of c
     - one underflow of c, S 0, DTS 0x01ffffffd, bit 127 set
   * - Transport error packet on c
     - no underflow of c
     - one underflow of c, S 0, DTS 0x01ffffffd, bit 127 set

The reference model raised no error of its own in either trial. It accepts an underflow that names a
discarded AU but does not require one, so it has nothing to report here, and its checks were left as
they are. The RTL was not changed. Keeping the underflow needs the owed AU's S, DTS and PTS kept per
program after the discard, since the AU's fields in progress are gone by the time the sequencer reaches
the program. The run stays in ``make sim`` as a listed failure (sim-underflow-discard in
``signoff/pending``) and is not in the sign-off's bench list. ``make sim`` on 39cd4c0 passed 13 of 15
runs, where rewind failed as listed (sim-rewind) and underflow_discard failed as above. The bench as the sign-off
compiles it, without the probes, was run in the simulator and fails the same way. The run was not
built in Verilator.

Owed underflows of AUs that lose their descriptor or overflow their ring
------------------------------------------------------------------------

The kept slot of be10cd6 holds the S, DTS and PTS of an owed AU that is discarded or loses its
descriptor before the sequencer decides its underflow. The underflow_discard run of 09d028a adds two
trials to the counter skip and the transport error, in the same scene of a and b holding the event port
and the sequencer while c's AU at 0 is owed.

In the lost descriptor trial the AU completes with the pool empty. The cap cannot make an owed AU lose
its descriptor, because the AU in progress is the head only while the program's list is empty, so
``PROG_HELD`` is 0 at its completion and a cap of 0 means none. A fourth program d therefore takes
every free entry first (998 at 13 programs) with AUs of 20 bytes, one boundary a beat, behind a first AU
whose DTS is far ahead, so d is never picked. The run checks ``PROG_HELD`` of d, then the next boundary
of c ends the owed AU of 150 bytes. In the ring full trial the drain is held and c's owed AU grows by
the ring size, the 64 words of the drain FIFO and 400 bytes more, so the ring overflow discards it.

Both trials check at the event port that c gives exactly one overflow event with S 0 and the AU's DTS
(cause 1 and length 150, or cause 0 and a length from the ring size less 16 to the ring size plus the
FIFO), exactly one underflow with S 0, the DTS and bit 127, and no decode-start. The underflow must
not leave ahead of the overflow event, since an underflow not yet decided waits behind a later overflow
record (Where requests meet). The probes print ``underflow_owed`` and ``kept_valid`` of c once the AU
has ended.

The new run underflow_two_discards discards c's owed AU A by a counter skip, then starts B at the
rewound offset 0 with its own PES header and a DTS one tick later, so B is due at once, and discards B
the same way, all before ``evt_ready`` rises. The probes check that B is owed while A's underflow is
kept. The Events section asks for both underflows, but the slot is one deep, so only A's goes out::

   two discards: after the discard of B: program 1 owes 0 and keeps 1 (underflow_owed and kept_valid in the timing manager)
   BENCH ERROR at 4948.1 ns: underflow rule broken (two discards): program 1, AU B at 0x00000000 with DTS 0x01ffffffe fell due in progress and was discarded before the sequencer reached it, and no underflow names it

That is the run's only error on every seed and size below. The run is in ``SIM_RUNS`` of
``tools/sim.mk`` (6634497) as a failing run, so that underflow_discard stays a passing one.

Results on 09d028a and 6634497, in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Command
     - underflow_discard
     - underflow_two_discards
   * - ``make sim``
     - pass, 20,635 ns simulated
     - fails, B's underflow only, 5,957 ns
   * - ``make sim-seeds``, seeds 1 to 8, these two runs
     - 8 of 8
     - 0 of 8, B's underflow only
   * - ``make sim-programs``, 12, 32 and 48 programs, these two runs
     - 3 of 3
     - 0 of 3, B's underflow only
   * - bench without the probes, seed 1
     - pass
     - fails, B's underflow only

``make sim`` passed 14 of 16. Rewind failed as listed (sim-rewind), and underflow_two_discards as
above. Across the sweeps the ring full trial reported lengths of 5,546 bytes at 13 programs, 6,050 at
12, 2,726 at 32 and 1,962 at 48. The reference model raised no error of its own in any of these runs
and was not changed. It accepts an underflow for an AU that it saw discarded or lost, and it also
accepts its absence, so only the bench's checks in the trials see a missing underflow.

Each new check was made to fail once on a bad input, with copies of the RTL or the bench under build/:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result of underflow_discard
   * - ``kept_load`` held at 0 in ``rtl/cpb_timing.sv``
     - all four trials fail with no underflow for c's AU, and both overflow events still go out
   * - a kept underflow that ignores a waiting overflow record (candidate, ``take_overflow`` and ready of the
       sequencer)
     - lost descriptor and ring full fail with the underflow ahead of the overflow event
   * - pool filled one entry short
     - lost descriptor fails with no overflow event and a decode-start of c's AU
   * - c's AU 1,000 bytes short of its ring
     - ring full fails with no overflow event

For example, with ``kept_load`` held at 0::

   BENCH ERROR at 14334.6 ns: underflow rule broken (lost descriptor): program 8, AU at 0x00000000 with DTS 0x01ffffffd fell due in progress and ended before the sequencer reached it, and no underflow names it
   lost descriptor: program 8 gave its overflow event with cause 1 and length 150, and no underflow

The checks of the overflow event's cause, S, DTS and length, of ``PROG_HELD`` of d and of the
underflow's fields were not made to fail on their own. The runs were not built in Verilator and no
sign-off was run. Two owed AUs in a row need a second kept slot or a queue per program, and the run
stays in ``make sim`` as a failing run until then.

Kept slot
---------

``rtl/cpb_timing.sv`` (be10cd6, and 28ebdc5 for the form of its registers) now keeps, for each
program, the S, DTS, PTS offset and far flag of an owed AU that is discarded or loses its descriptor
before its underflow is decided. The descriptor writer's write register holds those fields of the AU
that each event ended, one cycle after the event, and the timing manager loads them into the
program's slot in the cycle in which the AU change clears ``underflow_owed``. An underflow already
decided, waiting at the decide step with the fields it read at its pick, leaves the slot alone. When
the sequencer takes a program whose slot is full, the kept underflow goes first, with no late mark
since its AU is gone, and waits behind an overflow record like any underflow not yet decided. Its
commit frees the slot. The slot is one deep, so the second of two such AUs gets no underflow, which
``doc/interface.rst`` (Where requests meet) states and ``signoff/pending`` lists
(``underflow-kept-one-deep``, ``sim-underflow-two-discards``). At 13 programs the slots hold 1,105
registers, which synthesis turned into 75,448 cells (73,652 before).

========================== ============================ ===============================
Run (simulator)            Owed flag alone (bab11f7)    Kept slot (be10cd6)
========================== ============================ ===============================
underflow_discard          fails, both trials of then   passes, all four trials
underflow_two_discards     not in the testbench         fails on B's underflow only
``make sim``               13 of 15                     14 of 16
``make sim-seeds`` 1 to 60 780 of 900 (bb1b5b7)         840 of 960
========================== ============================ ===============================

The first form of the slot, an array written on thirteen gated clocks, read in the sign-off's RTL
reader as one memory with a write port a clock, which its memory mapping left unmapped (``these cells
are in no Liberty file and no [[macro]]: $mem_v2``), so the rtl check stopped. Each slot is now a
register of its own generate block, as the list heads are, and the same reading leaves no memory.
underflow_mark and underflow_discard stay in ``make sim``, because the sign-off's bench list allows
at most twelve runs (design check: ``bench/runs: 14 runs (at most 12)``).

Three owed AUs in a row
-----------------------

The underflow_two_discards run (3ac2611) now has a second trial in which c's owed AUs A, B and C each
start at S = 0 with a PES header of their own, B and C with a DTS one tick after the AU before, and each
is discarded by a counter skip while a's underflow holds the port and b's the sequencer. Both trials
also read c's ``PROG_ERRORS[23:16]``, which counts underflow events as they are issued (Registers). The
checks follow the Events section as before: c must give one underflow per AU, in the order the AUs fell
due, each with S 0, that AU's DTS and bit 127, and the counter must read 2 and then 3. The first trial's
existing checks agreed with that and were kept. The row of Where requests meet for a second owed AU
describes the one-deep slot instead, which stays listed as ``underflow-kept-one-deep``.

On the current RTL both trials fail at the second underflow and for no other reason, seed 1::

   BENCH ERROR at 4948.1 ns: underflow rule broken (two discards): program 1, AU B at 0x00000000 with DTS 0x01ffffffe fell due in progress and was discarded before the sequencer reached it, and no underflow names it
   BENCH ERROR at 4967.4 ns: underflow rule broken (two discards): program 1 counts 1 underflows in PROG_ERRORS[23:16], expected 2
   BENCH ERROR at 9485.0 ns: underflow rule broken (three discards): program 12, AU C at 0x00000000 with DTS 0x01fffffff fell due in progress and was discarded before the sequencer reached it, and no underflow names it
   BENCH ERROR at 9503.4 ns: underflow rule broken (three discards): program 12 counts 1 underflows in PROG_ERRORS[23:16], expected 3

The three discards trial also reports B as missing. The run simulates 10,511 ns. Because no RTL gives
the required events yet, each new check was made to fail once on a bench copy under build/:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bench copy
     - Result
   * - one owed AU only (A)
     - passes, one underflow and the counter at 1
   * - one owed AU, counter expected one higher
     - fails on ``PROG_ERRORS[23:16]`` alone
   * - every expected DTS one tick later
     - fails on the fields of A's underflow in both trials, then on the missing B and C

Event order at a ring overflow of an owed AU
--------------------------------------------

We looked at a run that would require c's underflow to leave ahead of its own overflow event, when c's
AU is owed from its first compare and then overflows its ring with a's underflow in the port register
and b's at the sequencer's decide step. It was not added, because the interface requires the other
order in that scene. The row of Where requests meet for two events of a program says that an underflow
not yet decided waits behind a later overflow record, the row for an owed AU that is discarded or loses
its descriptor says that such an underflow follows the AU's overflow event (cause 0 or 1), and the
Events section says the same of a waiting record. With b held at the decide step, c's underflow is not
decided when the ring overflows. The underflow_discard run already checks this order in its ring full
and lost descriptor trials, and it passes on the current RTL::

   ring full: program 12 gave its overflow event with cause 0 and length 5546, then its underflow

A run requiring the opposite order would fail on every RTL that passes underflow_discard, so the
interface has to change before such a run can go in. As noted above, the cap cannot make an owed AU
lose its descriptor, so a lost descriptor trial would have to empty the pool, as underflow_discard does.

``make sim`` on 8eb0b22 passed 14 of 17 runs. Rewind, underflow_two_discards and duplicates failed, each
for its own listed reason. ``make sim-seeds`` with seeds 1 to 4 failed underflow_two_discards on every
seed, in the same way. ``make sim-programs``, the bench in Verilator and the sign-off were not run.

Owed underflows ahead of their AU's overflow event
--------------------------------------------------

The order above was the wrong way round. A program's events leave in the order in which they arose
(Where requests meet), and while its overflow record waits, the program gets no other event (Events).
An underflow arises when its AU falls due, not when the sequencer decides it. So an underflow owed
before its AU's overflow record arises must go out ahead of that overflow event, whether or not the
sequencer had decided it, and only an underflow that arises after a record follows the record's event.
In the other order the scheduler would get an underflow naming an S that the next AU, started at the
rewound offset, already holds. The three sentences of ``doc/interface.rst`` that put an undecided
underflow behind a later overflow record (two in Where requests meet, one in Events) are being taken
out of the specification. ``doc/interface.rst`` here still holds them.

The underflow_order run (fe2075b, in ``make sim`` from 9148ce6) holds ``evt_ready`` and
``drain_ready`` low with programs a, b and c enabled on STC 0 and no cap. a and b each send one packet
with an AU of 150 bytes that is due at once, so a's underflow fills the port register and b's waits at
the sequencer's decide step. c then sends one PES packet stream back to back, with PTS and DTS three
ticks behind STC 0 and one AU of R x 256 + 2,448 bytes (7,312 at 13 programs). The AU is owed from its
first compare and overflows its ring. Once ``evt_ready`` rises, c must give its underflow (S 0, its
DTS, bit 127 set) and then its overflow event with cause 0, S 0 and a length that ends one of the AU's
beats. In a second trial a fourth program d first takes every free descriptor, as in underflow_discard.
c's owed AU of 600 bytes is followed at once by the next boundary, completes while b holds the
sequencer and loses its descriptor, and its underflow must come before the overflow event with cause 1.
The lost descriptor and ring full trials of underflow_discard (3c77d9f) now check the same order, and
its other two trials are unchanged.

On the current RTL both runs fail on the event order and on nothing else, seed 1::

   BENCH ERROR at 5358.8 ns: event order broken (ring full): program 11, the overflow event of its AU left ahead of the underflow owed before the overflow record arose
   ring full: program 11 gave its overflow event with cause 0 and length 5561, then its underflow
   BENCH ERROR at 11227.4 ns: event order broken (lost descriptor): program 6, the overflow event of its AU left ahead of the underflow owed before the overflow record arose
   lost descriptor: program 6 gave its overflow event with cause 1 and length 600, then its underflow

The cause is in ``rtl/cpb_timing.sv``. A program whose overflow record waits is no candidate for a pick
(line 347), the record pick takes every waiting record (line 405), and the sequencer's ready for an
underflow requires that no record waits (line 488). The first and the last hold back the kept
underflow of the AU that the record names, and the second lets the record go, so the record always
leaves first. The RTL was not changed. To check that nothing else fails, we ran both runs on a copy of
the timing manager under build/ whose kept underflow goes ahead of a waiting record of its program, at
those three lines.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Current RTL (9148ce6)
     - Timing manager copy
   * - underflow_order, ``make sim``
     - fails, order in both trials
     - passes
   * - underflow_discard, ``make sim``
     - fails, order in lost descriptor and ring full
     - passes
   * - seeds 1 to 4, both runs (``make sim-seeds`` on the RTL)
     - 0 of 8, order alone
     - 8 of 8
   * - ``make sim-programs``, 12, 32 and 48 programs, both runs
     - 0 of 6, order alone
     - not run
   * - bench without the probes, seed 1, both runs
     - fail, order alone
     - not run

``make sim`` on 9148ce6 passed 13 of 18 runs. Rewind, underflow_two_discards and duplicates failed for
their listed reasons, and underflow_discard and underflow_order as above. The ring full trial of
underflow_order reported 5,561 bytes at 13 programs (5,560 on seed 3), 6,065 at 12, 2,741 at 32 and
1,977 at 48.

Since the current RTL already fires the order check, the other new checks were made to fail on bad
inputs built under build/ with the timing manager copy:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result of underflow_order
   * - none
     - passes, seeds 1 to 4
   * - beat ends counted one byte late in every beat
     - ring full fails on the length alone (``overflow length 5561 ends no beat of its AU of 7789
       bytes``)
   * - a and b not sent
     - both trials fail the scene check (``scene not built, program 11 keeps 0 with its overflow
       record waiting 1``) and on a's and b's missing underflows

The runs were not built in Verilator, and the sign-off was not run. Neither run is in the sign-off's
bench list in ``design.json``, which holds its limit of twelve runs. No run yet checks the other half
of the rule, an underflow that arises while its program's record waits and goes out after it.
