.. ==========================================================================
.. router_markers.rst : markers of the router's check on run 10's route
.. ==========================================================================

=====================================
Router's check on the routed database
=====================================

1 The check in the route stage
==============================

After the full pass the route stage restores the clock trunk nets as
ordinary nets with their via stacks (5_2_restored.odb). It then runs the
detailed router's own check, ``drt::check_drc``, to find the Corner
Spacing pairs of a trunk wire and a regular net, which the full pass does
not see while the trunks are held as special wiring (run 7 record,
section 8). It mends each pair and writes 5_2_route.odb.

In run 10 the check ran over the whole die in one box. It reported 913
markers and mended 1, and the stage printed ``route: 912 markers of the
router's check not mended``. The full pass had counted 0 violations, and
the sign-off command's routing, DRC and LVS checks passed on the final
database. On run 9's database the same check peaked at 36.2 GB, so that
nothing else could run beside it.

Every figure below was measured on run 10's databases (release 1.0,
37d5ec2), with 4 threads, unless a line says otherwise.

2 Markers by class
==================

The route stage now writes a class table of every marker
(reports/5_2_corners_classes.txt). A marker's sources are the nets that
the check names: ``trunk`` for a clock trunk net, ``clock`` for any other
clock net and ``signal`` for the rest. No marker named a supply net, a
macro, a pin or an obstruction. A marker with one source lies between two
shapes of one net. The place is ``edge`` when the marker lies within
50 nm of an edge of the check's windows (section 3) and ``inside``
otherwise. The following table is the class table of the tiled check on
run 10's restored database, which found the same 913 markers as run 10's
check over the die.

=====================  =====  ==============  ======  =====  =============================================
Rule                   Layer  Sources         Place   Count  Sample centres (um)
=====================  =====  ==============  ======  =====  =============================================
Corner Spacing         M2     clock, clock    edge    1      259.767,75.807
Corner Spacing         M2     clock, signal   edge    4      144.243,39.897 86.391,67.833 86.823,67.833
Corner Spacing         M2     signal          edge    1      219.555,31.923
Corner Spacing         M2     signal, signal  edge    29     129.339,3.987 138.735,3.987 51.147,39.897
Corner Spacing         M3     clock, signal   edge    4      79.803,24.471 127.683,92.583 151.623,87.543
Corner Spacing         M3     signal          edge    1      79.803,56.871
Corner Spacing         M3     signal, signal  edge    39     3.987,44.757 127.683,32.733 127.683,47.421
Corner Spacing         M4     clock, signal   edge    1      209.961,87.780
Corner Spacing         M4     signal, signal  edge    9      153.153,55.860 165.789,55.860 149.172,87.780
Corner Spacing         M5     signal, signal  edge    2      119.700,82.800 155.604,171.636
Corner Spacing         M6     signal, trunk   inside  1      144.243,89.136
Lef58EolKeepOut        M2     clock           edge    33     103.203,39.879 103.203,39.870 103.203,39.888
Lef58EolKeepOut        M2     signal          edge    286    56.403,31.941 56.403,31.932 56.403,31.950
Lef58EolKeepOut        M2     signal, signal  edge    4      91.759,59.229 111.731,64.125 179.555,58.455
Lef58EolKeepOut        M3     clock           edge    6      151.632,35.307 151.650,35.307 151.641,35.307
Lef58EolKeepOut        M3     signal          edge    130    31.932,6.543 31.941,6.543 31.950,6.543
Lef58EolKeepOut        M3     signal, signal  edge    20     157.959,23.935 174.627,11.975 211.239,11.975
Lef58EolKeepOut        M3     signal, trunk   edge    1      246.951,27.939
Lef58EolKeepOut        M4     clock           edge    6      85.437,23.916 85.437,23.904 85.437,23.928
Lef58EolKeepOut        M4     signal          edge    54     67.869,23.964 67.869,23.952 67.869,23.976
Lef58EolKeepOut        M4     signal, signal  edge    2      143.633,87.492 211.475,87.876
Lef58EolKeepOut        M5     signal          edge    39     147.660,58.932 147.672,58.932 147.648,58.932
Lef58EolKeepOut        M5     signal, signal  edge    2      126.324,91.765 140.820,75.819
Lef58SpacingEndOfLine  M2     clock           edge    2      137.367,39.879 91.467,75.789
Lef58SpacingEndOfLine  M2     signal          edge    21     84.834,39.879 96.111,31.941 100.431,39.879
Lef58SpacingEndOfLine  M3     signal          edge    17     79.821,28.689 127.701,26.970 123.669,35.307
Lef58SpacingEndOfLine  M4     clock           edge    1      85.437,23.916
Lef58SpacingEndOfLine  M4     signal          edge    18     67.869,23.964 68.589,23.964 84.825,55.836
Lef58SpacingEndOfLine  M5     signal          edge    11     147.660,58.932 215.484,69.988 119.676,81.776
Metal Spacing          M1     clock           edge    2      219.442,75.498 219.429,75.498
Metal Spacing          M1     signal          edge    5      247.387,11.440 247.401,11.440 75.789,45.258
Metal Spacing          M1     trunk           edge    2      75.789,24.448 111.699,56.285
Metal Spacing          M2     clock           edge    11     103.203,39.879 137.367,39.879 103.059,67.851
Metal Spacing          M2     signal          edge    74     56.403,31.941 96.111,31.941 100.431,39.879
Metal Spacing          M3     clock           edge    1      151.641,35.307
Metal Spacing          M3     signal          edge    33     31.941,6.543 247.401,9.117 51.849,46.644
Metal Spacing          M4     signal          edge    3      155.178,87.804 201.258,119.676 67.338,119.724
Metal Spacing          M5     signal          edge    8      147.660,58.932 119.676,81.776 119.676,99.116
Min Width              M2     signal          edge    3      91.755,59.211 179.559,58.437 71.811,130.257
Min Width              M3     signal          edge    22     157.977,23.931 174.609,11.979 211.257,11.979
Min Width              M4     signal          edge    2      143.643,87.468 211.482,87.900
Min Width              M5     signal          edge    2      126.348,91.760 140.844,75.823
=====================  =====  ==============  ======  =====  =============================================

