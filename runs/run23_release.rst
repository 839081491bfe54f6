.. ==========================================================================
.. run23_release.rst : release 1.2, make signoff and make handoff from a
..                     clean checkout of 69cd092
.. ==========================================================================

====================================================================
Run 23: release 1.2, a clean checkout of 69cd092, SIGNOFF PASS
====================================================================

1 What ran
==========

``make gds``, ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
handoff`` and ``make timing-model-cases`` ran in a fresh clone of commit
69cd092, in a folder of 28 characters, with an empty build folder, an
empty HOME and 14 threads. 69cd092 carries the RTL repair of 01589e4 and
82cdbb8 and the global-route stage of 2f23220 ("Runs 21 and 22: the
repaired RTL laid out").

While the stages ran, other work used copies of this run's databases in
folders of their own: the RTL comparison and its bad inputs on the
synthesized netlist (768 runs, no difference), the sign-off command's
size, structure, equiv, crossings, gatesim and rtl checks on the placed
database (all passed), scan shift (8 of 8 chains) and the four-state
run (0 unknown) on the placed database, and a trial of ``make
integration-figures`` on the global-route database. ``.ci/run`` ran on 4
other cores during the router's check and the routed ECO.

The first start of ``make signoff`` was stopped after 20 s, at its first
checks, because the folder had no lock to compare and the lock check
read N/A. The lock was made reachable and ``make signoff`` started again
on the same build folder, which it found up to date. The sign-off
command ends::

    SIGNOFF PASS ccp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command's last check ended 1,394 s after it started. ``make signoff``
then ran the project's checks and ended ``make signoff: every check
passed`` with exit status 0, 4,256 s after its second start. ``make
handoff`` (1,357 s) and ``make timing-model-cases`` ran beside those
checks and ended with exit status 0. This run is release 1.2.

signoff/pending, which lists the test-mode miss of the register port
under the project's own key ``register_port_test_mode``, came after
69cd092. With that file added to the checkout, the sign-off command ran
again on the same build folder into a folder of its own, with 12
threads, and ended::

    SIGNOFF PASS ccp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared 18 figures with runs/signoff.csv, which the
first run had written, and passed.

The following table gives each stage's wall time in seconds
(logs/stage_times.txt). Synthesis and the GDS merge are not timed there;
``make gds`` took 3 h 2 min in all.

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      16       4_1_cts            56
2_2_macros         12       4_2_clocks         361
2_3_rules_taps     15       4_3_repair         1,173
2_4_pdn            115      5_1_grt            1,737
2_5_scan_swap      15       5_2_route          4,217
3_1_gplace         679      5_3_eco            2,144
3_2_scan_stitch    15       5_4_fill           26
3_3_repair         73
3_4_dplace         34
=================  =======  =================  =======

2 Stages
========

Synthesis wrote the netlist of run 22 and of ``.ci/run`` at 3c4998f,
62,693 cells with SHA-256 de2900d8e8c3de41..., and every stage up to
global route repeated run 22's lines:

.. code-block:: text

   placed: 69365 instances, WNS -3.2 ps, TNS -62.4 ps at SS, 0 unpadded cells
   cts: 82487 instances, 9470 hold buffers, setup WNS 15.2 ps, TNS 0.0 ps, hold WNS -14.8 ps
   grt: before repair, setup WNS -72.4 ps, hold WNS -28.7 ps
   grt: setup WNS -6.3 ps, TNS -10.2 ps, hold WNS 17.6 ps
   route: 0 violations after detailed route
   trunk drops: router's check in 96 tiles, 979 markers, 819 s, peak 8413 MB
   trunk drops: 33 classes of 979 markers in build/ccp_slice/reports/5_2_corners_classes.txt, 979 at a window edge of the check, 0 inside

The detailed router's passes read 27,155, 4,283, 3,222, 53, 4, 4 and 0
violations, with a peak of about 30 GB. No marker of the router's check
lay inside a window, so the corner repair had nothing to mend.

On its extraction the routed ECO read setup -43.8 ps (TNS -1,352.6 ps,
126 endpoints under the 2 ps margin) at SS, hold +4.4 ps at FF and 13
pins over the slew limit. Run 14 read -15.4 ps there. It swapped 402
cells to a faster threshold voltage for setup and one net driver for
slew, and put one buffer in front of 12 loads of a net over the slew
limit; none was swapped slower for hold. Its route session routed the
10 changed nets and 6 neighbours with 0 violations in 1,031 s, on its
first try (no DRT-1231 stop), and its second extraction read:

.. code-block:: text

   eco: round 1, extracted, setup WNS 2.0 ps, TNS 0.0 ps at SS, hold WNS 4.4 ps at FF, 14.6 ps at SS, 0 pins over the slew limit
   eco: every endpoint at or over 2.0 ps of setup at SS and 3.0 ps of hold at FF, no pin over the slew limit

The router's check found 751 markers near the rerouted nets, all at a
window edge, and none that the check before the ECO had not found. The
ECO of 10bcac0, which clears its list of nets without an access point
before its first edit session, ran here for the first time.

3 Sign-off
==========

Every check of the sign-off command passed. The project's own checks that ``make signoff`` runs
after the command all passed: the rule report (0 unpadded cells, 0 low
trunk segments, 0 shapes on reserved tracks, 0 unrouted nets), the
design figures at SS and FF (every target met, macro clock lead 35.6 to
82.1 ps at FF), scan shift (8 chains of 8 pass, 218 s), the four-state
run (721 samples, 15 control outputs, 0 unknown) and the RTL comparison
(768 random runs of 100,000 clk_core cycles, no difference, 772 s); each
of their bad inputs was rejected. The following
table gives the figures of the sign-off run
(build/ccp_slice/signoff/report.json) beside run 14's, and the instance
counts from the project's design figures.

===============================  ==========================================  ===================
Figure                           Run 23                                      Run 14
===============================  ==========================================  ===================
Setup, func, SS                  +2.047 ps, bank 0's s3_cut_low[7] to        +2.929 ps
                                 s4_cut_low[26]
Setup, func, TT and FF           +133.5 ps and +185.9 ps                     +141.2, +194.1 ps
Hold, func and shift, FF         +4.946 ps, a scan hop g_slot[0] to          +4.733 ps
                                 g_slot[13]
Hold at TT and SS                +18.3 ps, +14.6 ps                          +14.2, +26.0 ps
Setup, shift, SS                 +1,863.8 ps (outputs +322.2 ps)             +1,897 (+336.7) ps
Slew, func and shift             0.2944 ns at FF, 0.2856 at SS, 0.2798 at    0.3014 ns at FF
                                 TT, against 0.32
Capacitance                      14.52 fF at FF, against 23.04               13.4 fF
Port register spread, clk_core   37.96 ps at SS, against 47.06; 0 of 540     37.2 ps, 539
Clock-pin slew at TT             50.3 ps, against 60                         42.8 ps
Static IR drop                   0.92% VDD, 1.05% VSS                        0.93%, 1.05%
Power, workload, TT              90.24 mW (66.09 mW in the macros)           88.66 mW
rtl                              pass; 12,043 of 12,123 registers proved,    11,898 of 11,978
                                 the rest on 64 random runs of 20,000
                                 cycles; 479 of 479 outputs
Bench, gate level                12 of 12 RTL runs; 24 of 24 gate-level      the same
                                 runs
Mutants                          28 of 30, control 19 of 20                  the same
Coverage                         100% of lines (881), of branches (345)      880, 345
DRC deck, routing                258 rules pass; 0 violations, 0 opens       the same
Synthesized cells (sign-off)     62,681                                      61,575
Placed instances, fill left out  84,633 (11,418 hold buffers, 3,471 clock)   82,793 (11,002, 2,812)
SLVT share                       8.72%                                       7.81%
Utilization                      58.98%                                      58.56%
===============================  ==========================================  ===================

The sign-off command counts 62,681 cells in the netlist, where
synthesis's report counts 62,693. runs/signoff.csv holds this run's
recorded figures, written by the sign-off command's --record.

4 Hand-off views
================

``make handoff`` ran beside ``make signoff``'s own checks, once the
sign-off command had written its parasitics, and ended with exit status
0 after 1,357 s. It built every view, ran the abstract check (every
reserved M6 and M7 track open in the abstract and empty in the GDS, 0
GDS shapes outside the abstract) and its two bad inputs (both rejected),
wrote the timing model one corner to a session and ran its check:

=======  ==============================================  =======
Corner   Worst arc against flat timing (5 ps tolerance)  Verdict
=======  ==============================================  =======
SS       +1.1 ps late, -0.9 ps early, s_axil_awready     pass
TT       +1.0 ps, s_axil_awready late rise               pass
FF       -0.9 ps, s_axil_awready early rise              pass
=======  ==============================================  =======

The largest change that the driver's slew made in an input's check arc
was -5.61 ps at SS (``s_axil_wdata[23]``), -3.53 at TT and -2.44 at FF.
``make timing-model-cases`` followed in the same folder and rejected
both bad inputs (the scaled arc -43.7 ps off flat timing, 213 arcs
beyond 5 ps in the FF view read as SS), exit status 0. The abstract is
run 14's file byte for byte. The manifest's SHA-256 sums include:

.. code-block:: text

   d000839511b754fdd94bed22df482cbc495356d5bfe5b36854d07829d62829a8  ccp_slice.gds
   33a5adce5b5cd98c6cab0efc4ec98231120293629d1a5291082f726c17eab9c6  ccp_slice.lef
   e6d721c1b673517caedce9e6e381f3499a79907e4aeba66adb0842eb6ec6ad5e  ccp_slice.v
   be4dcbfc79f71791067d344f2a771db79e14729f04b7eb1b7fc333dd493ceae5  ccp_slice_ss.lib
   c87c2ec16c57f38f4a4501d35928651a436aa096a6930aea0249c04101a74c24  ccp_slice_ff.lib

The hand-off SDCs give the insertion delays at the pins in func mode:
clk_core 436.7 / 374.2 ps late / early at SS, 319.7 / 275.7 at TT and
254.5 / 220.8 at FF; clk_axi 445.0 / 385.4, 325.0 / 282.7 and 254.1 /
222.2.

runs/routed.png is this run's routed database, M2 to M7, drawn by
scripts/layout_picture.tcl (``make picture`` with PICTURE_DB set to this
run's final database).

5 CI
====

``.ci/run`` on a fresh clone of 30866e0, whose stage inputs are those of
69cd092, with an empty HOME on 4 cores, ended with exit status 0 after
1,708 s: 12 of 12 bench runs, coverage 100% of lines and branches,
mutants 28 of 30 and 19 of 20, and both floorplan bad inputs rejected.

6 What is open
==============

* Setup at SS is met by 2.0 ps and hold at FF by 4.9 ps, set by the
  routed ECO's margins of 2 and 3 ps; the chip top has that much left.
* The routed ECO began at -43.8 ps of setup on extraction, against
  -6.3 ps on global routes, and mended it by 402 threshold-voltage swaps.
  Which paths lost the 37 ps between global and detailed routes was not
  read.
* In test mode the register port can still take an access at the first
  clk_axi edge after a core reset begins (interface specification,
  section 6.4). No check of this run covers it.
