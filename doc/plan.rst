Plan of the cpb block
=====================

The cpb block is the coded picture buffer and decode timing manager of one 100GbE TS-over-IP ingest
port. It takes demultiplexed TS packets at one 16-byte beat a cycle, keeps each program's elementary
stream in an on-chip ring, writes one descriptor per access unit (AU), tells the decoder scheduler
when each AU is due, and drains the rings to the memory writer. The chip carries four of them, so die
area is the cost we watch. The block is hardened as one flat level, ``cpb``, in ASAP7 at 1.175 GHz
(851 ps), with 27 SRAMs. What a testbench sees at the pins and registers is specified in
``interface.rst``, and this document does not repeat it. The faults found in the plan and their
fixes are listed in ``design_review.rst``. The commands of the synthesis, layout and simulation
tools, and which tool runs each step, are in ``tools/README.rst``.

Every figure below names the run behind it. Figures from runs with SRAMs in them rest on the
macros' typical-only timing views and are estimates.

Data flow
---------

All datapath units run on ``core_clk``. Every port is registered at the boundary, with no logic
between a data pin and its first or last flop. A beat flows west to east: ingress, parser, scanner
and packer in the west zone, then the write buses along the strip to the sixteen payload banks, then
the drain's gather register and the drain port in the east zone. Descriptors and events branch off
north of the packer.

Ingress port and FIFO (``u_ingress``)
   The beat is registered straight off the pins and checked for framing, tag and sync byte. It is
   written to the ingress FIFO as it arrives, but the reader sees a packet only after its last beat
   is in, and a dropped packet is undone by moving the write pointer back. The reader reads the head
   entry every cycle, so a held front pipeline re-reads the same entry and costs no skid register.
   Pipeline: port register, FIFO write, FIFO read.

PES parser (``u_parser``)
   The first stage decodes the TS header of beat 0, checks the program's continuity counter and keeps
   the payload start for the other beats. The second stage picks the PES header bytes out of each beat
   at their offsets, marks the ES payload lanes and reports the timestamps on the first ES beat.
   Pipeline: two stages.

Start-code scanner (``u_scanner``)
   The first stage reads the program's last three ES bytes from flops and writes back the last three
   of this beat, so the next beat of the program sees them at once. The second stage looks for
   00 00 01 and an access unit delimiter in the carry and the 16 lanes, and marks the first one.
   Pipeline: two stages.

Packer (``u_packer``)
   The packer merges a beat's ES bytes into the program's open word with a byte rotator, sends a word
   that fills on write bus A and the open word on write bus B at every packet end. A beat that fills
   two words sends the second on bus B. The program in the
   merge stage keeps its open word and AU start in registers, and idle programs keep them in the
   partial-word memory. A discard rewinds the write offset WO to the AU start S in the same pass. If
   the drain has still to read the bytes below S, the word that holds S is read back through the
   bank port while merging goes on, and its lanes below S are patched into the program's open word
   when it returns. The packer owns ``front_advance``, a flop that holds the ingress read and the
   parser and scanner registers while the merge stage waits, and one skid entry takes the beat
   already in flight.
   Pipeline: alignment, merge stage register, write-bus registers.

Bank controllers (``g_bank[b].u_bank``, sixteen)
   Each controller owns one payload bank's single port. It stages up to two writes and forwards the
   newest copy to a read. The protocol is given under `Bank port protocol`_. Pipeline: the drain's
   request register addresses the SRAM, then the SRAM read, then the bank's output register.

Drain engine (``u_drain``)
   A round-robin pick chooses a program with bytes beyond its drain offset D, and the issue stage
   reads up to eight words of it, one bank read a cycle, with the packer's rewind reads first. Read
   data is ORed from the sixteen banks into one gather register at the east end, then goes through
   the drain FIFO, or past it when the FIFO is empty, to the port register. A rewind that moves D back
   holds the program until every word issued before it has left the port. The drain releases a ring
   word to the packer only after its read data has been captured. Pipeline: pick, issue (request
   register), SRAM, bank output, gather, port.

Descriptor writer (``u_desc``)
   Each program keeps its pending PES timestamps, its AU in progress and a linked list of
   descriptors in the shared pool. An AU end writes the descriptor to the entry reserved one AU
   ahead, with a link to a newly allocated one, so no entry is written twice. The allocator finds the
   lowest free row of a 32 x 32 bitmap, moves that row out whole, and claims from it into a short
   queue. Pipeline: an arrival register, where the PTS difference is begun, then the write, with the
   allocator's row search, row move and claim beside them.

Timing manager (``u_timing``)
   Stage 1 compares every program's head DTS against its selected STC, with the sign of the 33-bit
   difference cut into parts of 8, 8, 8 and 9 bits. Stage 2 chains the borrows and picks one
   actionable program round-robin, which stays masked until its transaction ends. A sequencer then
   reads the head, checks a decode-start against the STC and the drain's acked offset, and sends
   decode-start, underflow or a waiting overflow record. The AU end and the PTS are each summed in
   three steps, and the decision is registered before it acts. A decode-start takes about 12 cycles
   from pick to the refill of the next head.

   An underflow is owed per program, in the flag ``underflow_owed``. Stage 2 sets it when its
   compare finds the AU in progress due while the program's list holds no complete AU, the AU has
   timestamps and no late mark, and the program is enabled. A cycle in which an AU change or a late
   mark of that program is on its way sets nothing, and neither does the cycle in which the
   descriptor writer applies a change (its arrival register tells the timing manager one cycle
   ahead). The set does not wait for the sequencer, the mask or an overflow record, and it wins over
   a clear in the same cycle. The flag clears when the underflow is committed to the event port
   register, and one cycle after an AU change that leaves no complete AU listed, which is a discard
   or a completion that lost its descriptor. An owed program is a candidate for the pick, no
   decode-start of it is decided while the flag stands, and the underflow is not checked against the
   STC again. If the AU is still in progress, S, DTS and PTS come from a snapshot of the descriptor
   writer's AU registers. The late mark then goes to that writer's ``unit_late`` flag in the cycle
   after the decision, and the descriptor takes it when the AU completes. If the AU has completed
   meanwhile, it is the list head, and S, DTS and PTS are read from its stored descriptor. Its late
   mark is then the timing manager's ``head_late`` flag, set by a head load after the commit, while
   the stored descriptor keeps its late bit clear, and the decode-start reads the mark from that flag.

   When an owed AU ends without a descriptor, the descriptor writer moves its debt in the cycle of
   the change. The timing manager gives it ``owed_open`` per program, the flag without a change in
   the previous cycle, without a complete AU listed and without an underflow decided and waiting at
   the decide step (that one keeps the fields it read and goes out first). All of these come from
   flops, so the writer can act on them in the same cycle as a store. The writer then puts the
   underflow in one of three places:

   * the program's overflow record, when the same change makes a fresh one. Bit 126 of the record
     tells the sequencer to send an underflow from the record's S, DTS and PTS, and then, from the
     same read and the same decide step, the overflow event. The record's write takes the write
     port, so the underflow cannot also be written as an entry.
   * the kept slot, if it is free and the list holds no entry. The writer names the program one cycle
     later, and the slot takes the AU's S, DTS, PTS offset and far flag from the write register (it
     holds the fields of the AU that each event ended, one cycle on).
   * an underflow entry, written to the reserved tail like a descriptor with L = 0 and bit 126 set,
     and linked to a newly allocated entry. It takes a free entry but ignores the cap. With no free
     entry the underflow is lost.

   Since an owed AU needs a list without a complete AU, underflow entries always lead the list, and
   the flag ``tail_marker`` of the writer (the last entry written was an underflow entry) gives
   ``list_complete``. The compare, the owed set and the debt's clear use ``list_complete`` rather
   than ``list_nonempty``, so an AU in progress behind underflow entries is still compared and can
   owe its own underflow. The kept slot is always older than the entries, so the sequencer takes it
   first, then the list head. A head with bit 126 (the head flag ``head_marker``) is a candidate at
   once. Its underflow needs no late mark, its commit releases the entry as a decode-start does, and
   the entry is freed when the event is taken. Underflow entries count in ``count`` like
   descriptors, so ``PROG_HELD`` and the cap include them.

   A waiting overflow record goes out after every underflow of its program that arose before it.
   Each program has a record epoch bit in the writer, which toggles when a fresh record is made, and
   the kept slot and every underflow entry take the epoch of their time. The timing manager holds a
   record back (``blocked``) while the kept slot or an underflow entry at the head carries the old
   epoch, or while ``owed_ahead`` stands, which is set when the record arises while an owed AU is
   listed complete and cleared with that AU's debt. A held-back program stays a candidate, and the
   sequencer then sends only underflows older than the record. The record joins the overflow pick
   through ``record_ready``, a flop set from the record's second cycle on, because the slot and the
   head flags settle a cycle or two after the change that made the record.

