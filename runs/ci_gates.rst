Landing checks
==============

``.ci/run`` runs the parts of ``make ci`` one at a time and prints ``ci: N passed, N failed``. A dry run
on a clean clone of commit df9c565, with an empty home folder and ``CI=true``, passed all seven parts it
then had in about 35 minutes::

   === ci: function: PASS (1231 s)
   === ci: flow: PASS (75 s)
   === ci: early: PASS (363 s)
   === ci: floorplan: PASS (33 s)
   === ci: scan: PASS (14 s)
   === ci: equivalence: PASS (24 s)
   === ci: slack: PASS (0 s)
   ci: 7 passed, 0 failed

Since then the landing check also builds the routed layout and runs the sign-off's ``macros``, ``grid``,
``routing`` and ``antenna`` checks on it (``make ci-layout``), and the function part adds ``mutants``.
On the routed layout of the main build (RTL 6b1c548, flow 451ce2d) the layout checks gave::

   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 115 s
   PASS  macros       15 of 15 items passed, 154 s
   fail pending/*: nothing fails under the pending row cpb:routing: remove the row

so the row went. The mutants check alone on RTL c54a2ae caught 20 of 30 (bar 26) and 20 of 20 in
control logic (bar 14), in 1,655 s on four cores; that miss stands in ``signoff/pending``.

``make ci-slack`` holds placed setup slack to ``signoff/pending``. It was seen to fail on a made-up
report with -12.5 ps of setup slack and no ``cpb:slack`` row, and to pass on the real one (+52.3 ps)::

   ci-slack: placed setup -12.5 ps, hold -11.0 ps before the clock tree
   ci-slack: negative setup slack that signoff/pending does not list

Placed hold (-11.7 ps on ideal clocks) is left to the tree stage and is not held by this gate.

The whole landing check then ran again on clean clones of commit 41f5ea6 (the function part in one
clone, the rest in another, side by side to save time), and every part passed::

   === ci: function: PASS (1389 s)     design 14 of 14, bench 17 of 17, mutants open (20 of 30)
   === ci: flow: PASS (88 s)
   === ci: early: PASS (340 s)
   === ci: floorplan: PASS (38 s)
   === ci: route: PASS (1028 s)        grid 7 of 7, macros 15 of 15, routing 6 of 6
   === ci: scan: PASS (13 s)
   === ci: equivalence: PASS (25 s)
   === ci: slack: PASS (1 s)

The lock check printed N/A there, since a clone outside the project's folder has no locked copy beside
it. The routed layout of that run had 0 router markers and 0 wiring faults, +28.8 ps of setup and
+8.3 ps of hold by the router's own extraction, 117 gcells of global-route overflow before repair and
1,172 hold cells at the tree stage.
