Interface of the cpb block
==========================

The cpb block takes demultiplexed MPEG transport stream packets of up to ``PROGRAMS`` programs on a
128-bit ingress stream, keeps each program's elementary stream (ES) in an on-chip ring, writes one
descriptor per access unit (AU), sends the rings to the memory writer on the drain link and tells the
decoder scheduler when each AU is due on the event channel. A 32-bit AHB-Lite slave holds the
per-program configuration, the four system time clocks (STC) and the status counters. This document
gives everything a testbench sees at the pins. The architecture is in ``plan.rst``.

``PROGRAMS`` is 13, so the AHB register ``PROGRAMS`` reads 13 and program tags 0 to 12 are valid. The
tag is 6 bits wide at every value of the parameter. Where a figure below depends on ``PROGRAMS``, the
rule is given with the value at 13.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Datapath clock, 851 ps (1.175 GHz)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.0 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB domain reset, active low
   * - ``stc_clk``
     - in
     - 1
     -
     - STC clock, 27 MHz (37.037 ns)
   * - ``stc_rst_n``
     - in
     - 1
     - async
     - STC domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - A beat is offered
   * - ``in_ready``
     - out
     - 1
     - core
     - The block takes the beat at this edge if ``in_valid`` is high
   * - ``in_sop``
     - in
     - 1
     - core
     - First beat of a TS packet
   * - ``in_eop``
     - in
     - 1
     - core
     - Last beat of a TS packet
   * - ``in_program``
     - in
     - 6
     - core
     - Program tag. Only the tag of the beat with ``in_sop`` counts.
   * - ``in_data``
     - in
     - 128
     - core
     - 16 bytes. Byte k is ``in_data[8k+7:8k]``, and byte 0 comes first in the stream.
   * - ``drain_valid``
     - out
     - 1
     - core
     - A drain word is offered
   * - ``drain_ready``
     - in
     - 1
     - core
     - The memory writer takes the word at this edge if ``drain_valid`` is high
   * - ``drain_program``
     - out
     - 6
     - core
     - Program of the word
   * - ``drain_offset``
     - out
     - 28
     - core
     - Word offset in the program's stream (byte offset / 16, modulo 2^28)
   * - ``drain_first``
     - out
     - 4
     - core
     - First valid byte lane
   * - ``drain_last``
     - out
     - 4
     - core
     - Last valid byte lane, never below ``drain_first``
   * - ``drain_data``
     - out
     - 128
     - core
     - Lane k is ``drain_data[8k+7:8k]`` and holds the byte at offset 16 * ``drain_offset`` + k
   * - ``evt_valid``
     - out
     - 1
     - core
     - An event is offered
   * - ``evt_ready``
     - in
     - 1
     - core
     - The scheduler takes the event at this edge if ``evt_valid`` is high
   * - ``evt_kind``
     - out
     - 2
     - core
     - 0 decode-start, 1 underflow, 2 overflow. 3 is never sent.
   * - ``evt_program``
     - out
     - 6
     - core
     - Program of the event
   * - ``evt_desc``
     - out
     - 128
     - core
     - Event fields, given under `Events`_
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``,
       ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs. ``hburst``, ``hprot`` and ``htrans[0]`` are ignored.
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - Low for a wait state
   * - ``hrdata``
     - out
     - 32
     - hclk
     - Read data. It holds its value until the next read completes.
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. It must be 0 in functional operation, and it opens every clock gate.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, connected only in the placed netlist
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. The RTL ties them to 0.

Every output comes straight from a flop. ``in_valid``, ``in_sop``, ``in_eop``, ``in_program`` and
``in_data`` go straight into flops. ``drain_ready``, ``evt_ready`` and the AHB address-phase inputs
(``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``) feed the next-state logic of their
port registers, so a ready that rises is used at the same edge.

Handshakes
----------

A transfer happens at a rising edge of ``core_clk`` where valid and ready are both high. On the drain
link and the event channel, ``drain_valid`` and ``evt_valid`` stay high with a stable payload until the
transfer, except that a core reset clears them. The ingress does not need that rule. A beat offered
while ``in_ready`` is low is simply not taken, and ``in_valid`` may fall again. ``in_ready`` is a flop
that already counts the beats in flight, so a beat offered while it is high is always taken.

The block accepts one beat a cycle with no gap, including back-to-back packets of one program, and
can send one drain word a cycle. A TS packet is twelve beats, so at line rate a packet arrives every
12 cycles.

Ingress framing
---------------

