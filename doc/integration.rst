.. ==========================================================================
.. integration.rst : placing, powering, clocking and timing ccp_slice
.. ==========================================================================

=======================================
Kereru-CCP slice: integration notes
=======================================

1 Design
========

``ccp_slice`` is one congestion-control translation proxy of the gateway,
hardened flat on ASAP7 at 1.0625 GHz with twelve ``fakeram_256x128``
macros. The chip top places eight of them, one for each port pair. The
ports and their behaviour are in the interface specification, and the plan
behind the figures is in the specification.

Release 1.2 is commit 69cd092, and it is signed off: in run 23, ``make
signoff`` and then ``make handoff`` from a clean checkout of that commit,
the sign-off command ends ``SIGNOFF PASS`` with 28 checks passed, and
every project check and every hand-off check passes (the run 23
record). The views handed over are the ones that run 23's ``make
handoff`` built from its routed and filled database and the parasitics
that its sign-off run extracted.
Release 1.1 (commit 15a32ae, run 14) is superseded.

The figures of sections 2 to 11 are run 23's, and each names its run.
Section 11 gives where each was read. ``make handoff`` builds every view
named here from the routed database.

2 Placement
===========

2.1 Outline
-----------

The slice is a hard block whose outline is the die. The following table
gives its sizes, read from run 23's DEF and abstract. They are the same
as run 14's, and the abstract is the same file (section 8).

==========================  ==================================
Item                        Value
==========================  ==================================
Outline (die)               274.752 x 183.600 um, 50,444.467 um2
Core                        270.432 x 179.280 um
Core origin in the outline  (2.160, 2.160) um
Orientation                 R0 only
Placement grid              2.880 um in x, 8.640 um in y
Signal layers               M1 to M7
Power layers                M8 and M9
==========================  ==================================

The slice must be placed in R0. Mirrored about the y axis, its M7 tracks
would fall half a pitch off the kit's track grid, and mirrored about the x
axis its M6 tracks a quarter pitch, because neither side of the outline is
a whole number of pitches plus twice the first track's offset. The
abstract therefore gives no symmetry.

The origin must lie on the placement grid, counted from the top's own die
origin, with the top's tracks made from the kit as the slice's are. The x
step is the least common multiple of the vertical pitches (M1 and M3 at
0.036 um, M5 at 0.048 um, the reserved M7 period of 0.320 um and M9 at
0.080 um), and the y step that of the horizontal pitches and the row
height (M2 pattern and rows at 0.270 um, M4 at 0.048 um, the reserved M6
period of 0.320 um and M8 at 0.080 um). Every track of the slice then lies
on a track of the top, and every reserved track on the top's every fifth.
Slices side by side therefore stand at least 276.480 um apart in x, and
slices above each other at least 190.080 um apart in y.

2.2 Pins
--------

Every signal pin lies on the outline, 0.084 um deep and 0.024 um wide, on
the layer of its edge. No pin lies on the north edge or on M6 or M7. The
pins of each edge are given below, with the span of their centres, as run
23's abstract places them. They are the same as run 14's.

======  =====  ====  =================  ======================================
Edge    Layer  Pins  Span               Interfaces
======  =====  ====  =================  ======================================
west    M4     440   y 6.588 to 90.876  ``eth_rx_desc_``, ``eth_verdict_``,
                                        ``eth_xon_``, ``eth_cnp_``, one pin
                                        every 4 tracks
east    M4     260   y 5.196 to 92.220  ``ib_tx_desc_``, ``ib_rx_desc_``, one
                                        pin every 7 tracks
south   M5     118   x 125.580 to       ``s_axil_``, clocks, resets,
                     148.044            ``scan_en``, ``test_mode``, one pin
                                        every 4 tracks
south   M5     16    x 17.580 to        ``scan_in`` and ``scan_out`` in
                     257.196            pairs, four on each side of the
                                        centre group
======  =====  ====  =================  ======================================

``clk_core`` lies at x 137.292 um and ``clk_axi`` at x 137.484 um, at the
centre of the south edge, with the resets and test controls beside them.

2.3 Keep-out
------------

The outline already holds 2.160 um of empty margin around the core, so the
slice needs no placement halo of its own. The top keeps its signal shapes
out of the outline on M1 to M7, except on the reserved tracks (section 8),
and joins the slice's supplies only on the M9 straps (section 3). The pins
need room for their escape outside the west, east and south edges, on M4
or M5 at their own pitch.

