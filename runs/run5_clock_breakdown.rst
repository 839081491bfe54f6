.. ==========================================================================
.. run5_clock_breakdown.rst : clock tree and hold buffer breakdown of run 5
.. ==========================================================================

=================================================
Run 5: clock tree and hold buffer breakdown
=================================================

1 Measurement
=============

The design figures script was run on run 5's routed and filled database
(scripts of commit 4071d0d) with the parasitics that run 5's sign-off run
extracted, once at SS and once at FF, in func mode. Its new sections give
the insertion delay at every sink, the branch of every clock gate, the
local skew of timed register pairs, the hold buffers by cause and the
clock-pin slew at TT. They are informational and set no new limit. The
following commands were run, each with ``FIGURES_DB`` set to run 5's
``final.odb``, ``FIGURES_SPEF`` set to the matching ``SS.spef`` or
``FF.spef`` and two threads::

    FIGURES_CORNER=ss openroad -no_init -exit scripts/design_figures.tcl
    FIGURES_CORNER=ff openroad -no_init -exit scripts/design_figures.tcl

The two sessions took 3 min 21 s together, the SS one the longer because
it reads the parasitics a second time for TT. Every figure that run 5's design figures printed
is unchanged, line for line, and so are the verdicts::

    figures: clk_core port register spread ps       49.5        <= 47.1  FAIL
    figures: FAIL, 1 figures missed or not measured, report in .../ss.txt
    figures: every target met at ff, report in .../ff.txt

Clock arrivals are the midpoint of a pin's early and late arrival, as in
the existing figures. A pair's skew is capture minus launch arrival.

2 Insertion delay and branches
==============================

The following table gives the insertion delay at every sink of each clock,
macro clock pins included.

============================  =====  ===================  ===================
Sinks                         Count  SS min/mean/max ps   FF min/mean/max ps
============================  =====  ===================  ===================
clk_core, flops and macros    11669  262.1/393.2/502.7    157.2/234.8/294.6
clk_core, macro clock pins    12     262.1/292.9/309.9    157.2/176.3/189.1
clk_axi, flops                92     407.6/408.9/410.1    232.8/234.3/235.4
============================  =====  ===================  ===================

The earliest clk_core sink is the clock pin of ``g_bank[0].u_bank.g_sram[1]``
and the latest is ``g_bank[0].u_bank.g_slot[3].row[121]_reg``. The 156
clock gates and the ungated branch of clk_core have branch means from
373.8 to 443.3 ps at SS and from 222.6 to 257.2 ps at FF. The ungated
branch holds 1,379 sinks at a mean of 383.9 ps at SS.

The following table gives the branches at either end of the range and the
sixteen write-buffer slots of both banks, at SS. The gate column is the
arrival at the gate's own clock pin.

=========================================  =====  =====  =====================
Branch                                     Sinks  Gate   Sinks min/mean/max ps
=========================================  =====  =====  =====================
``u_i2e_dispatch.u_desc_gate``             69     251.3  368.2/373.8/380.3
``g_bank[0].u_bank.g_slot[4].u_gate``      139    210.2  350.1/378.0/396.2
``g_bank[0].u_bank.g_slot[9].u_gate``      139    210.5  355.7/378.0/403.3
``g_bank[0].u_bank.g_slot[8].u_gate``      139    259.3  404.6/417.8/488.9
``g_bank[0].u_bank.g_slot[13].u_gate``     139    226.4  405.3/428.8/482.8
``g_bank[0].u_bank.g_slot[3].u_gate``      139    219.4  426.3/439.0/502.7
``u_cnp_gen.u_written_gate``               128    315.3  438.4/443.3/448.1
bank 0 slots, 16 branches                  2224   210.2  350.1 to 502.7,
                                                  to     means 378.0 to 439.0
                                                  259.3
bank 1 slots, 16 branches                  2224   274.4  383.1 to 396.5,
                                                  to     means 388.7 to 392.6
                                                  276.8
=========================================  =====  =====  =====================

3 Local skew
============

The following tables give the skew of each pair class over the worst path
of every register, macro and clock gate endpoint. Pairs from a macro come
from a search of the macros' own paths. Scan hops come from the chain list
and are timed as SI endpoints in func mode too.

At SS, on setup paths:

==========================  =====  =======  =======  =======  =======  =======
Pair class                  Pairs  Min      1%       50%      99%      Max
==========================  =====  =======  =======  =======  =======  =======
flop to flop, one branch    716    -15.0    -13.9    -0.0     14.8     21.4
flop to flop, two branches  10613  -52.3    -37.3    3.0      49.8     105.4
across clocks               86     -28.5    -19.5    -16.1    27.9     29.1
to macro                    1656   -126.1   -125.9   -90.8    -62.9    -62.9
from macro                  416    70.6     73.5     103.1    110.0    110.8
to clock gate               150    -182.6   -177.5   -72.9    -48.2    -45.8
scan hop                    11737  -102.2   -47.9    0.0      47.6     101.0
==========================  =====  =======  =======  =======  =======  =======

At FF, on hold paths:

==========================  =====  =======  =======  =======  =======  =======
Pair class                  Pairs  Min      1%       50%      99%      Max
==========================  =====  =======  =======  =======  =======  =======
flop to flop, one branch    1624   -7.3     -3.1     0.0      8.5      16.4
flop to flop, two branches  9825   -27.9    -19.4    3.1      34.7     60.2
across clocks               56     -6.2     -5.4     -1.0     4.8      6.1
to macro                    1656   -86.9    -82.7    -58.5    -37.9    -34.7
from macro                  416    35.6     35.9     67.0     77.8     78.2
to clock gate               154    -108.1   -102.8   -39.9    -26.1    -25.6
scan hop                    11737  -54.8    -27.0    0.0      26.5     57.9
==========================  =====  =======  =======  =======  =======  =======

The worst pairs lie in bank 0's write buffer. At FF the latest captures
are ``g_bank[0].u_bank.table_rdata[113]_reg`` to
``g_bank[0].u_bank.g_slot[3].row[113]_reg`` (+60.2 ps, hold slack 29.8 ps)
and the scan hop from ``g_slot[0].row[88]`` to ``g_slot[3].row[125]``
(+57.9 ps, slack 33.7 ps). The macro and clock gate classes show the
intended leads: macro clocks lead their input flops by 34.7 ps or more at
FF, and gate clock pins lead their enable flops by 25.6 ps or more.

4 Hold buffers
==============

Each of the 10,911 hold buffers was traced forward through the logic to
the register pins, macro pins and ports that end its paths, and marked
when an input port lies in front of it. The following table counts each
buffer once, under the first cause in the order of the rows, and also
gives every buffer whose paths meet the cause.

============================  =======  ============
Cause                         Counted  On its paths
============================  =======  ============
scan hop, ends at SI          10175    10175
macro input                   16       18
starts at an input port       307      321
ends at an output port        0        0
flip-flop D                   413      1104
clock gate enable             0        4
other register pin            0        0
total                         10911
============================  =======  ============

The overlaps are 9,778 buffers on scan hops alone, 412 on D pins alone,
381 on scan hops and D pins (a QN net that feeds both), 304 on paths from
input ports to D pins and 36 in smaller mixtures. The following table
counts the hops and macro pins by the hold buffers in a single-input chain
in front of them, with the hops' mean skew at FF.

=====================  =========  ===================  ==========
Hold buffers in front  Scan hops  Hop skew at FF, ps   Macro pins
=====================  =========  ===================  ==========
0                      1742       -4.8                 1656
1                      9829       +0.4                 0
2                      166        +26.7                0
=====================  =========  ===================  ==========

An estimate outside the script, from one timing session at FF in func
mode on the same database, took the hold slack at the SI of each of the
9,447 hops whose one hold buffer is driven by the launching QN and
subtracted that buffer's delay (35 to 80 ps, median 38.5). It gives a
median of +11.1 ps without the buffer, with 1,198 hops below zero and
6,909 below 15 ps.

5 Clock-pin slew at TT
======================

The typical views were added as a second timing scene after every SS
figure was taken, with the parasitics that the sign-off run extracted for
TT (the kit has one set of extraction rules, so that file equals
``SS.spef``). The count and the worst value equal the sign-off run's.