A packet is exactly 12 beats, 188 bytes. Beats 0 to 10 carry 16 bytes each, and beat 11 carries bytes
176 to 187 in lanes 0 to 11, with lanes 12 to 15 ignored. ``in_sop`` is high on beat 0 only and
``in_eop`` on beat 11 only. The ingress checks each accepted beat and drops whole packets. Each reason
has one 16-bit saturating counter for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Counter
     - Counts
   * - ``DROP_TAG``
     - Start beats whose tag is ``PROGRAMS`` or above.
   * - ``DROP_SYNC``
     - Start beats with a good tag whose byte 0 is not 0x47. A bad tag takes priority, so one start
       beat never counts in both.
   * - ``DROP_FRAMING``
     - Framing errors, at most one per beat: a start beat while a packet is open, a start beat that
       also carries ``in_eop``, a beat whose ``in_eop`` disagrees with it being beat 11, and a run of
       beats without ``in_sop`` while no packet is open. Such a run counts once, and not at all when it
       follows a framing error that closed a packet. A start beat with ``in_eop`` counts as such an
       error.
   * - ``DROP_DISABLED``
     - Packets that passed the framing checks but whose program has its enable bit at 0. They are
       counted when the parser reads their beat 0.

A framing error drops the open packet. A start beat that causes one starts a new packet, which is
checked as usual, unless it also carries ``in_eop``, which starts no packet, though its tag and sync
byte still count in ``DROP_TAG`` or ``DROP_SYNC``. So one packet can count in ``DROP_FRAMING`` and in
``DROP_TAG`` or ``DROP_SYNC``.
For example, a packet cut short after five beats by the next ``in_sop`` counts one framing error, and
the next packet goes through if it is whole.

The ingress FIFO holds 128 beats. The parser sees a packet only after its last beat is in, and
``in_ready`` falls in the cycle after 126 beats are held, which leaves room for the beats already on
their way.

TS and PES parsing
------------------

TS header fields follow ISO/IEC 13818-1, section 2.4.3. The PID is not checked, because the tag names
the program. The adaptation field control (AFC) decides where the payload starts.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - AFC
     - Payload start
     - Notes
   * - 01
     - byte 4
     -
   * - 11
     - byte 5 + L
     - L is the adaptation field length in byte 4. With L above 182 the packet has no payload.
   * - 10, 00
     - none
     - 00 is reserved and is treated like 10.

The discontinuity indicator (DI) is byte 5, bit 7, and counts only with AFC 10 or 11 and L above 0.

Continuity is checked per program on packets that have payload and a clear transport error indicator
(TEI). The expected continuity counter (CC) is the last CC plus 1, modulo 16. A mismatch with DI at 0
is a continuity error, counted in the program's ``PROG_ERRORS`` and treated as a discontinuity. A
repeated CC is an error too, since there is no duplicate filter. With DI at 1 any CC is accepted
without a discontinuity. A packet without payload neither checks nor advances the CC.

The CC is unknown after a core reset, after a packet with TEI set, and while the program is disabled.
The next packet with payload sets the CC without a check and is a discontinuity. A packet with TEI set
is a discontinuity and its payload is dropped. So when a program is disabled and enabled again, its
first new packet discards any AU left open from before the disable, and old and new bytes never join.

Packets of a disabled program are dropped whole. The enable bit is read once per packet, at its
beat 0, so a packet is never cut by a change of the bit.

A packet with PUSI set starts a PES packet, and its payload begins with a PES header. We read the
header the same way for every stream id.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - PES bytes
     - Use
   * - 0 to 2
     - Start code prefix 00 00 01
   * - 7, bits 7:6
     - PTS_DTS_flags. 10 means PTS only, 11 PTS and DTS, 00 and 01 no timestamps.
   * - 8
     - PES_header_data_length H. The ES starts at PES byte 9 + H.
   * - 9 to 13
     - PTS, if the flags are 10 or 11
   * - 14 to 18
     - DTS, if the flags are 11

The 33-bit timestamps are assembled as in 13818-1, section 2.4.3.7, and the marker bits are ignored.
With PTS only, DTS is taken equal to PTS. A header is bad when the prefix is not 00 00 01, when the ES
would start past byte 188 of the TS packet, or when the flags say 10 with H below 5 or 11 with H below
10. A bad header drops the packet's payload, gives no timestamps and is a discontinuity. The whole
header must lie inside one TS packet, so a header split across packets is bad. An ES start at exactly
byte 188 is legal and leaves the packet with no ES bytes. Payload of a packet without PUSI is all ES.

Access units and start codes
----------------------------

The scanner looks in each program's ES bytes for 00 00 01 followed by an access unit delimiter (AUD)
NAL header byte. The codec bit of ``PROG_CFG`` picks the rule.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Codec bit
     - NAL type
     - AUD when
   * - 0, H.264
     - byte & 0x1F
     - type is 9
   * - 1, HEVC
     - (byte >> 1) & 0x3F
     - type is 35

The AU boundary is the first byte of the 00 00 01, three ES bytes before the NAL header byte. In the
four-byte form 00 00 00 01 09 the leading zero stays with the AU before. A start code may span beats
and TS packets of one program, because the last three ES bytes of each program are carried to its
next beat. The carry is cleared at a PES header and at a discontinuity, so a start code never spans
either. Only ES bytes count, and the TS and PES header bytes between two packets are skipped.