3 Power
=======

3.1 Connection on M8 and M9
---------------------------

The grid of the slice has rails on M1 and M2, vertical straps on M5 and a
mesh on M8 and M9. The M9 straps are its supply pins, and the top feeds
them from above. The mesh is given in the following table, read from the
supply pins of run 23's abstract. It is the same as run 14's.

=====  ==========  ===  ======  ===========  ======  ======================
Layer  Direction   Net  Straps  First strap  Pitch   Extent
=====  ==========  ===  ======  ===========  ======  ======================
M9     vertical    VSS  27      x 3.920      10.240  y 1.616 to 181.449
M9     vertical    VDD  26      x 9.040      10.240  y 2.151 to 181.449
M8     horizontal  VSS  18      y 1.616      10.240  x 2.356 to 271.760
M8     horizontal  VDD  17      y 6.736      10.240  x 2.996 to 269.676
=====  ==========  ===  ======  ===========  ======  ======================

Every strap is 1.600 um wide, and the first strap is given by its lower or
left edge in outline coordinates. VDD and VSS alternate every 5.120 um.
The vias from M5 to M8 land between the reserved tracks of M6 and M7.

3.2 Share of the IR-drop limit
------------------------------

The specification allows 3% of static drop on each rail, and the drops of
the top and the slice add. The sign-off run of run 23 found the following
drop inside the slice, at 0.70 V, with the 90.2 mW of the sustained
workload at TT and an ideal supply along every M9 strap.

====  ============  ==========  ========================  ===================
Rail  Slice's drop  In mV       Worst point               Left for the top
====  ============  ==========  ========================  ===================
VDD   0.921%        6.45        (209.142, 181.170) um     2.079%, 14.6 mV
VSS   1.052%        7.36        (156.006, 125.820) um     1.948%, 13.6 mV
====  ============  ==========  ========================  ===================

The top must hold its own drop at the slice's M9 straps, at the worst
point along each strap, to the share that is left. A top that feeds the
straps at a few points must count the drop along them as its own, because
the slice's analysis took every strap as ideal over its whole length. The
worst VDD point lies on the clk_core buffer at the clock pin of a
flow-state macro of bank 1, and the worst VSS point on a clk_core leaf
buffer that drives clock gates of bank 0. The macro power comes from the
typical-only macro view, 66.1 mW of the 90.2 mW or 5.5 mW for each macro
against the 2.5 mW that the specification assumes, so the drop is an
estimate (section 10).

4 Clocks
========

4.1 Clock pins and insertion delay
----------------------------------

Both clocks are plain inputs with rising-edge registers behind them. The
following table gives the arrival of the rising edge at the slice's clock
pins of flip-flops and macros, from an ideal edge at the slice pin, without
derates and with extracted parasitics. ``make timing-model`` prints it,
and the figures are those that it printed in run 23's ``make handoff``.

=========  ======  =========================  =====================  ===========
Clock      Corner  Flip-flops min/mean/max    Macros min/max         Sinks
=========  ======  =========================  =====================  ===========
clk_core   SS      291.8 / 387.3 / 547.7 ps   196.0 / 304.3 ps       11,793 + 12
clk_core   TT      220.0 / 285.7 / 402.3 ps   147.5 / 223.3 ps       11,793 + 12
clk_core   FF      179.3 / 229.2 / 322.7 ps   119.5 / 178.5 ps       11,793 + 12
clk_axi    SS      379.1 / 409.0 / 439.6 ps   none                   93
clk_axi    TT      278.0 / 299.5 / 321.8 ps   none                   93
clk_axi    FF      218.6 / 235.2 / 252.6 ps   none                   93
=========  ======  =========================  =====================  ===========

The macro clocks lead their flip-flops on purpose (the specification,
section 15). The Liberty views carry the earliest and latest sink of each
clock as their clock tree arcs. The clk_core clocks of the 540 port
registers lie within 38.0 ps of each other at SS, against the
specification's 47.1 ps, as run 23's sign-off run measured them.

The port budgets of section 6 count from the mean flip-flop arrival. The
top must clock the registers at the other end of each port at that time,
and any difference between the two comes out of the budget.

4.2 clk_axi against clk_core
----------------------------

