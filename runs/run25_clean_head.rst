.. ==========================================================================
.. run25_clean_head.rst : make signoff from a clean checkout of d4bd36b at
..                        the default of 6 threads
.. ==========================================================================

=====================================================
Run 25: make signoff from a clean checkout of d4bd36b
=====================================================

1 What ran
==========

``make signoff`` ran in a fresh clone of commit d4bd36b, in a folder of
24 characters, with an empty
build folder, an empty HOME, nothing in the environment but PATH, HOME,
TERM and TMPDIR, and the Makefile's default of 6 threads, on another
machine than run 24's, of the same kind (15 cores, 48 GiB). It started
at 22:45 UTC. Its stages through detailed route have the scripts of
run 24: since 96dc295 the commits change the routed ECO's analysis
script (424975e, c18d199), the Makefile's default of PYTHON_EXE
(d4bd36b) and documents.

2 Stages
========

Synthesis wrote the netlist of runs 23 and 24 (SHA-256
de2900d8e8c3de41...). The stages' lines repeat runs 23 and 24 through
the repair after the tree, and global route's repair then read run
23's figures, not run 24's:

.. code-block:: text

   placed: 69365 instances, WNS -3.2 ps, TNS -62.4 ps at SS, 0 unpadded cells
   cts: 82487 instances, 9470 hold buffers, setup WNS 15.2 ps, TNS 0.0 ps, hold WNS -14.8 ps
   grt: before repair, setup WNS -72.4 ps, hold WNS -28.7 ps
   grt: setup WNS -6.3 ps, TNS -10.2 ps, hold WNS 17.6 ps

Run 24, also at 6 threads, read ``grt: setup WNS -5.8 ps, TNS -5.8 ps,
hold WNS 17.6 ps`` there, and run 23, at 14 threads, read the line
above. So the thread count does not by itself set the layout from global
route's repair on. Runs 24 and 25 ran on two machines of one kind, in
folders of 29 and 24 characters; which of these, or what else, gave run
24 another result was not found. Run 25's databases were not compared
with run 23's, which are not on this machine, so only the stages' lines
are known to agree.

The stage times in seconds were:

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      25       4_1_cts            83
2_2_macros         20       4_2_clocks         374
2_3_rules_taps     21       4_3_repair         1,332
2_4_pdn            138      5_1_grt            1,883
2_5_scan_swap      21       5_2_route          6,945
3_1_gplace         888      5_3_eco            3,683
3_2_scan_stitch    24       5_4_fill           25
3_3_repair         111
3_4_dplace         50
=================  =======  =================  =======

The route stage repeated run 23's route: the detailed router's passes
read 27,155, 4,283, 3,222, 53, 4, 4 and 0 violations, as run 23's did,
and its check found 979 markers, all at a window edge, as run 23's did:

.. code-block:: text

   route: 0 violations after detailed route
   route: 979 markers of the router's check not mended

3 Routed ECO
============

The routed ECO's first extraction read run 23's figures. The analysis
script of c18d199 then gave the setup misses that the threshold-voltage
swaps left to other drive strengths, timed on that extraction:

.. code-block:: text

   eco: round 0, extracted, setup WNS -43.8 ps, TNS -1352.6 ps at SS, hold WNS 4.4 ps at FF, 14.6 ps at SS, 13 pins over the slew limit
   eco: setup pass 0, 126 failing endpoints, 395 cells swapped, setup WNS -16.4 ps
   eco: setup pass 1, 18 failing endpoints, 7 cells swapped, setup WNS -16.4 ps
   eco: setup size pass 0, 17 failing endpoints, 27 cells resized, setup WNS 2.0 ps
   eco: 1 net drivers swapped to a faster threshold voltage for slew
   eco: round 0, after the swaps, setup WNS 2.0 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 14.6 ps at SS, 12 pins over the slew limit
   eco: 0 hold buffers inserted for 0 endpoints under 3.0 ps at FF
   eco: one buffer in front of 12 loads of net10868 over the slew limit
   eco: round 0, after repair, placement estimate for changed nets, setup WNS 2.0 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 14.6 ps at SS, 0 pins over the slew limit
   eco: round 0 edits, 412 masters changed, 1 cells inserted, 0 removed, 2 nets with new pins
   eco: round 0, 19 cells moved by legalization, 49 nets to route again
   eco: round 0, 0 violations after detailed route, 49 changed nets routed, 16 neighbours rerouted
   eco: round 0, 863 markers of the router's check near the rerouted nets not mended, all at a window edge
   eco: round 0, 0 new markers of the router's check in the tiles checked before
   eco: round 1, extracted, setup WNS 0.8 ps, TNS 0.0 ps at SS, hold WNS 4.5 ps at FF, 14.4 ps at SS, 0 pins over the slew limit
   eco: round 1, 2 endpoints under their margins, 0 pins over the slew limit
   eco: setup pass 0, 2 failing endpoints, 17 cells swapped, setup WNS 2.1 ps
   eco: round 1 edits, 17 masters changed, 0 cells inserted, 0 removed, 0 nets with new pins
   eco: round 1, 17 swaps of flavour applied, no net to route again
   eco: round 2, extracted, setup WNS 2.1 ps, TNS 0.0 ps at SS, hold WNS 4.5 ps at FF, 14.4 ps at SS, 0 pins over the slew limit
   eco: every endpoint at or over 2.0 ps of setup at SS and 3.0 ps of hold at FF, no pin over the slew limit
   eco: 2 rounds of edits, 5_3_eco_edit_1.odb written as 5_3_eco.odb

