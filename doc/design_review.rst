Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who worked concrete
cases through it. Rows R1 to R12 are their findings. A second review of the plan, before the RTL was
written, gave cases C1 to C6, and rows N1 to N13 are faults found while the RTL, the interface
specification and the bank port models were written. A review of the packer's discards and of the owed
underflow, worked from the requirements, the plan and the interface alone, gave rows F1 to F11. On the
RTL with those changes merged (2256b54) the thirteen runs of ``make sim`` pass. Each row names the testbench run
(``+test=NAME``), model or flow run meant to cover it. On the RTL and testbench that carry the fix for
N6, at 13 programs, all twelve testbench runs were made in the simulator (``make sim``) and in
Verilator (``make sim-verilator``), and every one ends in BENCH PASS. ``make xcheck`` passed (4,169
core cycles with known control outputs). ``make model`` and ``make model-variants`` passed on commit
0f8993c and were not run again, because they read neither the RTL nor the testbench. A run named here
has passed unless the row says otherwise, and whether it reaches the row's exact case was not checked
row by row.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - The drain read only committed AUs, but a ring holds 2,048 bytes at 32 programs and a video AU
       is 20 to 50 KB. After about 11 packets the ring filled with uncommitted bytes, overflowed and
       rewound, so no video AU ever left the block.
     - high
     - The drain follows the bytes written to the banks. Each drain word carries a byte range, a
       partial word is sent again once more of it is written, and a rewind moves the drain offset
       back to the AU start so that the memory writer overwrites the discarded bytes.
     - ``workload`` with AUs many times the ring size, ``discontinuity`` with the drain ahead of and
       behind the AU start, and the bank port models (``make model``).
   * - R2
     - A due program was picked, but its head DTS was refilled 3 to 4 cycles later, so it was
       picked again. That gave a second decode-start for one entry and sent the next entry 20 ms
       early.
     - high
     - A program is masked from its pick until its new head DTS is read back.
     - ``stc`` with one due program alone and many due at once, event count and order against the
       model
   * - R3
     - Back-to-back packets of one program: the second packet's partial-word read left the 1R1W
       memory before the first packet's write-back landed, and up to 15 bytes were lost.
     - high
     - The packer keeps the live partial word and state in registers while the next packet has the
       same tag.
     - ``workload``, ``FIGURE in_beats_per_cycle`` of 1.0 over at least 20,000 line-rate cycles
       with same-program bursts
   * - R4
     - A PES header's DTS reached the descriptor writer two stages before the scanner marked the end
       of the previous AU, so every descriptor carried the next AU's timestamps.
     - high
     - Timestamps are held per program as pending and bound to the first AU that starts after the
       header.
     - ``descriptors`` with the PES header and the delimiter in one packet and in different packets
      
   * - R5
     - A static split of 1,024 descriptors gave 32 per program at 32 programs. A 1080p50 program
       arriving 0.8 s early holds 40 AUs and overflowed while most of the pool was idle.
     - medium
     - One shared pool with a free bitmap and per-program linked lists, the link allocated one AU
       ahead, and an optional cap per program.
     - ``descriptors`` with one program holding 100 or more entries while others run
   * - R6
     - The FIFO macros are 128 bits wide, but an ingress beat is 136 bits with its framing and tag,
       and a drain word about 170 bits with its sideband.
     - medium
     - The tag replaces the checked sync byte, and the framing and drain sideband ride in small flop
       queues.
     - ``malformed``. The cell counts of ``runs/first_synthesis.rst`` include the
       queues.
   * - R7
     - The sign-off size bar is 1.5 times the cell figure, so a ceiling of twice the estimate needs a
       figure of about 109,000 cells, which is not the planned size, and 164,000 cells would not fit
       one sign-off level on this machine.
     - medium
     - The limit stays a ceiling, and ``PROGRAMS`` goes down if synthesis exceeds about 110,000
       cells.
     - First synthesis: 103,064 cells at 32 programs, 70,873 at 12, so ``PROGRAMS`` went to 12, and to
       13 once 12 placed at 79,407 cells (``runs/first_synthesis.rst``, ``runs/programs_sizing.rst``)
   * - R8
     - The stage budget took 50 ps of clock-to-output, but SDFHx1 at SS gives about 87 ps with
       derate, so 690 ps of logic per stage would fail.
     - medium
     - Stages are sized to about 650 ps of logic and wire.
     - Placement at SS, +36.9 ps on ideal clocks (``runs/flop_sizing.rst``). Routed timing not yet
       run.
   * - R9
     - A core reset alone left the core's configuration at its defaults and its STC copies at 0 for
       up to 11.1 us, so a head with DTS above 2^32 fell due half a second early.
     - high
     - On core release the configuration and all four STC values are sent again, and a program's
       compares wait for its STC to arrive.
     - ``reset_core`` in mid-traffic with a non-default configuration and an STC above 2^32 (not
       yet run)
   * - R10
     - An AHB reset alone cleared the load toggle and the STC side loaded 0. An STC reset alone later
       reloaded a stale value. AHB writes to a domain in reset completed OKAY.
     - high
     - Both halves of a crossing clear while either side is in reset, the receiver reloads its edge
       detector on release without capturing, and accesses to a domain in reset get ERROR. C5
       replaces the plan's flags.
     - ``reset_ahb``, ``reset_stc``, ``reset_all``, each reset in each cycle of a crossing and an
       access in the first cycle after release
   * - R11
     - Two AHB writes 2 to 8 ns apart toggled a crossing twice between two ``stc_clk`` edges, and the
       load was lost. A word could cross half-written.
     - medium
     - Every crossing returns an acknowledge, and a write waits with ``hreadyout`` low while the
       previous transfer is unacknowledged. A load crosses once.
     - ``stc`` with back-to-back writes to ``STC_BASE``, ``STC_LOAD`` and ``PROG_CFG``
   * - R12
     - Synchronous reset never reached flops behind a clock gate that stayed closed in reset, so they
       kept their power-up values.
     - medium
     - The clock-gate wrapper opens while its domain is in reset.
     - ``reset_all``, and ``make xcheck``, the four-state reset simulation. From a random start
       state every reset run ends in BENCH PASS, but RTL assertions fire in the first cycle, before
       the synchronized reset acts (``tb/pending``).
   * - C1
     - The open word at a packet end is a thirteenth write in 12 cycles, which one write bus cannot
       carry at line rate.
     - high
     - A second write bus carries the packet-end word, never to the bank of the first bus in the
       same cycle. A word holding a packet end is written twice, and the later write wins.
     - ``workload``, both throughput figures at 1.0
   * - C2
     - A decode-start could leave before the AU's bytes had reached memory, so the decoder read
       stale bytes.
     - high
     - A due complete head waits until the drain link has accepted its last byte.
     - ``backpressure`` with ``drain_ready`` held low while AUs fall due
   * - C3
     - With the descriptor pool empty, a completed AU had no entry for its descriptor nor for the
       overflow record that reports it.
     - medium
     - The AU keeps its bytes and loses only its descriptor, with an overflow of cause 1 and no
       rewind. Each program keeps one reserved entry and one entry for its overflow record, so
       1,024 - 2 * ``PROGRAMS`` entries (998 at 13 programs) serve descriptors.
     - ``descriptors`` with pool exhaustion and with a cap
   * - C4
     - A descriptor with a 32-bit offset, a 28-bit length, two 33-bit timestamps, a 10-bit link and
       its flags needs at least 139 bits, more than the 128 of a pool entry.
     - medium
     - PTS is stored as a 20-bit difference from DTS. A larger difference is stored as 0 with the
       ``pts_far`` flag, and the events show PTS equal to DTS.
     - ``descriptors``
   * - C5
     - The plan's reset flags, set asynchronously from a neighbour's reset pin, need flops with an
       asynchronous set, which have no scan twin in the library.
     - medium
     - Each domain synchronizes each neighbour's synchronized reset, and a sender clears its toggle
       only when the receiver is known to be frozen, echoed back for its own reset. The minimum
       reset length is 1.0 us.
     - ``reset_core``, ``reset_ahb``, ``reset_stc``, ``reset_all`` at 1.0 us
   * - C6
     - With ``drain_ready`` and ``evt_ready`` registered before use, a port register learned of a
       transfer a cycle late and offered the same word twice. With the AHB address phase registered
       before decode, ``hreadyout`` could not fall in the first cycle of the data phase, so a wait
       state came too late.
     - medium
     - Those inputs feed the next-state logic of their port registers directly, within their input
       delay budgets.
     - ``backpressure`` with random ready patterns, ``latency``, and the AHB checks of ``stc`` (not
       yet run)
   * - N1
     - A program disabled with an AU in progress and enabled again joined the old AU's bytes to the
       new ones, because its first new packet passed the continuity check.
     - medium
     - A disable makes the CC unknown, and the first packet with payload afterwards is a
       discontinuity. A TEI packet and a reset do the same.
     - ``discontinuity``
   * - N2
     - The plan writes the open word to the partial-word memory at every packet end, which the live
       registers of R3 make stale at once, and it gives an idle program's AU start no home.
     - low
     - The open word, the AU start and their ring rows go to the memory only when another program
       takes the merge stage. A memory read is used only when no write of the same program meets
       it, which holds while packets of another program between two of one program last two beats
       or more, as every 12-beat packet does.
     - ``workload`` with interleaved and back-to-back programs
   * - N3
     - The plan leaves open what happens to a boundary in a beat that finds its ring full. Keeping
       it would start an AU without its first bytes.
     - low
     - The beat is dropped whole, boundary included, and the program drops bytes up to the next
       boundary.
     - ``overflow``
   * - N4
     - After a rewind moved the drain offset back, a word read before the rewind could leave the port
       after it and move the acked offset past S. A one-byte AU that completed before the stale words
       left then got its decode-start before its own byte was sent (bank message model, variant 1).
     - high
     - The program is held until every word issued before the rewind has left the port. Those words
       release no ring space and leave the acked offset alone, which is set to the drain offset when
       the last of them leaves.
     - ``discontinuity`` and ``backpressure``, ``make model``
   * - N5
     - A second overflow while a program's overflow record still waits had nowhere to go.
     - low
     - It is counted in ``PROG_ERRORS`` and makes no event, so with ``evt_ready`` held low the event
       count can fall short of the counter.
     - ``overflow`` with ``evt_ready`` held low
   * - N6
     - An overflow at a boundary while the program is already dropping bytes stores nothing of the
       new AU, so it has no AU of its own to report. Where the start code came in earlier dropped
       beats, the packer wrote it back in a pass of its own, a bank word included, and only the rest
       of the beat found the ring full. The event then gave 2 or 3 bytes under the DTS of the
       previous AU.
     - low
     - The event reports length 0 with S and timestamps of the last AU the program started. No
       stored byte is lost, and the event still names the program and its stream position. The
       packer now checks the ring on the last byte of the whole beat before that first pass, so the
       beat is dropped whole. The interface specification states the rule.
     - ``overflow``, which checks that such an event gives length 0 and that a ring overflow of a
       started AU gives at least 4 bytes. The earlier RTL failed that check with 3 bytes. Since
       the timing manager gained a sequencer step, the run no longer reaches a split start code at
       a full ring, so it passes on the earlier RTL too.
   * - N7
     - In an RTL simulation, flops behind clock gates saw an input that changed at a rising edge at
       that same edge, in both simulators.
     - medium
     - The testbench drives every input, reset releases included, away from the rising edge.
     - every run
   * - N8
     - A release of a word read before a rewind reached the packer after the rewind, either as a stale
       word captured later or as a release already on its way, and put the packer's released word
       ahead of the drain. The packer could then overwrite a word that the drain had still to read
       (bank message model, variants 2, 4 and 5, bank pipeline model, variants 4 and 10).
     - high
     - Stale words, and words captured in the cycle the rewind reaches the drain or the cycle after,
       release nothing. One cycle after the rewind the packer pulls its released word back to the
       word holding S, together with any release on its way.
     - ``discontinuity``, ``make model``
   * - N9
     - An overflow in the very word where the discarded AU started read that word back from the bank
       to rebuild the bytes below S. The word had never been written, so the previous AU's last bytes
       were lost (bank message model, variant 3).
     - high
     - The word is read back only when S is not word-aligned and the open word has moved past it.
       Otherwise the packer keeps its open word.
     - ``overflow`` and ``make model``
   * - N10
     - A beat can discard an AU and then write new bytes, or write a word and then overflow, so a WO
       update and a rewind of one program can share a cycle. Applied update first, the drain's WO
       copy moved back (bank pipeline model, variant 6).
     - medium
     - The update carries WO after the cycle's writes and its rewind, and the drain applies the
       rewind first.
     - ``discontinuity``, ``make model``
   * - N11
     - ``front_advance`` is a flop, so a beat is in flight when the front stops. With the skid entry
       still full after a rewind read, that beat had nowhere to go (bank pipeline model, variant 5).
     - medium
     - The front stays held while the skid entry is full.
     - ``discontinuity``, ``make model``
   * - N12
     - The bound of two refusals for a bank read rests on the packer writing a bank at most twice in
       three cycles, which nothing checked (bank pipeline model, variant 7).
     - low
     - The rule is to be checked by an assertion at the banks' write inputs. It is not in the RTL yet.
     - not yet covered in the RTL, ``make model``
   * - N13
     - With the bumps in a 43.2 um checkerboard, every VSS bump stands at least 21.6 um in from the
       edges, and a mesh estimate at the payload block's current density gives VSS 20 mV of the 21 mV
       allowed.
     - low
     - None yet, because the estimate meets the limit and rests on an assumed sheet resistance. If the
       routed IR run fails, each net's bumps go on every strap of the net in three rows.
     - not yet covered (static IR of the routed grid)
   * - F1
     - The plan's sequencer decided an underflow by its own STC check, so with ``evt_ready`` low an AU
       that fell due in progress and completed before its program was picked got a decode-start and no
       underflow. The plan had no owed state, and no outcome for an owed AU that completes in the cycle
       it falls due, is discarded, has its program disabled or meets an STC loaded backwards.
     - high
     - The plan's timing manager describes the flag ``underflow_owed``, which stage 2 sets from the
       compare of the AU in progress and which the underflow's commit or an AU change that empties the
       list clears. It says where the late mark lives and where S, DTS and PTS come from. The interface
       gives each case's outcome under Where requests meet. A discard or a lost descriptor before the
       decision moves the debt, with the AU's S, DTS and PTS, to the program's kept slot, to an
       underflow entry at the front of its list, or to the overflow record of the same change.
     - ``stc`` (an AU that falls due in progress and completes and drains before ``evt_ready`` rises,
       and one STC load that makes every head due while an AU is open), ``underflow_mark``, and the
       reference model's underflow rule in every run, and ``underflow_discard`` for the discard of an
       owed AU. The same-cycle completion, the disable and the backward load of an owed AU have no
       directed check yet.
   * - F2
     - With ``evt_ready`` low, AU A1 of a program falls due in progress, is discarded by a continuity
       error, and the next AU B starts at the same S and falls due. One owed slot per program either
       lost A1's DTS and PTS or lost B's underflow.
     - medium
     - The flag holds no fields. S, DTS and PTS are read when the sequencer takes the program, from the
       AU in progress or the list head, which stays the owed AU until its underflow is committed. A
       discard before the decision leaves A1's fields in the program's kept slot, and one decided
       earlier goes out with the fields it read. B's own compare sets the flag again and A1's commit does
       not clear it, so B gets its underflow with the same S and its own DTS and PTS, then its
       decode-start with the late flag. A second owed AU discarded while A1's kept underflow waits
       leaves its underflow in an underflow entry of the pool, behind A1's.
     - ``underflow_two_discards`` (two and then three owed AUs of one program discarded in a row with
       ``evt_ready`` low, each underflow with its own S and DTS, and ``PROG_ERRORS[23:16]``), and
       ``underflow_order`` and ``underflow_discard`` for the order of an owed underflow and the overflow
       event of its AU. An underflow lost with the kept slot taken and the pool empty has no directed
       check.
   * - F3
     - Three rewind reads can come within 11 cycles (two overflows of one program around a two-word
       pass, then a continuity error of another program on the next packet's beat 0), and reads sent
       one at a time take at least 7 cycles each. The queue then fills or a pass waits, against the
       plan's bound of two reads in any twelve cycles.
     - high
     - A read-back takes one of four slots, and the drain takes the slots' reads back to back. The
       returned lanes below S are patched into the program's open word wherever it is, and a word
       that fills before they return waits in the rebuilt register and goes out on bus B. Merging goes
       on meanwhile, so the merge stage waits only in the three cases of the plan (Bank port
       protocol).
     - ``rewind_paths`` on 95b88a7: every scene keeps ``in_ready`` high and builds its case on seeds
       1 to 20 and at 12, 32 and 48 programs, where the run passes (``runs/rewind_paths.rst``,
       ``runs/ingress_rate.rst``)
   * - F4
     - The plan says that the pass starting the next AU waits only when S was written within about
       ten cycles of the discard and the next AU starts in the same packet. It also waits after an
       overflow on beat 11 followed by the program's next packet with an AUD in beat 0, behind a read
       still queued, and while the drain's round-robin leaves S's word unread for about 96 cycles. A
       duplicate packet repeats its AUD in the same beat.
     - medium
     - A pass that keeps bytes merges at S while its program's read is out. The lanes below S are
       patched in when they return, or the filled word waits in the rebuilt register, as in F3.
     - ``duplicates`` (its repeats scene, drain held), ``rewind`` and ``third_repeated`` (every third
       packet repeated right behind its copy, drain held for 3,000 cycles) keep ``in_ready`` high and
       pass on seeds 1 to 20 and at 12, 32 and 48 programs on 95b88a7
   * - F5
     - The one-pass condition that S is in the open word also holds after any read-back rewind,
       because WO is then S, so a discontinuity beat with a boundary while that read is still out would
       merge over stale lanes below S.
     - medium
     - Not a fault of the RTL: a read-back rewind always leaves the program dropping, so it never takes
       the one-pass merge, and its boundary waits for the word. The plan now says so. A probe that
       started a read-back on beat 11 and sent a discontinuity with an AU start in the next beat 0 kept
       the lanes below S equal to the bank's copy.
     - a full-chip scene with 80 continuity skips and 333 overflows passed every byte check; it is not
       in the testbench yet
   * - F6
     - If a held program-switch beat counts as able to write back in every held cycle, a returned word
       for an idle program is never placed. The next read is then never sent, and the held pass waits
       forever.
     - medium
     - Not a fault of the RTL as described: a held beat or a second pass leaves the partial-word write
       port free. One guard still refuses to place a returned word while the incoming beat belongs to
       that program, which could hold it only if the stage's last beat waited behind a read of the
       program whose packet comes next. No case was found, and the plan states the rule.
     - three random packer-level probe runs (26,000 packets with full rings and frequent discards)
       never reached the state; a full-chip scene of two programs passed its deadlock bound. Neither is
       in the testbench yet
   * - F7
     - The plan starts the two-word pass when a beat reaches a third word, but at fill 13 a 19-byte beat
       fills two words exactly and reaches none. The packer summary still says that bus B carries only
       the open word at packet ends.
     - low
     - The RTL's rule is a fill and byte count of at least 32 (``third_word``). The plan now says so,
       and its packer summary names the second word on bus B.
     - plan text; the discontinuity and overflow runs
   * - F8
     - The plan derives the two-in-three write bound from the next bank having been written a lap of
       the ring earlier, which is false when the drain has released S's word. The bound still holds,
       because the beat before a two-word pass is a dropped beat of the same program.
     - low
     - The plan now rests the bound on the program's previous beat having been dropped, which the RTL's
       two-word condition (a dropping program with start-code bytes carried from earlier beats)
       requires.
     - plan text
   * - F9
     - Neither Murphi model has the one-pass discontinuity merge, the two-word beat, the read queue of
       several programs or the returned-word register.
     - medium
     - Open. The plan lists the two-word beat, the discontinuity beat that starts the next AU, the read
       queue of several programs and the returned-word placement among what the models leave out. In
       the message model a discontinuity followed at once by a boundary already stands for the
       one-pass merge, and its variant 6 is the hazard of F5.
     - not covered by the models
   * - F10
     - The discard and underflow changes came after the plan's statement that the RTL was frozen at
       commit 1812223 with the outline, so its flop count, scan figures, ECO cell base and ECO
       equivalence target read as current, though they rest on the earlier RTL.
     - medium
     - The plan says that the outline stays at 360.18 x 180.09 um, that the RTL has changed since the
       freeze with each reason in its commit, and marks the flop count, the scan shift, the routed
       utilization and the ECO's cell base as figures of the frozen RTL. The ECO netlist is proved
       equal to the RTL in the tree.
     - the changed RTL was synthesized and laid out at the fixed outline; the sign-off runs of the
       kept-slot RTL are in ``runs/signoff_closure.rst`` and ``runs/eco.rst``, and neither revision is
       signed off
   * - F11
     - When a discontinuity beat takes a second pass, the plan does not say which pass carries its
       boundary to the descriptor writer. If that pass overflows, the event names an AU discarded by
       the discontinuity with length 0, while the interface says that AU was discarded by an overflow.
     - low
     - The discontinuity beat's first pass carries the discard and its second the timestamps and the
       boundary. An overflow in the second pass reports length 0 for the AU that the discontinuity
       discarded. The plan says so, and the interface's sentence names a discard by a discontinuity or
       an overflow.
     - plan and interface text; the discontinuity run