clk_axi must be clk_core divided by two, with its rising edges aligned
with those of clk_core at the slice's pins. Every transfer between the two
clocks inside the slice is timed as a synchronous path. A misalignment at
the pins adds to one side of the crossing paths and takes from the other.
The following table gives the limits that run 23 leaves, as ``make
integration-figures`` read them from the crossing paths' slack with the
sign-off derates, uncertainty and parasitics.

==================================  ========  ========  ===========================
clk_axi at its pin                  SS        FF        Binding paths
==================================  ========  ========  ===========================
earlier than clk_core, at most      103.4 ps  43.1 ps   hold, clk_axi to clk_core
later than clk_core, at most        33.4 ps   17.4 ps   hold, clk_core to clk_axi
==================================  ========  ========  ===========================

The top must therefore deliver the two rising edges within 17 ps of each
other, the FF limit, at every corner. TT was not measured.

5 Resets
========

Both reset pins are asynchronous and active low. Each is sampled by two
flip-flops on its own clock. The AXI reset begins at the second clk_axi
edge at which its pin is seen low and ends at the second edge at which it
is seen high. The core reset begins at the fourth clk_core edge at which
its pin is seen low and ends at the third edge at which it is seen high
(interface specification, section 6.1). The clocks must run during reset.
The following table gives the minimum lengths.

============  ===================  =====================================
Reset         Minimum low time     Effect
============  ===================  =====================================
rst_core_n    4 clk_core cycles    core defaults, then 256 cycles of init
rst_axi_n     80 clk_axi cycles    AXI4-Lite protocol state only
============  ===================  =====================================

The slice needs no order between the two. Either may be asserted alone or
both together, and either may be released first. The core accepts no
descriptor and the AXI port no access until init has ended, 256 clk_core
cycles after the core reset ends.

The Liberty views give the reset pins no arc, because their timing
inside the slice is not a clocked check. The slice bounds its own wire from
each pin to the first synchronizer flip-flop to 941 ps. ``make
integration-figures`` reads the wire to flip-flops only, because the path
into the test-mode bypass ends at a gate held constant in func mode. On
run 23 it reads 243.1 ps at SS and 125.6 ps at FF for rst_core_n, and
246.9 ps and 127.4 ps for rst_axi_n. In test mode the synchronizers
are bypassed and each reset pin becomes a synchronous input of its own
clock (section 7).

6 Port budgets
==============

The specification gives the budgets below in func mode (section 17). They
count from the mean flip-flop arrival of the port's clock (section 4.1),
with BUFx4_ASAP7_75t_L drivers and 10 fF loads.

=========  ===========  ============  ========  =======================
Ports      Input delay  Output delay  Clock     Edge
=========  ===========  ============  ========  =======================
eth_*      375 ps       375 ps        clk_core  west
ib_*       470 ps       470 ps        clk_core  east
s_axil_*   850 ps       850 ps        clk_axi   south
other      375 ps       375 ps        its own   south
shift      2000 ps      2000 ps       5 ns      all
=========  ===========  ============  ========  =======================

The hand-off SDCs (``ccp_slice_func_ss.sdc`` and the five others) give
the same budgets at the slice's pins. Each adds the late arrival of the
clock at a reference register inside the slice to its ``-max`` input
delays and the early arrival to its ``-min`` input delays, and takes them
from its output delays, so the west and scan outputs get a negative
``-max`` output delay at SS (-61.7 ps in run 23). The following table
gives the arrivals of run 23, as ``make handoff`` printed them.

======  ======  ====================  ====================
Mode    Corner  clk_core late/early   clk_axi late/early
======  ======  ====================  ====================
func    SS      436.7 / 374.2 ps      445.0 / 385.4 ps
func    TT      319.7 / 275.7 ps      325.0 / 282.7 ps
func    FF      254.5 / 220.8 ps      254.1 / 222.2 ps
shift   SS      400.8 / 343.2 ps      445.0 / 385.4 ps
shift   TT      298.5 / 256.6 ps      325.0 / 282.7 ps
shift   FF      241.0 / 208.3 ps      254.1 / 222.2 ps
======  ======  ====================  ====================

The Liberty views give the same ports as windows at the pins, counted from
the clock edge at the slice's own clock pin, with the slice's OCV and
without uncertainty. The following table gives the worst port of each
edge in the views of run 23 in ps, with outputs at 10 fF. The scan ports
lie on the south edge, and ``scan_in[3]`` and ``scan_out[3]`` belong to
clk_axi.