AHB slave, register file and counters (``u_ahb``, ``u_regs``, ``u_counters``)
   The AHB address phase is decoded straight into the data-phase state, so ``hreadyout``, ``hresp``
   and ``hrdata`` come from flops. The register file keeps the hclk copies of ``PROG_CFG`` and
   ``STC_BASE``, and one request crossing carries configuration writes and core register reads to the
   core. The core's saturating counters answer a read in three cycles.

STC counters (``u_stc``)
   Four counters run on ``stc_clk``, each a 9-bit extension from 0 to 299 and a 33-bit base that
   steps when the extension wraps. Each base crosses to the core copy after every step and load.

Memories
--------

Every SRAM sits behind a project wrapper, with a model of the macro written by the project in
``rtl/models``. The floorplan finds them by these instance names.

.. list-table::
   :header-rows: 1
   :widths: 16 6 20 14 44

   * - Use
     - Count
     - Macro
     - Size (um)
     - Instances
   * - Payload banks
     - 16
     - fakeram_256x128, 1RW
     - 16.72 x 84.0
     - ``g_bank[b].u_bank.u_ram.u_macro``
   * - Descriptors
     - 4
     - fakeram_256x128, 1RW
     - 16.72 x 84.0
     - ``u_desc.g_ram[k].u_ram.u_macro``
   * - Partial words
     - 3
     - fakeregfile_64x64, 1R1W
     - 8.36 x 28.0
     - ``u_packer.g_ram[k].u_ram.u_macro``
   * - Ingress FIFO
     - 2
     - fakeregfile_128x64, 1R1W
     - 8.36 x 33.6
     - ``u_ingress.g_ram[k].u_ram.u_macro``
   * - Drain FIFO
     - 2
     - fakeregfile_64x64, 1R1W
     - 8.36 x 28.0
     - ``u_drain.g_ram[k].u_ram.u_macro``

The 27 macros cover 29,821.8 um2. The payload rings are mapped so that consecutive words of a ring
go to consecutive banks. Each program gets R = floor(256 / ``PROGRAMS``) rows of every bank, and ring
word w of program p lies in bank w mod 16, row p * R + ((w / 16) mod R). At 13 programs R is 19, a
ring is 304 words (4,864 bytes), and rows 247 to 255 are unused. For example, byte offset 0x1234 of
program 3 is in word 0x123, so it lies in bank 3, row 3 * 19 + (0x12 mod 19) = 75.

Descriptor entry e lies in bank e mod 4, row e / 4, so the timing manager's reads and the writer's
writes spread over four ports. Entries 0 to ``PROGRAMS`` - 1 start as each program's reserved entry,
entries ``PROGRAMS`` to 2 * ``PROGRAMS`` - 1 hold each program's waiting overflow record, and the
other 998 serve descriptors at 13 programs.

The partial-word memory holds 192 bits per idle program at address p: the open word and the packing
state with the AU start and their ring rows. It is written when another program takes the merge
stage, and read only when no write of the same program meets the read, which every 12-beat packet
of another program in between guarantees. The two word macros also take the word read back after a
discard for an idle program (see `Bank port protocol`_).

The FIFO macros hold 128-bit words only. The ingress FIFO's 128 beats carry the program tag in place
of the checked sync byte, and the beat index is kept by counting. The drain FIFO's 64 words keep
their program, offset and byte range once per burst in a small flop queue.

Per-program pointers, head and pending timestamps, list heads, counts and saturating counters stay in
flops, because they are compared or selected in parallel.

Sizing parameter
----------------

``PROGRAMS`` sets the number of programs per block. The requirements allow 12 to 48, with 32
planned, and the program tag stays six bits wide at every value, so the pins never move. It is set
once, to bring the placed count nearest the 82,000-cell estimate.

The first synthesis gave 103,064 cells and 118,820 placed cells at 32 programs
(``runs/first_synthesis.rst``), so the value went to 12, the least allowed. Once the RTL had been
shortened for timing, 12 programs placed at 79,407 cells, so the two lowest values were run side by
side on the same RTL (``runs/programs_sizing.rst``):

========================== ============ ============
Figure                     12 programs  13 programs
========================== ============ ============
Synthesized cells          70,318       72,337
Registers                  20,295       20,784
Placed cells (no taps)     79,407       81,833
Distance from 82,000       -2,593       -167
========================== ============ ============

Each program costs about 2,400 placed cells, so ``PROGRAMS`` is 13. Figures below that were measured
before that change say so.

Clocks and crossings
--------------------

============ =========== ============ ===========================================
Clock        Period      Source       Domain
============ =========== ============ ===========================================
``core_clk`` 851 ps      pin          datapath, timing manager, drain, core copies
``hclk``     2.0 ns      pin          AHB slave, register file
``stc_clk``  37.037 ns   pin          STC counters
============ =========== ============ ===========================================

