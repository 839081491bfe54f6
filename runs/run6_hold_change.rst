.. ==========================================================================
.. run6_hold_change.rst : hold slack from repair stages to sign-off
.. ==========================================================================

====================================================
Run 6: hold slack from the repair stages to sign-off
====================================================

1 Measurement
=============

Hold is repaired twice in the flow, after the clock tree (4_3, placement
parasitics, 15 ps margin) and on global routes (5_1, 20 ps margin), on top
of the 8 ps hold uncertainty of the SDC. Every hold endpoint of run 6 was
timed at FF and SS in five views, matched by pin name. Each view repeats
its stage's own log line or the sign-off report, so the slacks below are
the ones the flow and sign-off saw.

=========================  =========================  ========  ========  ==================================
View                       Parasitics                 FF (ps)   SS (ps)   Same as
=========================  =========================  ========  ========  ==================================
4_3 before hold repair     placement estimate         -64.69    -105.11   4_3 log, first repair line
4_3 after repair           placement estimate         +11.93    +21.58    ``cts: hold WNS 11.9 ps``
5_1 before repair          global-route estimate      +9.99     +19.07    ``grt: before repair ... 10.0 ps``
5_1 after repair           global-route estimate      +10.11    +27.95    ``grt: ... hold WNS 10.1 ps``
sign-off (final.odb)       extracted, one corner      +3.91     +9.24     sign-off hold report
=========================  =========================  ========  ========  ==================================

All 25,603 endpoints of each corner matched in every pair of views. The
scan-in pins are timed for hold in func mode as well (11,745 of them), so
the scan hops appear in this table although ``scan_en`` is held at 0.

2 Change by class
=================

The following table gives the change from the global-route estimate of
5_1 to sign-off (negative: sign-off is worse), at FF and SS, by endpoint
class. Counts are per corner.

======================  ======  ==============  ==============  ==============
Class                   Count   FF median, 1%,  SS median, 1%,  Needed margin
                                worst (ps)      worst (ps)      at 5_1 (ps)
======================  ======  ==============  ==============  ==============
scan hop (Q to SI)      11,737  -1.1, -9.6,     -3.4, -19.0,    16
                                -22.9           -39.7
macro input             1,656   -2.7, -17.9,    -4.3, -34.5,    0
                                -30.1           -47.0
D from a register       11,515  -1.7, -28.7,    -4.2, -49.5,    0 to 12
                                -48.8           -89.2
D from an input port    232     -1.4, -31.6,    -4.5, -41.1,    23
                                -33.5           -44.8
output port             299     -3.8, -15.9,    -6.2, -25.4,    0
                                -21.7           -36.7
======================  ======  ==============  ==============  ==============

The needed margin is the smallest one with which no endpoint of the class
would fail at sign-off, taking a repair to leave each endpoint at the
larger of its slack and the margin. The wide tails of D pins, macro inputs
and SS belong to long paths with slack to spare. The same estimators on
the final netlist give nearly the same table, so the change comes from
the estimators and not from the cells added later. The placement
estimate of 4_3 cannot carry sign-off alone: with its 15 ps, about 127
endpoint-corners would fail without the 5_1 repair, and scan hops there
would need 39 ps. The 5_1 margin is therefore the one that sets the
buffer count. The two D pins from input ports that need 23 ps move by the
offset between the reference registers that the flow's session and the
sign-off session choose for the port budgets, not by wiring.

3 Hold buffers by need
======================

Run 6 holds 10,760 hold buffers, 9,047 from 4_3 and 1,713 from 5_1. By the
chain of buffers in front of each endpoint, 10,100 stand before scan hops,
1,158 before D pins from registers and 160 before D pins from ports. The
following table gives how many endpoints would lie under each bound on
global routes without any hold buffer, at the worse corner.