A beat has at most one boundary, the first one whose NAL header byte lies in that beat. A second AUD
in the same beat is ignored, and its bytes belong to the AU begun by the first. Both codecs are scanned
on the same lanes, and the codec bit is read for every beat.

PES timestamps are held per program as pending timestamps until an AU binds them. The first boundary
after a PES header, in the same beat or later, binds them to the AU it starts and clears them. A PES
header without timestamps clears the pending ones, and a discard leaves them as they are. A bad
header leaves them as they are. An AU that starts with nothing pending has no timestamps. Its
descriptor holds DTS 0 and PTS 0 with the ``ts_missing`` flag set.

ES storage and rings
--------------------

Each program keeps a 32-bit write offset WO (ES bytes stored, modulo 2^32) and the offset S of the AU
in progress. Bytes are kept only inside AUs. After a core reset and after every discard, a program
drops its ES bytes up to the next boundary, and that boundary starts a new AU at the current WO. When
some of the start-code bytes of that boundary came in beats that were dropped, the block writes
00 00 01 back in front, so every AU in a ring begins with its start code.

A discontinuity (continuity error, TEI, a bad PES header or the first payload after the CC became
unknown) or an overflow discards the AU in progress. WO goes back to S, no descriptor is written, and
the bytes up to the next boundary are dropped. A boundary that follows the discontinuity in the same
beat starts a new AU at the rewound WO.

Each program has its own ring of R = floor(256 / ``PROGRAMS``) rows in each of the 16 payload banks.
At 13 programs R is 19, so a ring holds 19 * 16 = 304 words, or 4,864 bytes. Ring word w of program p
(w = offset / 16) lies in bank w mod 16. Rows 247 to 255 of each bank are unused.

A beat is stored only if its last byte lands in a word less than 304 words past the first word that
the drain has not yet read out of the banks. That word is taken a cycle late, which can only make the
ring look fuller. Otherwise the AU in progress is discarded as an overflow
with cause 0 (ring full), and the beat is dropped whole, including any boundary in it. The drain keeps
reading into its FIFO while ``drain_ready`` is low, up to 64 words for all programs together, so with
the link stopped a program can hold at least 4,864 bytes before it overflows.

Drain link
----------

The drain sends the bytes that the packer has written to the banks, not whole AUs. A word fills and
is written as soon as its sixteenth byte arrives, and the open partial word is written at the end of
every packet. The drain picks programs with unsent bytes round-robin and sends up to eight words of
one program at a time. Every word carries a contiguous byte range, lanes ``drain_first`` to
``drain_last``, and the memory writer writes exactly those bytes at their offsets. Lanes outside the
range carry unspecified data.

Per program, each word starts at the byte just past the end of the previous word of that program. A
word sent partly is sent again once more of it is written, with the same ``drain_offset`` and
``drain_first`` at its first unsent byte. The first word after a core reset starts at offset 0. For
example, if a packet's last ES byte lies at offset 0x1237 and the drain sends it before more bytes
arrive, the word has offset 0x123 and lanes 0 to 7. When the next packet adds bytes, word 0x123 goes
again from lane 8.

A discard rewinds WO to S. If the drain had already passed S, its drain offset moves back to S too,
and the next word of that program starts at byte S. Words of that program already read before the
rewind still leave the port first, and they can carry bytes at or past S that the discarded AU wrote.
Those bytes are sent again later with the new AU's content, and the later send is the one that holds.
A memory writer that writes every word in arrival order ends with the right bytes.

Events
------

A program's head is its oldest AU not yet released: the first descriptor of its list if the list is
not empty, else the AU in progress. A head is due when bit 32 of (STC - DTS) mod 2^33 is 0, where STC
is the core copy of the 33-bit base of the STC that the program selects. The STC base counts at
90 kHz, so the compare has a resolution of one 90 kHz tick. Before the selected STC has reached the
core after a core reset, no head of that program is due.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Event
     - Issued when
   * - decode-start
     - The head is complete, the program is enabled, every byte of the AU has been taken on the drain
       link, and the head is due, carries the late flag or has no timestamps. An AU without
       timestamps is thus released as soon as it is complete, drained and at the head. The
       descriptor is released when its decode-start enters the port register, and its entry returns
       to the pool when ``evt_ready`` takes the event.
   * - underflow
     - The head is the AU in progress, it has timestamps, the program is enabled, and it falls due
       before it is complete. It is sent once, and the AU is marked late. When the AU completes and
       has drained, its decode-start follows at once.
   * - overflow
     - An AU was discarded because its ring was full, or a completed AU lost its descriptor because the
       pool was empty or the program's cap was reached. Overflow events are sent whether or not the
       program is enabled, but never ahead of an underflow of the program that arose earlier.

