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
threads. Release 1.2 (run 23) was built at 14 threads. A clean checkout
of 96dc295 at 6 threads had been reported to stop in round 2 of the
routed ECO, with no sign-off. The stages through detailed route ran with
the scripts of 96dc295 (section 2). The checkout was then moved to later
commits, and the routed ECO ran from the route stage's database three
times (section 3), the last time as part of ``make signoff``; make rebuilds
a stage when the content of its inputs changes, so every earlier stage
was kept. Each of the later commits changes the routed ECO's analysis
script only, or documents.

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
2_5_scan_swap      25       5_2_route          13,877
3_1_gplace         925
3_2_scan_stitch    30
3_3_repair         120
3_4_dplace         59
=================  =======  =================  =======

The route stage ended with 0 violations after detailed route; the
router's check ran in 96 tiles (2,191 s, peak 7,619 MB) and found 971
markers, all at a window edge.

3 Routed ECO
============

Every round of the routed ECO extracts its input and reads setup at SS
and hold at FF on that extraction, and its margins are 2 ps of setup and
3 ps of hold. Its first round read the same on each of the three starts:

.. code-block:: text

   eco: round 0, extracted, setup WNS -36.1 ps, TNS -539.9 ps at SS, hold WNS 5.4 ps at FF, 14.7 ps at SS, 0 pins over the slew limit
   eco: setup pass 0, 66 failing endpoints, 253 cells swapped, setup WNS -16.3 ps
   eco: setup pass 1, 9 failing endpoints, 19 cells swapped, setup WNS -16.3 ps
   eco: setup pass 2, 8 failing endpoints, 12 cells swapped, setup WNS -16.3 ps

The first start, with 424975e, was ended by a stop in round 0's route
session. The second, with a834e15, gave the setup misses that the swaps
left to the resizer's setup repair, whose session then read its timing
with placement estimates on the nets that the repair had changed or
tried:

=====  ===================  ===============  ==================  ====================
Round  Extracted, setup at  After the swaps  After the resizer   Nets with new pins
       SS (TNS)                              (session estimate)
=====  ===================  ===============  ==================  ====================
0      -36.1 ps (-539.9)    -16.3 ps         +2.7 ps             6
1      -23.2 ps (-31.5)     -23.2 ps         +2.7 ps             2
=====  ===================  ===============  ==================  ====================

Round 0's route session took 3,878 s and routed the 6 nets and 6
neighbours with 0 violations; the router's check found 725 markers near
them, all at a window edge, and none new in the tiles checked before
(745 s and 893 s). Round 1's extraction read 5 endpoints under the
margin, the worst
``u_rst_core.g_delay.stage[1]_reg`` to
``g_bank[1].u_bank.g_sram[3].u_sram.u_macro/wd_in[74]`` at -23.16 ps,
through four buffers of the core reset's tree (``place7712``,
``place7691``, ``place7684``, ``place7683``, 42 to 95 ps each), an
``OA211x2`` of 127 ps, an ``AOI21x1`` and a ``BUFx8``, every cell in
SLVT. The resizer's estimate had read that path met in both rounds. The
second start was ended by hand in round 1's route session.

The analysis script of c18d199 gives those misses to other drive
strengths of the same function and flavour, each trial timed on the
round's extraction. Run in a scratch folder on round 0's routed database
of the second start, it read:

.. code-block:: text

   eco: round 1, extracted, setup WNS -23.2 ps, TNS -31.5 ps at SS, hold WNS 5.4 ps at FF, 14.7 ps at SS, 0 pins over the slew limit
   eco: setup size pass 0, 4 failing endpoints, 10 cells resized, setup WNS 2.7 ps
   eco: round 1 edits, 13 masters changed, 0 cells inserted, 0 removed, 0 nets with new pins

The third start is ``make signoff`` in the same folder with c18d199. Its
round 0 read:

.. code-block:: text

   eco: setup size pass 0, 7 failing endpoints, 20 cells resized, setup WNS 2.7 ps
   eco: round 0, after the swaps, setup WNS 2.7 ps, TNS 0.0 ps at SS, hold WNS 5.4 ps at FF, 14.7 ps at SS, 0 pins over the slew limit
   eco: round 0 edits, 298 masters changed, 0 cells inserted, 0 removed, 0 nets with new pins
   eco: round 0, 17 cells moved by legalization, 42 nets to route again

Round 0's route session took 4,246 s at 6 threads and routed the 42
nets with 0 violations, moving 9 neighbours. The router's check found
817 markers near them, all at a window edge, and none new in the tiles
checked before (1,139 s and 1,069 s). Round 1's extraction then read
every endpoint within both margins, and the stage ended on round 0's
database after 7,029 s:

.. code-block:: text

   eco: round 1, extracted, setup WNS 2.7 ps, TNS 0.0 ps at SS, hold WNS 5.4 ps at FF, 14.7 ps at SS, 0 pins over the slew limit
   eco: every endpoint at or over 2.0 ps of setup at SS and 3.0 ps of hold at FF, no pin over the slew limit
   eco: 1 rounds of edits, 5_3_eco_round_0.odb written as 5_3_eco.odb