The three clocks are asynchronous. Every crossing is a word held in the sender's register and
qualified by a toggle, which the receiver takes through a two-flop synchronizer and answers with an
acknowledge toggle. The sender loads a new word only after the acknowledge, so the receiver never
sees a word change.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Crossing
     - Direction
     - Scheme
   * - Configuration writes and core register reads (``u_regs.u_request_cross``, 25 bits)
     - hclk to core
     - Held word and toggle. The core acknowledges when it has applied a write or finished a read.
   * - Core register read data (``u_counters.read_data``, 32 bits)
     - core to hclk
     - Held until the next read, and read on hclk only after the synchronized acknowledge.
   * - STC load (``u_stc.u_load_cross``, 4-bit mask)
     - hclk to stc
     - Held word and toggle. The ``STC_BASE`` words are held in the register file until the load is
       acknowledged.
   * - STC values (``u_stc.g_stc[n].u_value_cross``, 33 bits, four)
     - stc to core
     - Held word and toggle, sent after every step and load, and again after either side leaves
       reset.
   * - Reset views (``u_regs.u_request_reset``, ``u_stc.u_load_reset``, ``u_stc.u_core_reset_flags``)
     - both ways
     - Each side's synchronized reset, synchronized on the other side, and the sender's echo. See
       `Resets`_.
   * - Reset pins
     - pin to domain
     - Two-flop synchronizer in the pin's own domain.

The constraints bound every path between two clocks, in each direction, with
``set_max_delay 851 -ignore_clock_latency`` and cut hold between them. The reset pins get the same
851 ps bound to their first synchronizer stage. The bound is one period of the fastest receiver, so
a held word is settled before the synchronized toggle that qualifies it can be seen. The sign-off's
crossing check reads the schemes from ``signoff/cpb.toml``. It passed 6 of 6 items on the placed
layout of ``runs/placement_p12.rst``.

Resets
------

Each domain has one active-low reset pin, asynchronous at the pin and taken through a two-flop
synchronizer of plain flops (``u_core_reset``, ``u_hclk_reset``, ``u_stc_reset``). Every other flop
resets synchronously, because no ASAP7 scan flop has an asynchronous reset, so every clock must run
during reset. The clock-gate wrapper opens its gate while its domain is in reset, so the reset reaches
every gated flop. The port behaviour of each reset is given in ``interface.rst``, section Resets.
Inside the block, a reset of one domain alone does this:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect inside the block
   * - ``core_rst_n``
     - Clears every core flop: rings, pointers, descriptor lists and the free bitmap, heads, events,
       counters, the configuration copies and the STC copies with their arrived flags. The request
       receiver freezes, the STC value senders clear their toggles once they see the core in reset,
       and ``STATUS[0]`` rises on hclk. On release the register file walks every ``PROG_CFG`` word
       across again, and every STC sends its value again.
   * - ``hresetn``
     - Clears the AHB slave and the hclk copies of ``PROG_CFG`` and ``STC_BASE``. The request and load
       senders keep their toggles until the echo shows that the receivers are frozen, then clear. The
       core and STC keep running. On release the zeroed ``PROG_CFG`` words are walked across, which
       disables every program.
   * - ``stc_rst_n``
     - Clears the four counters and the load receiver. The value senders clear once the echo shows the
       core's receivers frozen. The core copies keep their arrived flags and take the zero values sent
       on release.

A sender clears its toggle only when the receiver is known to be frozen: by the receiver's reset as
seen on the sender's clock, or by the sender's own reset once its echo has come back. On leaving the
frozen state the receiver loads its edge detector from the synchronized toggle without capturing.
So a cleared toggle is never taken for a transfer.

The minimum length of each reset is the longest chain that must finish while the pin is low. A
synchronizer passes a change in at most three edges of its clock (two stages and one edge for a
metastable first stage), and the register that acts on it takes one more. After the pin rises, the
domain's own synchronized reset stays asserted for at least one more period of its clock, which we
take off. The latch of a clock gate adds one cycle of the gated clock.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Reset
     - Longest chain
     - Length
   * - ``stc_rst_n``
     - STC reset (3 stc_clk), seen on core_clk (3 core_clk), echoed back (3 stc_clk), value toggle
       cleared (1 stc_clk), less the release lag (1 stc_clk), and the core's gate latch and edge
       detector (2 core_clk)
     - 6 x 37.04 + 5 x 0.85 = 226.5 ns
   * - ``hresetn``
     - hclk reset (3 hclk), seen on stc_clk (3 stc_clk), echoed back (3 hclk), load toggle cleared
       (1 hclk), less the release lag (1 hclk), and the gate latch (1 hclk)
     - 3 x 37.04 + 7 x 2.0 = 125.1 ns
   * - ``core_rst_n``
     - core reset (3 core_clk), seen on stc_clk (3 stc_clk), value toggle cleared (1 stc_clk), less the
       release lag of both synchronizers (1 core_clk and 1 stc_clk), and the gate latch (1 core_clk)
     - 3 x 37.04 + 3 x 0.85 = 113.7 ns

The longest sequence is the STC reset with a transfer to the core in flight, about 227 ns. Every
reset must stay low for at least 1.0 us, which is 27 stc_clk periods and more than four times that
sequence, and a reset may start in any cycle. The pipelines need no more than this, because a
synchronous reset clears every register at its first edge once the gates are open. The testbench runs
``reset_core``, ``reset_ahb``, ``reset_stc`` and ``reset_all`` at the minimum length, in each cycle of
a crossing transfer and from random start states.

Modes
-----

====== =================== ====================================== ==========================
Mode   Case analysis       Clocks                                 Port budgets
====== =================== ====================================== ==========================
func   ``scan_en`` = 0     851 ps, 2.0 ns, 37.037 ns              as ``interface.rst`` gives
shift  ``scan_en`` = 1     all three at 10 ns from the tester     20% of 10 ns (2 ns)
====== =================== ====================================== ==========================

``constraints/func.sdc`` and ``constraints/shift.sdc`` set the clocks, the case analysis and the
budgets, and both source ``constraints/cpb_common.sdc`` for the uncertainty (25 ps setup, 8 ps hold),
the 5% derate on cells and wires, the 10% derate on the SRAMs, the port drivers and loads, the
budgets against the mean clock arrival, and the crossing bounds. In functional mode the budgets are
340 ps on the ingress and drain link, 425 ps on the event channel and 0.9 ns on AHB. The scan ports
have half a period.

The layout stages lift the case analysis on ``scan_en`` in their own sessions, so that it gets a
buffer tree and hold repair, and cut setup from it, because in use it is either held low or has 8 ns.
The committed constraints stay as they are (``runs/scan_enable_setup.rst``).

Bank port protocol
------------------