============================  =========  =========  =========  =========
Window at the pin             West       East       South      Scan
============================  =========  =========  =========  =========
input setup, SS               85.6       -18.7      183.5      -55.3
input hold, SS                272.0      313.1      314.9      272.3
input hold, FF                173.0      188.8      188.2      167.5
clock-to-output late, SS      884.5      802.2      747.5      623.4
clock-to-output early, SS     469.5      452.0      504.2      450.1
clock-to-output early, FF     273.1      259.0      284.0      258.8
============================  =========  =========  =========  =========

A west input, for example, may change from 272 ps after the clk_core edge
at the pin at SS and must settle 86 ps before the next one, each widened
by the top's uncertainty. The specification's budget of 375 ps after the
mean of 387 ps asks the input to settle 179 ps before the next edge, so
65 ps are left with 28 ps of uncertainty.

7 Scan
======

Scan is full, with eight chains stitched after placement. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``, and a chain never mixes the two
clocks. Run 23's scan shift run shifted all eight without a wrong bit.
The chains of run 23 are given in the following table.

=========================  ========  ==========  ======================
Chains                     Clock     Flip-flops  Output
=========================  ========  ==========  ======================
0, 1, 2, 4, 5, 6           clk_core  1,685 each  inverted
7                          clk_core  1,679       inverted
3                          clk_axi   91          inverted
=========================  ========  ==========  ======================

ASAP7 scan flip-flops have only an inverted output, so each stage inverts
and a chain of odd length delivers its data inverted at ``scan_out``.
Shift runs at 200 MHz on both clocks, with ``scan_en`` and ``test_mode``
held high. In test mode the reset pins act as synchronous inputs of their
own clocks. Every port in shift mode has a budget of 2000 ps for input and
output delay from the mean flip-flop arrival (the slice's shift
constraints). Run 23's sign-off run met shift mode with 322.2 ps of setup
slack at SS on the outputs and 1,863.8 ps on the registers, and with
4.9 ps of hold slack at FF.

The Liberty views hold func mode only. ``scan_in`` and ``scan_out`` have
arcs there, because the path from ``scan_in`` to the first flip-flop and
from the last one to ``scan_out`` is the same in both modes. ``scan_en``
and ``test_mode`` are held low in func mode, so they have no arc, and the
top times shift mode with the budgets above.

8 Reserved tracks
=================

Every fifth M6 and M7 track over the slice belongs to the top, counted
from the first track of the kit's grid at the slice's origin. The slice
keeps every shape off them, its power vias included, and run 23's rule
report counts zero shapes on them. The following table gives the tracks
in outline coordinates, as run 23's abstract check counted them.

=====  ==========  =====  ===========  ===========  ===========  =====
Layer  Direction   Width  First track  Track pitch  Reserved     Count
=====  ==========  =====  ===========  ===========  ===========  =====
M6     horizontal  0.032  y 0.016      0.064        every 0.320  574
M7     vertical    0.032  x 0.016      0.064        every 0.320  859
=====  ==========  =====  ===========  ===========  ===========  =====

The abstract LEF blocks M1 to M7 over the whole outline, apart from a
notch around each pin and the reserved tracks, which it leaves open for
the wire and one spacing on each side, across the whole outline. The top
can route a legal M6 or M7 wire along any of them, and must use no other
track over the slice.

The clock trunks reach their buffers and clock gates by straight via
stacks from M6, so no trunk wire runs below M6 (run 23's rule report
counts none). Each stack's M6 pad lies on a free track. Run 23's abstract
has 834 signal pins and 2,847 obstructions, and its SHA-256 sum is the
one that the run 14 record lists for run 14's abstract, so it is the
same file. Run 23's abstract check found no obstruction or pin on a
reserved track, no shape of the GDS on one (0 of 48,434 M6 and 0 of
23,588 M7 shapes) and no shape of the GDS outside the abstract.

9 Timing model
==============

9.1 Views
---------

The slice is timed at the top from Liberty views in func mode. The
following table lists them with their sizes and arcs for run 23
(release 1.2).

