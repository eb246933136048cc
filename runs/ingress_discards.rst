Ingress stalls at discards
==========================

At line rate every discard cost the ingress about seven cycles, so ``in_ready`` fell although the
interface promises one beat a cycle with no gap. A discarding beat took a second merge pass, and when the
word holding the AU start S had to be read back, the merge stage stopped for the rewind read's round trip
through the drain's request register and the bank. Nothing behind the ingress FIFO runs faster than a
beat a cycle, so these cycles were never won back, and after about twenty discards the FIFO reached its
mark.

The workload run now ends with four line-rate scenes and requires ``in_ready`` high in every cycle that
``in_valid`` is high: two programs back to back with one packet in 20 carrying a skipped continuity
counter, TEI or a broken PES header prefix (1,000 packets each, AUs of 300 to 1,500 bytes), and two or
three clean programs with ``drain_ready`` low for the first 4,000 of 8,000 cycles, so that full rings
discard AUs. On the released RTL (67f9c02) with that testbench, seed 1::

   FIGURE in_beats_per_cycle 1.0000
   FIGURE in_beats_per_cycle_discards 0.9863
   FIGURE in_beats_per_cycle_full_rings 0.9786

======================== ======== ========================= ============
Scene                    Discards ``in_ready`` low, 67f9c02 Repaired RTL
======================== ======== ========================= ============
continuity skips         43       122 of 12,146 cycles      0
TEI packets              109      173 of 12,197             0
bad PES headers          50       207 of 12,231             0
full rings, two programs 47       172 of 8,056              0
======================== ======== ========================= ============

All four scenes failed on seeds 1 to 5 of the released RTL and on 12 and 48 programs, with no other
error.

Fix
---

The packer (``rtl/cpb_packer.sv``, ``rtl/cpb_packer_programs.sv``) now handles a discard in one pass
and keeps the merge stage running while a rewind read is open (plan, Bank port protocol):

* A discontinuity beat rewinds WO to S in one pass, and its unit event carries the discard, the
  timestamps and any boundary together, which the descriptor writer applies in that order.
* A discard whose beat starts the next AU merges that AU's bytes at S in the same pass when S is
  word-aligned, S is in the open word, or the drain has released S's word, and the ring has two
  words of room.
* The word holding S is read back only when the drain has not released it. The read is queued, its
  word is held beside the context mux, and only a pass that brings the next AU's first bytes waits
  for it.
* A restored start code that reaches a third word fills two words in one pass, on both write buses.

A probe outside the repository replayed the failing case on the RTL before and after:

============================== ================================= ==================== ==============
Case                           ``in_ready`` low, before -> after Waiting cycles       Extra passes
============================== ================================= ==================== ==============
CC 5%, 13 programs             312 -> 0                          354 -> 0             68 -> 0
CC 5%, 48 programs             279 -> 0                          330 -> 0             59 -> 0
TEI 5%, 13 / 48 programs       214 / 241 -> 0                    270 / 294 -> 0       54 / 57 -> 0
bad PES header, 13 programs    248 -> 0                          300 -> 0             58 -> 0
full rings, 1 / 2 / 3 programs 217 / 172 / 155 -> 0              324 / 282 / 264 -> 0 3 / 0 / 1 -> 0
============================== ================================= ==================== ==============

On the merged RTL and testbench (2256b54) ``make sim`` passed 13 of 13 with
``in_beats_per_cycle_discards`` and ``in_beats_per_cycle_full_rings`` at 1.0000. ``make model`` passed
with the models changed to let beats pass an open read, and every model variant failed on its named
check. The trial synthesis grew from 72,551 to 73,751 cells.

What is left
------------

A pass that keeps bytes still waits while its program's rewind read is out, up to about seven cycles
and longer behind queued reads, because reads go one at a time. A discard whose beat starts the next AU
takes a second pass when S is unaligned, past the open word and not released, or the ring is within
two words of full, and a third queued read-back holds a beat of a program that is not dropping. The
design review's cases F3 and F4 (``doc/design_review.rst``) measured these:

================================================================================ ===============================================
Case                                                                             ``in_ready`` low
================================================================================ ===============================================
AUs of 60 to 200 bytes, 15% continuity errors (packer probe)                     138 cycles over 218 discards (1,228 on 67f9c02)
three reads in 11 cycles, repeated 60 times (packer probe)                       533 of 1,440 beats
15% duplicate packets, ``drain_ready`` low, one word every 48 cycles (full chip) 295 of 9,295 beats (0.9683 beats per cycle)
================================================================================ ===============================================

The full-chip scene also raised 18 reference-model errors after the overflows, and a scene of two
programs with continuity errors 31 byte mismatches, and neither was traced to the model or the RTL.
Sending the reads back to back, with a returned-word register for each queue slot, would remove the
queue's share; removing the wait itself needs the read started from the parser, with each program's S
bank and row kept in flops. These cases stand in ``signoff/pending`` as ``ingress-discard-waits``.

Read-back slots, tried and not kept
-----------------------------------

A change of the packer alone removed the rewind run's wait in simulation, and could not be laid out.
Each read-back took one of three slots, which held the program, S, its row, a lane mask and a copy
of the word holding S. A pass merged at once and copied its result into the slot while the open word
was still S's word. The returned lanes below S were patched into that copy, which went to the
program's context, the live registers or the partial-word memory, or to the bank on bus B in a free
cycle if the word had filled first. While a slot was held, the program's WO updates carried S, so the
drain never read lanes that the bank did not yet hold. Reads went to the drain back to back. The
change is kept as ``runs/patches/packer_readback_slots.patch`` (``git diff`` of the RTL, the cycle
model and the plan from bab11f7, apply with ``git apply``).