Each payload bank has one port, one read or one write a cycle. A cycle brings at most one write, from
bus A or bus B, and at most one read, a drain read or a rewind read that the drain's request register
presents. Two staging entries hold writes in arrival order. In every cycle the bank does exactly one
of these:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Condition
     - Action
   * - A read is presented, and not both entries are full while a write arrives
     - The read is granted and addresses the SRAM. An arriving write is staged.
   * - A read is presented, both entries are full and a write arrives
     - The read is refused (``read_ready`` low) and retried the next cycle. The oldest entry goes to
       the SRAM, and the arriving write is staged.
   * - No read is presented
     - The oldest entry, if any, goes to the SRAM, and an arriving write is staged.

A granted read returns the newest copy of its row: the write arriving in the grant cycle, then the
newer and the older staged entry, then the SRAM word. A write that arrives in the grant cycle counts
as older than the read. This is the newest-first forwarding of "A Memory Controller: One Symbolic
Address", lesson F8.6. The forward choice is made in the grant cycle and the chosen entry is read one
cycle later into the output register. That is safe, because in a grant cycle no entry is committed,
and the only entry written is the one that the arriving write was named for.

The packer never sends both buses to one bank in a cycle, and it writes a bank at most twice in any
three cycles. Within a packet bus A writes consecutive banks, at most one word a cycle, and at a packet
end bus B writes the bank that the program's next word will fill, so only the first beat of the next
packet can write that bank again. The boundary beat of a program that is dropping bytes puts back the
start-code bytes that came in earlier beats, so it can carry up to 19 bytes. When the fill plus those
bytes is 32 or more, it fills two words in one pass, bus A writing the first and bus B the second to
the next bank. For example, at fill 13 a beat of 19 bytes fills both words exactly and leaves an
empty open word. Such a beat never ends a packet, whose last beat holds at most 12 bytes. The
program's beat before it was dropped, so it wrote nothing, or at a packet end only its open word on
bus B, to the bank that bus A writes next. A read is therefore refused at most twice in a row. The
drain holds a refused read in its request register and takes the next request into a second register
behind it.

Ring full is computed from the occupancy itself, the write word less the released drain word, never
from a registered flag. "Over-Constraint and Vacuity", lesson F3.2, shows the one-cycle lag that a
registered flag gives. A drain read of word w is released only after its data has passed the gather
register, and the release names the word after w when the read reached the word's last lane, else w
itself.

A discard (a discontinuity or an overflow) rewinds WO to the AU start S, and the rules around it are
these:

* The packer sends the rewind with a WO update that already counts it, and the drain applies the
  rewind of a cycle before its update.
* If D had passed S, D moves back to S and the program is held until every word issued before the
  rewind has left the port. Those stale words release no ring space and leave the acked offset alone,
  and when the last one leaves, acked is set to D.
* A word captured in the cycle the rewind reaches the drain, or in the cycle after, releases nothing.
  One cycle after the rewind the packer pulls its released word back to the word holding S, together
  with any release already on its way. Until then the released word can lie ahead of the open word,
  which ring full reads as a negative count and never as full.
* A discontinuity beat rewinds in one pass, and its event carries the discard together with any PES
  timestamps and boundary, which the descriptor writer applies in that order. A beat that starts the
  next AU also merges that AU's bytes at S in the same pass, with the fill at S, and its ring check is
  made from the word of S. If the beat does not fit there, it is dropped whole and the event is an
  overflow of length 0 at S of the discarded AU. Where S's word must be read back, its lanes below S
  come back later, as for any other read-back. The rotator needs the fill at S early, so per-program
  flops keep the low 14 bits of each idle program's S, written when the program is written back. A
  discontinuity beat of a program that is already dropping bytes is no new discard, and its boundary
  merges at WO, which is S.
* The word holding S is read back through the bank port only when S is not word-aligned, the open
  word has moved past S, and the drain has not released that word. When the open word still holds S,
  the bytes below S are in the packer's own registers and may never have been written to the bank,
  because an overflow can come in the very word where the AU started. Once the drain has released
  the word, the bytes below S have been captured and are never sent again, so the open word keeps
  whatever it holds in those lanes.
* A rewind read goes ahead of every drain read, and only a refused drain read already in the request
  register can delay it. In the cycle model its data reaches the packer 5 cycles after the cycle in
  which the packer decides the rewind, or 6 behind a refused read. The RTL holds the rewind read in
  one more register on its way into the drain, so it takes a cycle longer.
* Each read-back takes one of four slots, which holds its program, S and the row of S's word until the
  returned lanes are placed. The drain takes the slots' reads back to back, and the packer keeps the
  order in which they were sent, so it knows the slot of each word that returns. Merging goes on
  meanwhile. A packet end skips the write of the open word in a pass that rewinds to another word, and
  while the open word's lanes below S are still out, because the bank already holds those bytes and
  the committed offset is back at S.
* A returned word goes into the rebuilt register, and its lanes below S are patched into the
  program's open word wherever that word is. That is the merge stage's copy when the program's beat is
  in the stage, the live registers when the program is live and no pass runs, the partial-word memory
  in place of the live copy when another program takes the stage, and otherwise the idle program's
  memory entry, under a byte mask, in a cycle whose stage and incoming beats belong to other programs.
  A word that returns while the register is taken is dropped and read again.
* A pass that fills the open word before its lanes below S are back does not send the word on bus A.
  The rebuilt register holds it, taking the lanes at and above S from the bus A register a cycle later
  and the lanes below S when the read returns. The whole word then goes out on bus B in a cycle that
  brings its bank no other write and is neither a packet end nor the cycle before one, or in any cycle
  free of other writes to its bank while the merge stage waits. Until then the
  drain reads nothing of that program. A rewind to the S of the held word makes it the open word again,
  and the register keeps only its lanes below S, as a returned word.
* The merge stage waits in three cases. While the register holds a filled word, a beat waits that
  keeps bytes while its program has another read out, or that starts an AU after a discontinuity at
  another word's S. While all four slots are taken, a beat of a program that is not dropping bytes
  waits, since its pass could rewind once more. After a held word or a returned word is placed during
  such a wait, the beat waits one more cycle if its pass could meet that write. Each test is made on
  the stage beat before its pass decides anything. ``front_advance`` is a flop, so the scanner moves
  one more beat, which waits in the skid entry, and the front stays held while that entry is full.
  Each held cycle leaves one more beat in the ingress FIFO while ``in_valid`` stays high, and
  ``in_ready`` falls only once 126 beats are held. In ``make sim-seeds`` (seeds 1 to 20) and ``make
  sim-programs`` on 95b88a7 the stage waited only in three_reads_held of the rewind_paths run, on 17
  seeds, each time one cycle of the first case and one of the third. No run took all four slots, and
  ``in_ready`` never fell (``runs/ingress_rate.rst``).
* A packet end that finds the ring full while the program is dropping bytes skips its bank write and
  raises no overflow, and the bytes stay in the open word.

Model check
~~~~~~~~~~~

Two Murphi models check the protocol at the smallest size where requests collide. ``make model`` runs
them (``model/model.mk``, outside CI), with rumur and its C compiled by ``gcc -O2 -mcx16``.

