Bank staging, drain latency and the underflow mark in the testbench
===================================================================

The mutant check of the frozen RTL (1812223) stood at 24 of 30 with six survivors. One of them, bank 2's
oldest-entry select stuck at 0 (``cpb_bank.sv:63``), lives because no run ever had both staging entries
of a bank full with entry 1 the older. This is the newest-first forward that the requirements name as a
risk. The testbench of 2fd0723 adds three things, and the mutant check was run once on it::

   signoff run signoff/cpb.toml --only mutants --out build/signoff-mutants -j 3

   OPEN  mutants      1 of 2 items passed, 2752 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 18 (all): rtl/cpb_packer_align.sv:38: u_packer.u_align.unit_back[0] stuck at 0 ...
           note: survivor 20 (all): rtl/cpb_sync.sv:12: u_stc.u_core_reset_flags.u_echo.q stuck at 1
           note: survivor 21 (all): rtl/cpb_timing_arbiter.sv:25: u_timing.u_overflow_pick.previous[2] stuck at 0 ...
           note: survivor 22 (all): rtl/cpb_drain_arbiter.sv:16: u_drain.u_acked.u_notice_arbiter.request[0] stuck at 0 ...
           note: survivor 25 (all): rtl/cpb_rf_64x64.sv:12: g_bank[0].u_bank.g_entry[0].u_gate.clk inverted at pin wclk ...
           note: survivor 100 (control): rtl/cpb_packer_programs.sv:132: bit 0 of a constant inverted ...

Mutant 7, the bank 2 select, is now caught by the latency run, on drained bytes::

   BENCH ERROR at cycle 19276: program 7: decode-start for unit 0 at 0x00000000, 3000 bytes, DTS 0x000000000
   (no timestamps) before the drain delivered it: byte 550 of 3000 (offset 0x00000226) drained as 0x10, expected 0xb8

Bank staging rounds
-------------------

A bank flushes its oldest staging entry in every cycle without a read, so both entries stay full only
while the bank is read in every cycle. Writes reach one bank in two consecutive cycles only at a packet
boundary, where the open word of one packet end is followed by a word that the next packet's first beat
fills. So we give the bank a chain of reads. The latency run now ends with sixteen rounds, one per bank.
In each, every program's write offset is brought into the bank, the drain is held until its FIFO is full
of one-word bursts, and each program adds one more byte. Once the drain runs again it reads those
words at that bank in consecutive cycles. Under that chain the end of a short packet of program 5 and
the first beat of program 3's packet fill both entries with entry 0 the older, the chain's reads of
those two rows are served from entry 0 and entry 1, and twelve cycles later the first beat of program 7
refills entry 0, which leaves entry 1 the older. The release is timed from the end of program 5's
packet. The drained bytes are checked against the reference at every decode-start and at the end, as
in every run. The packet generator takes a limit on ES bytes for this. Below 13 programs the chain is one
read short, so program 0 sends the short packet instead (``seed_sweep.rst``, Staging cover at 12 programs).

``tb/cpb_probes.sv`` looks inside the block and is compiled only by ``make sim`` (``CPB_PROBES`` in
``tb/files.f``), since the sign-off's bench must keep to the ports. It counts the four states per bank and
fails the latency run if any bank misses one. In both simulators every bank showed 12 cycles with both
entries full and entry 0 the older, one with entry 1 the older, and one drain read served from each
entry. With the release one cycle early, every bank missed the entry 1 older state and the run failed.

Before these rounds no run served a rewind read from a staging entry. The discontinuity and overflow
runs make 140 and 73 rewind reads, all from the SRAM, because a rewind reads the word that holds its AU
start, which was written long before. After the mutant check we added sixteen more rounds (f45ae73). In
each, program 3's packet ends with the last three bytes of its AU and the start of the next in its word
of the bank, and its next packet breaks the counter. The AU just started is discarded and its first word
is read back while the write still waits in entry 0. The drain has not read that word yet, so the three
bytes leave only from the word rebuilt with the read. Every bank now serves one such rewind read from
entry 0 with one entry full, and with the rewind data inverted in a copy of the drain all 16 rounds fail
on those bytes. A rewind read from entry 1, or with both entries full, needs the bank read in every cycle
for about 14 cycles around two packet ends, which is more than the thirteen programs can give, so no run
reaches it (listed in ``signoff/pending``). The latency run now simulates 37.7 us instead of 6.1 us, and
Verilator printed the same counts for every bank as the simulator.

Rewind reads from staging entry 1
---------------------------------