One class is a real violation: the M6 Corner Spacing pair of net9098 and
the trunk net ``clknet_3_4_0_g_bank[0].u_bank.g_slot[9].gclk``, which
the stage mends (run 7 record, section 8). Its cause is the held trunk
wiring, and its fix is the mend. Every other class lies on the edges of
the check's windows and is not a violation of the layout (section 3).

3 Cause: the edges of the check's windows
=========================================

The check cuts its box into windows of 7 by 7 gcells (3.99 um, with the
570 nm gcell grid of the route stage), counted from the gcell that holds
the box's lower-left corner. Over the die the window edges lie at
multiples of 3.99 um from the origin. The following table gives what
ties the 912 unmended markers to those edges.

=============================================  ==============================================
Measurement                                    Result
=============================================  ==============================================
Distance to the nearest window edge            912 of 913 within 42 nm (12 nm for 551);
                                               the M6 pair at 601 nm
Share expected by chance within 42 nm          about 5%
Box of one tile, windows as over the die       106 of the 106 markers of the die's check
Same tile in a box whose windows start two     45 of the 109 markers of the die's check in the
gcells higher                                  box, and no other
Final GDS, one-source markers with an area     425 of 430 lie wholly on metal of their own
                                               layer (the other 364 one-source markers are
                                               lines on the edges of those same boxes)
Final GDS, two-source markers                  in all 118 unmended ones the two nets'
                                               merged metal overlaps along the track, so
                                               the shapes run side by side
Sign-off DRC (KLayout deck of the kit)         no M2 or M3 error anywhere; within 0.2 um of
                                               the samples below only the via classes
                                               V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2
=============================================  ==============================================

The wiring in the database holds the metal that the check misses. At the
three places below, the net's own wire covers the gap that the check
reports between two of its via pads (database units of 1 nm, read from
5_2_restored.odb with the wire decoder).