``model/bank_messages.m``
   One program's messages among packer, bank, drain engine and memory writer, in any order on ordered
   links, with the bank as an atomic memory. A message that the receiving state does not expect is an
   error. One byte offset on the ring's second lap is tracked, and every copy of it is marked good or
   stale. It checks that a byte of a complete AU that the acked offset covers is good at the memory
   writer (data and order), that the packer never overwrites a word the drain has not read
   (ownership), that the released word is never ahead of the open word and the drain never ahead of
   the written bytes, and that a rewind completes and the drain can always catch up (liveness).
   Because its links have no fixed latency, it states the release rule as "a release made before the
   drain took the packer's rewind is not taken", which the RTL meets by the timing above.

``model/bank_pipeline.m``
   One program's bank pipeline cycle by cycle, with the design's registers: both write buses, the
   staging entries and the forward choice of two banks, the grant, the drain's request register and
   the stages behind it up to the gather register, the release register, the rewind read, the merge
   stage holding a boundary that waits for it, the skid entry, the scanner register and
   ``front_advance``. A ring of four words lies in two banks of two rows, and one slot,
   shared by words 0 and 4, is tracked with a shadow of its newest write. Other programs appear as
   reads that take the tracked bank's port. It checks that a read returns the newest write of its own
   word, that staging and the skid entry never overflow, that a read is refused at most twice in a
   row, that the rewind data comes within the 6 cycles above, that the WO update never moves back,
   and that the packer never overwrites an unread word.

The environment is constrained only where a neighbour sees it: the stream's length bounds, a
discontinuity on a beat of its own in the cycle model, and the packer's two writes per bank in three
cycles. Covers show that the constrained behaviour still happens, among them an AU longer than the ring
and one at the length bound, an overflow with S in the open word, a bank written in consecutive
cycles, a read refused twice in a row, a rewind behind reads in flight and a stale word sent after a
rewind. On a9c8046 both models ended with no error and every cover hit within the 300 s limit of
``make model`` (four threads, on a machine shared with other runs):

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 16 12

   * - Model
     - Size
     - States
     - Rules fired
     - Time (s)
   * - ``bank_messages``
     - ring of 4 words of 2 bytes, stream up to 11 bytes, AUs up to 9, one drain read and one FIFO
       word in flight
     - 8,829,738
     - 34,102,479
     - 135
   * - ``bank_pipeline``
     - 2 banks of 2 rows, 2 entries each, stream up to 10 bytes, AUs up to 9
     - 1,923,061
     - 22,626,517
     - 86

``make model-variants`` breaks one rule at a time and requires each variant of ``model/variants.txt``
to fail on its named check, so no check is vacuous. On a9c8046 all 20 failed as required within the
limit, the slowest being variant 7 of ``bank_messages``, whose liveness failure needs the whole state
space (9,016,960 states, 138 s):

.. list-table::
   :header-rows: 1
   :widths: 16 6 48 30

   * - Model
     - Variant
     - Rule broken
     - Check that fails
   * - bank_messages
     - 1
     - acked follows every word sent, stale ones too
     - acked passes a stale byte
   * - bank_messages
     - 2
     - every captured read releases its word
     - released word ahead of the open word
   * - bank_messages
     - 3
     - the word holding S is always read back from the bank
     - acked passes a stale byte
   * - bank_messages
     - 4
     - the packer keeps its released word at a rewind
     - released word ahead of the open word
   * - bank_messages
     - 5
     - the packer takes a release made before the drain took the rewind
     - released word ahead of the open word
   * - bank_messages
     - 6
     - a boundary goes ahead without waiting for the rewind data
     - unexpected message
   * - bank_messages
     - 7
     - the drain holds after a rewind with nothing in flight
     - drain never catches up
   * - bank_messages
     - 8
     - ring full one word late
     - ownership
   * - bank_messages
     - 9
     - the word holding S is never read back
     - acked passes a stale byte
   * - bank_messages
     - 10
     - the drain reads on while the packer holds the word of S back
     - acked passes a stale byte
   * - bank_pipeline
     - 1
     - the older entry is forwarded first
     - read returns an older write
   * - bank_pipeline
     - 2
     - the arriving write is not forwarded
     - read returns an older write
   * - bank_pipeline
     - 3
     - a read is never refused
     - staging overflows
   * - bank_pipeline
     - 4
     - stale words release ring space
     - ownership
   * - bank_pipeline
     - 5
     - ``front_advance`` ignores the skid entry
     - skid overflows
   * - bank_pipeline
     - 6
     - the drain applies the update before the rewind
     - WO update moves back
   * - bank_pipeline
     - 7
     - the packer may write a bank three cycles running
     - read refused three times
   * - bank_pipeline
     - 8
     - drain reads go ahead of the rewind read
     - rewind data too late
   * - bank_pipeline
     - 9
     - the drain reads one word past WO
     - read finds another word
   * - bank_pipeline
     - 10
     - the packer does not pull its released word back
     - ownership

The rules of the discard above are what the models made us decide. Variant 1 is the drain's first
rule, under which a stale word could carry acked past S and release the next short AU before its own
bytes were sent. Variant 3 is the first rebuild rule, which lost the previous AU's last
bytes when an overflow came in the word where the AU started. Variant 7 shows that the refusal bound
rests on the packer's write rule, which an assertion at the banks' write inputs is to check. That
assertion is not in the RTL yet. The models leave out more
than one program's ring, byte values (only good and stale copies are told apart), the descriptors and
the timing manager, the two-word beat after a discard, a discontinuity beat that starts the next
AU, the queue of read-backs of several programs and the placement of a returned word. The cycle
model tracks one bank slot, since the others differ only by a shift of the stream, and stops at the
gather register.

The cycle model also offers another program's read only where it meets a staged or arriving write at the
tracked bank, and never while a read-back is out, a word is held or the drain is held after a rewind.
This cut brought it from 7,710,659 states and 428 s on 95b88a7 to the figures above. It is safe because
such reads only add refusals. In those cycles the refusal bound still rests on the packer's write rule,
the drain's own reads are still refused, and a rewind read can still find a refused read ahead of it in
the request register, so its wait of 6 cycles is still checked. The message model leaves out nothing
more. It only drops the rewind count that the packer and the drain each kept, since the release rule
needs to know just whether a rewind is still in the link. That halved its states, from 17,659,476 and
341 s on 95b88a7 (``runs/model_cut.rst``).

