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
