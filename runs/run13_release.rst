.. ==========================================================================
.. run13_release.rst : clean checkout of c036eba, sign-off fails on slew
.. ==========================================================================

=====================================================================
Run 13: a clean checkout of c036eba, the third release attempt for 1.1
=====================================================================

1 What ran
==========

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` ran in a
fresh clone of commit c036eba, with an empty build folder, an empty HOME
and the Makefile's 6 threads. c036eba carries the corner repair of
713bcb3 and the three fixes of run 12's misses (run 12 record, section 7):
input port buffers next to their ports, design repair after timing repair
on global routes, and hold and slew swaps in the routed ECO.

Every stage ran from the clone, and the run reached every sign-off check.
It ends::

    SIGNOFF FAIL ccp_slice (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

so no release comes from it. Section 4 gives the one miss and its fix
(60dd0d9), which has run only on this run's global routes.

The following table gives each stage's wall time in seconds
(logs/stage_times.txt).

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      16       4_1_cts            48
2_2_macros         14       4_2_clocks         192
2_3_rules_taps     13       4_3_repair         918
2_4_pdn            102      5_1_grt            1,329
2_5_scan_swap      13       5_2_route          6,710
3_1_gplace         599      5_3_eco            113
3_2_scan_stitch    16       5_4_fill           29
3_3_repair         75
3_4_dplace         31
=================  =======  =================  =======

The sign-off command's last check ended 1,982 s after it started.

2 Stages
========

Synthesis gave 61,587 cells, the same as runs 11 and 12. The placement
repair moved 251 input port buffers next to their ports, and the placed
figures equal run 12's apart from one instance:

.. code-block:: text

   placed: 251 input port buffers moved next to their ports
   placed: 68751 instances, WNS -4.6 ps, TNS -43.8 ps at SS, 0 unpadded cells
   cts: 2 clock gates copied
   cts: 80925 instances, 9259 hold buffers, setup WNS 21.3 ps, TNS 0.0 ps, hold WNS 12.9 ps
   grt: setup WNS -5.5 ps, TNS -14.5 ps, hold WNS 19.9 ps
   route: 0 violations after detailed route
   route: 873 markers of the router's check not mended

On global routes the first design repair found 50 slew misses (67
buffers in 47 nets) and the second, after timing repair, 2 misses (2
buffers in 1 net). The router's check over the die ran in 96 tiles in
1,109 s with a peak of 7,636 MB, and classed its 873 markers in 40
classes (reports/5_2_corners_classes.txt), all 873 at a window edge of
the check and none inside one, so the corner repair drew nothing. This is
the first clean-checkout run in which the corrected corner stage ran.

The routed ECO read setup -12.6 ps (TNS -136.0 ps) and hold -2.4 ps on
its extraction, swapped 132 cells faster for setup (29 endpoints) and 12
slower for hold (10 endpoints: 7 launching flip-flops, 5 logic cells),
and ended at setup +2.4 ps and hold +3.1 ps. Its slew step read no pin
over the limit.

On the routed database every load of a data or reset input with up to
four loads lies within 7 um of its port (the farthest 6.8 um, a reset
delay buffer; hold buffers on the AXI write data at 5 to 6.5 um); the
clock inputs' first buffers lie up to 43.9 um away, as the clock tree
places them. Run 12 had 19 loads over 5 um, up to 127 um.

3 Sign-off
==========

Every check but electrical passed. The project's own checks that
``make signoff`` runs after the command all passed: the rule report (0
unpadded cells, 0 low trunk segments, 0 shapes on reserved tracks, 0
unrouted nets), the design figures at SS and FF (every target met), scan
shift, the four-state run, and the RTL comparison (768 random runs of
100,000 clk_core cycles, no difference, 563 s); each of their bad inputs
was rejected. ``make signoff`` ended with exit status 2 after 14,383 s,
for the sign-off command's verdict alone. The following table gives the
figures of the sign-off run (build/ccp_slice/signoff/report.json), and
the instance count from the project's design figures at SS.

===============================  ===============================================
Figure                           Run 13
===============================  ===============================================
Setup, func, SS                  +2.445 ps, s1_valid to a macro's wd_in[74]
Hold, func and shift, FF         +4.274 ps, a scan hop g_slot[12] to g_slot[7]
Hold at TT and SS                +11.9 ps, +25.4 ps
Setup, shift, SS                 +1,893.5 ps
Slew at FF, func and shift       0.3231 ns on 4 SE pins, against 0.32 (FAIL)
Slew at SS and TT                0.3083 and 0.3102 ns, same pin
Capacitance                      13.16 fF at FF, against 23.04
Port register spread, clk_core   37.2 ps at SS, against 47.1
Clock-pin slew at TT             39.7 ps, against 60
Static IR drop                   0.93% VDD, 1.05% VSS
Power, workload, TT              88.67 mW
rtl                              pass; 80 of 37,683 points on random cycles
DRC deck, routing                258 rules pass; 0 violations, 0 opens
Placed instances, fill left out  82,774 (11,002 hold buffers, 2,812 clock)
===============================  ===============================================

4 The slew miss and its fix
===========================

The four pins over the limit at FF are SE pins of scan flip-flops
(``g_bank[0].u_bank.s3_row[30]_reg``, ``u_regs.g_param[0].value[0]_reg``,
``u_regs.g_param[2].value[9]_reg`` and ``value[1]_reg``), up to 0.3231 ns.
All four lie on ``net12726``, a BUFx24 (``wire12738``) driving 63 SE pins
and one further buffer, with 16.6 fF of wire: the driver's own slew is
19 ps, so the wire makes the rest. The net belongs to the scan enable's
tree, which the placement repair built with the case analysis on
scan_en and test_mode lifted. Every later design repair runs under the
case analysis, which holds the net constant, so no repair judged it
again after placement parasitics. Release 1.0's worst slew (0.3198 ns
at an ICG's SE pin, run 10) lay on the same tree.

On this run's global routes (5_1_grt.odb) the four pins read 290 ps,
past the 224 ps that the 30% margin allows. Design repair there with
the case analysis lifted found 20 slew misses on 19 nets, took these
pins to 130 ps, and left setup (-5.0 ps) and hold (+19.9 ps) on the
stage's timer unchanged. Commit 60dd0d9 runs the last design repair on
global routes that way. The whole global-route stage of 60dd0d9, run
again on this run's clock-tree database (4_3_repair.odb) in a scratch
folder, had its last repair find 21 slew misses and add 21 buffers in 20
nets, and ended at setup -5.5 ps (TNS -9.5 ps, against -14.5 ps in run
13) and hold +19.9 ps. On its global routes, with the case analysis
lifted, the four pins read 130 to 131 ps, and two pins stay over 224 ps:
a hold buffer's output (HB4xp67, ``hold22525``) and the scan input that
it drives, at 272 ps, which design repair leaves since the buffer's
delay is what hold needs. The stage has not run through routing.

The ECO's slew step did not see these pins, as in run 12: the stage's
extraction, one model for both corners, read no pin over the limit.

5 Hand-off views
================

``make handoff`` followed in the same folder and ended with exit status 2
after 984 s, on the timing model's check at SS. The abstract check passed
(every reserved M6 and M7 track open in the abstract and empty in the
GDS, 0 GDS shapes outside the abstract), and both its bad inputs were
rejected. The views were written one corner to a session, from an SDC
without input drivers. The check against flat timing (5 ps tolerance)
read:

=======  ===============================================  ======
Corner   Worst arc                                        Verdict
=======  ===============================================  ======
SS       +5.2 ps, ib_rx_desc_data[42] setup fall           FAIL
TT       +3.5 ps, ib_rx_desc_data[42] setup fall           pass
FF       +2.5 ps, ib_rx_desc_data[42] setup fall           pass
=======  ===============================================  ======

At SS the input's four setup arcs miss (+5.1 and +5.2 ps in the late and
early views); its hold arcs read -3.9 and -4.1 ps. In run 12c the same
port read +7.1 ps setup and -5.9 ps hold. Its buffer (``wire556``,
BUFx6f) now stands at the port (271.9, 62.9 um, against 271.6, 44.8 um),
and the view gives the pin 1.33 fF, against 5.02 fF in run 12c; the
buffer drives about 70 um to its next load. ``ib_rx_desc_data[0]``,
whose hold buffer and port buffer stand at the port, reads +4.3 ps. So
the port's wire made about 2 ps of the error, and the cause of the rest
was not found in this run. No views of this run are handed over.

The cause was found afterwards on this run's database. Every input's
setup arc read 3.3 to 5.2 ps optimistic at SS and every hold arc 2.5 to
3.2 ps pessimistic, ports with a buffer at the pin as much as others, so
the error was common to all inputs. ``write_timing_model`` writes setup
and hold as single values (``rise_constraint(scalar)``), and the views
were written with no driving cell, so those values hold at zero input
slew. The check, like a chip top, drives each input with the SDC's
BUFx4, whose slew at the pin is 13.2 ps at SS; that slows the first
stage inside the slice (at ``s_axil_wdata[10]``, flat slack 2,101.70 ps
at zero slew against 2,094.61 ps driven, of which 2.48 ps is the
driver's own delay). 15a32ae writes the check arcs at the driver's
slew: the derate correction reads each input's slack again with the
SDC's driving cells on (not on the clock ports) and takes the driver's
delay, the change in arrival at the port's loads, back out, since the
top counts it. ``make timing-model timing-model-check`` with 15a32ae's
scripts on this run's database and SPEF (scratch folders, 7 min 42 s):

=======  ==========================================  ======================
Corner   Worst arc                                   Worst input check arc
=======  ==========================================  ======================
SS       +0.8 ps, eth_cnp_valid late rise (output)   +0.44 ps (hold)
TT       +0.8 ps, eth_cnp_valid late rise (output)   +0.29 ps
FF       -0.8 ps, eth_cnp_valid early rise (output)  +0.20 ps
=======  ==========================================  ======================

``ib_rx_desc_data[42]`` reads +0.02 and +0.03 ps on setup and +0.42 and
+0.44 ps on hold at SS. The largest change that the driver's slew made
in an input's slack was -5.22 ps at SS (``ib_rx_desc_data[43]``, setup
fall), -3.46 ps at TT and -2.47 ps at FF. ``make timing-model-cases``
on those views rejected both bad inputs (the scaled arc -36.6 ps off
flat timing, 211 arcs beyond 5 ps in the FF view).

runs/routed_run13.png is this run's routed database, M2 to M7, drawn by
scripts/layout_picture.tcl (``make picture`` with PICTURE_DB set to this
run's final database and PICTURE_PNG to that file).

6 What is open
==============

* The block is not signed off, and release 1.1 was not made. The fix of
  section 4 needs a clean-checkout run to show it.
* The timing model's check at SS misses its tolerance by 0.2 ps on
  ``ib_rx_desc_data[42]`` (section 5), so ``make handoff`` fails. The
  cause, input arcs written at zero slew, is fixed in 15a32ae and shown
  on this run's database only (section 5).
* The routed ECO's slew step reads the stage's own extraction, which saw
  none of the four pins over the limit that sign-off at FF saw.
* Setup at SS is met by 2.4 ps and hold at FF by 4.3 ps, both set by the
  ECO's margins of 2 and 3 ps.