A read-back lands in entry 1 only if its word is written while entry 0 is full and the bank is read in
that cycle, and it is still there at the read-back only if the bank is read in every cycle between. The
latency run now ends with a third set of sixteen rounds for this (a374bee). Each is a rewind round with
two changes. Program 0's short packet goes first, and program 3's first packet carries 184 bytes
instead of 14, so its first beat fills the word holding S one cycle after program 0's word reaches the
bank. The chain is reading the bank then, so the word holding S goes to entry 1 with entry 0 the older.
Program 3's next packet breaks the counter and the AU is discarded one packet later. The chain gains
two reads on the way, program 0's second read of its word and program 3's read of its own, and at 13
programs its one gap falls a cycle before the read-back. That gap flushes entry 0, so the read-back is
served from entry 1 with one entry full. Bank 0 in the first of these rounds at 13 programs::

   cycle 43338  staged 00           write of row 6 (program 0), no read
   cycle 43339  staged 01           write of row 72 (program 3, the word holding S), read served
   cycle 43340  staged 11  older 0  chain reads in every cycle up to 43351
   cycle 43350  staged 11  older 0  read of row 6 (program 0) from entry 0
   cycle 43351  staged 11  older 0  read of row 72 (program 3) from entry 1
   cycle 43352  staged 11  older 0  no read, entry 0 flushed
   cycle 43353  staged 10           rewind read of row 72 from entry 1

At 32 and 48 programs the chain has no gap there, and the read-back is served from entry 1 with both
entries full (row 26 of bank 0 at cycle 59416 at 32 programs). The release is timed from the end of
program 0's packet, 16 cycles as in the other rounds. Of the delays from 8 to 24 cycles only 16 reaches
entry 1 at 13 programs, and 17 serves the read-back from entry 0. With program 5 as the first writer no
delay reached it, and at 12 programs none from 10 to 22 did.

The probes now fail the latency run when a bank serves no rewind read from entry 1 at 13 programs or
more, or none with both entries full above 13. With the release one cycle late, and again with the new
rounds left out, all 16 banks failed::

   BENCH ERROR: bank 0 served no rewind read from staging entry 1

At 13 programs the drain reads the word holding S two cycles before the read-back, so the rebuilt word's
lanes below S are never sent again, and the drained bytes do not depend on the entry 1 data. In a copy
of the drain with the rewind data inverted from 36.8 us on, past the earlier rewind rounds, the run still
passed, while the same copy inverting from the start failed the 16 earlier rewind rounds. At 32 programs
the read-back comes first, and with the data inverted from 50 us on all 16 new rounds failed on the
three bytes below S::

   BENCH ERROR at cycle 59463: program 3: decode-start for unit 33 at 0x000020f8, 272 bytes, DTS 0x000000000
   (no timestamps) before the drain delivered it: byte 269 of 272 (offset 0x00002205) drained as 0xa5, expected 0x5a

For the default size the probes also compare every read a bank serves in the latency run with the
newest word written to its row (4d9f9fc). In a copy of the bank that always forwards entry 0 that check
failed 91 reads, 62 of them after cycle 43000, where the new rounds begin, and the 16 rewind reads from
entry 1 of the unchanged RTL all matched. Per bank (every bank prints the same counts):

=========== ============== ============== ============== ==============
Programs    rewind read,   rewind read,   rewind read,   rewind read,
            entry 0, one   entry 1, one   entry 0, both  entry 1, both
            entry full     entry full     full           full
=========== ============== ============== ============== ==============
12          1              0              0              0
13          1              1              0              0
32          1              0              0              1
48          1              0              0              1
=========== ============== ============== ============== ==============

A rewind read from entry 0 with both entries full is still reached by no run, and at 13 programs none
comes with both full. The latency run simulates 53.5 us instead of 37.7 us. On 4d9f9fc ``make sim``
passed 13 of 15 and ``make sim-programs`` 39 of 45, with rewind and underflow_discard failing at every
size for the faults of ``sim-rewind`` and ``sim-underflow-discard`` in ``signoff/pending``. ``make
sim-seeds`` on seeds 1 to 20 passed 260 of 300, the latency run 20 of 20 with bank 0 printing the same
counts on every seed. Verilator was not run on this bench.

Drain latency
-------------

The same probe follows every drain read from the cycle its bank is first offered it to the first cycle
of ``drain_valid`` for its word, and keeps those that are uncontended as ``doc/interface.rst`` now
defines it. The latency run prints::

   FIGURE drain_latency_cycles 5
   uncontended drain latency from 5 to 5 cycles over 1514 reads

and fails above 9 cycles. With the limit set to 4 in a copy of the bench it failed as it should.

Underflow mark
--------------

