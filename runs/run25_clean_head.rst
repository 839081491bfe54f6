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
2_5_scan_swap      21       5_2_route          running
3_1_gplace         888
3_2_scan_stitch    24
3_3_repair         111
3_4_dplace         50
=================  =======  =================  =======

3 State
=======

When this record was written, at 00:45 UTC, the route stage was running;
it had started at 00:12. No routed ECO, GDS, sign-off or project script
of run 25 had run. A stop of the machine's runs ends the run, and make
goes on from the last database that it wrote where the build folder
outlives the stop.
