.. ==========================================================================
.. run10_release.rst : release 1.0, make signoff and make handoff from a
..                     clean checkout of 37d5ec2
.. ==========================================================================

==================================================================
Run 10: release 1.0, a clean checkout of 37d5ec2
==================================================================

1 What ran
==========

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of
commit 37d5ec2, with an empty build folder, an empty HOME and the
Makefile's 6 threads. It rebuilt every stage from synthesis to GDS, ran
the sign-off command with every check in both modes, then the project's
own checks. ``make handoff`` then built the hand-off views in the same
build folder. 37d5ec2 carries the scripts of run 9 (1340555) and the
corner repair of the route stage ("Run 7: clock trunks dropped by straight via stacks", section 8).
The following table gives each stage's wall time in seconds.

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      14       3_4_dplace         36
2_2_macros         13       4_1_cts            53
2_3_rules_taps     14       4_2_clocks         175
2_4_pdn            120      4_3_repair         702
2_5_scan_swap      21       5_1_grt            1,549
3_1_gplace         769      5_2_route          5,844
3_2_scan_stitch    19       5_3_eco            86
3_3_repair         90       5_4_fill           24
=================  =======  =================  =======

The clock-tree database (4_3) is byte for byte run 8's. From there the
stages repeat run 9, which ran the same scripts stage by stage: the same
stage lines on global routes (setup -24.2 ps, TNS -1,094 ps, hold +15.7
ps, one port register delayed), 3,606 stacks on 2,448 cells, 1,166 trunk
nets routed on M6 and M7 with 0 violations, 0 violations after the full
pass, and 36 threshold-voltage swaps in the ECO. The corner repair then
read the router's check over the die and mended the one pair that run 9
left:

.. code-block:: text

   trunk drops: 913 markers of the router's check on the restored database
   trunk drops: marker Corner Spacing on M6 at 144241 89120 144245 89152: {clknet_3_4_0_g_bank\[0\].u_bank.g_slot\[9\].gclk} net9098
   trunk drops: net9098 drawn on M6 from 144204 to 144261 on track 89104, beside clknet_3_4_0_g_bank\[0\].u_bank.g_slot\[9\].gclk
   trunk drops: 1 of 913 markers mended
   route: 0 markers of the router's check in the mended region

2 Sign-off run
==============

The sign-off run's last line was this.

.. code-block:: text

   SIGNOFF OPEN ccp_slice (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check but rtl passed: routing (0 violations), the DRC deck, LVS,
clocks, slack, electrical, IR drop, power, gate-level runs (24 of 24),
bench, mutants and coverage among them. rtl stays open on its two
'tool:' rows of signoff/pending, unchanged with signoff 1.6d (section 4).
The block is therefore not signed off. The following table gives the
main figures.

==============================  ==========================================
Figure                          Run 10
==============================  ==========================================
setup at SS, func               +0.594 ps
hold, worst of modes and        +2.2 ps at FF (SS +10.8 ps, TT +7.8 ps)
corners
setup, shift                    +358.5 ps at SS
clk_core port-register spread   37.7 ps at SS against 47.1 (0 of 544 over),
                                28.0 at TT, 23.4 at FF
clock-pin slew at TT            50.1 ps against 60, 0 of 11,749 pins over
worst slew                      0.3198 ns at FF against 0.32, at an ICG's
                                SE pin (g_bank[0].u_bank.g_slot[11])
worst capacitance               17.9 fF against 23.04
IR drop                         0.91% VDD, 1.12% VSS
power, workload at TT           88.7 mW (66.0 mW of it the macros')
routing check                   0 violations, 0 opens, 0 shorts
DRC deck                        pass, 258 rules
cell area                       11,311.5 um2, 61,576 synthesized cells
wire length                     663,083 um
==============================  ==========================================

runs/signoff.csv holds the recorded figures of this run.

3 The project's own checks
==========================

``make signoff`` ran them on the same database after the sign-off run.

=====================  ======  ===============================================
Check                  Result  Lines
=====================  ======  ===============================================
rule report            pass    0 unpadded, 0 low trunk segments, 0 shapes on
                               reserved tracks, 0 unrouted nets
rule report cases      pass    4 of 4 bad inputs rejected
design figures         pass    every target met at SS and at FF; port
                               spread 37.7 ps at SS; macro clock lead 38.1
                               to 58.6 ps at FF; SLVT share 7.88%
design figure cases    pass    4 of 4 bad inputs rejected
scan shift             pass    8 of 8 chains shift
scan shift cases       pass    1 of 1 bad input rejected
four-state run         pass    721 samples of 15 control outputs, 0 unknown
four-state cases       pass    2 of 2 bad inputs rejected
RTL comparison         pass    768 random runs of 100,000 clk_core cycles,
                               no difference, 554 s
RTL comparison cases   pass    2 of 2 bad inputs rejected
=====================  ======  ===============================================

``make signoff`` ended with exit status 0 after 3 h 42 min 56 s of wall
time (``make signoff: every check passed``). The sign-off command exits
with status 0 on ``SIGNOFF OPEN``, where every failure that remains
stands in signoff/pending, so the target's status does not say that the
block is signed off; only ``SIGNOFF PASS`` would.

4 rtl, tried again
==================

Both rtl rows were run again here with signoff 1.6d, the version of run
9, on this run's synthesized netlist, which equals run 8's but for the
source paths in its attributes. The check read the same: 1 of 479 outputs
unmatched (ib_tx_desc_data[12], listed 'only in the RTL' in points.txt,
while the netlist drives ib_tx_desc_data[12] and [14] from one flip-flop
through two buffers), and 662 of 11,958 registers reported as differing
or unmatched, with 84 S4 CUT registers undecided. The report still
carries no note that random runs decided the undecided registers. The
rows stay, with the project's RTL comparison standing in (section 3).

5 Placed size and hold buffers
==============================

82,317 placed instances (fill left out), of which 10,734 hold buffers and
2,918 clock buffers and inverters; utilization 58.47%. The specification
(section 13) derives about 82,500 from the synthesis counts by unit. The
hold margin by class was measured at global route on this run's
clock-tree database ("Run 6: hold slack from the repair stages to sign-off", section 5): 10,297
buffers with it, against 10,734, and it is not in the flow.

6 Hand-off
==========

``make handoff`` ran next in the same build folder and ended with exit
status 0 after 14 min 10 s; ``make timing-model-cases`` followed (exit
status 0, 96 s). The following table gives its checks.

==============================  ==========================================  ========
Check                           Result                                      Verdict
==============================  ==========================================  ========
abstract check                  0 shapes on reserved tracks in the          pass
                                abstract or the GDS, 0 outside
abstract bad inputs             both rejected                               pass
timing model check, SS          worst +4.8 ps of 216 arcs of 86 ports       pass
timing model check, TT          worst +3.0 ps of 216 arcs                   pass
timing model check, FF          worst +2.0 ps of 216 arcs                   pass
timing model bad inputs         both rejected                               pass
manifest                        19 views listed                             pass
==============================  ==========================================  ========

The hand-off record of release 1.0 gives the views and their contents.