"Drained" means the drain link has accepted a word that reaches the AU's last byte at S + L - 1 after
its last rewind. A discarded AU always starts at or after the end of every complete AU, so a rewind
never takes back the drained state of a complete AU.

An underflow belongs to the AU that was in progress when the timing manager found it due, and the
late mark goes to that same AU. The event may then wait for the port while ``evt_ready`` is low, and
in that time the AU can complete and drain and the next AU can start. The underflow still names the AU
that fell due, with its S and DTS, and that AU's decode-start carries the late flag. The next AU's
decode-start carries the flag only if that AU has an underflow of its own. A decode-start never leaves
ahead of the underflow of its AU.

For example, program 6 selects STC 2. Its decode-start for the AU at 0x9AF is still waiting on the port
when the AU at 0xC33 (DTS 0x0FFFFFC63) is found due and incomplete with STC 2 at 0x0FFFFFCB8. The AU
completes at 0x1208 with 1,493 bytes before ``evt_ready`` takes the waiting decode-start. The underflow
that follows carries S = 0xC33 and DTS 0x0FFFFFC63, the decode-start of the AU at 0xC33 has bit 127
set, and the decode-start of the AU at 0x1208 has it clear.

A completed AU whose program has no free descriptor, either because the pool holds no free entry or
because ``PROG_HELD`` has reached the program's cap, keeps its bytes in the ring and on the link. It
loses only its descriptor, raises an overflow with cause 1 and causes no rewind. The cap is compared
with the count at the start of the cycle, before a release in the same cycle. The pool has 1,024
entries. Entries 0 to ``PROGRAMS`` - 1 start as each program's reserved entry for its next
descriptor, and entries ``PROGRAMS`` to 2 * ``PROGRAMS`` - 1 each hold one program's waiting overflow
record. That leaves 1,024 - 2 * ``PROGRAMS`` descriptors, 998 at 13 programs, held by all programs
together. A freed entry can be allocated again about four cycles after its decode-start is taken.

An AU whose underflow is owed but not yet decided can end without a descriptor, by a discard or by a
completion that finds no free descriptor. Its underflow then waits in one of three places, chosen in
this order:

* the program's overflow record, if the same end makes one. The underflow goes out just ahead of the
  record's overflow event.
* the program's kept slot in the timing manager, which holds one underflow, if the slot is free and the
  program's list holds no underflow entry.
* an underflow entry in the pool. It is written like a descriptor into the program's reserved entry,
  with L = 0 and bit 126 set, and links to a newly allocated entry.

An owed AU exists only while the program's list holds no complete AU, so underflow entries always
lead the list, and they go out in list order, after the kept slot. An underflow entry is released when
its underflow enters the port register, and its entry returns to the pool when ``evt_ready`` takes the
event. It needs a free entry of the pool but is not refused by the cap, since that would drop an event.
It counts in ``PROG_HELD`` and against the cap all the same, because it holds a pool entry. For
example, with a cap of 4 and three underflow entries waiting, the next AU of the program to complete
keeps its descriptor, and the one after it loses its descriptor with cause 1 unless an entry was
released meanwhile. If the slot is taken and the pool has no free entry, the underflow is lost. It is
not sent and not counted, like a descriptor that the pool could not hold.

An overflow record waits in its entry until its event is taken. Events of one program leave in the
order in which they arose, so the record goes out after every underflow of the program that arose
before it, and ahead of every later event of the program. While the record waits, the program gets
only those earlier underflows. An underflow arises when its AU falls due. An overflow that arises while
the program's record still waits is counted in ``PROG_ERRORS`` but makes no second event, so with
``evt_ready`` held low the event count can fall short of the counter. Its AU is discarded all the same,
and the next event of the program can name an AU further on.

The length of a ring overflow is the number of the AU's bytes that were stored and then discarded
(WO - S at the discard), including any still in the open partial word. A beat that holds a boundary
is stored whole or not at all, so a started AU always holds its start code and the delimiter byte, and
the length is at least 4. This holds also where the start code came in earlier dropped beats and the
packer puts it back in front of the beat. The ring check is made on the last byte of the whole beat
before any of it is written.

An overflow at a boundary while the program is already dropping bytes stores nothing of the new AU,
so it reports length 0, with S, DTS and PTS of the last AU that the program started. That AU has
already been discarded, by a discontinuity, by an overflow with its own event or by one that came
while the record waited. A discontinuity beat that starts the next AU but does not fit at S reports
the same, an overflow of length 0 at S of the AU that it discards.
For example, with the record of program 7 waiting, AU A starts at 0x12EE and overflows without an
event. Once the record is taken, the next boundary finds the ring still full and reports an overflow
at 0x12EE of length 0 with the DTS of A.