The new ``underflow_mark`` run repeats the failing sequence of the backpressure run with ``+seed=4`` on
the default seed, in program 6 alone. It fails on the frozen RTL and passes with the timing manager of
the fix, whose ``rtl/`` was copied to a scratch folder and simulated with this testbench::

   BENCH ERROR at cycle 3430: program 6: decode-start late flag 0 after 1 underflows, for unit 1 at 0x0000012c
   BENCH ERROR at cycle 3729: program 6: decode-start late flag 1 after 0 underflows, for unit 2 at 0x00000708
   BENCH ERROR at cycle 3729: program 6: decode-start before its DTS 0x1000182b8 is due (STC 2 near 0x0fffffc18)
   BENCH ERROR at 4374.7 ns: the decode-start of X at 0x0000012c has the late flag clear after its underflow
   BENCH ERROR at 4374.7 ns: the decode-start of Y at 0x00000708 has the late flag set with no underflow of its own

The sign-off's run list already holds twelve runs, and a run that fails without a mutant would stop the
mutant check, so ``underflow_mark`` runs in ``make sim`` only until the fix lands.

STC core-reset echo
-------------------

The echo of ``u_stc.u_core_reset_flags`` carries the STC reset, as the core saw it, back to ``stc_clk``. A
core reset never reaches it, and clears both halves of the value crossing through the core's own flag,
so a core reset in each cycle of a value transfer cannot tell the mutant. After an STC reset the mutant
only lets the counter send before the echo clears. A probe on the core copy of STC 1 in the reset_stc run
gave the arrival after ``stc_rst_n`` rose:

============================= ===================== =====================
Arrival of the value 0        Frozen RTL            Echo stuck at 1
============================= ===================== =====================
13 STC resets of reset_stc    168.4 to 169.1 ns     94.3 to 95.0 ns, once 205.9 ns
============================= ===================== =====================

The values are the same, and both sets lie inside the 300 ns that the specification allows, so no check
at the ports can tell them apart. The reset_stc, reset_core, reset_all and stc runs pass with the mutant.

Results
-------

================================ ===================== =====================
Figure                           Testbench of b5c4073  Testbench of 2fd0723
================================ ===================== =====================
Mutants, all (bar 26 of 30)      24                    25
Mutants, control (bar 14 of 20)  19                    19
Banks reaching entry 1 older     none in six runs      16 of 16
Uncontended drain latency        not measured          5 cycles (1,514 reads)
make sim, simulator              12 of 12              12 of 13, underflow_mark fails
make sim-verilator               12 of 12              12 of 13, underflow_mark fails, 16.2 s for the 12
================================ ===================== =====================

