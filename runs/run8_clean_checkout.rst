.. ==========================================================================
.. run8_clean_checkout.rst : make signoff from a clean checkout of dc89596
.. ==========================================================================

==================================================
Run 8: make signoff from a clean checkout of dc89596
==================================================

1 What ran
==========

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of
commit dc89596 (the first flow with straight trunk drops), with an empty
build folder and the Makefile's 6 threads, while other runs shared the
machine. It rebuilt every stage from synthesis to GDS, ran the sign-off
command with every check in both modes, then the project's own checks.
``make handoff`` then built the hand-off views from the same build
folder. The following table gives each stage's wall time in seconds.

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      15       3_4_dplace         35
2_2_macros         15       4_1_cts            56
2_3_rules_taps     13       4_2_clocks         201
2_4_pdn            105      4_3_repair         768
2_5_scan_swap      14       5_1_grt            1,493
3_1_gplace         692      5_2_route          6,147
3_2_scan_stitch    19       5_3_eco            102
3_3_repair         111      5_4_fill           26
=================  =======  =================  =======

The route stage took 102 minutes (trunk pass, full pass and restore),
against 72 for the same stage in run 7 with more threads and a quieter
machine.

2 Results
=========

The synthesized netlist equals run 6's but for the source paths in its
attributes. The flow from run 5's placement on repeats itself: the
detailed router's violation counts in every iteration, the stacks (3,598
on 2,441 cells) and every sign-off figure equal run 7's, which ran the
same scripts stage by stage from run 6's clock tree. The sign-off run's
last line was this.

.. code-block:: text

   SIGNOFF FAIL ccp_slice (not signed off): 23 passed; failed: routing, drc, clocks; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The three failures are run 7's, with the causes and fixes given in
"Run 7: clock trunks dropped by straight via stacks", sections 5 and 6: 36 routing-check markers and
4 DRC markers on trunk stacks, and the clk_core port-register spread at
48.0 ps against 47.1 ps. The main figures are setup +0.70 ps at SS, hold
+3.7 ps at FF, 88.7 mW and 61,576 synthesized cells.

The following table gives the project's own checks, run by ``make
signoff`` after the sign-off command on the same database.

=====================  ======  ===============================================
Check                  Result  Lines
=====================  ======  ===============================================
rule report            pass    0 unpadded, 0 low trunk segments, 0 shapes on
                               reserved tracks, 0 unrouted nets
rule report cases      pass    4 of 4 bad inputs rejected
design figures         FAIL    clk_core port register spread 48.0 ps against
                               47.1 at SS; every target met at FF
design figure cases    pass    4 of 4 bad inputs rejected
scan shift             pass    8 of 8 chains shift
scan shift cases       pass    1 of 1 bad input rejected
four-state run         pass    721 samples of 15 control outputs, 0 unknown
four-state cases       pass    2 of 2 bad inputs rejected
=====================  ======  ===============================================

``make signoff`` ended with exit status 2 after 3 h 40 min of wall time
(``make signoff: failed: signoff design-figures``). The random-simulation
comparison of the RTL with the netlist joined ``make signoff`` after
dc89596, so it did not run inside this make. It ran on run 8's synthesized
netlist on its own (``make rtl-sim-equiv`` at 536e940) and passed: 768
random runs of 100,000 clk_core cycles with no difference, in 754 s; its
two bad inputs were rejected.