.. code-block:: text

   net8286, M5, marker x 119664 to 119688, y 81771 to 81781 (Metal Spacing, EolKeepOut, SpacingEndOfLine)
     VIA56 pad  x 119664 to 119688, y 81717 to 81771
     VIA45 pad  x 119664 to 119688, y 81781 to 81827
     wire       x 119664 to 119688, y 81732 to 81816      window edge x 119700
   net9858, M3, marker x 127692 to 127710, y 61619 to 61627 (Metal Spacing, EolKeepOut)
     VIA23 pad  y 61591 to 61619,  VIA23 pad  y 61627 to 61655
     wire       x 127692 to 127710, y 61326 to 61650      window edge x 127680
   _028587_, M2, marker x 100355 to 100363, y 67842 to 67860 (Metal Spacing, EolKeepOut)
     VIA12 pad  x 100327 to 100355,  VIA23 pad  x 100363 to 100391
     wire       x 100332 to 100386, y 67842 to 67860      window edge y 67830

The two-source markers are the same effect seen between two nets. At
(119.700, 82.800) the check reports a Corner Spacing pair on M5 between
the VIA56 pad of net7047 (ending at y 82795) and a pad of net7242
(starting at y 82805). The wire of net7047 runs on to y 82872, so the two
nets run side by side 24 nm apart on adjacent tracks, which the kit
allows. The two M1 markers of trunk nets are a stack's V12 pad on the
M1 pin of the cell that it lands on (75.789, 24.448 on a BUFx12f cell). In the GDS the pad lies wholly inside the cell's M1 metal.

The markers therefore come from how the check is run, not from the
layout. How the check loses the wire near a window edge was not found,
since the router's source is not on the machine.

4 The detailed-route database and the router's settings
========================================================

The check was run in one box of 8 by 8 windows (95.760, 55.860 to 127.680,
87.780 um), which lies on the window grid of the die's check, in four
sessions. The following table gives the markers found.

======================================================  =======  =======
Database and session                                    Markers  Peak
======================================================  =======  =======
5_2_restored.odb, fresh session                         61       7.34 GB
5_2_restored.odb, ``set_routing_layers -signal M2-M7``  61       7.34 GB
5_2_detail.odb, fresh session                           60       7.35 GB
5_2_detail.odb, set up as 5_2_detail.tcl                60       7.35 GB
======================================================  =======  =======

The session set up as 5_2_detail.tcl sourced rules.tcl and
trunk_drops.tcl, set 4 threads and ran ``set_routing_layers -signal
M2-M7`` before the check. The options of ``detailed_route`` in that
script (the report, 64 iterations, verbosity) take effect only by
routing and were not applied, and the script sets no via-in-pin layers.
The markers were the same in all four sessions but one. The
one that 5_2_detail.odb lacks is the M1 Metal Spacing marker of the trunk
net ``u_regs.table_ctrl_clk`` at (111.699, 56.285), on a stack that is
drawn only when the trunks are restored. The markers do not come from
the read-back of the database, from the held trunks or from the settings
of the full pass.

The tiled check (section 5) was also run over the whole of
5_2_detail.odb, the database as the full pass left it. It found 910
markers, all at a window edge, in 21 min 18 s with a peak of 7.36 GB.
The following table gives the markers that differ from the 913 of the
restored database. The other 909 are the same on both.

===========================================  ===========================  =============================
Marker                                       5_2_restored.odb             5_2_detail.odb
===========================================  ===========================  =============================
Corner Spacing, M6, net9098, (144.243,       trunk net, inside            not reported
89.136)
Metal Spacing, M1, (75.789, 24.448)          trunk net, at the V12 pad    no stack drawn
Metal Spacing, M1, (111.699, 56.285)         trunk net, at the V12 pad    no stack drawn
Lef58EolKeepOut, M3, net10105,               with the trunk net           with the pillar cell
(246.951, 27.939)                                                         (clkbuf_4_14__f_...)
===========================================  ===========================  =============================

On the database as the full pass left it, the check does not report the
one real pair either, because the trunk is special wiring there, as it
was for the full pass. The check on the restored database is what finds
it. The tiled check on 5_2_restored.odb wrote a 5_2_route.odb that is
byte for byte run 10's, and the check of the mended region on it read 0
markers, as in run 10.

5 The check in tiles
====================

The check builds its work for the whole box at once, so its memory
follows the box. The following table gives the peaks of single boxes on
the restored database.

