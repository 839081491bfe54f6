.. ==========================================================================
.. run14_release.rst : release 1.1, make signoff and make handoff from a
..                     clean checkout of 15a32ae
.. ==========================================================================

====================================================================
Run 14: release 1.1, a clean checkout of 15a32ae, SIGNOFF PASS
====================================================================

1 What ran
==========

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` ran in a
fresh clone of commit 15a32ae, with an empty build folder, an empty HOME
and the Makefile's 6 threads (pinned to 8 cores). Against run 13's commit
c036eba, 15a32ae adds the last design repair on global routes with
scan_en and test_mode free of their case analysis (60dd0d9, the fix of
run 13's slew miss, run 13 record, section 4) and writes the timing
model's check arcs at the slew of the SDC's driving cell (15a32ae, the
cause of run 13's timing model miss, run 13 record, section 5). The CI
command ran beside it on the other 7 cores for its first 29 minutes.

Every stage ran from the clone, and the sign-off command ends::

    SIGNOFF PASS ccp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with exit status 0 after 15,196 s (4 h 13 min),
and ``make handoff`` with exit status 0 after 884 s. This run is release
1.1.

The following table gives each stage's wall time in seconds
(logs/stage_times.txt). Global placement to global route ran beside the
CI command and took longer than in run 13.

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      19       4_1_cts            64
2_2_macros         14       4_2_clocks         275
2_3_rules_taps     16       4_3_repair         1,168
2_4_pdn            134      5_1_grt            1,800
2_5_scan_swap      18       5_2_route          6,847
3_1_gplace         802      5_3_eco            107
3_2_scan_stitch    18       5_4_fill           24
3_3_repair         103
3_4_dplace         44
=================  =======  =================  =======

The sign-off command's last check ended 1,638 s after it started.

2 Stages
========

Up to the clock tree the stage lines equal run 13's:

.. code-block:: text

   placed: 251 input port buffers moved next to their ports
   placed: 68751 instances, WNS -4.6 ps, TNS -43.8 ps at SS, 0 unpadded cells
   cts: 80925 instances, 9259 hold buffers, setup WNS 21.3 ps, TNS 0.0 ps, hold WNS 12.9 ps
   grt: setup WNS -5.5 ps, TNS -9.5 ps, hold WNS 19.9 ps
   route: 0 violations after detailed route
   route: 863 markers of the router's check not mended
   route: 0 markers of the router's check in the mended region

On global routes the first design repair found 50 slew and 3
capacitance misses (67 buffers in 47 nets, 8 cells resized); the last,
with scan_en and test_mode free, found 21 slew misses and inserted 21
buffers in 20 nets (1 cell resized). These figures and the global-route
slack equal the trial of 60dd0d9 on run 13's database (run 13 record,
section 4), so the stage repeats exactly.

The router's check over the die ran in 96 tiles in 900 s with a peak of
7,822 MB and found 864 markers in 39 classes
(reports/5_2_corners_classes.txt): 863 at a window edge of the check,
and 1 inside, a Corner Spacing marker on M6 between the signal net
``_040769_`` and the trunk ``clknet_2_1_0_g_bank[0].u_bank.g_slot[12].gclk``
at (144.819, 93.552) um. The corner repair drew ``_040769_`` on M6 from
144.780 to 144.837 um on track 93.520 um and mended it; the check then
read 0 markers in the mended region. This is the first clean-checkout
run in which the corner repair mended a marker. The window-edge classes
are the kinds classified in "Router's check on the routed database"
(Lef58EolKeepOut 565, Metal Spacing 138, Corner Spacing 80, Lef58
SpacingEndOfLine 52, Min Width 28, counted over all layers); the
sign-off command's DRC deck and routing check pass on the same layout.

The routed ECO read setup -15.4 ps (TNS -41.5 ps) and hold -3.2 ps on
its extraction, swapped 86 cells faster for setup and 15 slower for hold
(15 endpoints under 3 ps at FF), and ended at setup +2.9 ps and hold
+3.0 ps; 101 swaps were written. Its slew step read no pin over the
limit.

3 Sign-off
==========

Every check passed. The project's own checks that ``make signoff`` runs
after the command all passed: the rule report (0 unpadded cells, 0 low
trunk segments, 0 shapes on reserved tracks, 0 unrouted nets), the
design figures at SS and FF (every target met), scan shift (8 chains of
8 pass, 147 s), the four-state run (721 samples, 15 control outputs, 0
unknown), and the RTL comparison (768 random runs of 100,000 clk_core
cycles, no difference, 541 s); each of their bad inputs was rejected.
The following table gives the figures of the sign-off run
(build/ccp_slice/signoff/report.json), and the instance count from the
project's design figures at SS.

===============================  ===============================================
Figure                           Run 14
===============================  ===============================================
Setup, func, SS                  +2.929 ps, s1_valid to a macro's wd_in[121]
Setup, func, TT and FF           +141.2 ps and +194.1 ps
Hold, func and shift, FF         +4.733 ps, a scan hop g_slot[12] to g_slot[10]
Hold at TT and SS                +14.2 ps, +26.0 ps
Setup, shift, SS                 +1,897 ps (outputs +336.7 ps)
Slew, func and shift             0.3014 ns at FF, 0.2891 at SS, 0.2886 at TT,
                                 against 0.32; worst at a bank flip-flop's SE
Capacitance                      13.4 fF at FF, against 23.04
Port register spread, clk_core   37.2 ps at SS, against 47.1; 0 of 539 over
Clock-pin slew at TT             42.8 ps, against 60
Static IR drop                   0.93% VDD, 1.05% VSS
Power, workload, TT              88.66 mW
rtl                              pass; 11,898 of 11,978 registers proved, the
                                 rest on 64 random runs of 20,000 cycles
Bench, gate level                12 of 12 RTL runs; 24 of 24 gate-level runs
Mutants                          28 of 30, control 19 of 20
Coverage                         100% of lines (880), 100% of branches (345)
DRC deck, routing                258 rules pass; 0 violations, 0 opens
Synthesized cells                61,575
Placed instances, fill left out  82,793 (11,002 hold buffers, 2,812 clock)
SLVT share                       7.81%
Utilization                      58.56%
===============================  ===============================================

The slew at FF was 0.3231 ns on four SE pins of one scan-enable net in
run 13; the worst is now 0.3014 ns, on another SE pin.

runs/signoff.csv holds this run's recorded figures, written by the
sign-off command's --record.

4 Hand-off views
================

``make handoff`` built every view, ran the abstract check (every
reserved M6 and M7 track open in the abstract and empty in the GDS, 0
GDS shapes outside the abstract) and its two bad inputs (both rejected),
wrote the timing model one corner to a session and ran its check:

=======  ==============================================  =======
Corner   Worst arc against flat timing (5 ps tolerance)  Verdict
=======  ==============================================  =======
SS       +0.8 ps late, -0.7 ps early, eth_cnp_valid       pass
TT       +0.8 ps, eth_cnp_valid late rise                 pass
FF       -0.8 ps, eth_cnp_valid early rise                pass
=======  ==============================================  =======

The largest change that the driver's slew made in an input's check arc
was -5.22 ps at SS (``ib_rx_desc_data[43]``), -3.46 at TT and -2.47 at
FF, the same as on run 13's database. ``make timing-model-cases``
followed in the same folder and rejected both bad inputs (the scaled arc
-36.7 ps off flat timing, 211 of 216 arcs beyond 5 ps in the FF view),
exit status 0. The manifest lists 19 views;
their SHA-256 sums are in build/ccp_slice/handoff/manifest.txt of the
run, among them:

.. code-block:: text

   6846c42c7050ccc4d0df9e75ec3e3ca635038b79587e39c8b7e7e9c4cde3d2c4  ccp_slice.gds
   33a5adce5b5cd98c6cab0efc4ec98231120293629d1a5291082f726c17eab9c6  ccp_slice.lef
   cb261c89bec0f8d6c78a71618cda843d7d9ad7084495bb054e4142abcdb86350  ccp_slice.v
   ca76efaaf2328f6ad14d7145964ab8764a5cd757a7c175d92bd52e1afbfbcd2b  ccp_slice_ss.lib
   a00e9f7d55bf644995178842b592a0f02b4c224b9763e8b1f492fde8becd4722  ccp_slice_ff.lib

The hand-off SDCs give the insertion delays at the pins: clk_core 421.4
/ 361.3 ps late / early at SS, 309.7 / 267.5 at TT and 247.4 / 214.2 at
FF in func mode; clk_axi 465.3 / 403.2, 339.6 / 295.6 and 265.5 / 232.2.

runs/routed.png is this run's routed database, M2 to M7, drawn by
scripts/layout_picture.tcl (``make picture`` with PICTURE_DB set to this
run's final database).

5 CI
====

``.ci/run`` on a fresh clone of 15a32ae, with an empty HOME on 7 cores,
ended with exit status 0 after 1,726 s, both floorplan bad inputs
rejected.

6 What is open
==============

* The routed ECO's slew step reads the stage's own extraction, which saw
  none of the pins over the limit that sign-off at FF saw in runs 12c
  and 13. It saw none in this run either, and sign-off found none.
* Setup at SS is met by 2.9 ps and hold at FF by 4.7 ps, set by the
  ECO's margins of 2 and 3 ps; the chip top has that much left.
* The synthesized netlist still depends on the checkout folder's path
  length, as listed before.
* The integration notes' figures of sections 2 to 8 are release 1.0's
  (run 10) where they are not named as run 14's; they were not re-read on
  this run.