Each counterexample is a testbench case:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Case
     - Run
   * - A discontinuity while words of the discarded AU wait in the drain FIFO with ``drain_ready``
       low, then a one-byte AU that completes before they leave. Its decode-start waits for its own
       byte.
     - ``discontinuity``, ``backpressure``
   * - An overflow in the word where the AU started, in the same beat as the boundary. The previous
       AU's last bytes reach the memory writer.
     - ``overflow``
   * - A rewind after the drain has read past S, then enough new bytes to fill the ring. No byte is
       lost and no word overwritten before it is sent.
     - ``discontinuity``
   * - A discontinuity, a boundary, bytes and a packet end in consecutive beats, so that a WO update
       and a rewind share a cycle.
     - ``discontinuity``
   * - A discard whose rewind read is open while the scanner has a beat in flight, and a boundary
       of that program before the word is back.
     - ``discontinuity``
   * - Packet ends of two programs on one bank while the drain reads it, so a read is refused twice.
     - ``workload``

Floorplan
---------

The outline is a 2:1 rectangle, long east-west. Utilization counts the standard cells of the
scan-mapped netlist and the macros over the core area, and starts at 66%. Macros must count, because
twenty macros 84 um tall need two tiers, and a core sized for the cells alone would be too low to hold
them. ``flow/floorplan.tcl`` derives the outline from the netlist in every run. The run of
``runs/placement_p12.rst`` printed::

   floorplan: cells 12445.1 um2 + macros 29821.8 um2 = 42266.9 um2
   floorplan: core area 42266.9 / 0.66 = 64040.7 um2, height sqrt(64040.7 x 0.50) = 178.94 um
   floorplan: core 358.020 x 179.010 um (663 rows), utilization 66.0%

The height is rounded up to whole rows of 0.27 um, and the width is twice the height. The run above
is at 12 programs. The outline was fixed at RTL freeze from the 13-program netlist, at 360.18 x 180.09 um
(Utilization and outline, below).

From west to east the core holds four zones. With the fixed outline and the settings in
``flow/settings.tcl``, they are:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Zone
     - x (um)
     - Contents
   * - West zone
     - 0 to 112.2
     - Ingress port registers at the west edge, ingress FIFO, parser and scanner in the middle, timing
       manager and event registers in the north under the event pins, packer and partial-word
       macros on the east side at the strip, AHB slave, STC counters and reset synchronizers in the
       south-west at their pins
   * - Descriptor column
     - 112.2 to 153.8
     - Four descriptor banks, a face-to-face pair in each tier around an 8 um channel. The descriptor
       writer sits at the strip.
   * - Payload block
     - 154.0 to 336.2
     - Sixteen payload banks as four columns of face-to-face pairs, two tiers each, around 12 um
       channels that hold the bank controllers. Pairs stand back to back 0.2 um apart.
   * - East zone
     - 336.2 to 360.2
     - Gather end of the drain, drain FIFO and drain port registers in the north-east corner

The east zone is a fixed 24 um. Each pair column is 2 x 16.72 + 12 = 45.44 um wide and the descriptor
column 2 x 16.72 + 8 = 41.44 um, and the west zone takes the rest.

The south tier holds macros from y = 0 to 84 and the north tier from 96.04 to 180.04, 0.05 um below
the top edge, because a macro may be raised by one M4 pitch to put its pins on track. The 12.04 um
strip between them carries write buses A and B east from the packer, the gather bus east to the
drain and the clock spine. The channels and the strip form the bank ring, where congestion and setup
meet.

Every macro's pins face its channel and its clock pin faces the strip:

============================== ============== ================================================
Macros                         Orientation    Place
============================== ============== ================================================
Bank pairs, south, west bank   MY             y = 0, pins east into the channel
Bank pairs, south, east bank   R0             y = 0, pins west into the channel
Bank pairs, north, west bank   R180           north tier
Bank pairs, north, east bank   MX             north tier
Partial words (3)              R0             stacked in the south tier against the
                                              descriptor column, pins west to the packer
Ingress FIFO (2)               MY, R180       x = 10, a pair about the strip, pins east
Drain FIFO (2)                 R180, MY       north-east corner beside the payload block
============================== ============== ================================================

Rows stop 1 um short of every macro, and tap cells stand every 25 um. The router's checker found the
bank pairs touching when they abutted, hence the 0.2 um gap (``runs/bank_gap.rst``).

Pins stand on M4 on the west and east edges and on M5 on the north and south edges, 2 um from the
corners, each bus in ascending bit order.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Edge
     - Span
     - Pins, in order
   * - West
     - whole edge
     - ``in_valid``, ``in_ready``, ``in_sop``, ``in_eop``, ``in_program``, ``in_data``
   * - East
     - northern half, from the north-east corner down
     - ``drain_valid``, ``drain_ready``, ``drain_program``, ``drain_offset``, ``drain_first``,
       ``drain_last``, ``drain_data``. The pin move after routing keeps this order on the north edge.
   * - North
     - western half
     - ``evt_valid``, ``evt_ready``, ``evt_kind``, ``evt_program``, ``evt_desc``
   * - South
     - west zone, first three quarters
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``, ``hreadyout``, ``hrdata``, ``hresp``
   * - South
     - west zone, last quarter
     - ``stc_clk``, ``stc_rst_n``, ``scan_in[14]``, ``scan_out[14]``, ``scan_in[15]``, ``scan_out[15]``
   * - South
     - middle of the descriptor channel
     - ``core_rst_n``, ``core_clk``
   * - South
     - payload block
     - ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for chains 0 to 13

Port registers are kept beside their pins by placement regions, found by tracing each port through
buffers to its flop (``flow/regions.tcl``, ``runs/port_regions.rst``): the ingress registers in the
10 um band at the west edge, the event registers in a 20 um band along the north edge of the west
zone, and the drain registers in the northern half of the east zone. The drain corner carries a
placement blockage of 25% density for global placement only, to leave room for the buffers of the pin
move. With regions the drain registers lie 28.3 um from their pins on average, against 99.4 um
without.

Clock structure
---------------

``core_clk`` enters on the south edge at the descriptor channel. ``flow/cts.tcl`` puts a root buffer
on the pin, runs the riser straight up the channel with a buffer halfway, because 84 um of wire from
one buffer gives over 60 ps of slew, and places a head buffer in the middle of the strip. The tree
spreads from that head along the strip into the channels and both zones. ``hclk`` and ``stc_clk`` get a
root buffer on their pins and small local trees in the south-west.

The trees behind the clock gates are built first and the register tree after them, so that the
builder balances each gated branch with the delay behind its gate. Edges at the registers are aimed
at 35 ps with no tree wire over 40 um, to keep every pin of the tree under 60 ps at the slow corner.
The root levels alone get the wider routing rule. A clock net of ten registers or fewer that the
builder leaves without a tree gets a buffer.

The SRAM clock pins are taken off their clocks before the tree is built, so that the builder makes no
separate macro tree. Afterwards each pin gets a buffer of its own, 4 um out from the macro's edge,
fed from the net of the ungated tree within 40 um that brings the macro's clock about 40 ps ahead of
the registers within 30 um of it at the fast corner. The ten nearest feeds in time are each timed,
and the best is kept. The advance lets the macros' 50 ps input hold be met with few hold buffers.
It gives the SRAM read stage 40 ps and takes as much from the stage that drives the macro's address
and data pins, which is short because the request register addresses the SRAM directly. The stage
reports each pin's advance at both corners. Setup and hold are then repaired, hold with the kit's delay cells.