The event fields on ``evt_desc`` are:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Bits
     - decode-start
     - underflow
     - overflow
   * - [31:0]
     - S, byte offset of the AU's first byte
     - S
     - S of the discarded AU, or of the AU that lost its descriptor
   * - [59:32]
     - length L in bytes
     - 0
     - bytes discarded, or the length of the AU that lost its descriptor
   * - [92:60]
     - DTS
     - DTS
     - DTS
   * - [125:93]
     - PTS
     - PTS
     - PTS
   * - [126]
     - ``ts_missing``
     - 0
     - ``ts_missing``
   * - [127]
     - late (an underflow was sent for this AU)
     - 1
     - cause: 0 ring full, 1 pool empty or cap

PTS on the channel is DTS plus the stored 20-bit difference, modulo 2^33. When PTS - DTS modulo 2^33
is 2^20 or more, as it is when PTS is below DTS, the difference is stored as 0, and the event shows
PTS equal to DTS. An AU without timestamps shows DTS 0 and PTS 0. Length saturates at 2^28 - 1.

A stored descriptor, as the pool holds it, has this format:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [31:0]
     - S
   * - [59:32]
     - L, 28 bits, saturating
   * - [92:60]
     - DTS, 0 without timestamps
   * - [112:93]
     - PTS - DTS, 20 bits, 0 when ``pts_far`` is set
   * - [122:113]
     - Link to the program's next entry (0 in an overflow record)
   * - [123]
     - ``ts_missing``
   * - [124]
     - late in a descriptor, cause in an overflow record, 0 in an underflow entry
   * - [125]
     - ``pts_far``: PTS - DTS is 2^20 or more, or the AU has no timestamps
   * - [126]
     - 1 in an underflow entry, and in an overflow record whose AU's underflow goes out with it
   * - [127]
     - In an underflow entry, the program's record epoch when the entry was written, else 0. The
       epoch toggles each time an overflow record of the program is made, so an entry written before
       the waiting record has the old value.

The event channel carries at most one event every 2 cycles, since ``evt_valid`` is low for at least one
cycle between two events. One sequencer handles one event at a time, and a decode-start takes about
12 cycles from its pick to the refill of the next head. Events that cannot go out while ``evt_ready``
is low wait as per-program state or in the pool, and nothing is dropped while the pool has a free
entry.

Waiting overflow records are taken round-robin by program number. The next record taken is that of the
lowest-numbered program above the program of the last overflow event, or if there is none, that of the
lowest-numbered program. A record once taken always goes out as an overflow event, so the last overflow
event on the port is where the next round starts. After a core reset the order starts as if the last
overflow event had come from program 0, so program 0 comes last in the first round. A disabled
program's record takes its turn like any other. For example, with the last overflow event from program 4
and records of programs 0, 1, 2 and 6 waiting, the next four overflow events are for 6, 0, 1 and 2.

The sequencer picks a record once the event ahead of it is in the port register, which can be long
before ``evt_ready`` takes that event. Every record that waits in the first cycle in which ``evt_valid``
offers the event ahead takes part in the pick, and one that starts waiting later may miss it. A record
starts to wait a few cycles after the block has processed the beat that caused it, which can be well
after that beat's packet entered when the ingress FIFO is full. A record held back behind earlier
underflows of its program starts to wait about two cycles after the last of them is committed.

Due programs are picked round-robin too, and a waiting overflow record and a due program take turns. A
pick of a due program can end without an event, for example when its AU has not drained yet, so the
order between programs of decode-starts and underflows, and where overflow events fall among them, is
free.

STC counters
------------

Each of the four STCs has a 9-bit extension that counts 0 to 299 on ``stc_clk`` and a 33-bit base that
steps when the extension wraps, so the base steps every 300 cycles (11.11 us, 90 kHz). An extension
loaded at 299 or above wraps at the next cycle. A write to ``STC_LOAD`` loads, at one ``stc_clk`` edge,
every STC whose mask bit is set with the base and extension of its ``STC_BASE`` words. A load with
mask 0 still crosses and loads nothing.

After every step and every load, an STC sends its base to the core copy as one word, so the compares
never see a half-updated value. The core copies read back in ``STC_NOW``, and bit 31 of
``STC_NOW_HI`` says that a value has arrived since the core's last reset.

Registers
---------

Only 32-bit accesses are supported: ``hsize`` must be 2 and ``haddr[1:0]`` must be 0, or the access
gets ERROR. A burst is taken as a sequence of single accesses. Addresses not listed read 0 and ignore
writes with OKAY, and so do ``PROG_CFG`` and the ``PROG_*`` status words of programs at or above
``PROGRAMS``, which take the wait states of an unmapped address and never ERROR, also while the core is
in reset. Writes to read-only registers are ignored with OKAY. Every register of the core domain
clears only on a core reset, and every counter saturates.

