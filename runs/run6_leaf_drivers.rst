.. ==========================================================================
.. run6_leaf_drivers.rst : leaf drivers at their loads, repair on routes
.. ==========================================================================

==================================================
Run 6: leaf drivers at their loads, repair on routes
==================================================

1 What changed
==============

Run 6 starts from run 5's detailed placement (RTL of 71fa4ab) and reruns
the clock, repair and route stages with two changes.

The first is aimed at the clock-pin slew at TT. In run 5 the worst pin
(``g_bank[0].u_bank.g_slot[9].flow[2]_reg/CLK``, 78.4 ps against 60 ps)
hung on a leaf net of 18 registers spread over 41 x 20 um, driven by a
BUFx6f that stood at the east end of the cluster (read from run 5's final
database). The clock stage now moves every buffer that drives registers to
the centroid of its loads before long clock nets are buffered.

The second is aimed at the electrical slew miss. Run 5's one failing net
(``net8156``, a BUFx10 driving 69 inputs, created by the placement repair)
was never repaired after the tree, because every estimate read it under
the 320 ps limit. Its worst load read as follows.

=============================  ==========
Parasitics (run 5 databases)   Worst slew
=============================  ==========
placement, after repair        212 ps
global routes                  307 ps
extracted, sign-off            405 ps
=============================  ==========

The global-route stage now runs design repair on global routes with 30%
of the slew limit and 10% of the capacitance limit kept.

2 Figures so far
================

The following table compares the stages with run 5. Both were run with
10 threads, except run 6's clock and repair stages (8).

=========================  ========================  ========================
Stage                      Run 5                     Run 6
=========================  ========================  ========================
leaf buffers moved         --                        347, 25.2 um on average
gates' branch buffers      192                       189
after repair (4_3)         setup -7.3 ps,            setup -12.8 ps,
                           hold +12.0 ps,            hold +11.9 ps,
                           9,099 hold buffers        9,047 hold buffers
design repair on routes    --                        53 slew misses at the
                                                     30% margin, 73 buffers
                                                     on 41 nets
global route (5_1)         setup -20.8 ps,           setup -20.3 ps,
                           TNS -0.23 ns,             TNS -0.52 ns,
                           hold +9.6 ps              hold +10.1 ps
=========================  ========================  ========================

Detailed routing, the ECO and sign-off of run 6 had not finished when
this record was written. Clock-pin slew at TT is read only by the
sign-off run, so the first change is not judged yet. The hold-buffer
count barely moved: the leaf moves do not touch its causes, which the
clock breakdown of run 5 is to show.
