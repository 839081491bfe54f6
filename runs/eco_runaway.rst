.. ==========================================================================
.. eco_runaway.rst : cause of the routed ECO's router runaway
.. ==========================================================================

=======================================
Routed ECO: cause of the router runaway
=======================================

1 Symptom
=========

In run 5 an ECO that resized cells and added one hold buffer on the
routed database (scripts of 42f1cb0) made the detailed router run away on
the 128 changed nets: 1.8 million violations at 70% of its first pass and
37.7 GB. The ECO stage has swapped threshold voltages only since then.
That run's router log was overwritten by the later swap-only run, so the
cause was looked for by reproducing the attempt.

2 Reproduction and cause
========================

The 42f1cb0 stage was run unchanged on a small ASAP7 block with the same
flow settings (2,137 instances, routed, with setup and hold misses made
by a tighter clock), and once more with only its two extraction calls
removed. The following table compares the two runs.

=============================  ==========  ==============  ===================================
Run                            Nets        Violations      Result
                               rerouted    after pass 1
=============================  ==========  ==============  ===================================
42f1cb0 as committed           261         22,571          DRT-0206 after 67 nets with a pin
                                                           not visited
42f1cb0 without extraction     187         45              0 violations after pass 2
=============================  ==========  ==============  ===================================

The router's lines from the failing run were these.

.. code-block:: text

   Completing 100% with 22571 violations.
   Error2: bp.y() >= ep.y()( 24561 23031 ) ( 24561 23031 )
   Error: net12 8 pin not visited #guides = 81
   [ERROR DRT-0206] checkConnectivity error.

``extract_parasitics`` rewrites the wiring of every routed net in the
session's database: on the small block 0 of 1,881 routed nets kept their
wiring as it was, 1,701 held the same shapes in another order and 180
held more shapes (zero-length segments among them, which the router
rejects). 27 of the 67 nets that the router could not connect are among
those 180. The router then re-checks every rewritten wire of the die,
not the changed nets only. The cause is extraction in the routing
session. The present ECO stage already applies its swaps to a fresh copy
of the routed database for the same reason (9 shapes lost in run 5's GDS
merge).

A second fault showed on the way: ``repair_timing`` on a routed database
stops with signal 11 in the global router's pin-grid lookup, with and
without parasitics, until the session's copy has its wires and guides
removed.

3 Three sessions
================

A three-session ECO (analysis with extraction, edits applied to a fresh
routed database with unchanged cells locked and only the changed nets'
wires destroyed, then detailed route in a session of its own) resized 36
cells and added 96 hold buffers on the small block, rerouted only the 195
changed nets, and ended at 0 router violations in 72 s, with setup from
-54.6 to +5.4 ps and hold from -3.8 to +5.0 ps. On run 5's routed slice its
analysis session alone proposed 118 resizes and one buffer, 51 nets to
reroute.

4 The routed ECO stage in three sessions
========================================

The routed ECO stage now works in rounds of three sessions, each on a
copy of the database of its own. The analysis session extracts the
round's input and reads the SPEF into both corners with ``-corner``. The
threshold-voltage swaps of the earlier stage come first, since they move
no wire. What they leave is mended on a copy whose wires and guides are
removed and whose timing must equal the extraction's: a hold buffer in
front of each endpoint still under the hold margin (section 6; up to
8c70383 this was ``repair_timing -hold``), then design repair (with
scan_en and test_mode free) and a buffer in front of the loads that stay
over the slew limit. Setup misses that the swaps leave go to other drive
strengths of the same cells, each trial timed on the extraction before
the wires are removed (c18d199; before it, to the resizer's setup
repair after the hold buffers). The edits are written as a list. The edit session applies them to a fresh
copy of the input with every other cell locked through legalization,
removes the wiring of the nets whose pins changed or moved, and gives
those nets guides by an incremental global route. The route session
holds the clock trunks as special wiring, routes, and stops on any
violation that the router leaves. The router's check then runs on the
tiles that hold a rerouted net and mends corner pairs with the trunks as
the route stage does. A round after which every endpoint lies within 2 ps
of setup at SS and 3 ps of hold at FF, with no pin over the slew limit,
ends the stage. After three rounds of edits a fourth analysis only
measures, and stops the stage while an endpoint is under its margin,
naming each.

Three findings on the trial block shaped the sessions:

* The incremental global router takes every net of a cell that changes
  master for changed and deletes its wiring, 803 nets for 350 swaps of
  flavour. The edit session therefore makes the swaps before the global
  router starts its incremental mode.
