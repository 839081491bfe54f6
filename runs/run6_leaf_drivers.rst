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

The later stages and the sign-off run compare as follows.

=========================  ========================  ========================
Stage                      Run 5                     Run 6
=========================  ========================  ========================
detailed route (5_2)       0 violations, 3,069 s     0 violations, 3,531 s
ECO (5_3), extracted       setup -25.5 ps before,    setup -7.4 ps before,
                           68 swaps, +0.6 ps after   42 swaps, +0.4 ps after
=========================  ========================  ========================

The sign-off run was started by hand on the stage databases (``signoff run
signoff/ccp_slice.toml -j 12``), since the stages ran outside make. It
printed::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row
    FAIL  clocks       16 of 18 items passed
            fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row
            fail pending/slew/*/TT: nothing fails under the pending row
    OPEN  rtl          4 of 6 items passed
    SIGNOFF FAIL ccp_slice (not signed off): 26 passed; failed: clocks,
    electrical; open: rtl

Both failures are pending rows under which nothing fails any more, and
those rows are removed. A run of the two checks alone with the rows gone
(``signoff run signoff/ccp_slice.toml --only clocks,electrical``) then
printed ``PASS clocks 16 of 16`` and ``PASS electrical 13 of 13``. The following table gives the sign-off figures.

===============================  ========================  ========================
Figure                           Run 5                     Run 6
===============================  ========================  ========================
setup, func, SS                  +0.6 ps                   +0.4 ps
hold, func, FF                   +6.0 ps                   +3.9 ps
clock-pin slew at TT             78.4 ps on 241 pins       45.8 ps, 0 pins over 60
clk_core port spread, SS         49.5 ps                   45.1 ps (limit 47.1)
electrical slew, worst           0.405 ns on 37 pins       0.318 ns at FF, 0 over
                                                           0.32 (scan-enable pin of
                                                           a clock gate)
IR drop, VDD and VSS             1.13%                     0.93% and 1.10%
power, workload                  88.8 mW                   88.7 mW
hold buffers                     10,911                    10,760
rule report, trunk segments      11,339                    11,087
===============================  ========================  ========================

The leaf moves took the TT clock slew under its limit and the port spread
with it, and the repair on global routes took the last electrical miss
away. The hold-buffer count hardly moved, as the clock breakdown of run 5
predicted: the repair margin on scan hops places them, and run 6 left that
margin unchanged. The electrical figure now has 2 ps to spare at FF, and
the hold figure 3.9 ps. The rule report was run on the routed database
(``scripts/rule_report.tcl``); the design figures, scan shift and
four-state runs were not run on run 6.