.. list-table::
   :header-rows: 1
   :widths: 12 17 8 10 53

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x43504201
   * - 0x004
     - ``PROGRAMS``
     - RO
     - hclk
     - [5:0] ``PROGRAMS`` (13)
   * - 0x008
     - ``STATUS``
     - RO
     - hclk
     - [0] core in reset, [1] STC in reset, both as seen on hclk. [2] a transfer to the core is
       pending: the configuration resend after a reset, or a ``PROG_CFG`` write not yet
       acknowledged.
   * - 0x010
     - ``STC_LOAD``
     - WO
     - stc
     - [3:0] mask of the STCs to load. Reads 0.
   * - 0x020 + 8n
     - ``STC_BASE_LO`` n
     - RW
     - hclk
     - [31:0] base[31:0] to load
   * - 0x024 + 8n
     - ``STC_BASE_HI`` n
     - RW
     - hclk
     - [0] base[32], [24:16] extension to load
   * - 0x060 + 8n
     - ``STC_NOW_LO`` n
     - RO
     - core
     - [31:0] core copy of base[31:0]
   * - 0x064 + 8n
     - ``STC_NOW_HI`` n
     - RO
     - core
     - [0] core copy of base[32], [31] arrived since core reset
   * - 0x080
     - ``DROP_TAG``
     - RO
     - core
     - [15:0]
   * - 0x084
     - ``DROP_SYNC``
     - RO
     - core
     - [15:0]
   * - 0x088
     - ``DROP_FRAMING``
     - RO
     - core
     - [15:0]
   * - 0x08C
     - ``DROP_DISABLED``
     - RO
     - core
     - [15:0]
   * - 0x100 + 4p
     - ``PROG_CFG`` p
     - RW
     - hclk, copied to core
     - [0] enable, [1] codec (0 H.264, 1 HEVC), [3:2] STC select, [14:4] descriptor cap (0 for
       none)
   * - 0x400 + 16p
     - ``PROG_AUS`` p
     - RO
     - core
     - [15:0] AUs completed with a descriptor
   * - 0x404 + 16p
     - ``PROG_ERRORS`` p
     - RO
     - core
     - [7:0] continuity errors, [15:8] overflows, [23:16] underflows
   * - 0x408 + 16p
     - ``PROG_HELD`` p
     - RO
     - core
     - [10:0] descriptors and underflow entries written and not yet released
   * - 0x40C + 16p
     - ``PROG_OFFSET`` p
     - RO
     - core
     - [31:0] write offset WO

Bits outside the listed fields read 0 and ignore writes. Every register resets to 0 in its own
domain, except ``ID`` and ``PROGRAMS``. The overflow counter counts every overflow, with or without
an event. The underflow counter counts underflow events as they are issued. A status counter changes
within a few core cycles of its cause.

A ``PROG_CFG`` write updates the hclk copy when it completes, then crosses to the core. The core uses
it a few cycles later, and ``STATUS[2]`` reads 0 once the core has acknowledged it. ``PROG_CFG`` reads
return the hclk copy. The enable bit is read at each packet's beat 0, the codec bit at each beat, the
STC select in every compare, and the cap at each AU completion.

Wait states are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Wait states
   * - Read of an hclk register (``ID``, ``PROGRAMS``, ``STATUS``, ``STC_BASE``, ``PROG_CFG``,
       ``STC_LOAD``, unmapped)
     - 0, or 1 when its address phase is the data phase of a write to ``STC_BASE``, ``PROG_CFG`` or
       ``STC_LOAD`` that completes with OKAY
   * - Write of ``STC_BASE``
     - 0, or until the load in flight is acknowledged, about 150 ns after its ``STC_LOAD`` write
   * - Write of ``PROG_CFG``
     - at least 1, and until the previous transfer to the core is acknowledged
   * - Write of ``STC_LOAD``
     - at least 1, and until the previous load is acknowledged
   * - Read of a core register
     - the round trip to the core, which depends on the clock phases (6 in an RTL simulation at the
       nominal clocks)
   * - Write of a read-only or unmapped address
     - 0

ERROR is the usual two-cycle response: ``hreadyout`` low with ``hresp`` high, then both high. The cases
are:

* ``hsize`` other than 2, or ``haddr[1:0]`` not 0
* any access to a core register (``STC_NOW``, ``DROP_*``, ``PROG_AUS`` to ``PROG_OFFSET``) while the core
  is in reset as seen on hclk
* a ``PROG_CFG`` write while the core is in reset (reads stay OKAY)
* any access to ``STC_LOAD`` while the STC domain is in reset as seen on hclk
* an access that waits for a domain that goes into reset while it waits, except such an ``STC_BASE``
  write

A write that gets ERROR changes nothing.

Resets
------

Each domain has its own reset pin, asynchronous at the pin and taken through a two-flop synchronizer.
Every other flop resets synchronously, so every clock must run during reset. Each of ``core_rst_n``,
``hresetn`` and ``stc_rst_n`` must stay low for at least 1.0 us, and a reset may start in any cycle.