* The detailed router sweeps the whole die in its first passes however
  few nets lack wiring. With every other net held as special wiring as
  well, 16 to 45 violations, most of them shorts on M2, stayed through
  55 passes, and its memory rose to 9.5 GB, against 5.5 GB with the
  trunks alone held. Only the trunks are therefore held, and the router
  may move the neighbours of a changed net.
* With the SPEF read into each corner, the scan enable net of 45 loads
  read 339 ps at FF against the 320 ps limit, as a session of the FF
  corner alone also read it. Read without ``-corner`` as before, the
  stage saw no pin over the limit. Design repair found the net and left
  it, so the loads over the limit get a buffer of their own.

5 Trial of the stage
====================

This section gives the stage as of 8c70383, whose hold repair was
``repair_timing -hold``; section 6 gives the present stage on the same
trial database.

The trial block is the register port alone (``ccp_axil_slave`` and
``ccp_regs`` with both reset synchronizers, 9,251 synthesized cells and
10,688 routed instances, taps included). It has an outline and pins of
its own and was built by the flow's stages from the taps to detailed
route, the clock stage without its macro step, with hold repaired to a
margin of 0 ps in 4_3 and 5_1. Its ECO ran
with a 900 ps clock and an 18 ps hold uncertainty, so that setup, hold
and slew all missed on the routed wires. The scripts of the trial block
are not in the repository. The following table gives the stage's own
figures on its extraction (SS and FF read in one session) and those of
one session for each corner.

=================================  ==========  ==========  ==========  ==========
Figure                             Before,     After,      Before,     After,
                                   stage       stage       one corner  one corner
=================================  ==========  ==========  ==========  ==========
Setup WNS at SS                    -13.8 ps    +15.9 ps    -13.79 ps   +15.21 ps
Setup TNS at SS                    -152.1 ps   0.0 ps      -152.1 ps   0.0 ps
Hold WNS at FF                     -10.3 ps    +3.1 ps     -10.35 ps   +3.11 ps
Hold WNS at SS                     -4.5 ps     +21.1 ps    -4.55 ps    +21.06 ps
Pins over the slew limit at FF     17          0           17          0
=================================  ==========  ==========  ==========  ==========

One round of edits closed the block: 54 cells swapped faster and 295
slower, one slew driver swapped, 74 hold buffers and one slew buffer
inserted, 150 nets routed again and 45 of their neighbours moved by the
router, 0 violations after detailed route, and the 64 trunk nets
unchanged. The router's check over 9 of the 15 tiles found 146 markers,
all at a window edge. Four of them, end-of-line markers of one rerouted
net on M6, were not among the 142 of the route stage's check. The rule
report reads as before the ECO (0 unpadded cells, 0 shapes on reserved
tracks, 0 unrouted nets, and the 2 low trunk segments of the trial
block's two clock ports, which have no stack). At 6 threads the stage
took 471 s: 74 s for the first analysis, 13 s for the edits, 257 s for
the route session, whose router took four passes and 231 s at a peak of
5.4 GB, 99 s for the check and 28 s for the second analysis. The earlier stage, swaps
alone, stopped on the same database with 82 endpoints under 3 ps of hold
at FF.

The following table gives the stage's bad inputs, each run on the same
trial database.

==============================  =========================================  ===============================
Bad input                       Stop                                       Where
==============================  =========================================  ===============================
eco_hold_against_setup.tcl      1 endpoint named, hold -975.3 ps at FF     round 1, which found no edit
eco_blocked_buffer.tcl          3 router violations named (2 shorts with   route session of round 0, after
                                the obstruction, 1 spacing)                the router's last pass
eco_late_capture_clock.tcl      4 scan hops named, hold -9.0 to -4.2 ps    measurement after round 2
==============================  =========================================  ===============================

None of them wrote 5_3_eco.odb.

6 Hold buffers of the stage's own
=================================

On run 16's routed database ("Stages that stop on what they leave",
section 7) the stage's analysis read one scan hop,
``u_e2i.s3_data[15]_reg/QN`` to ``u_verdict_merge.g_rob[21].flow[5]_reg/SI``,
at -1.9 ps of hold at FF after its swaps, and gave it to
``repair_timing -hold``. The resizer's table began at that endpoint at
-1.918 ps and ended at +7.975 ps, at another endpoint, with 0 cells
resized and 0 buffers: its repairs estimate every net from placement
again, over the extraction that the session had read, so it saw no miss
and made no edit, and the round stopped as one that found none. Hold is
therefore no longer given to the resizer. Each endpoint still under the
hold margin after the swaps gets a hold buffer in front of its pin, at
its cell, chosen on the session's timing of that endpoint alone, which
is the extraction's but for the buffer's two nets: the kit's
``HB1xp67`` to ``HB4xp67`` in RVT from the least delay up, the first
that leaves the endpoint 1 ps over the margin at FF while its setup at
SS stays at or over the setup margin, or the largest that setup allows.
Where setup allows none, the buffer is taken back in the database and
the endpoint stays, so that the round that finds no edit names it. The
resizer kept design repair and setup repair; since c18d199 it keeps
design repair alone. The next round's
extraction judges every edit.