In the simulator, on the RTL of bab11f7 with the patch:

============================================ ==================== ====================
Check                                        bab11f7              with the slots
============================================ ==================== ====================
rewind run, ``in_ready`` low at line rate    212 of 9,092 cycles  0 of 8,964
merge stage waiting in the rewind run        342 cycles           0
``make sim``                                 13 of 15             14 of 15
``make sim-seeds``, seeds 1 to 20            260 of 300           279 of 300
``make sim-programs``                        39 of 45             42 of 45
``make model``, ``make model-variants``      pass, 19 of 19 fail  pass, 20 of 20 fail
============================================ ==================== ====================

The misses with the slots were underflow_discard (mended separately in the timing manager) and the
discontinuity run on seed 10, which drained 4,926 words against its floor of 5,000 (5,041 on
bab11f7) with no data error and no AU lost. Holding a program's updates at S let the same bytes
leave in fewer and fuller words, which was not traced further. The message model
(``model/bank_messages.m``) was not changed to the slots.

Laid out on top of the kept-slot RTL (build of 22ab9b0, flow of 1bd938c), synthesis gave 80,316 cells
and 22,768 registers, against 75,475 and 22,250 without the slots, with the latest path from
``u_packer.slot_head`` to ``u_packer.slot_word[1][31]``. The layout did not route:

=================================== ========================= =========================
Route stage                         kept-slot RTL (be10cd6)   with the read-back slots
=================================== ========================= =========================
global-route overflow, before       375 gcells                10,181 gcells
global-route overflow, after repair 529 gcells                10,244 gcells
setup after repair, global routes   -50.7 ps                  -273.7 ps
hold cells of the tree stage        1,749                     3,965
router markers after detailed route 0                         5,630
=================================== ========================= =========================

Extraction then stopped on 1,693 shorts. The slots' three 128-bit words and their patch and place
selects sit between the merge stage, the live registers and the partial-word memory, which are already
the packer's densest wiring. A version that keeps the returned lanes in the partial-word memory alone,
or that starts the read from the parser a few beats early with each program's S bank and row in flops,
would need its own floorplan work. The rewind run therefore still fails on the RTL, as listed.

Duplicate packets at line rate
------------------------------

The duplicates run (b9f1d83, in ``make sim`` from 8eb0b22) sends a packet every 12 cycles, back to back
with ``in_valid`` high in every cycle, to a random program, with every program enabled, ``drain_ready``
low and ``evt_ready`` high. Each packet is one AU of 184 ES bytes, with 00 00 01 and the delimiter at its
first payload byte, no PES header and no other zero byte. About a third are sent twice, the copy right
behind with the same counter. The copy is a continuity error, so it discards the AU that the first copy
started, and its delimiter starts the AU again at S. Sending stops after 3,000 cycles, with every ring
kept below its size less two packets. One more packet a program then ends the last AU, the drain runs
again, and every AU must get its decode-start, at which the reference compares its bytes with the drain
image. ``in_ready`` must stay high in every cycle with ``in_valid`` high.

A second scene of 4,500 cycles at line rate mixes two programs with timestamps that fill their rings
while ``drain_ready`` is low for the first half, and the other programs, each sending clean packets,
repeating half of its packets or skipping the counter in a quarter of them, while its ring has room.

On the current RTL the first scene fails on ``in_ready`` alone, and the mixed scene passes:

============ ===================================== ================== ==============
Seed         ``in_ready`` low, repeats scene       duplicates figure  mixed figure
============ ===================================== ================== ==============
1            79 of 3,079 cycles (64 repeats)       0.9743             1.0000
2            114 of 3,078 (66 repeats)             0.9630             1.0000
3            65 of 3,053 (62 repeats)              0.9787             1.0000
4            72 of 3,060 (60 repeats)              0.9765             1.0000
============ ===================================== ================== ==============

::

   BENCH ERROR at 4353.4 ns: ingress rate rule broken (duplicates): in_ready low in 79 of 3079 cycles of in_valid at line rate, 0.9743 beats per cycle where the block must take one beat a cycle with no gap
   duplicates: 27 rewind reads, at most 1 in 12 cycles, packer front held 189 cycles

This is the wait listed as ``ingress-discard-waits``. S is a multiple of 184, so it is unaligned for
every other AU, and with the drain held the word holding S is never released. The discarding beat then
cannot restart at S in its own pass (``start_ready`` in ``rtl/cpb_packer.sv``, lines 540 to 543, and
the restart test at line 106), so it takes a second pass (line 146) behind the rewind read of that word
(line 571). The run simulates about 13.4 us.

Because the run has not yet passed on any RTL, its checks were also tried on bench copies under
build/. Without the repeats the whole run passes, with both figures at 1.0000 and no rewind read. With
the expected decode-starts one higher, the count check fails for every program.

``make sim`` on 8eb0b22 passed 14 of 17 runs, with rewind, underflow_two_discards and duplicates failing
as listed. ``make sim-seeds`` on seeds 1 to 4 failed duplicates on every seed, each time on the first
scene's ``in_ready`` alone. ``make sim-programs``, the bench in Verilator and the sign-off were not run,
and the sign-off's bench list was not changed.