The length covers the longest chain that a reset must complete, an STC reset seen on ``core_clk`` and
echoed back before the STC side clears the word it is sending, with room to spare. ``plan.rst``,
section Resets, derives it.

Edge counts below assume that the pin changes away from a rising edge of the clock in question. A
change close to an edge can add one edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Behaviour at the ports
   * - ``core_rst_n``
     - ``in_ready``, ``drain_valid`` and ``evt_valid`` are 0 from the third ``core_clk`` edge after the
       pin falls until the third edge after it rises. Beats taken before that are lost, and a drain
       word or event on offer is withdrawn without a transfer. The core clears every ring, pointer,
       descriptor list, counter and STC copy, and every program drops bytes up to its first boundary.
       On release the configuration is sent again from the hclk copies (about 10 ns per program) and
       the STCs send their values again. Until the resend is over, ``STATUS[2]`` reads 1 and the
       programs are disabled, so packets sent meanwhile count in ``DROP_DISABLED``. Core register
       accesses get ERROR while ``STATUS[0]`` reads 1, which is until at most 9 ns after the pin
       rises.
   * - ``hresetn``
     - ``hreadyout`` is 1, ``hresp`` 0 and ``hrdata`` 0 from the third ``hclk`` edge after the pin falls.
       After the pin rises, the first address phase taken is at the third rising edge, and the master
       must hold ``htrans`` IDLE until then. The hclk copies of ``PROG_CFG`` and ``STC_BASE`` clear, and
       the zeroed ``PROG_CFG`` words are sent to the core, which disables every program. The core and
       STC domains keep running.
   * - ``stc_rst_n``
     - The STCs restart at base 0 and extension 0 and send 0 to the core copies, which keep their
       arrived flags. A load in flight is lost. ``STC_LOAD`` accesses get ERROR while ``STATUS[1]``
       reads 1, up to about 120 ns after the pin rises.