The mutant figures are for 2fd0723, and ``make sim-verilator`` ran the testbench of f45ae73 (e4477ff
only moves one packet's line and gives the same output in the simulator). The later rewind rounds were not put through the mutant check,
since it was run once, and none of the survivors lies in their path. The other rows hold for f45ae73
as well. With the fix's RTL all 13 runs pass in the simulator, and so does backpressure with ``+seed=4``. Of the five
survivors of the whole draw, two change no output, one changes an order that the specification leaves
free, and two are not visible at the ports, so the bar of 26 stays missed. Coverage, gate-level runs and
the rest of the sign-off were not run on this testbench.

Equivalent survivors, proved (make mutant-equiv)
-------------------------------------------------

The whole runs of both revisions (0d5e146 and 316aec0) caught 25 of 30 mutants, with the same five
survivors, and each report says that one other mutant was proved equivalent and left out. Two of the
survivors change no logic either, but the check's proof left them undecided, so they count against the
score:

* survivor 18, ``rtl/cpb_packer_align.sv:38``: ``unit_back[0]`` stuck at 0 in ``unit_back > 2'd1``. A
  two-bit value is above 1 exactly when bit 1 is set.
* survivor 22, ``rtl/cpb_drain_arbiter.sv:16``: ``request[0]`` stuck at 0 in ``request & above``. ``above
  = ~((last << 1) - 1)`` always has bit 0 clear, since ``last << 1`` is even and the difference odd.

``make mutant-equiv`` stands in for the undecided proofs. For each mutation in ``tests/mutants/`` it
synthesizes a copy of the RTL with that one line changed, as ``make synth`` does, and the equivalence
checker compares the netlist with the unchanged RTL under the job of ``make equiv-synth``. A survivor
passes only when it is proved EQUIVALENT, and the control only when a difference is found; no answer
fails. On 1fda4f9 (4.5 minutes)::

   equiv mutant survivor18_packer_align: EQUIVALENT, 4955 of 4955 compare points, ... wall 31 s
   equiv mutant survivor22_drain_arbiter: EQUIVALENT, 4955 of 4955 compare points, ... wall 29 s
   equiv mutant control_ahb_size: NOT-EQUIVALENT, 4955 of 4955 compare points, ... wall 111 s
   equiv mutant control_ahb_size: the designs differ at hreadyout in frame 8; suspect cell _103435_ (AO32x1_ASAP7_75t_R)

The control leaves the alignment term out of the AHB slave's ``size_error``. A first control, bit 1 of
``unit_back`` stuck at 0 in the same comparison of the packer, did change the logic, but the checker was
still searching for a difference after 420 s of its 900 s budget, since the packer's bytes reach a port
only through the banks and the drain many cycles later; it was stopped, and the control moved to the
AHB slave, whose response shows a difference within a few cycles. The job keeps the equivalence job's
``golden_x: dont_care``, which lets an x of the RTL match any value; the reasons above hold without it.

Counted out as the check counts the mutant that it proved, the score of both revisions is 25 of 28
(89%), above the bar of 85%. ``signoff/pending`` then kept the row open with a reason that started
with ``tool:``, and the other three survivors stayed as they were: the overflow pick's order, the
falling-edge RAM write that no read can see, and the STC echo that only shortens the time after an STC
reset. The row was taken out once the testbench caught the overflow pick (below).

Overflow pick order
-------------------

Survivor 21 holds bit 2 of ``previous`` at 0 in ``u_timing.u_overflow_pick``, the round-robin pick among
waiting overflow records. After an overflow event of program 4 to 7 or 12 it counts the next round from
a program four lower. ``doc/interface.rst`` left the order between programs free, and in no run did the
order between two programs' records matter: the overflow run sent its 88 overflow events for programs
5, 3 and 7 in three separate parts, and the descriptors run its 38 for program 9 and then program 10.

The interface document now gives the order (d0b3d65). The next record is that of the lowest-numbered
program above the program of the last overflow event, or else of the lowest-numbered one, starting
above program 0 after a core reset, and every record that waits in the first cycle in which the event
ahead of it is offered takes part in the pick. The testbench of 3c3afab checks this at the ports. The
reference model keeps the cycle at which each program's last packet entered, and for each overflow
event the program of the overflow event before it and the cycle at which the event ahead of it was
first offered. When an overflow event of program r goes out, its record has waited since at most
``RECORD_MARGIN`` cycles after r's last packet. An earlier overflow event of program q after one of
program p, whose event ahead was offered after that, must not have r strictly between p and q in the
round-robin order. Since the check only counts records that surely waited, it can miss a wrong pick but
does not flag a right one.

``RECORD_MARGIN`` is 2,100 cycles. Ahead of a beat there can be 128 beats in the ingress FIFO and 6 in
the stages after it, and the packer spends at most three merge passes and one rewind read of about 12
cycles on each. We did not prove that bound, so the probes of ``make sim`` match every new record to
its event and fail the run if the record started later than the margin after its program's last
packet. They saw at most 135 cycles in the overflow run, 24 in the descriptors run and 153 over seeds
2 to 7 of the overflow run.

The overflow run gains a part before its final release. Programs 2, 4, 0, 1 and 6 are disabled and
enabled again with a cap of one descriptor and AUs that are not due. With the drain and the event port
held, each completes two AUs, and the second one loses its descriptor. Program 2's record goes out to
the held port, program 4's is taken and waits behind it, and the records of 0, 1, 6 and then 2 again
wait for 2,120 cycles. From program 4 the round-robin order is 6, 0, 1, 2. Every run prints how often
the check had something to compare, and the overflow run needs at least three::

   covered: overflow events taken while another program's record waited 3
   summary: 94 overflow events checked for the round-robin order, 3 of them taken while another program's record waited

The mutation was made by hand in a copy of ``rtl/`` in ``build/mutant-prev2``, whose ``cpb_timing.sv``
feeds the pick ``{overflow_previous[5:3], 1'b0, overflow_previous[1:0]}``. The overflow run on that
copy::

   make sim-overflow SIM_DIR=build/mutant-prev2/bench RTL_FILES="<the files of design.json in build/mutant-prev2/rtl>"

   BENCH ERROR at cycle 15696: overflow event of program 1, after one of program 4, was taken while the record of program 6 waited (its last packet at cycle 13521, the event ahead offered at cycle 15659)
   BENCH ERROR at cycle 15705: overflow event of program 1, after one of program 4, was taken while the record of program 0 waited (its last packet at cycle 13443, the event ahead offered at cycle 15659)
   BENCH FAIL

That copy sent the records in the order 2, 4, 1, 2, 6, 0. With ``previous`` held at 0 the run fails with
the same two lines, and with ``previous`` held at 63, which always takes the lowest waiting program, it
fails once::

   BENCH ERROR at cycle 15705: overflow event of program 0, after one of program 4, was taken while the record of program 6 waited (its last packet at cycle 13521, the event ahead offered at cycle 15659)

======================================= ===================== =====================
Figure                                  Testbench of 2bbce2b  Testbench of 3c3afab
======================================= ===================== =====================
Overflow run, simulated                 13,315 ns             15,457 ns (+16%)
Overflow run, wall, simulator           1.8 to 2.5 s          2.1 to 2.4 s
Overflow run, wall, Verilator           0.83 to 1.02 s        0.83 to 0.88 s
Overflow events in the overflow run     88                    94
Picks with another record waiting       0                     3
Overflow run with survivor 21 by hand   BENCH PASS            BENCH FAIL
make sim, simulator                     13 of 13              13 of 13
make sim-verilator                      overflow run only     13 of 13
``signoff run --only bench``            not run               PASS, 17 of 17 items
======================================= ===================== =====================

The other runs keep their simulated time. The sign-off's own bench passed all 17 items in 1,830 s,
most of it the build, and its overflow run printed the same summary lines as the simulator::

   signoff run signoff/cpb.toml --only bench -j 2 --out build/signoff-bench

   PASS  bench        17 of 17 items passed, 1830 s
   SIGNOFF PARTIAL cpb (not signed off): 1 passed; not run: lock, design, coverage, mutants, ...

The margin is checked in the runs of ``make sim`` but not proved for every stream.

The sign-off's mutant check of 57aefb6 still kept survivor 21. Its mutation is narrower than the one
made by hand, because only the compare of program 7 sees bit 2 of ``previous`` held at 0. The check
gives it as::

   u_timing.u_overflow_pick.previous[2] stuck at 0 in '6'(p) > previous' ... ($gt, pin B, bit 2 of 6)

and its mutated netlist has ``3'h7 > {previous[5:3], previous[2] & ~on[21], previous[1:0]}``. The pick
changes only when the last overflow event was program 7's, which the mutant sees as program 3. It then
counts 7 as above and takes program 7 again where a new record of 7 waits beside another program's.
That case needs the sequencer to be busy from program 7's event until the next pick, since otherwise
it takes each record as soon as it arises, and no run had it before.

The testbench of ae596cb adds a second part to the overflow run, after the first. Programs 7 and 5 are
restarted with a cap of one descriptor and AUs that are not due. With the event port held, program 7
completes two AUs and its record goes out to the port. A due AU of program 3 then completes, and its
decode-start waits for the port in the sequencer while records of 5 and 7 arise and wait for 2,120
cycles. After the release the events leave as overflow 7, decode-start 3, overflow 5, overflow 7 and an
underflow of 3. The reference model now also counts the overflow events taken while the record of the
program before them waited again, and the overflow run needs one of them and four contested picks::

   covered: overflow events taken while another program's record waited 4
   covered: overflow events taken while the record of the program before waited again 1

The exact mutant was made in a copy of ``rtl/`` in ``build/mutant-p7``. There ``cpb_timing_arbiter``
gets a parameter that holds bit 2 of ``previous`` at 0 in the compare of program 7 alone, and only
``u_overflow_pick`` sets it. The overflow run on that copy::

   BENCH ERROR at cycle 18083: overflow event of program 7, after one of program 7, was taken while the record of program 5 waited (its last packet at cycle 15917, the event ahead offered at cycle 18055)
   BENCH ERROR at 17499.4 ns: the run exercised overflow events taken while another program's record waited 3 times, it needs 4
   BENCH ERROR at 17499.4 ns: the run exercised overflow events taken while the record of the program before waited again 0 times, it needs 1
   BENCH FAIL

The same copy passes the overflow run of the testbench of 57aefb6, and it fails at seeds 2 to 5 of the
new one with the same order error, while the RTL passes them. The copy in ``build/mutant-prev2`` still
fails, with the same two errors at cycles 15696 and 15705 as before. In the new part it takes program 5
after program 7, like the RTL.

======================================= ===================== =====================
Figure                                  Testbench of 57aefb6  Testbench of ae596cb
======================================= ===================== =====================
Overflow run, simulated                 15,457 ns             17,499 ns (+13%)
Overflow events in the overflow run     94                    97
Picks with another record waiting       3                     4
Picks with the last program waiting     not counted           1
Overflow run with the exact mutant      BENCH PASS            BENCH FAIL
Overflow run with survivor 21 by hand   BENCH FAIL            BENCH FAIL
make sim, simulator                     13 of 13              13 of 13
======================================= ===================== =====================

The other runs keep their simulated time, and the overflow run also passes with ``PROGRAMS`` at 12.
``make sim-verilator`` was not run on this testbench, because its build alone takes about 30 minutes.

Mutant score of 8ba847f
-----------------------

The sign-off's bench and mutant checks then ran alone on a clean checkout of 8ba847f, with no pending
row for the mutants (``runs/reports/mutants_8ba847f.txt``)::

   signoff run signoff/cpb.toml --only bench,mutants -j 4 --out build/signoff/mutants

   PASS  bench        17 of 17 items passed, 2063 s
   PASS  mutants      2 of 2 items passed, 4972 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Survivor 21 is caught by the overflow run, and the draw is otherwise the same as before. The four left
are the two equivalent mutants (18 and 22, proved by ``make mutant-equiv``), the falling-edge write of
the partial-word RAM and the STC echo, for the reasons given above. The run shared the machine with the
ECO's sign-off, so its times are long. The whole ``make signoff`` of 67f9c02, on this testbench, gave
the same draw in both revisions: 26 of 30 and 19 of 20, PASS (``signoff_closure.rst``).

============================ ===================================== =====================================
Figure                       57aefb6 (first overflow order part)   8ba847f (both parts)
============================ ===================================== =====================================
Mutants, whole draw          25 of 30, FAIL (no pending row)        26 of 30 (86.7%), PASS
Mutants, control             19 of 20                               19 of 20
Survivor 21                  survived                               caught by the overflow run
============================ ===================================== =====================================

Repaired RTL (004152b)
----------------------

The whole base run of 004152b drew from the repaired RTL and passed: 26 of 30 in the whole draw
(86.7%, mutant 2 proved equivalent) and 19 of 20 in control, two of them by hanging their run
(``runs/reports/signoff_004152b.txt``). The whole-draw survivors are 18, 20, 22 and 25 as before. The
control survivor is new, because the packer's per-program flops changed::

   101,control,survived,,"rtl/cpb_packer_programs.sv:181: bit 0 of a constant inverted in 'if (fetch_program == 6'(p)) begin', in the logic of u_packer.u_programs.fetch_discarding"

The mutated netlist shows that it changes the lookup's default and no compare of a program, so no
run can catch it (next section).

Control survivor 101
--------------------

The mutated netlist that the mutant check of 004152b wrote builds ``fetch_discarding`` as a chain of
13 two-way muxes, one per program, with program 12 outermost. Each mux takes ``discarding[p]`` when
``fetch_program`` equals p. Mutant 101 sits at the inner end of the chain, in the value that is left
when no compare matches::

   assign _17642_ = ! { _16553_, _16552_, _16550_, _16548_, _16547_, _16546_ };
   assign _09446_ = 1'h1 ^ _09500_[101];
   assign _06299_ = _17642_ ? _03384_ : _09446_;

``_17642_`` is the compare with program 0 (its six bits are the skid select of ``incoming.program_id``)
and ``_03384_`` is program 0's flag. The compares of programs 1 to 12 keep their constants, from
``== 1'h1`` to ``== 4'hc``, and the outer end of the chain feeds ``stage_discarding`` (mutant 107, which
is caught) and the fill select. The check names line 181 because the mux came from that ``if``. So
the mutant turns the default of line 176 from 1 to 0, and it matters only for a tag of 13 or more.

No such tag reaches the lookup while ``scan_en`` is 0. The lookup is taken into ``stage_discarding``
and ``stage_fill`` at ``stage_load``, which needs a valid incoming beat, and the merge stage reads
them only on the first pass of a beat of an idle program. A valid beat always has a tag below 13:

* The ingress writes nothing of a packet whose start beat has a tag of ``PROGRAMS`` or more
  (``tag_bad`` in ``rtl/cpb_ingress.sv``), and the reader takes the tag only from entry 0 of each
  12-entry packet.
* The parser lets a beat into its second stage only with ``packet_enabled``, and the enable of a tag
  above 12 is 0, because ``program_select`` has no bit for it. This holds whatever the FIFO returns.
* The scanner and the packer's skid entry copy the tag together with the valid bit, through clock
  gates that open only with it.

Reset does not help either. The stage's clock gate is open during reset, so both registers may take
the default for whatever tag the front holds then, but the same reset clears ``stage_valid``, and the
next ``stage_load`` writes them again before the stage is valid. A bypassed beat takes the live
registers instead. The idle context of a program that was never stored reads that program's own
flag, which resets to 1, and not the default.

Only ``scan_en`` can bring such a tag through, because it opens every clock gate and lets the front's
data registers move without their valid bits. ``doc/interface.rst`` requires it to be 0 in
functional operation, and the testbench holds it there. No directed scene can catch the mutant, and
none was added.

Equivalence
~~~~~~~~~~~

The mutation is ``tests/mutants/survivor101_packer_programs.sed`` and was checked as ``make
mutant-equiv`` checks survivors 18 and 22, with 4 threads for the checker (and 4 for synthesis, by a
local change of its thread count that is not kept in the tree)::

   EQUIV_THREADS=4 make MUTANT_EXPECT=equivalent build/mutant-equiv/survivor101_packer_programs/passed

   equiv mutant survivor101_packer_programs: INCONCLUSIVE, 0 of 4958 compare points, state elements 21452 (RTL) and 21400 (netlist), wall 769 s, cpu 3108 s, peak memory 3.1 GB
   equiv mutant survivor101_packer_programs: no answer within the budget: the search for a relation used up its share at 768 s; no relation between the registers was found

The checker added that its runs made paired registers differ with no port showing it, and that
naming the reset might help. That job claims equivalence from every power-up state with ``scan_en``
free, and under that claim the mutant is in fact different, since a power-up state or a cycle with
``scan_en`` high can put a tag of 13 or more into a valid beat. We ran the same inputs once more by
hand, with the job's own lines plus the three resets held for 16 cycles and ``scan_en`` held at 0::

   equiv mutant survivor101_packer_programs, reset and scan_en 0: INCONCLUSIVE, 0 of 4958 compare points, state elements 21452 (RTL) and 21400 (netlist), wall 687 s, cpu 1474 s, peak memory 4.1 GB

Neither run proves anything, so the mutation is in neither list of ``tools/mutants.mk``.

Property check of the front
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reasoning above was then checked with SymbiYosys, by hand in ``build/formal101`` (the harness is
not in the repository). The harness holds the ingress, the parser and the scanner at 13 programs with
``scan_en`` at 0. Every input is free, including ``front_advance``, the enables and codecs, and the
FIFO's read data, which stands in for the macro. Reset is held for the first edges and free after
that. The goal is that a valid ``scan_beat`` has a tag below 13, with these auxiliary assertions:

* a valid ingress beat past index 0, or an empty beat register with the reader past index 0, holds
  the tag of the parser's first stage,
* such a state, or a valid first parser stage, comes after a first beat into the parser since the
  last reset (a flag of the harness),
* after that first beat, ``packet_enabled`` means a first-stage tag below 13,
* a valid second parser stage, and a valid first scanner stage, have a tag below 13.

========================================================= =================================
Run                                                       Result
========================================================= =================================
k-induction, depth 6                                      proved, in under 1 s
Cover of a second valid beat at the scanner's output      reached at step 47
Parser's second stage not gated by ``packet_enabled``     induction fails on the goal
``scan_en`` free, goal alone, bounded to 80 steps         fails at step 47 (tag above 12)
========================================================= =================================

A step is half a clock cycle. Without the auxiliary assertions, k-induction to depth 40 failed, and the PDR
engine was stopped after about 10 minutes with no answer. The packer's skid entry and stage register
are not in the harness, so the last step, from ``scan_beat`` to the lookup, rests on reading the RTL.

Survivor 101 therefore cannot change the ports in functional operation. It stays a survivor of the
control draw, which passes at 19 of 20 (95%, at least 70). A proof that counts it out would need an
equivalence claim from reset with ``scan_en`` at 0 that also finds the front's invariant, and the
checker found neither in its budget.

Read-back slots of 95b88a7
--------------------------

The whole sign-off of the RTL of 95b88a7 caught 24 of 30 mutants of the whole draw, below the bar of 26::

   FAIL mutants 1 of 2 items passed: fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Survivors 18, 20, 22 and 25 are the ones described above. Survivors 3 and 16 are new with the packer's
read-back slots. Both mutations were first made by hand in copies of ``rtl/`` (``build/mutant3/rtl``
with ``restart_early`` tied to 0, and ``build/mutant16/rtl`` with ``if (1'b1)`` in place of ``if
(store_valid)``), and every one of the 20 runs of ``make sim`` passed on each copy::

   make -k -j2 sim SIM_THREADS=1 SIM_DIR=build/mutant3/bench RTL_FILES="<design.json files in build/mutant3/rtl>"

Held word and a discard behind it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 3 holds ``stage_restart`` at 0 in ``restart_early`` (``rtl/cpb_packer.sv:440``). When the
rebuilt register holds a word of S that filled before its lanes below S came back, a discard of
another program that starts the next AU must wait in the merge stage, because its own word of S can
fill at once and would need the same register. The mutant lets that pass go on. It then holds its word
while the first one is still held, which the packer's assertion on ``defer_now`` forbids, and one of
the two words reaches its bank with the wrong lanes below S. No run had ever waited on a held word:
the probes of ``make sim`` counted 0 such cycles in all 20 runs, on the RTL and on both copies.

The wait is reached only if the first word is still held on the next packet's first beat. A counter
break discards on a packet's first beat, and the read-back of the word of S comes back 5 to 6 cycles
later, with the drain held or running, so two counter breaks in consecutive packets never meet. A
first try with two of them, each filling its word of S at lane 12, passed with the mutant as well.
A ring overflow can discard later in the packet, and that is what the discontinuity run now does
(5fe1a61). With the drain held and its FIFO full of other programs' words, program 0 sends ES bytes
until beat 9 of a packet overflows its ring. The AU it discards starts at lane 14, and a start code in
beat 11 fills the word of S before its lanes below S are back. The next packet breaks program 1's
counter with a start code at byte 5, and that program's own AU also starts at lane 14. The ring limit
is reckoned from the drain offset as ``doc/interface.rst`` gives it (ES storage and rings), and the
first packet is shortened by an adaptation field to put the overflow in beat 9. The drained bytes and
the events are checked by the reference model as in every run, and with ``make sim`` the probes also
require a wait on a held word in this part.

The discontinuity run on the copy of survivor 3, in the simulator with the sign-off's files (no
probes)::

   BENCH ERROR at cycle 11931: program 0: decode-start for unit 4 at 0x00001df8, 4758 bytes, DTS 0x0fffff560
   (no timestamps) before the drain delivered it: byte 4744 of 4758 (offset 0x00003080) drained as 0x8c, expected 0x80
   BENCH FAIL

It failed the same way at seeds 2 and 3 and at 12 and 48 programs, and with the probes it also failed
the cover and the assertion at ``cpb_packer.sv:1277``. The RTL passes at seeds 1 to 6 and at 12, 32 and
48 programs, waiting 4 or 5 cycles on the held word, with ``in_ready`` high throughout.

Start lane of the live program
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivor 16 holds the enable of ``start`` at 1 (``rtl/cpb_packer_programs.sv:96``), so the live
program's copy is written in every cycle instead of at its write-back. The two copies differ only
while the program is live, and an idle program's copy is read only when a beat is loaded into the
stage without the bypass. For the live program that needs a single beat of another program between
two of its own, and the parser passes all 12 beats of every enabled packet. A probe counted 14,610
stage loads without the bypass in the 20 runs of ``make sim`` on the RTL, none of them of the live
program. We judge this mutant not visible at the ports. It is not in ``tests/mutants/`` yet, because
``make mutant-equiv`` synthesizes each copy and was not run here.

Results
~~~~~~~

============================== ===================== =====================
Figure                         Testbench of 1f9e467  Testbench of 5fe1a61
============================== ===================== =====================
Discontinuity run, simulated   12,295 ns             13,533 ns (+10%)
Waits on a held word           0 cycles in 20 runs   4 cycles (discontinuity run)
Survivor 3 by hand             BENCH PASS            BENCH FAIL
Survivor 16 by hand            BENCH PASS            BENCH PASS
make sim, simulator            20 of 20              20 of 20 (65 s)
make sim-verilator             not run               20 of 20
Mutants, whole draw            24 of 30 (80%)        25 of 30 (83.3%)
Mutants, control               18 of 20              18 of 20 (90%)
============================== ===================== =====================

The sign-off's mutant check was then run once on 5fe1a61 (``runs/reports/mutants_5fe1a61.txt``)::

   signoff run signoff/cpb.toml --only mutants -j 3 --out build/signoff/mutants

   FAIL  mutants      1 of 2 items passed, 1426 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 16 (all): rtl/cpb_packer_programs.sv:96: u_packer.g_ram[2].u_ram.write_enable stuck at 1 ...

It caught survivor 3 in the discontinuity run with the same line as above (byte 4744 of 4758 drained
as 0x8c, expected 0x80). The survivors of the whole draw are 16, 18, 20, 22 and 25. Control passed
with 18 of 20, its survivors being 96 (``u_desc.put`` in the count) and 102 (a constant in the lookup of
``fetch_discarding``). Its bench took 35.9 s for the twelve runs on the shared machine, 1.1 s of it
the discontinuity run.

In Verilator (``make sim-verilator``, build 24 minutes on 2 threads) the discontinuity run took 1.0 s
and printed the same wait counts as the simulator. The twelve runs of the sign-off's list took 23.4 s
together, with the probes compiled in.

Once survivor 3 is caught, the other five of the whole draw are two equivalent mutants, two that are
not visible at the ports and survivor 16, so 25 of 30 is the most this testbench can reach. The bar of
26 stays missed until one of them is counted out.