======================  ======  ======  ======  ======  ======
Class                   < 0     < 10    < 16    < 20    < 25
======================  ======  ======  ======  ======  ======
scan hop                2,219   7,230   8,480   9,662   10,751
D from a register       123     370     537     763     1,110
======================  ======  ======  ======  ======  ======

About 2,200 scan hops fail with no buffer at all and about 6,260 more lie
under the 16 ps that the estimator error needs. About 1,180 lie between
16 and 20 ps and carry a buffer for the margin above the need alone. Of
the 1,468 hops that 5_1 buffered, 1,232 read 16 ps or more before that
repair. A 16 ps scan-in margin on global routes would save about 1,200
buffers (10,760 to about 9,550). The remaining buffers on scan hops are
needed by the change between the estimate and extraction.

4 Proposed change
=================

``repair_timing`` takes one margin for every endpoint, so a margin by class
needs two passes in 5_1: a first pass at 18 ps (the measured 16 ps and a
guard of 2 ps that was not measured), then a pass at 20 ps with a hold
false path to the SI pins, removed again by ``unset_path_exceptions``
before the stage times or writes anything. The exception commands were
tried on run 6's 4_3 database: with the false path no hold path ends at
the 11,745 SI pins, and after its removal all 11,745 are timed again at the
same slack. Section 5 gives the buffer count on global routes with it;
the sign-off hold with it is not measured. It is not in the flow.

5 The margin by class at global route (scripts outside the flow)
================================================================

The proposal of section 4 was run at global route on the clock-tree
database of the clean-checkout run of 37d5ec2 (4_2 and 4_3 equal run 8's),
with copies of the stage scripts outside the repository, 4 threads each.
Run 9's global-route stage is the baseline; the figures are the stage's
own lines on global routes, and none of these databases was routed.

==============================  ==========  ==========  ==========
Global-route stage (5_1)        Baseline    A           B
==============================  ==========  ==========  ==========
hold margin at 4_3              15 ps       15 ps       0 ps
hold buffers after 4_3          9,047       9,047       2,708
5_1 hold passes                 20 ps       18, then    18, then
                                            20 not SI   20 not SI
5_1 buffer cap                  5%          5%          5%, then 15%
hold buffers after 5_1          10,734      10,297      10,316
setup WNS, TNS                  -24.2,      -24.2,      -22.2,
                                -1,094 ps   -1,109 ps   -856 ps
hold WNS                        +15.7 ps    +15.7 ps    +13.4 ps
==============================  ==========  ==========  ==========

A saves 437 buffers (4%) at the same setup. B first ran with the 5%
cap of the stage and stopped on it (RSZ-0060, 3,715 buffers inserted for
7,687 endpoints under the margin); with a 15% cap it ended 19 buffers
above A, with 238 ps less TNS, and took 59 minutes against 23. Moving
the repair from the placement estimate to the global-route estimate
therefore does not lower the count: about 10,300 buffers are what the
change from global routes to extraction needs with this tree, scan
order and estimator. Neither variant has been routed or signed off, and
neither is in the flow. The count falls further only where fewer scan
hops fail without a buffer (scan order within leaf clusters) or where
the estimate follows extraction more closely, which has not been tried.

6 Weaknesses found
==================

- The ECO stage (5_3) reads its parasitics without ``-corner`` in a
  two-corner session, which leaves FF under-annotated: it reads hold
  +1.8 ps where one corner alone reads +3.91 ps. Its guard against swaps
  that worsen hold is therefore pessimistic at FF rather than blind, but
  the figure it prints is not sign-off's.
- The port budgets refer to a register chosen when the SDC is read. The
  flow's sessions read it before any parasitics and choose
  ``u_regs.table_ctrl[11]_reg``, sign-off chooses a bank register, so the
  paths from input ports shift between stage and sign-off by the
  difference of the two arrivals.
- Shift mode and TT were not read. The buffer-free slack is built from
  two measurements, not from a routed database without buffers.

The scripts of this measurement were run outside the flow and are not in
the repository.