=========================  ======  ===================  ============  ============================
View                       Corner  Clock-to-output      Size          Arcs
=========================  ======  ===================  ============  ============================
ccp_slice_ss.lib           SS      late, for setup      507,586 B     247 setup, 247 hold,
                                                                      299 clock-to-output,
                                                                      4 clock tree
ccp_slice_ss_early.lib     SS      early, for hold      507,586 B     as above
ccp_slice_tt.lib           TT      late                 506,916 B     as above
ccp_slice_ff.lib           FF      early, for hold      506,238 B     as above
=========================  ======  ===================  ============  ============================

Each view holds one cell, ``ccp_slice``, with 347 inputs and 487 outputs
and the outline's area. The two SS views differ only in their
clock-to-output arcs.

9.2 How the views are made
--------------------------

``make timing-model`` writes each corner's views in an openroad session of
its own, with only that corner's Liberty, the routed database and the
sign-off run's SPEF of that corner. ASAP7 has one set of extraction rules,
so the TT view reads the sign-off run's TT SPEF, which is the same
extraction as SS and FF. OpenSTA's ``write_timing_model`` writes the
arcs, and the script then corrects them as follows.

* The functional SDC is read without its driving cells and output loads,
  because the tool counts both into every arc, and the top would count
  them again. Each port is timed from an ideal edge at its clock pin.
* The tool leaves out every timing derate. Each check arc gets the change
  that the functional SDC's derates (5% on cells and nets, 10% on the
  macros) make in its port's slack, so the views include the slice's OCV.
* The tool writes setup and hold as single values, which hold at the
  input slew of the session, zero without a driving cell. Each input's
  slack is therefore read again with the SDC's driving cell (BUFx4) on
  every input but the clocks, less the driver's own delay (the change in
  arrival at the port's loads), and the check arcs take that change too.
  The arcs so hold at the slew that a BUFx4 gives at the pin.
* The tool writes one clock-to-output arc, the latest, and OpenSTA keeps
  only one of two parallel arcs. The late views take the derated latest
  arrival and the early views the derated earliest, each with the tool's
  load dependence.
* The reset pins get no arc (section 5).

9.3 Use at the top
------------------

At SS the late view is read for max and the early view for min in one
corner (``read_liberty -max`` and ``read_liberty -min``, which was tried in
sta on the views of run 5 only). At FF
the FF view serves hold, and setup is not judged there. The TT view
serves typical estimates.

Because the views include the slice's OCV, the top sets the slice
instances' cell derate to 1.0 (``set_timing_derate`` on the instances)
while it derates its own cells. The top applies its clock uncertainty as
usual. Clocks must be propagated: with ideal clocks OpenSTA takes the
slice's clock tree arcs out of its arcs, as for an ideal clock inside the
slice.

9.4 Accuracy
------------

``make timing-model-check`` compares every view with flat timing of the
routed slice at the same corner. The flat side reads the functional SDC
with the specification's drivers and loads, an ideal edge at the clock
pins and no uncertainty. The view side places one slice in a top with the
same drivers and loads, 5% OCV on everything but the slice, and
propagated clocks. Each port is timed from a zero input or output delay at
its clock. The sample holds every one-bit port and four bits of every bus,
spread along the edge as the database places them.

An arc passes when its slack or arrival is within 5 ps of flat timing.
The following table gives the results of run 23, which passed at every
corner.

======  =================  ======================  ==========  ===================================
Corner  Views              Arcs of 86 ports        Worst       At
======  =================  ======================  ==========  ===================================
SS      late and early     216 each                +1.1 ps     s_axil_awready, late clock-to-output,
                                                               rising (-0.9 ps in the early view)
TT      late               216                     +1.0 ps     s_axil_awready, clock-to-output, rising
FF      early              216                     -0.9 ps     s_axil_awready, clock-to-output, rising
======  =================  ======================  ==========  ===================================

A positive difference is optimistic. The input checks are characterized
at the driver's slew (section 9.2), which moves an input's check by up to
5.61 ps at SS (``s_axil_wdata[23]``), 3.53 ps at TT and 2.44 ps at FF in
run 23, and every input arc of run 23 lies within 0.42 ps of flat timing
at every corner. An input driven with a slower slew than a BUFx4's is
read optimistically by the views. Clock-to-output agrees within about
1 ps at 10 fF (at most 1.08 ps in run 23's reports, at
``s_axil_awready``). The input checks are single values, so the top's
input slew does not change them, and the clock-to-output tables cover
loads of 2.88 to 184 fF.