=======================  ========  =========
Box                      Peak      Wall time
=======================  ========  =========
1 um square              1.1 GB    4 s
30 um square             6.2 GB    33 s
31.9 um (8 windows)      7.3 GB    not timed
60 um square             13.8 GB   62 s
whole die (run 9)        36.2 GB   4 min
=======================  ========  =========

The route stage now checks the die in tiles of 6 by 6 windows (23.94 um),
each checked in a box grown by one window on every side, in one session.
Tiles and boxes are whole windows counted from the gcell grid's origin,
so that every box has the windows of the check over the die. A marker is
kept only by the tile that holds its lower-left corner. The markers are
written to reports/5_2_corners_before.rpt in the router's format, the
class table to reports/5_2_corners_classes.txt, and the mend and the
region file are as before. The stage stops on a report line it does not
understand, on a report count that differs from the router's marker
category, and on a marker source of an unknown kind.

A first attempt used tiles of up to 31 um with a halo of 1 um, not on
the window grid. It found 726 of the 913 markers (7.1 GB, 733 s), which
led to the window grid above. The following table compares the tiled
check on the restored database with run 10's check over the die.

=================================  ======================  ======================
Restored database                  Run 10, one box         Tiles, 4 threads
=================================  ======================  ======================
boxes                              1                       96
markers                            913                     913, the same set
markers at a window edge           912                     912
pairs mended                       1 (net9098 on M6)       1 (net9098 on M6)
region file                        142241 87120 146245     the same
                                   91152
5_2_route.odb                      written                 byte for byte the same
peak of the session                36.2 GB (run 9)         7.31 GB (VmHWM);
                                                           7.48 GB by time -v
check, wall time                   4 min (run 9)           1,455 s
session, wall time                 not measured            24 min 19 s
mended region, own session         0 markers               0 markers, 1.15 GB, 8 s
=================================  ======================  ======================

The tiled check takes about 20 minutes more than the check over the die,
because each box also checks its halo and each call reads the design
again. It adds about a fifth to the route stage's 97 minutes, and needs
7.5 GB of the machine instead of 36 GB.

Two test cases in tests/cases/ must stop the stage. Each is applied in
memory through ``CORNERS_PATCH`` and checks one tile of four windows:
corners_extra_marker.tcl adds a marker to the router's report, and
corners_unknown_source.tcl gives every marker a source of an unknown
kind. Both stopped the stage with exit status 1 before 5_2_route.odb was
written, with these lines.

.. code-block:: text

   trunk drops: .../5_2_corners_before.rpt.tile lists 37 markers, the router 36
   trunk drops: marker source not understood: other:region:clknet_2_1__leaf_u_regs.g_table_data\[0\].data_clk

A case is run as ``BUILD=<folder with 5_2_restored.odb> THREADS=4
CORNERS_PATCH=tests/cases/<case>.tcl openroad -no_init -exit
flow/tcl/5_2_corners.tcl``. The first version of the second case changed
only the first marker of the tile's report, which lay in the halo and was
dropped, so the stage passed; the case now changes every marker. A
third case, corners_again_new_marker.tcl, belongs to the check of the
mended region that 5_2_route.tcl runs after the repair. It drops one
marker from the list of the check of the die, so that the region check
finds it anew and stops (the run 12 record, section 4).

6 Not run or not settled
========================

- How the check loses a net's wire near a window edge was not found
  (section 3). The class table marks such markers, and the stage leaves
  them as before.
- A check over the whole of 5_2_route.odb was not run. Its wiring differs
  from the restored database's only by the mend, whose region was
  checked again and read 0.
- The KLayout deck was not run on a window of final.gds. The sign-off
  run's DRC result (107 windows over the die) was read instead.
- The five one-source markers that do not lie on metal in the GDS (two
  M1 Metal Spacing, two Corner Spacing and one EolKeepOut on M2) were not
  looked at one by one. All five lie at a window edge.
- The check of the mended region in 5_2_route.tcl ran in a box that was
  not on the window grid up to run 11. It read 0 markers in run 10 and
  here. It now runs on whole windows (2a221e1) and lets stand only the
  window-edge markers that the check of the die found (713bcb3).