Round 0's session read +2.0 ps of setup after the sizing, and round 1's
extraction read +0.8 ps, with 2 endpoints under the 2 ps margin: the
sizing is timed on the extraction of the round's input, and the 49 nets
routed again after it, 19 cells moved by legalization among them, then
carry new wires. Round 1 mended the 2 endpoints by 17 swaps, which route
nothing again, and round 2's extraction read +2.1 ps, so the stage ended
on round 1's database without the stop. The slew buffer and the slew
driver's swap went through the placement estimate; the session then read
0 pins over the slew limit and hold +4.4 ps at FF, and round 1's
extraction read 0 pins and +4.5 ps, no worse. No hold buffer was
inserted. The route session took 1,824 s and the router's two checks
650 s and 593 s.

4 GDS and sign-off
==================

The fill stage took 25 s and the GDS merge ran. The sign-off command
(build/ccp_slice/signoff/report.json) started at 03:10 UTC and ended:

.. code-block:: text

   SIGNOFF PASS ccp_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The folder has no lock beside it, so the lock check had nothing to
compare. The record check compared the figures with runs/signoff.csv,
which then held run 23's, and passed 18 of 18. The sign-off command was
then run again with --record on a copy of run 25's build, at the same
commit and 6 jobs, and wrote runs/signoff.csv from it (``SIGNOFF PASS
ccp_slice: 27 passed``, the record check not applicable as it writes the
record); its figures equal those of make's run but for the bench's own
simulation time. Run 25's figures beside run 23's:

===============================  =======================================  ===================
Figure                           Run 25                                   Run 23
===============================  =======================================  ===================
Setup, func, SS                  +2.076 ps, bank 0's s3_row[22] to        +2.047 ps
                                 table_rdata[30]
Setup, func, TT and FF           +135.0 ps, +185.9 ps                     +133.5, +185.9 ps
Hold, func and shift, FF         +4.695 ps, a scan hop g_slot[0] to       +4.946 ps
                                 g_slot[13], row[108]
Hold at TT and SS                +18.3 ps, +14.4 ps                       +18.3, +14.6 ps
Setup, shift, SS                 +1,864.6 ps (outputs +330.2 ps)          +1,863.8 (+322.2) ps
Slew and capacitance             0.2944 ns at FF against 0.32, 14.52 fF   the same
Port register spread, clk_core   37.96 ps at SS, against 47.06; 0 of 540  the same
Clock-pin slew at TT             50.3 ps, against 60                      50.3 ps
Static IR drop                   0.92% VDD, 1.05% VSS                     the same
Power, workload, TT              90.24 mW (66.09 mW in the macros)        90.24 mW
Cell area, utilization           11,561 um2, 58.98%                       11,559 um2, 58.98%
Wire length                      682,228 um, 889,463 vias                 682,193 um
rtl                              479 of 479 outputs, 12,043 of 12,123     the same
                                 registers proved, 64 random runs
Bench, gate level                12 of 12 RTL runs, 24 of 24 gate-level   the same
Mutants                          28 of 30, control 19 of 20               the same
Coverage                         100% of lines (881), of branches (345)   the same
DRC deck, routing                258 rules pass; 0 violations, 0 opens    the same
Synthesized cells (sign-off)     62,681                                   62,681
===============================  =======================================  ===================

``make signoff`` then ran the project's scripts, and each passed and
rejected each of its bad inputs: the rule report (0 unpadded, 0 low trunk
segments, 0 shapes on reserved tracks, 0 unrouted nets), the design
figures at SS and FF (every target met; 84,633 placed instances, SLVT
share 8.74%, macro clock lead 35.6 to 82.1 ps at FF), scan shift (8 of 8
chains, 171 s), the four-state run (721 samples, 15 control outputs, 0
unknown, 34 s) and the RTL comparison (768 random runs of 100,000
clk_core cycles, no difference, 652 s). make ended at 04:24 UTC with:

.. code-block:: text

   make signoff: every check passed

and exit status 0, 5 h 39 min after its start. ``make handoff`` was not
run on this build.
