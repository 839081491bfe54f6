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

3 Status
========

A three-session ECO (analysis with extraction, edits applied to a fresh
routed database with unchanged cells locked and only the changed nets'
wires destroyed, then detailed route in a session of its own) resized 36
cells and added 96 hold buffers on the small block, rerouted only the 195
changed nets, and ended at 0 router violations in 72 s, with setup from
-54.6 to +5.4 ps and hold from -3.8 to +5.0 ps. On run 5's routed slice its
analysis session alone proposed 118 resizes and one buffer, 51 nets to
reroute. Its detailed route has not been run on the slice, and these
scripts are not in the flow: the ECO stage still swaps threshold voltages
only, which closed setup in runs 5, 6 and 7.