On the trial database of section 5, at 2 threads, the present stage
gave:

.. code-block:: text

   eco: round 0, extracted, setup WNS -13.8 ps, TNS -152.1 ps at SS, hold WNS -10.3 ps at FF, -4.5 ps at SS, 17 pins over the slew limit
   eco: round 0, after the swaps, setup WNS 15.9 ps, TNS 0.0 ps at SS, hold WNS -6.3 ps at FF, 7.6 ps at SS, 17 pins over the slew limit
   eco: 72 hold buffers inserted for 72 endpoints under 3.0 ps at FF
   eco: round 0, 0 violations after detailed route, 146 changed nets routed, 6 neighbours rerouted
   eco: round 1, extracted, setup WNS 15.9 ps, TNS 0.0 ps at SS, hold WNS 3.1 ps at FF, 21.2 ps at SS, 0 pins over the slew limit

Every hold buffer is an ``HB1xp67``, after which the session timed its
endpoint at +6.7 to +20.8 ps at FF. The 350 swaps, the slew buffer
and the end figures are those of section 5, with 72 hold buffers where
``repair_timing -hold`` had inserted 74. The router's check over 7 of
the 15 tiles found 131 markers, all at a window edge. The sessions took
93 s (analysis), 16 s (edits), 625 s (route), 165 s (check) and 24 s
(second analysis) at 2 threads. With each hold buffer placed at its
endpoint's pin rather than at its cell's origin (1ffdd95), a run at one
thread on a shared core gave the same figures: 72 hold buffers, 146 nets
routed again, 7 neighbours moved, 0 router violations, 131 markers at a
window edge, and setup +15.9 ps at SS, hold +3.1 ps at FF and +21.3 ps
at SS after the round.

The stage's bad inputs were run again on the trial database at one
thread, with the stage of 169d968 (the first two) and e204b1e (the
third):

==============================  =========================================  ===============================
Bad input                       Stop                                       Where
==============================  =========================================  ===============================
eco_hold_against_setup.tcl      1 endpoint named, hold -975.4 ps at FF;    round 1, which found no edit
                                round 0 took back its buffer, since no
                                hold buffer left its setup at 2 ps
eco_blocked_buffer.tcl          4 router violations named, all shorts      route session of round 0, after
                                on M2 with the obstruction                 the router's last pass (the 60th)
eco_late_capture_clock.tcl      6 scan hops named, hold -7.6 to -1.5 ps,   measurement after round 2
                                after 76, 6 and 4 hold buffers in
                                rounds 0 to 2
==============================  =========================================  ===============================

None of them wrote 5_3_eco.odb.

On run 16's routed database the analysis session put one ``HB1xp67``
in front of ``u_verdict_merge.g_rob[21].flow[5]_reg/SI`` (timed at
+35.1 ps at FF in that session) and listed 2 nets to route again with
238 swaps. The route session's router then stopped in its first pass,
at 20% and 3 minutes in, on a pin of a net that no edit had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_bank\[1\].u_bank.g_slot\[15\].row\[110\]_reg/SE does not have access point

Its first pass had found 19 violations by 30% on the wiring that the
route stage had left, which on the trial block it had not, and it
stops on the first pin without an access point on a net that it takes
up. The pin is the scan enable of a bank flip-flop on a net of 68 pins;
the router's pin access had found access points for every pin
(``#stdCellPinNoAp = 0``). The stage now gives such a pin's net to the
edit session again, which removes its wiring too, and tries the route
again, ten times at most, as "signoff help closing" gives for an ECO
on a routed block. The second try went past that pin and stopped at
60% on another scan enable, ``u_e2i.u_queue.g_entry[6].value[90]_reg/SE``
(a net of 72 pins). Clearing every pin's preferred access point before
the route, tried once, stopped on the first pin again, and is not in the
stage. The route session of the slice holds about 30 GB, so it cannot
run beside the route stage of another run. The third try of that run
was stopped by hand, and a later run of the stage was ended by the
kernel in its second try, when a release run's trunk pass needed the
memory, so no try beyond the second has run to its end on this
database, and how many the slice needs is not known from it.
