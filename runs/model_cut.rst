Model run time
==============

On the RTL of 95b88a7 both Murphi models passed with every cover hit, but only once the 300 s limit of
``make model`` was raised: ``bank_messages`` took 341 s for 17,659,476 states and ``bank_pipeline`` 428 s
for 7,710,659 states, on four threads of a machine shared with a layout run. ``make model-variants``
stopped at variant 7 of ``bank_messages``, whose liveness failure needs the whole state space (330 s).
The models were cut from those of ebb8e42, and the RTL is still that of 95b88a7.

Cause
-----

We ran the message model of ebb8e42 again with the limit lifted, on four threads of the same shared
machine (load about 10 on 15 cores). The search itself was short, and most of the time went into rumur's
last pass over the liveness properties, which runs on one thread and visits every state again until no
property is proved any more::

   thread 1: 17650000 states explored in 65s, with 17285698 rules fired and 1741 states in the queue.
   trying to prove remaining liveness constraints...
            26524201 constraints remaining
   17659476 states, 68204958 rules fired in 294s.

So the message model's time goes with its state count, and four threads do not help the larger part of
it. The cycle model has no liveness property. Each state fires about 11 rules, and each firing runs a
whole cycle, so it covers about 18,000 states a second on four threads.

Cuts
----

Neither model holds the RTL's four read-back slots. Each has one program with at most one read-back
out, and the queue of several programs is among what the plan says they leave out, so fewer slots was
no cut to make here.

``bank_messages`` kept a rewind count on each side of the link (``packer_epoch`` and ``drain_epoch``),
and the packer took a release only while the two agreed. The drain takes a rewind in the cycle after it
is made, so the link never holds two, and the counts differ exactly while a rewind is still in the link.
The guard now asks the link itself. States that differed only by both counts merge, which halves the
state space and leaves out no behaviour.

``bank_pipeline`` had two kinds of waste. Some fields kept values that no later cycle reads: the rows of
the other bank, the stale mark and a rewind read's word past the grant, and the write history of a bank
that was not written in two cycles running, which only the write-rate checks read. These are now left
undefined or cleared. And another program's read was offered in every cycle in which the drain had
nothing of its own to read. It is now offered only where it meets a staged or arriving write at the
tracked bank, since elsewhere it is granted and changes nothing. These steps lose nothing and gave 14%.

The cut that counts is the last one. Another program's read is no longer offered while a read-back is
out, a word is held or the drain is held after a rewind. Those reads only add refusals, and in those
cycles the refusal bound still rests on the packer's write rule, which holds there as well, and the
drain's own reads are still refused. A rewind read can still find a refused read in the request
register, either the drain's own or another program's read issued in the cycle of the discard, so the
wait of 6 cycles is still reached and checked. All 22 covers stay hit and every variant still fails.

Results
-------

The figures before the cut are those of ``make model`` on 95b88a7 with its limit raised. The others come
from the verifier of each commit, built by rumur and ``gcc -O2 -mcx16`` as ``make model`` builds it and
run alone on the number of threads given.

================================ =========== ========== ==========================================
Model and commit                 States      Time (s)   Run
================================ =========== ========== ==========================================
``bank_messages``, 95b88a7       17,659,476  341        ``make model``, four threads
``bank_messages``, ebb8e42       17,659,476  294        four threads, 229 s of it in liveness
``bank_messages``, a637eca       8,829,738   227        one thread
``bank_pipeline``, 95b88a7       7,710,659   428        ``make model``, four threads
``bank_pipeline``, 893ad69       6,639,014   590        two threads
``bank_pipeline``, a9c8046       1,923,061   91         four threads
================================ =========== ========== ==========================================

``make model`` on a9c8046 passed both models on four threads, with every cover hit::

   model bank_messages: PASS (8829738 states, 34102479 rules fired, 135 s)
   model bank_pipeline: PASS (1923061 states, 22626517 rules fired, 86 s)

The message model's search took 30 s of that, and the liveness pass the rest. ``make model-variants`` on
a9c8046 then failed all 20 variants on their checks within the limit. The slowest were variant 7 of
``bank_messages`` (9,016,960 states, 138 s), which needs the whole state space, and variant 8 of
``bank_pipeline`` (2,937,082 states, 73 s).

The times move with the load of the shared machine, which ran at 10 to 18 on 15 cores during these
runs, so the runs on one and two threads above give states to compare, not times. The counterexamples
of the variants were not compared with those before the cut, and no new counterexample came up, so the
testbench is unchanged.

Tried and not kept
------------------

Four other cuts were run on copies under ``build/`` and dropped. A message stream of 10 bytes in place
of 11 gave 7,763,922 states against 8,829,738, too small a gain for a smaller model. On the cycle model
of 893ad69, a stream of 9 bytes gave 4,374,890 states but lost the cover of an overflow at a word fill,
which needs word 4 to fill. A bound of two discontinuities gave more states, not fewer, because the
count itself tells states apart (4,800,000 after 322 s on two threads, where the model without it had
4,020,000), and we stopped it. Taking the other bank as a port that grants every read and takes every
write at once gave 6,105,560 states against 6,639,014.