The fill stage took 33 s. The GDS merge first stopped with exit status
126, since the environment of the run did not set PYTHON_EXE and the
recipe then ran the kit flow's generate_klayout_tech.py itself (make's
lines of that stop were not kept, and are not quoted here);
d4bd36b gives PYTHON_EXE a default of python3, and ``make signoff`` went
on in the same folder at d4bd36b from the merge (make rebuilt no stage
before it). The sign-off run (build/ccp_slice/signoff/report.json) ended:

.. code-block:: text

   SIGNOFF PASS ccp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the figures with runs/signoff.csv, which holds
run 23's, and passed 18 of 18. Its figures beside run 23's:

===============================  =======================================  ===================
Figure                           Run 24                                   Run 23
===============================  =======================================  ===================
Setup, func, SS                  +2.698 ps, bank 0's s3_chain to          +2.047 ps
                                 table_rdata[78]
Setup, func, TT and FF           +153.6 ps, +211.1 ps                     +133.5, +185.9 ps
Hold, func and shift, FF         +5.616 ps, a scan hop g_slot[0] to       +4.946 ps
                                 g_slot[13], row[108]
Hold at TT and SS                +18.7 ps, +14.7 ps                       +18.3, +14.6 ps
Setup, shift, SS                 +334.7 ps, rst_core_n to the output      +322.2 ps (outputs)
                                 eth_verdict_valid
Clock-pin slew at TT             50.1 ps, against 60                      50.3 ps
Static IR drop, worse rail       1.05%                                    1.05%
Power, workload, TT              90.23 mW (66.09 mW in the macros)        90.24 mW
Cell area, utilization           11,561 um2, 58.98%                       11,559 um2, 58.98%
Wire length                      682,403 um, 890,789 vias                 --
Mutants                          28 of 30, control 19 of 20               the same
Coverage                         100% of lines, 100% of branches          the same
DRC deck, routing                pass, 0 router violations                the same
Synthesized cells (sign-off)     62,681                                   62,681
===============================  =======================================  ===================

``make signoff`` then ran the project's scripts in the same folder. The
rule report passed with no finding in any of its four parts, and its bad
inputs were rejected; the design figures were printed; the four-state
run passed (721 samples of 15 outputs, none unknown, 57 s), and its bad
input was rejected. The session then stopped, and its stop ended the
run before the scan shift and the comparison of the RTL with the
simulated netlist had reported and before make wrote its exit status. So
run 24 gives no exit status of ``make signoff``. Its build folder did not
reach the next machine, so its databases and reports are gone; the
figures in this record were read from them while the run lasted.

Neither of the ECO's repairs that time their nets on placement estimates
changed a net in run 24: round 0 found no endpoint under the hold margin
after the swaps and no pin over the slew limit, and inserted no buffer,
and round 1's extraction read hold +5.4 ps at FF and no pin over the
slew limit, as round 0's had.

4 The stop of a round without edits
===================================

A round without edits leaves its input as it was. Its stop lists each
endpoint and pin that the extraction of that input read under a margin
or over the slew limit, with its slack, and prints beside them how many
the session reads after its trials. The session's own timing is not the
extraction's there: undone trials leave their nets with the placement
estimate's parasitics, or with none. On the flow's example design gcd
for ASAP7, routed and extracted outside the repository,
``repair_timing -setup`` with a margin 5 ps over the extracted worst
slack made no edit and left the session reading +98.3 ps of setup at SS
where the extraction read +104.4 ps; without ``estimate_parasitics`` it
left +120.0 ps. An ``HB1xp67`` put in front of the worst hold endpoint
at FF and taken back as the stage takes it back left that endpoint at
+28.2 ps of hold, where the extraction read +28.6 ps.

The stage's bad input tests/cases/eco_hold_against_setup.tcl ran as a
round 1 analysis session on round 0's edited database of the second
start (the 284 swaps applied; its 6 changed nets then had no wires, so
their extraction was not that of a routed net), once with the analysis
script of a834e15 and once with that of c18d199. It gave the worst setup
endpoint at SS, ``g_bank[0].u_bank.table_rdata[78]_reg/D``, a minimum
delay of 1,041 ps, and with either script the round stopped with exit
status 1. With c18d199:

.. code-block:: text

   eco: 0 cells resized for setup
   eco: g_bank[0].u_bank.table_rdata[78]_reg/D, hold -1004.1 ps at FF, no hold buffer leaves setup at 2.0 ps
   eco: round 1 edits, 0 masters changed, 0 cells inserted, 0 removed, 0 nets with new pins
   eco: round 1, this session's timing after its trials reads 1 endpoints under their margins and 0 pins over the slew limit
   eco: hold at ff under 3.0 ps, g_bank[0].u_bank.table_rdata[78]_reg/D, slack -1004.1 ps
   Error: 5_3_eco_analysis.tcl, 677 eco: 1 endpoints under their margins and 0 pins over the slew limit on the extraction in round 1, which found no edit