Port registers must lie within 5% of the period (42 ps on ``core_clk``) of their clock's mean arrival,
which ``flow/check_clock_tree.tcl`` checks at each corner. ``flow/check_clock_slew.tcl`` reads the
slew at every pin of the trees, in each mode and corner, against the SDC's clock-path limit. On the
frozen layout (``runs/signoff_frozen.rst``) the ``core_clk`` tree reaches 20,052 registers at 495 to
561 ps at SS, the port registers stand within 39 ps of their mean, and the worst clock-pin slew is
53.4 ps at SS, at an SRAM clock buffer.

Power grid
----------

``flow/power_grid.tcl`` builds one grid for VDD and VSS.

======== ========== =========== ============ ==========================================
Layer    Direction  Width (um)  Pitch (um)   Use
======== ========== =========== ============ ==========================================
M1, M2   rails      0.018       row, 0.27    followpin rails of the standard cells
M5       vertical   0.12        5.4          straps over the rows, up to the macros' edges
M5       vertical   0.12        1.08         straps over each macro, catching its M4
                                             supply pins, 1 um inside its long edges
M6       horizontal 0.288       5.4          straps across everything
M7       vertical   0.544       5.4          straps, the widest M7 that the kit allows
M8       horizontal 2.0         10.8         mesh
M9       vertical   2.0         10.8         mesh, and the block's supply pins
======== ========== =========== ============ ==========================================

The pitch is per net, with VDD and VSS side by side. The via arrays from M6 to M7 and from M8 to M9
use cut pitches of 0.078 and 0.114 um, because the default arrays break the kit's spacing for V6 and
V8. M8 and M9 carry only the grid, at the widest strap the kit allows. Signals use M2 to M7, and the
clock M4 to M7.

Two details of the grid carry most of its strength. The M7 straps stand every 5.4 um, because the
climb from M6 to the mesh held most of the drop when they stood every 21.6 um. The macros' own M5
straps cross their M4 supply pins every 1.08 um, because a macro draws its current through those pins
alone and one core strap across an 8.36 um register file was not enough. Rows end 1 um short of every
macro, and the core's M5 straps run up to the macros' north and south edges, so that the first row
beyond a macro meets its straps. ``runs/ir_grid.rst`` gives the drop of each step.

The chip's bumps land on the M9 straps at a 43.2 um pitch in both directions for each net, with VSS
offset from VDD by 16.2 um in x and 21.6 um in y, so that each bump lands on a strap of its own net.
VDD bumps stand on every fourth VDD strap, at x = 7.4 + 43.2i um, in rows at y = 2.8 + 43.2j um
(45 bumps). VSS bumps stand on every fourth VSS strap, at x = 23.6 + 43.2i um, in rows at
y = 24.4 + 43.2j um (32 bumps, since the die holds one column and one row fewer of them). The nearest
VDD and VSS bumps are 27 um apart, a usual pitch for micro-bumps. A bump's pad is 16 um across and
meets the strap under it along that length, so the static IR run feeds each bump at points 2 um apart
along its strap, and leaves out the part of a pad that lies beyond the die. ``signoff/bumps.py``
writes these points into ``signoff/bumps.toml``.

Scan
----

Scan is full scan with 16 chains that never mix clocks, so no lockup latches are needed. Every flop is
a plain positive-edge flop in the RTL. ``flow/scan_swap.tcl`` replaces each ``DFFHQNx`` with the LVT
``SDFHx`` of the same size after the floorplan, and ``flow/scan_stitch.tcl`` stitches the chains by
location after a first global placement. Each clock's flops are ordered up the western half of their
spread and down the eastern half, in 5 um bands, and cut by flop count. The first stage of a
synchronizer is always followed by its own second stage, so no chain ends on it. ``SDFH`` has only a
``QN`` output, so a chain inverts at every stage. The clock gates are ``ICGx1`` cells behind
``cpb_clock_gate``, with ``SE`` on ``scan_en``.

Chain lengths from ``runs/scan_shift.rst``, on the placed database of 12 programs:

========== ============ ================== ===========
Chains     Clock        Flops per chain    Flops
========== ============ ================== ===========
0 to 13    core_clk     1,357 or 1,358     19,009
14         hclk         452                452
15         stc_clk      333                333
Total                                      19,794
========== ============ ================== ===========

``make scan-shift`` traces every chain from its ``scan_out`` back to its ``scan_in`` and shifts random
bits through all 16 chains in the simulator for 1,454 cycles of 10 ns. It passed on that database.
The landing check and ``make signoff`` run the same check on the routed database (``make scan-shift-final``),
where the 20,852 flops of the frozen RTL's layout shifted in 1,529 cycles.

Sizes and margins
-----------------

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at the RTL freeze (commit 1812223) and stays at 360.18 x 180.09 um. The RTL has
changed since then for failing cases of the underflow and of the ingress stalls at discards, and each
commit gives the reason for its change. Figures said to be of the frozen RTL were measured before the
owed underflow and the discard changes, and have not been measured again. The outline was derived
from the scan-mapped netlist of the frozen RTL (20,852 flops counted as ``SDFH``), with 12,934.3 um2
of standard cells, and the 29,821.8 um2 of the 27 macros. At 66% starting utilization and a 2:1 aspect:

=========================================== ==========================
Figure                                      Value
=========================================== ==========================
Cells and macros                            42,756.1 um2
Core area at 66%                            64,781.9 um2
Core height, rounded up to whole rows       667 rows of 0.27 um, 180.09 um
Core width, twice the height                360.18 um
Die (the core, with no margin)              360.18 x 180.09 um, 64,864.8 um2
Starting utilization                        65.9%
=========================================== ==========================

``flow/floorplan.tcl`` still derives the row count from the netlist and prints it, but builds the fixed
667 rows, so that an ECO netlist keeps the outline. The plan's 12,100 um2 of cells would have given
356 x 178 um. Placement, the trees and repair add buffers, and the routed layout of the frozen RTL holds
about 69% of the core (``runs/ir_grid.rst``). Its cells are about 9% SLVT, within the 35% bound.

Stage budget
~~~~~~~~~~~~

A ``core_clk`` stage is sized for about 650 ps of logic and wire:

================================================= ===========
Item                                              ps
================================================= ===========
Period                                            851
Setup uncertainty                                 -25
Clock to output, SDFHx1 LVT at SS with derate     -87
Setup of the capturing flop                       -25
Skew                                              -25
5% late derate on the path's cells and wires      -40
Logic and wire                                    about 650
================================================= ===========

