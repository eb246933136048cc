Equivalence of the synthesized and placed netlists with the RTL
================================================================

``make equiv-synth`` proves the synthesized netlist (``build/synth/cpb.v``) equal to the RTL, and
``make equiv-place`` does the same for the netlist that the router writes from the placed database
(``build/flow/place.odb``), after the flops have become scan flops, the 16 chains are stitched and
placement has buffered and resized. The reference is the RTL of ``design.json`` as synthesis reads it,
written out flat and unoptimized. The 27 SRAMs are compared at their pins, and the clock gates are the
same library cell on both sides. The commands and job files are in ``tools/equiv.mk`` and
``tools/equiv/``, and each job runs in its own folder under ``build/equiv``.

Both checks claim that every power-up state of the netlist behaves as some power-up state of the RTL,
with no reset assumed. All three clocks are listed. The placed check holds ``scan_en`` at 0 and takes
``scan_out`` off both the reference and a copy of the netlist, because the RTL ties it to 0 and the
chains drive it in the layout. ``scan_in`` stays an input of both, since it reaches only the scan
inputs of the flops.

The figures below are for the RTL at commit c982f2e (12 programs), with 69,490 synthesized and 78,899
placed cells (tap cells left out) and 6 threads. A compare point is an output bit, an SRAM pin bit or
a register input of the reference, which keeps its registers as words (359 + 3,792 + 774 = 4,925).
The placed netlist has 16 fewer, for ``scan_out``. The make targets print these lines::

   equiv synth: EQUIVALENT, 4925 of 4925 compare points, state elements 20183 (RTL) and 20152 (netlist), wall 24 s, cpu 63 s, peak memory 2.3 GB
   equiv place: EQUIVALENT, 4909 of 4909 compare points, state elements 20183 (RTL) and 20152 (netlist), wall 26 s, cpu 74 s, peak memory 2.4 GB

State elements are flops and clock-gate latches. The 31 that the RTL has and the netlists lack are
register bits that nothing reads, which synthesis removes. No port or compare point depends on them.

First attempts
--------------

With an x of the reference required to match every value, the synthesized check gave no answer after
477 s, because no relation between the registers of the two sides was found. Holding the three resets
for 16 cycles did not help (no answer at the 900 s budget), and pairing the registers one to one by
name left 37,841 without a partner, since the reference keeps its registers as words.

The x comes from the start-code scanner. It reads the byte before the last payload byte and the one
before that (``byte_before`` and ``byte_third`` in ``rtl/cpb_scanner.sv``) from an index that passes
the end of the beat when the last payload byte is in lane 0 or 1. The RTL gives x there and synthesis
warns that the netlist may hold any value. We now let an x of the reference match either value, as
the sign-off's own RTL check does, and both checks pass in under a minute. If the scanner wrapped its
lane index to four bits, the x would go and the stricter rule could come back.

The inner stages that synthesis keeps in ``build/synth/stages`` guide both jobs. Without them the
placed check gave no answer after 799 s.

============================================ ========= ============ ======== ========= ===========
Run (RTL at 6e907c1 unless noted)            Netlist   Result       Wall (s) CPU (s)   Memory (GB)
============================================ ========= ============ ======== ========= ===========
x matches every value                        synth     no answer    477      961       2.0
x matches every value, resets held 16 cycles synth     no answer    893      2,686     2.4
registers paired one to one                  synth     no answer    153      328       2.3
x matches either value, 3 threads            synth     equal        35       62        2.3
same, resets held 16 cycles, 3 threads       synth     equal        37       62        2.1
x matches either value, no stages            place     no answer    799      3,837     1.6
final job (c982f2e)                          synth     equal        24       63        2.3
final job (c982f2e)                          place     equal        26       74        2.4
============================================ ========= ============ ======== ========= ===========

Failing inputs
--------------

To see the check fail, one cell was changed in a copy of the placed netlist and the job was run again
with the make target's command line.

================================================== ============= ========== ======== ========= ============
Change (copy of the placed netlist)                RTL           Result     Wall (s) CPU (s)   Memory (GB)
================================================== ============= ========== ======== ========= ============
``AND2x2`` ``_073935_`` made ``OR2x2``             6e907c1       differs    298      759       3.0
``INVx1`` driving ``hresp`` made ``BUFx2``         c982f2e       differs    170      286       2.4
``AND2x2`` ``_072687_`` made ``OR2x2``             c982f2e       no answer  812      3,588     2.7
================================================== ============= ========== ======== ========= ============

The first change was found at the write enable of payload bank 11, and the second at ``hresp`` six
cycles after the start. The third ended without an answer after 812 s of the 900 s budget, so a real
fault can also end that way. Every one of these made the target fail::

   equiv bad_port: NOT-EQUIVALENT, 4909 of 4909 compare points, state elements 20183 (RTL) and 20152 (netlist), wall 170 s, cpu 286 s, peak memory 2.4 GB
   equiv bad_port: the designs differ at hresp in frame 6; suspect cell _115868_ (AO32x1_ASAP7_75t_R)

The passing runs take well under a minute, so the 900 s budget leaves room for a larger design, but a
fault deep in the datapath may use all of it before the target fails.

Not checked here
----------------

* Glitches on clocks and resets, and the clock crossings. With three clocks the rule that looks for
  them has to be off. The sign-off's crossing check covers the crossings, and nothing here looks for
  glitches.
* Scan mode. ``scan_en`` is held at 0 and the chains are not traced. The scan shift simulation covers
  them.
* Memory contents. The SRAMs are compared at their pins alone.
* Tap cells, which are left out of the netlist because they hold no logic.
* The routed netlist, which has not been checked yet. ``make equiv-STAGE`` checks the netlist of any
  later stage whose database is ``build/flow/STAGE.odb``, with the same job as placement.
