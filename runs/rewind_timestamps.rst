Timestamps of a boundary that a ring overflow drops
===================================================

A program's pending PES timestamps are bound by the first boundary that starts an AU. A beat that fails
the ring check is dropped whole, boundary included, so that boundary starts nothing and binds nothing,
and the timestamps stay pending until the next boundary or the next PES header (Interface of the cpb
block, sections Access units and start codes, and ES storage and rings). The reference model
learns which beats the block dropped only from the overflow events, and it bound the timestamps at
every boundary it parsed. After the in_ready refusals of its first scene, the rewind run raised model
errors that all came from this.

We traced the default seed with a copy of the testbench in build/ that printed the packer's merge
stage and the descriptor writer's held event each cycle, beside ``+trace``. In the scene of duplicate
packets after overflows, program 10 sends packet 633 with a PES header (DTS 0x10004924d), then packet
634 with its AU delimiter at byte 4 and CC 6, then packet 634 again::

   packer 10823: prog 10 ... unit 1 ... wo 0x00002130 s 0x00001fce discarding 0 overflow 1 rewind 1
   desc 10826: prog 10 discard 1 ovf 1 ... boundary 0 ... start 0x00001fce len 354 | pending 1 0x10004924d
   trace 10836: event 2 program 10 start 0x00001fce length 354 DTS 0x10004924b PTS 0x10004924b flags 00
   packer 10835: prog 10 last 0 disc 1 pes 0 unit 1 ... wo 0x00001fce s 0x00001fce discarding 1
   desc 10838: prog 10 ... boundary 1 at 0x00001fce ... | pending 1 0x10004924d -> bind 1 0x10004924d
   trace 13272: event 0 program 10 start 0x00001fce length 354 DTS 0x10004924d PTS 0x10004924d flags 00

Beat 0 of packet 634 fails the ring check, so the AU at 0x1FCE is discarded with its 354 bytes. The
boundary in that beat is dropped (``rtl/cpb_packer.sv`` line 744 gates it with the overflow, while line
739 applies a beat's timestamps in any case), and ``pending_valid`` of program 10 in ``cpb_desc`` stays
set. The repeated packet breaks the counter while the program is already dropping, so nothing rewinds,
and its boundary at 0x1FCE binds DTS 0x10004924d. That AU completes with 354 bytes and gets its
decode-start with that DTS. The model had bound the DTS to unit 334 of the first copy, discarded that
unit at the repeat's continuity error and started unit 335 without timestamps. So every later
decode-start of program 10 found unit 335 in its way, and the underflow and descriptor counts followed.

Seeds 54 (program 6) and 58 (program 8) are the same case one step on. The AU bound in the repeat
overflows later, and its event (354 bytes with the dropped boundary's DTS) found no unit, since the
model's unit with that DTS held only the 184 bytes of the first copy. In the scene of two rewinds a
packet, the dropped beat is beat 1 of a packet that carries both the PES header and the boundary, in an
overflow while the program is already dropping (default seed, program 7)::

   desc 24539: prog 7 discard 1 ovf 1 ts 1 timed 1 dts 0x1000aaeb1 boundary 0 at 0x00002f04 ... len 0
   trace 24555: event 2 program 7 start 0x00002f04 length 0 DTS 0x000000000 PTS 0x000000000 flags 01
   desc 24562: prog 7 ... boundary 1 at 0x00002f04 ... | pending 1 0x1000aaeb1 -> bind 1 0x1000aaeb1
   trace 24580: event 2 program 7 start 0x00002f04 length 28 DTS 0x1000aaeb1 PTS 0x1000aaeb1 flags 00

The next packet's boundary binds DTS 0x1000AAEB1, which the model held for an AU that never started.
From then on the model matched program 7's events one AU off, and at the end it still held the last AU
(unit 749 at 0x3454) open, which is the byte reported as never drained. In every case the RTL follows
the interface and the model is at fault.

Fix
---

The model already marks each AU whose boundary had no PES header since the boundary before, and an AU
that an overflow event passes over offers its timestamps to the AUs after it as an alternative binding,
which the first event that names one of them settles (``seed_sweep.rst``). Two cases of the rewind run
were still missing from ``tb/cpb_ref_pkg.sv``, and both are now in.

A ring overflow whose length ends exactly at the beat of the next boundary drops that boundary. The
model now takes that AU out as never started and hands its timestamps to the AU after it outright, or
to the program's pending ones if no later boundary has been parsed yet. This also holds where the model
had already seen the AU discarded by the stream, as in the repeat of packet 634, and such an AU is never
swapped back in as one that started. Without the outright hand-over, the scene of duplicate packets
left several AUs of one offset to the overflow search, which named each one an AU early (seed 17,
program 2, event of 184 bytes at 0x1620 with DTS 0x1000AAB87 given to the 170-byte AU that bound it,
not to the 184-byte AU after it).

An AU passed over and the AU after it start at the same offset. Where an event fits both, it now goes
to the later one, which is how program 7's overflow of 28 bytes with DTS 0x1000AAEB1 finds the AU that
took that DTS. No check was removed or widened.

The rewind run on seeds 1 to 60 raises the ingress rate rule error of ``ingress-discard-waits`` on
every seed. The table counts the logs that also hold reference-model errors, and those in which a model
error comes first:

============================== ================== ===================
Testbench                      Also model errors  Model error first
============================== ================== ===================
021ee6b (before either mend)   51                 15
1efc07f (overflow mends)       42                 15
1eb6ee8                        0                  0
============================== ================== ===================

With the model of 021ee6b, 24 overflow events found no unit, on seeds 4, 5, 17, 21, 24, 26, 28, 31 to
33, 35, 42, 54, 58 and 59. Every other error that names an AU, except one, names an AU that the model held
without timestamps, and the rest are the descriptor, underflow and AU counts read at the end of the run.

On the testbench of 1eb6ee8, at 2256b54's RTL, with two jobs of two threads each::

   make sim                                              13 of 14 pass, rewind on the rate rule alone
   make sim-seeds SEEDS="$(seq 1 60)"                    780 of 840 runs pass, rewind 0 of 60

In the sweep the overflow run passes 60 of 60 and the other twelve runs 720 of 720. Each of the 60
rewind logs holds the rate rule error and nothing else. The row of 1efc07f comes from the rewind run
alone on seeds 1 to 60 with that testbench, two at a time. Its first model errors are overflow events of
354 bytes that found no unit (seeds 4, 5, 17, 21 and others) and, at seed 1, the decode-starts held up
by program 10's unit 335.

Not checked: an AU that takes its timestamps only after it completed keeps the underflow duty the model
worked out at its completion without them, so the underflow rule is not applied to it. ``make
sim-programs`` and ``make sim-verilator`` were not run on this testbench.
