.. ==========================================================================
.. run24_six_threads.rst : make gds from a clean checkout of 96dc295 at
..                         the default of 6 threads
.. ==========================================================================

=====================================================
Run 24: a clean checkout at the default thread count
=====================================================

1 What ran
==========

``make gds`` ran in a fresh clone of commit 96dc295, in a folder of 29
characters, with an empty build folder, an empty HOME, nothing in the
environment but PATH, TERM and TMPDIR, and the Makefile's default of 6
threads. Release 1.2 (run 23) was built at 14 threads. Before its routed
ECO began, while its route stage ran, the checkout was moved to 424975e,
whose only change is the routed ECO's stop in a round that finds no edit
(section 3); make reads a stage's scripts when the stage starts, so the
ECO of this run is that of 424975e.

2 Stages
========

Synthesis wrote run 23's netlist (62,681 cells in sign-off's count,
SHA-256 de2900d8e8c3de41...). The stages' own lines repeat run 23's
through the repair after the tree, and global route's repair then
differs:

.. code-block:: text

   placed: 69365 instances, WNS -3.2 ps, TNS -62.4 ps at SS, 0 unpadded cells
   cts: 82487 instances, 9470 hold buffers, setup WNS 15.2 ps, TNS 0.0 ps, hold WNS -14.8 ps
   grt: before repair, setup WNS -72.4 ps, hold WNS -28.7 ps
   grt: setup WNS -5.8 ps, TNS -5.8 ps, hold WNS 17.6 ps

Run 23 read ``grt: setup WNS -6.3 ps, TNS -10.2 ps, hold WNS 17.6 ps``
there, so from global route's repair on this layout is not release
1.2's. Which command of that stage first gives another result at another
thread count was not looked for. The trunk pass routed 1,412 trunk nets
on M6 and M7 with 0 violations. The stage times in seconds were:

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      29       4_1_cts            92
2_2_macros         20       4_2_clocks         493
2_3_rules_taps     23       4_3_repair         1,929
2_4_pdn            172      5_1_grt            2,286
2_5_scan_swap      25
3_1_gplace         925
3_2_scan_stitch    30
3_3_repair         120
3_4_dplace         59
=================  =======  =================  =======

The route stage took 13,877 s and ended with 0 violations after
detailed route; the router's check ran in 96 tiles (2,191 s, peak 7,619
MB) and found 971 markers, all at a window edge. The routed ECO's first
round then read, with the script of 424975e:

.. code-block:: text

   eco: round 0, extracted, setup WNS -36.1 ps, TNS -539.9 ps at SS, hold WNS 5.4 ps at FF, 14.7 ps at SS, 0 pins over the slew limit
   eco: round 0, after the swaps, setup WNS -16.3 ps, TNS -34.9 ps at SS, hold WNS 5.4 ps at FF, 14.7 ps at SS, 0 pins over the slew limit
   eco: round 0, after repair, placement estimate for changed nets, setup WNS 2.7 ps, TNS 0.0 ps at SS, hold WNS 5.4 ps at FF, 14.7 ps at SS, 0 pins over the slew limit
   eco: round 0 edits, 284 masters changed, 0 cells inserted, 0 removed, 6 nets with new pins

Three setup passes swapped 284 cells faster and left -16.3 ps on the
extraction. The resizer's setup repair then inserted no cell and
changed the pins of 6 nets, and the session read +2.7 ps after it, on
timing whose changed and tried nets carry placement estimates (section
3). The rounds after this one had not run when this record was written,
so whether their extractions confirm that gain is not known. The
session's reading after the resizer is the same kind of reading that
the stop of 96dc295 trusted.

3 The routed ECO's stop in a round without edits
================================================

A clean checkout of 96dc295 at 6 threads was reported to stop in round 2
of the routed ECO with these lines, and ``make signoff`` then exited
with status 2 and ran no sign-off:

.. code-block:: text

   Error: 5_3_eco_analysis.tcl, 548 eco: 0 endpoints under their margins and 0 pins over the slew limit in round 2, which found no edit
   Error: 5_3_eco.tcl, 92 child process exited abnormally

A round goes on past its margin stop only when its extraction reads an
endpoint under a margin or a pin over the slew limit, so that round's
extraction read at least one. The stop of a round without edits measured
again, after the round's repairs. Those repairs try edits and undo
them: a hold buffer that setup does not allow is taken back, and the
resizer restores the moves that did not pay. Each undone trial leaves
its nets with the parasitics of the session's placement estimate, or
with none, in place of the extraction. On the flow's example design gcd
for ASAP7, routed and extracted outside the repository, ``repair_timing
-setup`` with a margin 5 ps over the extracted worst slack made no edit
and left the session reading +98.3 ps of setup at SS where the extraction
read +104.4 ps; without ``estimate_parasitics`` it left +120.0 ps. On
the same design an ``HB1xp67`` put in front of the worst hold endpoint
at FF and taken back as the stage takes it back left that endpoint at
+28.2 ps of hold, where the extraction read +28.6 ps. The stop therefore
judged timing that was neither the extraction's nor any layout's.

A round without edits leaves its input as it was, so the stop now lists
the endpoints and pins that the extraction of that input read, each with
its slack, and prints the session's own count beside them (424975e).
The stop itself, and the margins of 2 ps of setup at SS and 3 ps of hold
at FF, are unchanged.
