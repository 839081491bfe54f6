.. ==========================================================================
.. run5_timing_closure.rst : registered compares, clock balance and ECO
.. ==========================================================================

==================================================
Run 5: registered compares, clock balance and ECO
==================================================

1 What changed
==============

Run 3 missed setup by 170 ps at SS into the macros, with 1,958 failing
endpoints. Its worst path ran from ``s1_op`` through the S1 flow compares,
the stall and the drain decision to the macro address::

    g_bank[0].u_bank.s1_op[27]_reg/QN   0.469
    _069144_/Y (XOR2x2)                 0.614   compare starts
    _069158_/Y (NAND2x1)                0.842   compare ends
    ...u_macro/addr_in[3]               1.252   slack -0.170

The following changes went into run 5. Each is described in the
specification, sections 2.2, 7.2, 14 and 15.

==========================  ===============================================
Change                      Reason
==========================  ===============================================
S1 compares registered      the path above (run 3)
a cycle ahead
Macro number registered     its xor of the flow bits led the next path to
with the op                 the macro address, -140 ps at the clock stage
                            of a first try of run 5
Outline held constant       the frozen RTL's core, which the registered
                            compares would have narrowed by 1.5 um
Reset pins behind eight     shift-mode hold, -76 ps at SS in run 3
buffers
One tie cell per constant   0.91 ns of slew behind two shared tie cells
load                        in run 3
Clock nets over 70 um       clock-pin slew of 147 ps at TT in run 3
buffered
Clock gate branches         branch means 340 to 418 ps at SS, gates'
balanced                    clock pins up to 200 ps early
Macro clock leads settled   moving buffer inputs alone did not settle in
with series buffers         four rounds
Setup margin 20 ps, hold    run 3 lost 45 ps of setup from placement to
15 and 20 ps                global route and missed hold by 2.7 ps at FF
Threshold-voltage ECO on    the last setup misses on routed wires
the routed database
==========================  ===============================================

The bench passes 14 of 14 runs with the registered compares, and the
assertions that check each against the compare it replaces never fired.

2 Stages
========

The following table gives each stage's wall time and its own lines.

=================  ========  =====================================================
Stage              Seconds   Report lines
=================  ========  =====================================================
3_1_gplace         845       11,745 flip-flops swapped to scan
3_3_repair         100       186 tie cells added, one for each constant load
3_4_dplace         34        68,432 instances, WNS -2.3 ps at SS, ideal clocks
4_1_cts            59        49 buffers on 41 clock nets over 70 um
4_2_clocks         215       192 buffers in front of clock gates, branch means
                             392 to 418 ps at SS; macro clock leads 40.0 to
                             58.2 ps at FF with 4 series buffers; clk_axi 1.8 ps
                             ahead with 21 buffers; setup WNS -119.4 ps
4_3_repair         1,209     80,615 instances, 9,099 hold buffers, setup WNS
                             -7.3 ps, TNS -0.12 ns, hold WNS +12.0 ps
5_1_grt            1,229     0 overflow; setup WNS -37.1 ps before repair,
                             -20.8 ps and TNS -0.23 ns after; 1,813 more hold
                             buffers; hold WNS +9.6 ps
5_2_route          3,069     0 violations after the seventh pass, peak 32.1 GB
                             on 10 threads
5_3_eco            117       extracted: setup WNS -25.5 ps, TNS -0.15 ns on 15
                             endpoints; 68 cells one threshold voltage faster;
                             setup WNS +0.6 ps, hold WNS +4.3 ps
5_4_fill           30        fill, DEF and netlist
=================  ========  =====================================================

The following table compares the setup figures with run 3 at each point.

==========================  ==================  ==================
Point                       Run 3               Run 5
==========================  ==================  ==================
after clock stage           -173.1 ps           -119.4 ps
after repair                -121.4 ps           -7.3 ps
global route                -166.6 ps,          -20.8 ps,
                            -162.8 ns           -0.23 ns
sign-off, SS                -170.2 ps,          see section 3
                            -140.8 ns
==========================  ==================  ==================

3 Sign-off
==========

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran the whole
sign-off in both modes and renewed runs/signoff.csv. Its last line::

    SIGNOFF FAIL ccp_slice (not signed off): 24 passed; failed: slack; open: rtl, clocks, electrical

Slack failed only because three rows of signoff/pending named setup and
hold items that now pass (``setup/func/SS``, ``hold/func/FF``, ``hold/shift/*``),
which the command asks to remove. With them removed, ``signoff run
--only slack,clocks,electrical`` passes slack 36 of 36 and leaves clocks and
electrical open, as listed in signoff/pending.

==========================  ==================  ==================
Figure                      Run 3               Run 5
==========================  ==================  ==================
setup, func, SS             -170.2 ps,          +0.6 ps
                            1,958 endpoints
hold, func, FF              -2.7 ps             +6.0 ps
hold, shift                 -76.1 ps at SS      +6.0 ps at FF
electrical slew             0.91 ns, 303 pins   0.405 ns, 37 pins
clock-pin slew at TT        147 ps, 125 pins    78.4 ps, 241 pins
port register spread, SS    50.5 ps, 24 regs    49.5 ps, 1 reg
power                       88.3 mW             88.8 mW
IR drop                     1.02%               1.13%
wire length                 668 mm              661 mm
placed instances            79,036              82,469
hold buffers                6,993               10,911
==========================  ==================  ==================

The following table gives the project's own checks on the routed
database.

====================  ======  ===============================================
Check                 Result  Lines
====================  ======  ===============================================
rule report           FAIL    0 unpadded, 11,339 low trunk segments, 0
                              shapes on reserved tracks, 0 unrouted nets
rule report cases     pass    4 of 4 bad inputs rejected
design figures, SS    FAIL    clk_core port spread 49.5 ps against 47.1
design figures, FF    pass    macro clock leads 34.5 to 58.2 ps, port spread
                              26.5 ps, SLVT 7.79%
design figure cases   pass    3 of 3 bad inputs rejected
scan shift            pass    8 of 8 chains (1,665 flip-flops each on clk_core,
                              90 on clk_axi); short-chain case rejected
four-state run        pass    0 of 15 control outputs unknown; cut core
                              reset case rejected
====================  ======  ===============================================

The remaining slew misses are the 37 loads of one net, a BUFx10 driving
69 inputs over 79 um, which the flow never repairs on routed or
global-route parasitics. The clock-pin slew misses sit mostly at the
leaves of the write buffers' branches.

4 What failed on the way
========================

The first ECO resized cells and added a hold buffer, destroyed the wires
of the 128 changed nets and routed them again. The detailed router ran
away (1.8 million violations at 70% of its first pass, 37.7 GB) and was
stopped. Before that, the resizer stopped with RSZ-0074 when it rebuffered
a routed net, and its swap-only repair crashed with signal 11. The stage
now swaps threshold voltages by its own loop, which keeps every wire.

The first sign-off run of the swapped database failed LVS: 9 wires of the
database were missing from the GDS. Extraction had reordered the wires in
the database that the stage wrote, and the GDS merge lost some of the
short segments. The stage now writes the swaps into a fresh copy of the
routed database, whose wires equal the router's.

The ``route`` target did nothing, because it named the final database
before it was defined; it now names the routed database.