An SRAM read stage starts about 240 ps late (218 ps of clock to output with the 10% derate), of
which the clock's 40 ps advance at the macro wins back some, so only the forward mux and the channel
wire follow the read. These figures rest on the macros' typical views and are estimates. At placement,
on ideal clocks, the worst setup slack is +36.9 ps at SS (``runs/flop_sizing.rst``). The placement
alone moves the slack by about 30 ps between floorplans (``runs/bank_gap.rst``), so stages of 20 or
more levels in the timing manager and the descriptor allocator were split in the RTL.

Paths that touch an SRAM use the macro's derated timing and the clock's 40 ps advance at the macro:

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Path
     - Budget (ps)
     - Logic and wire
   * - flop to SRAM: grant, address and write data
     - 851 - 25 - 87 - 55 (setup, derated) - 40 (advance) - 25 = 619, / 1.05
     - 590 ps
   * - SRAM to flop: forward mux and output register
     - 851 - 25 - 240 (clock to output, derated) + 40 - 25 - 25 = 576, / 1.05
     - 549 ps

The bank's grant, its two staged-row compares and the forward choice close in the flop-to-SRAM
stage, with the wire from the drain's request register, so that stage is the one to watch in the
channels.

Port registers sit at their pins. An input with 340 ps of input delay leaves
851 - 340 - 25 - 25 - 42 = 419 ps from pin to flop, and an output with 340 ps of output delay leaves
851 - 340 - 25 - 87 - 42 = 357 ps from flop to pin, where 42 ps is the allowed spread of the port
registers' clock. The ECO's budgets, 425 ps on the ingress inputs and 443 ps on the drain outputs,
leave 334 ps and 254 ps, so those registers stand at their pins from the first floorplan.

Drain latency
~~~~~~~~~~~~~

A drain read must reach the port within 9 cycles of its request, uncontended (no other request at
that bank, an empty drain FIFO and ``drain_ready`` high). We built it in 5:

===== ===========================================================
Cycle Register
===== ===========================================================
1     drain request register, which addresses the SRAM
2     SRAM read data
3     bank output register, with the forward select
4     gather register at the east end
5     port register (the FIFO is bypassed when empty)
===== ===========================================================

The plan's separate bank input register was merged into the drain's request register, so the four
cycles left over are for stages that later timing closure may add. An assertion in ``cpb_drain``
checks the 9-cycle bound in every simulation, and the 5-cycle figure rests on the table above. The
read request is not visible at the ports, so the ``latency`` run cannot time it. That run measures
ingress to drain instead, which took 18 to 28 cycles.

IR budget
~~~~~~~~~

The limit is a 3% static drop per rail at the typical corner, 21 mV of 0.7 V on VDD and on VSS each.
The macros draw 16 x 3 + 4 x 3 + 7 x 1 = 67 mW. The sign-off's power check on the workload run gave
about 206 mW in all (``runs/route_p13.rst``), so each rail carries about 0.29 A, 4.5 uA/um2 over the
core on average. The kit gives M8 and M9 no resistance, and the sign-off takes 0.4 ohm per square
for them, the figure of M6 and M7.

The first grid, with M7 straps every 21.6 um and one core M5 strap across a register file, dropped
4.99% on VDD and 5.51% on VSS in the sign-off. Most of that lay in the climb from M6 to the mesh and in
the macros' own supply pins, and the grid above closes both (``runs/ir_grid.rst``). On that grid the
sign-off's IR check read 1.53% on VDD and 2.00% on VSS, both worst at the drain FIFO's register file in
the north-east corner. This leaves about a third of the limit for a
level above the block, since the drops of the levels add.

Drain pin move (ECO)
--------------------

The top-level floorplan revision that moves the memory writer awaits that neighbour's approval, so the
block is delivered in two revisions. The ECO revision moves the whole drain link (``drain_valid``,
``drain_ready``, ``drain_program``, ``drain_offset``, ``drain_first``, ``drain_last``, ``drain_data``)
from the northern half of the east edge to the eastern half of the north edge (x from 180.09 to
360.18 um), on M5. The pins keep the order of the pin table: ``drain_valid`` stands 2 um from the
north-east corner and ``drain_data[127]`` 2 um east of the middle of the edge, so the bus turns round
the corner. The event pins on the western half of the north edge, every other pin, the macros and the
outline stay where they are.

Two budgets grow with the memory writer's new place, and every other one keeps its value:

========================= =========== ===========
Ports                     Base        ECO
========================= =========== ===========
Ingress inputs            340 ps      425 ps
``in_ready``              340 ps      340 ps
Drain outputs             340 ps      443 ps
``drain_ready``           340 ps      340 ps
========================= =========== ===========

``constraints/eco/func.sdc`` reads the base's functional constraints and sets those two delays again,
and ``constraints/eco/shift.sdc`` is the base's shift mode. The locked port limits are lower bounds on
the delays, so the ECO is judged under the same limits. Under Stage budget above, the drain outputs
keep 254 ps from flop to pin and the ingress inputs 334 ps from pin to flop.

The ECO is a script on the routed base database. The RTL and the base's scripts and constraints stay as
they are, so that ``make`` still rebuilds the base, and ``make eco`` runs the ECO after it, with its
files in ``build/eco``:

==================== ======================================================================
Stage                What it does
==================== ======================================================================
``eco_place.tcl``    moves the pins; holds the drain path nets to M4 to M7; buffers them and
                     moves and sizes their port buffers, with every other cell and net held;
                     legalizes the new cells and the port buffers with every other cell
                     locked; places fill again
``eco_route.tcl``    routes the nets that lost their wires, with every clock net held as
                     fixed metal and the base nets with under 100 ps of setup slack giving
                     way last
``eco_finish.tcl``   writes the final database, DEF, netlist and parasitics, and times them
==================== ======================================================================

Each stage saves its database, so a stage that fails starts again from the one before it, and the place
stage also saves the database after the pin move, the repeaters and the sizing.

The clock tree is frozen. No clock buffer or clock gate is added, removed, resized or moved, and no
clock net is routed again. No flop is added, and cells added and moved together stay within 3% of the
base's instances. The bound of 2,874 is 3% of the 95,800 placed cells (logic cells, tie cells and 27
macros, without tap and fill cells) of the base of the kept-slot RTL. Fill is taken out and placed
again around the new cells, and is not counted.

``signoff/cpb_eco.toml`` includes the locked limits and the bump feed, reads the ECO's constraints by
mode, and holds the layout to the routed base database in its ``[frozen]`` table: ports, logic, clock
tree, placement, pins, pin order and outline, with the drain pins and the moved port buffers as the
listed exceptions. Its goal bounds the cells added and moved. The ECO netlist is proved equal to the
RTL by ``make equiv-eco``. ``make checks-eco`` and ``make scan-shift-eco`` run the project's
own layout checks and the scan shift on the ECO layout, and ``make eco-report`` lists the touched
cells, compares the clock tree with the base's and gives the port path slacks.

What stays open
---------------

``signoff/pending`` lists what stays open, each with its figure, and the README gives the state of the
sign-off of each revision.