=========================================  =========
Figure                                     Run 5
=========================================  =========
flip-flop clock pins                       11749
worst flip-flop clock-pin slew             78.4 ps
flip-flop clock pins over 60 ps            241
worst macro clock-pin slew                 41.9 ps
leaf nets                                  1285
leaf net length, median, 90%, max          27.1, 63.2, 95.9 um
leaf net fanout, mean, max                 9.6, 19
leaf nets with a pin over 60 ps            28
=========================================  =========

Every pin over 60 ps lies in a branch of bank 0's write-buffer slots, 31 in
``g_slot[13]`` and ``g_slot[14]`` each and 2 to 26 in ten others. The
following table gives the worst leaf nets, with the slew at their driver's
input.

=========  ====  ======  =======  =======================  ========
Slew ps    Over  Fanout  Length   Driver                   Input ps
=========  ====  ======  =======  =======================  ========
78.4       18    18      94.5 um  BUFx6f_ASAP7_75t_SL      16.1
77.9       12    12      77.0 um  BUFx6f_ASAP7_75t_SL      9.5
77.8       18    18      87.5 um  BUFx6f_ASAP7_75t_SL      12.1
74.1       10    10      83.4 um  BUFx6f_ASAP7_75t_SL      10.7
73.8       10    14      75.8 um  BUFx6f_ASAP7_75t_SL      16.7
72.7       14    18      95.9 um  BUFx10_ASAP7_75t_SL      16.5
=========  ====  ======  =======  =======================  ========

Every one of the 28 nets is 70.5 to 95.9 um long, against a median leaf of
27.1 um, drives 8 to 18 flops, and its driver sees a clean input of 5.9 to
17.6 ps.

6 Diagnosis
===========

Hold buffers come from the scan chains. 10,175 of the 10,911 (93%) end at
an SI pin, almost always one buffer a hop, and the hops that carry one
buffer have a mean skew of +0.4 ps at FF, so skew does not cause them. A
bare QN to SI hop sits close to the SI hold time at FF, and by the
estimate above most hops held between 0 and 15 ps before repair, inside
the flow's hold margin of 15 to 20 ps (the record of run 5, section 1). Only the
166 hops with two buffers follow skew (+26.7 ps). Macro inputs take 16
buffers and no macro pin has one in front of it, because the macro clock
lead of 34.7 ps or more at FF covers their hold. Functional D pins take
413 and paths from input ports 307. The count can fall by repairing SI
pins with a smaller margin than data pins, or by hops that carry their own
delay, and a lower clock skew alone will not reduce it.

Skew is local to bank 0's write buffer, and global only through it. Pairs
within one branch stay within 17 ps at FF and 22 ps at SS, and bank 1's
sixteen slot branches spread 14 ps at most. Bank 0's sixteen slot
branches each spread 43 to 89 ps at SS inside one gate, and hold the
latest sink of the die (502.7 ps) and the worst pairs between branches
(+60.2 ps hold, -52.3 ps setup). Early branches are the I2E descriptor gate
(373.8 ps) and bank 0's slots 4, 9 and 0 (378 ps). Late branches are the
CNP generator's written gate (443.3 ps) and bank 0's slots 3, 13 and 8
(417.8 to 439.0 ps). Bank 0's slot gates are clocked at 210 to 259 ps
against 274 to 277 ps in bank 1, so the tree below each of them is deeper
and longer.

The slew misses are the leaves of the same branches. Each is a BUFx5,
BUFx6f or BUFx10 leaf buffer driving 8 to 18 flops over 70 to 96 um of
routed wire, with a clean input, so the wire length and not the driver's
input or the fanout breaks 60 ps. Bank 0 spans two macro pairs at BANKS = 2, so
each slot's row flops are spread further than bank 1's. Splitting these
28 leaves, or clustering each slot's flops by location under its gate,
should remove the slew misses and most of bank 0's skew together.

7 Not measured
==============

Shift mode was not loaded. Scan hop arrivals are func-mode arrivals,
which equal the shift-mode ones because every gate passes the clock in
shift, but the shift-mode slack of the hops was not read. The slack of a
hop without its buffer is an estimate from the buffer's delay, outside the
script, and no database without the buffers was timed. The hold buffer
causes are structural, from the netlist, and say nothing about which of
several paths through a buffer needed it. The design-figures target of
the Makefile was not run. The same commands were run by hand on run 5's
database, and the bad inputs were run with the Makefile's settings, all
four rejected, the new ``figures_dangling_hold_buffer`` case among them.
