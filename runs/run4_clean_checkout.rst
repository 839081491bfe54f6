.. ==========================================================================
.. run4_clean_checkout.rst : make signoff from a clean checkout
.. ==========================================================================

==========================================
Run 4: make signoff from a clean checkout
==========================================

1 What ran
==========

``make signoff THREADS=8`` ran once in a fresh clone of commit 23265d6,
with an empty build folder. It rebuilt every stage from synthesis to GDS,
ran ``signoff run signoff/ccp_slice.toml`` with every check in both modes,
then the project's own checks on the routed database: the rule report, the
design figures at SS and FF, the scan shift simulation and the four-state
run, each with its bad inputs. It took 2 h 17 min of wall time, with a
peak of 31.7 GB in detailed routing, and ended with exit status 2 because
two of the project's checks failed, as listed below.

The following table gives each stage's wall time in seconds.

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      15       3_3_repair         84
2_2_macros         13       3_4_dplace         33
2_3_rules_taps     13       4_1_cts            50
2_4_pdn            108      4_2_clocks         208
2_5_scan_swap      15       4_3_repair         290
3_1_gplace         696      5_1_grt            194
3_2_scan_stitch    22       5_2_route          3,416
5_3_fill           30
=================  =======  =================  =======

Detailed routing took 57 minutes, against 42 in run 3, because it shared
the machine with other runs.

2 Results
=========

Every figure equals run 3's, which ran the same scripts stage by stage:
global route ended at setup WNS -166.6 ps and TNS -162,843.2 ps, detailed
routing with 0 violations, and sign-off with the same slacks. The sign-off
run's last line::

    SIGNOFF OPEN ccp_slice (not signed off): 24 passed; open: rtl, slack, clocks, electrical

The following table gives the project's own checks.

====================  ======  ===============================================
Check                 Result  Lines
====================  ======  ===============================================
rule report           FAIL    0 unpadded, 8,955 low trunk segments, 0 shapes
                              on reserved tracks, 0 unrouted nets
rule report cases     pass    4 of 4 bad inputs rejected
design figures        FAIL    clk_core port spread 52.5 ps against 47.1 at
                              SS; macro clock leads -31 to +18 ps at FF
design figure cases   pass    3 of 3 bad inputs rejected
scan shift            pass    8 of 8 chains
scan shift case       pass    short chain rejected
four-state run        pass    0 of 15 control outputs unknown
four-state case       pass    cut core reset rejected
====================  ======  ===============================================

3 What it showed
================

The run showed that ``make signoff`` rebuilds and judges the whole design
from committed files alone, and that the flow repeats exactly at a fixed
thread count.

The macro clock lead in the design figures is wrong in this commit. The
script estimated the routed database's parasitics from placement with the
default wire model, which puts clock wires at about 51 ohm/um where the
stages assume M6. With the sign-off run's extracted parasitics of run 3,
the same script reads leads of 29.8 to 70.1 ps at FF. A later commit reads
the extracted parasitics.

4 Not checked
=============

Lock had nothing to compare in the clone and reported not applicable.
Antenna, frozen, rebuilt, levels and faults had nothing to judge, as in
run 3.