``make timing-model-cases`` runs the check on two bad inputs in
tests/cases/, and the check must reject both. One scales the late
clock-to-output of ``eth_verdict_valid`` by 1.05, the other reads the FF
view in place of the SS view. On run 23 the check rejected both, with
the scaled arc 43.7 ps off flat timing and 213 of the 216 arcs beyond
5 ps in the FF view.

9.5 What the views leave out
----------------------------

The views leave out shift mode (section 7), the reset pins (section 5),
clock uncertainty, the hold view at TT and a setup view at FF. The 94
inputs that the slice ignores and its 188 constant outputs have no arc in
run 23's views. The views carry no limits on input slew or output load.

10 Estimates
============

The macros have a typical view only, which serves every corner. Figures
that rest on it are estimates.

* The earliest clock arc of clk_core in every view, whose sink is a macro
  clock pin. No port arc passes through a macro, since every port is
  registered at the boundary, and each view's header lists the arcs that
  rest on a macro (in run 23's views, the clk_core minimum clock tree arc
  alone).
* The macros' share of the IR drop and of the power in section 3.2.

11 What was run
===============

``make handoff`` ran once in run 23's build folder, a clean checkout of
69cd092, after its sign-off command had ended with ``SIGNOFF PASS`` and
while ``make signoff`` ran its own checks. It built every view, ran the
abstract check and its two bad inputs, wrote the timing model and ran its
check at SS, TT and FF, and ended with exit status 0 after 22 min 37 s.
``make timing-model-cases`` followed and rejected both bad inputs. The
following table gives the source of the figures in each section.

=======  ==============================  ==========================================
Section  Figures                         Source
=======  ==============================  ==========================================
2        outline, pins                   run 23, DEF and abstract
3.1      power mesh                      run 23, abstract
3.2      IR drop, power                  run 23, sign-off run
4.1      insertion delay                 run 23, ``make timing-model``
4.1      port-register spread            run 23, sign-off run
4.2      clk_axi alignment limits        run 23, ``make integration-figures``
5        reset wire                      run 23, ``make integration-figures``
6        arrivals in the hand-off SDCs   run 23, ``make handoff``
6        windows at the pins             run 23, read from its Liberty views
7        chains, shift slack             run 23, chain list, scan shift run and
                                         sign-off run
8        tracks, abstract                run 23, abstract check and rule report
9        views, arcs, check              run 23, ``make timing-model``,
                                         ``make timing-model-check`` and
                                         ``make timing-model-cases``
=======  ==============================  ==========================================

``make integration-figures`` read the figures of sections 4.2 and 5 on
run 23 at SS and FF, one corner to an openroad session, from the routed
database, the functional SDC and the sign-off run's SPEF, and every
figure was met. At SS it printed the following lines.

.. code-block:: text

   integration_figures: clk_axi earlier than clk_core by at most   103.4 ps, bound by hold, clk_axi to clk_core, met
   integration_figures: clk_axi later than   clk_core by at most    33.4 ps, bound by hold, clk_core to clk_axi, met
   integration_figures: rst_core_n wire   243.1 ps to u_rst_core.u_sync.first_reg/D, bound 941.17 ps, met
   integration_figures: rst_axi_n  wire   246.9 ps to u_rst_axi.u_sync.first_reg/D, bound 941.17 ps, met
   integration_figures: PASS, every figure read at ss

At FF it printed the following lines.

.. code-block:: text

   integration_figures: clk_axi earlier than clk_core by at most    43.1 ps, bound by hold, clk_axi to clk_core, met
   integration_figures: clk_axi later than   clk_core by at most    17.4 ps, bound by hold, clk_core to clk_axi, met
   integration_figures: rst_core_n wire   125.6 ps to u_rst_core.u_sync.first_reg/D, bound 941.17 ps, met
   integration_figures: rst_axi_n  wire   127.4 ps to u_rst_axi.u_sync.first_reg/D, bound 941.17 ps, met
   integration_figures: PASS, every figure read at ff

``make integration-figures-cases`` then ran it on a slice whose clk_axi
port is cut from its tree, and the case was rejected (``no register on
clk_axi``). The use of the views in sta (section 9.3) was tried on run
5's views only. No chip top with eight slices has been timed or analysed
for IR drop, so every limit above is the slice's side of its budget only.