After a core or STC reset ends, the four STC values reach the core within 300 ns. A word crossing
between two domains when either of them resets arrives whole or not at all. A receiving side never
takes a cleared toggle for a transfer, and the resends restore the configuration and the STC copies.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Both packer write buses to one bank in one cycle
     - Never happens. The packer keeps the two buses on different banks, and an assertion checks it.
   * - A drain or rewind read and a write at one bank in one cycle
     - The read is served and returns the newest copy of its row: the write arriving with it, then
       the newer and the older staged write, then the SRAM word. The write is staged. Only when both
       staging entries are full and a write arrives is the read refused, and it is retried the next
       cycle. A read waits at most two cycles. This is the forwarding rule of "A Memory Controller:
       One Symbolic Address" (lesson F8.6).
   * - A rewind read and a drain read in one cycle
     - The rewind read goes first.
   * - A rewind while drain reads of the program are in flight
     - The words already read still leave the port first. They move neither the drained offset nor
       the ring space, and the program sends nothing new until they have gone. Then its next word
       starts at S.
   * - A rewind and a release of ring space in one cycle
     - The released word is pulled back to the word holding S, so ring space never counts words that
       the drain will read again.
   * - A discard, PES timestamps and a boundary in one beat
     - Applied in that order: the AU in progress is discarded, the timestamps become pending, and the
       boundary starts a new AU with them.
   * - A rewind and a decode-start
     - Independent, because every complete AU ends at or before S.
   * - Several programs due in one cycle
     - One is picked round-robin and masked until its next head is read back. The rest stay due and
       are served in turn, with no duplicate event.
   * - Two events ready in one cycle, or events of different programs
     - One sequencer sends them one at a time, and per program in the order in which they arose.
       Waiting overflow records go out round-robin by program (see `Events`_). The order between
       programs is free for the other events.
   * - An overflow while that program's record waits
     - Counted, with no second event.
   * - An AU in progress completes in the cycle in which it falls due
     - The heads are compared once a cycle, and an AU counts as complete from the cycle in which the
       descriptor writer applies its end. If the first compare that finds it due comes in that cycle
       or in the one before, the AU gets no underflow, and its decode-start has the late flag clear. If
       that compare came two cycles or more earlier, the underflow is owed. It goes out first, with
       the S, DTS and PTS of the stored descriptor, and the decode-start has the late flag set. None of
       these cycles is seen at the ports, so near the due time either outcome is correct. A discard
       near the due time is decided the same way.
   * - An AU whose underflow is owed is discarded, or completes and loses its descriptor
     - The underflow still goes out once, with that AU's S, DTS and PTS and bit 127 set, and the AU
       never gets a decode-start. The program keeps the AU's fields for it (see `Events`_). The
       underflow goes out ahead of the AU's overflow event (cause 0 for a full ring, cause 1 for a
       lost descriptor), whether or not it was decided before the discard. An overflow record that
       the program already had waiting goes out ahead of it. A discontinuity makes no event of its
       own, and a continuity error is only counted in ``PROG_ERRORS``.
   * - A program is disabled while its underflow is owed, or while its AU in progress falls due
     - A disabled program gets no underflow and no decode-start, though an event already decided
       still goes out. An owed underflow stays owed, and an AU in progress at the head that fell due
       during the disable is owed from the first compare after the enable. After the enable the
       underflow goes out, also when the AU in progress is discarded before the sequencer decides it,
       as above. The first packet with payload after the enable is such a discontinuity. An owed AU
       that had completed is not discarded, so its underflow and then its decode-start go out. An
       overflow record of the program that arose after such an underflow waits for it, so it too goes
       out only after the enable, except for an underflow held in the record itself, which goes out
       with the record.
   * - The STC is loaded backwards, or the program's STC select changes, after the compare found its
       AU in progress due
     - The underflow stays owed and goes out, because it is not checked against the STC again. The
       AU is marked late, so its decode-start goes out as soon as the AU is complete and drained,
       although its DTS is no longer due. A load or a change of select before that compare only moves
       the cycle in which the AU falls due.
   * - With ``evt_ready`` low, an AU A whose underflow is owed is discarded, and the next AU B starts
       at the same S and falls due
     - A's underflow goes out first, with A's S, DTS and PTS. B owes an underflow of its own from its
       own compare, and the commit of A's underflow does not clear it. B's underflow carries the same
       S with B's DTS and PTS, whether B is still in progress or has completed by then. The port thus
       shows A's underflow and then B's, and B's decode-start follows with the late flag set once B is
       complete and drained.
   * - A completed AU and a freed entry when the pool is empty
     - The entry returns about four cycles after its decode-start is taken. A completion before that
       loses its descriptor.
   * - Two AHB writes to ``PROG_CFG`` in a row, or a ``PROG_CFG`` write during the resend
     - The second write waits until the first is acknowledged. The write goes before the resend,
       and the core copies end equal to the hclk copies.
   * - ``STC_BASE`` write while a load is in flight
     - It waits until the load is acknowledged, so the load uses the words as they were when
       ``STC_LOAD`` was written. If the STC domain resets meanwhile, the load is lost and the write
       completes with OKAY.
   * - ``STC_LOAD`` while a load is in flight
     - It waits until the first load is acknowledged.
   * - A load and a base step in one ``stc_clk`` cycle
     - The load wins, and the loaded value is sent to the core.
   * - A read right after an OKAY write of the same ``STC_BASE`` or ``PROG_CFG`` word
     - One wait state, and the read returns the new value.
   * - A domain reset during an AHB access to that domain
     - ERROR, and a write that gets ERROR changes nothing.
   * - A core reset during a packet, a drain word or an event
     - All are lost. The rings and lists restart empty.
   * - A disable during a packet
     - The packet is kept or dropped whole, by the enable bit at its beat 0.

Rates and latencies
-------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Ingress rate, sustained at line rate
     - 1 beat per cycle
   * - Drain rate with ``drain_ready`` high and a backlog
     - 1 word per cycle
   * - Uncontended drain latency, from the cycle a drain read is presented to its bank to
       ``drain_valid``, counting both cycles
     - 5 cycles, required at most 9, checked by an assertion and measured by the latency run
   * - Wait of a bank read behind staged writes
     - at most 2 cycles
   * - From the edge that takes a packet's last beat to the parser's read of its beat 0, where its
       enable bit and codec are read
     - at most 5 cycles, plus one for each beat held ahead of it in the ingress FIFO
   * - Event rate
     - at most 1 every 2 cycles
   * - Minimum reset length, each domain
     - 1.0 us
   * - STC base step
     - every 300 ``stc_clk`` cycles
   * - STC values at the core after a core or STC reset
     - within 300 ns

"Uncontended" means that the bank takes the read in the cycle it is presented, with no write
arriving at that bank in that cycle, that the drain FIFO holds no word at that time, and that
``drain_ready`` stays high until the word is offered at the port. The latency run of ``make sim`` prints
the largest such latency that it saw as ``FIGURE drain_latency_cycles`` and fails above 9. It needs a view
of the read request inside the block, so the sign-off's own bench, which keeps to the ports, does not
print it.

``make sim`` prints the largest time from a packet's last beat to the parser's read of its beat 0,
less the beats ahead of it, as ``FIGURE parser_start_cycles``.

Notes for the testbench
-----------------------

Drive every input, reset releases included, away from the rising edge of its clock, for example on
the falling edge. In an RTL simulation the flops behind clock gates can otherwise see a new input
value at the same edge as the gate's own clock.

The reference for the drain link is the memory image per program. Apply every word in arrival order
and compare the bytes of every AU that got a decode-start, at the time of its event.
