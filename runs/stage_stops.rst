.. ==========================================================================
.. stage_stops.rst : stages that stop on what they leave
.. ==========================================================================

==============================================
Stages that stop on what they leave
==============================================

1 The failing checkout
======================

Commit 15a32ae (release 1.1) was built from a clean checkout in a folder
whose path is 22 characters long, with an empty HOME and 6 threads. Its
synthesis made another netlist than run 14's (62,261 cells against
61,575; "Synthesis that follows the checkout folder" gives the cause), and ``make signoff`` ended
with exit status 2 after 13,544 s:

.. code-block:: text

   SIGNOFF FAIL ccp_slice (not signed off): 25 passed; failed: routing, lvs, clocks
   make signoff: failed: signoff design-figures

Four stages had passed what they left to sign-off:

* The trunk pass printed ``trunk drops: 947 trunk nets routed on M6 and
  M7, 1 violations``, a Short on M6 between
  ``clknet_0_u_verdict_merge.g_xon[0].g_entry[0].gclk`` and
  ``...g_entry[3].gclk``, and wrote its database. The full pass held the
  trunk wires as special wiring and counted ``route: 0 violations after
  detailed route``.
* The router's check on the restored database classed the marker
  ``Short  M6  trunk, trunk  inside  1  68.002,48.464``, and the route
  stage went on (``route: 926 markers of the router's check not
  mended``), since it stopped only on a new marker in the region that the
  corner repair mended. Sign-off found ``rules/Short/M6: 1`` in routing
  and ``shorts: 1`` in lvs.
* The routed ECO ended at ``hold WNS -1.6 ps`` with one endpoint under
  its 3 ps margin and exit status 0. Sign-off read hold +0.16 ps at FF.
* The clock check read ``port_skew/func/SS/clk_core: 0.065257 ns (at
  most 0.047059), u_e2i.s1_data[96]_reg/CLK at 0.4576, mean 0.3924``.

That checkout's databases were not available here, and its netlist could
not be made again ("Synthesis that follows the checkout folder", section 6). Each cause below was
therefore found on run 14's databases and shown by a bad input that
builds the same fault there.

2 Trunk pass
============

The two nets are the outputs of the root buffers of two clock gates of
the first XON queue, whose 4 gates and 12 BUFx12f leaf buffers stand
within about 6 x 3 um near (62 to 68, 45 to 47) um in run 14. The router
leaves a trunk pad on M6 (70 nm wide) by a V6 via on an M7 track, and
every fifth M7 track is reserved. About half of the pads have no via
access inside the pad (1,694 of 3,307 in run 14's pin access) and need an
M6 run along their track to a free M7 track. The planner kept only the
48 nm end spacing between pads of different nets on one track, so two
pads of other nets at that spacing on both sides of a pad whose M7 track
is reserved left it no way up.

In run 14 the pad of ``clkbuf_1_1__f_...g_entry[0]/A`` at x 67,851 nm
has only the reserved M7 track 67,856 inside it, and its wire ran on M6
to a via at 67,984. Boxing that pad in with pads of two other nets of the
queue, each legal for the old planner, ended the trunk pass with one
Short on M6 between two ``clknet_0_...g_xon[0]`` nets from the third
iteration to the last, the failing checkout's signature. The failing
database itself was not examined, so this is the cause shown on run 14,
not proved on that checkout.

The planner now gives up any stack that would leave its own pad, or
another net's pad on the same or a neighbouring track, without a V6 via
on a free M7 track within 192 nm along its track, and takes the next
candidate. The reach of 192 nm was chosen, not measured. On run 14's
global-route database the plan is unchanged and 5_2_pillars.odb is the
same byte for byte:

.. code-block:: text

   trunk drops: 3309 stacks on 2302 cells of 199 pillar masters, 5546 guides lifted, 0 clear stacks given up for a pad's way up, 0 terminals without a stack

The trunk pass now reads the router's report before it writes its
database, prints each violation, and stops on any. A missing or unread
report stops it too. tests/cases/trunks_boxed_pad.tcl (``TRUNKS_PATCH``)
routes the 9 trunk nets of the first XON queue and moves two pillar
cells after planning so that their pads box in the pad above. It stopped
the pass with exit status 1, and no database was written:

.. code-block:: text

   trunk drops: 9 trunk nets routed on M6 and M7, 1 violations
   trunk drops: violation of the trunk pass, Short on M6 at 67.733,46.864 um (67698 46848 67768 46880): clknet_0_u_verdict_merge.g_xon\[0\].g_entry\[0\].gclk clknet_0_u_verdict_merge.g_xon\[0\].g_entry\[1\].gclk
   Error: 5_2_trunks.tcl, 20 trunk drops: the trunk pass ended with 1 violations, 1 in .../reports/5_2_trunks_drc.rpt

The unpatched trunk pass over the whole die did not fit in the 14 GB
that the trial had beside other runs. Over the left half of the die (266
trunk nets) it ended with 0 violations and wrote its database.

3 Router's check
================

The corner step now prints every marker inside a check window that it
does not mend, whatever its rule, and stops before 5_2_route.odb is
written. Window-edge markers stay classified as the run records "Router's
check on the routed database" gives them. On run 14's restored database
the unpatched step read 864 markers, 863 at a window edge and 1 inside,
mended that one, and wrote a 5_2_route.odb identical to run 14's.
tests/cases/corners_trunk_short.tcl (``CORNERS_PATCH``) checks one tile
and adds an M6 piece of ``...g_entry[3].gclk`` across ``...g_entry[0]``'s
wire, 0.9 um inside a window. The step stopped with exit status 1:

.. code-block:: text

   trunk drops: marker inside a window not mended, Short on M6 at 64.900,46.992 um (64784 46976 65016 47008): clknet_0_u_verdict_merge.g_xon\[0\].g_entry\[0\].gclk clknet_0_u_verdict_merge.g_xon\[0\].g_entry\[3\].gclk
   Error: 5_2_corners.tcl, 20 trunk drops: 1 markers of the router's check inside a window not mended

The earlier cases corners_extra_marker.tcl and corners_unknown_source.tcl
still stop the step.

4 Routed ECO
============

The ECO stage now lists every endpoint still under 2 ps of setup at SS or
3 ps of hold at FF after its last swaps, on its own extraction, and stops
before writing its database. On run 14's routed database it wrote the
same 5_3_eco.odb as run 14 and added the line ``eco: every endpoint at or
over 2.0 ps of setup at SS and 3.0 ps of hold at FF``.
tests/cases/eco_late_capture_clock.tcl (``ECO_PATCH``, applied after
extraction) doubles the late cell delay of the leaf buffer in front of
the worst hold endpoint at FF. The stage before this change wrote its
database on it (117 swaps, exit status 0). Now it stops:

.. code-block:: text

   eco: after the swaps, setup WNS 2.9 ps, TNS 0.0 ps, hold WNS -10.3 ps
   eco: hold at ff under 3.0 ps, g_bank[0].u_bank.g_slot[5].row[45]_reg/SI, slack -10.3 ps
   Error: 5_3_eco.tcl, 301 eco: 5 endpoints under their margins after the swaps, no database written

The stop covers hold at FF and setup at SS, the corners at which the
stage repairs. The failing checkout would have stopped here at -1.6 ps,
where sign-off read +0.16 ps.

5 Port registers
================

The gate copies of the tree stage (the design review, DW-17) are judged
once by distance from a gate's centroid and act only where one to four
registers lie over 50 um from it. In run 14's tree the E2I S3 gate had 14
registers that far and got no copy, and ``u_e2i.s3_data[12]`` lay 166 um
from its leaf behind three repair buffers, 94.2 ps after the mean at
sign-off. It is not a port register. Every ``u_e2i.s1_data`` bit is one
(it is loaded from ``eth_rx_desc_data``), and another placement can leave
one the same way: moving ``s1_data[96]`` 150 um east at the clock stage
read +73.1 ps against the mean.

The clock stage now measures every port register at SS and FF against
the mean over its clock's flip-flops, with placement parasitics, after
legalization. A late register gets a copy of its gate, shared by up to
four late registers within 20 um, or a buffer where it has no gate, fed
from the net in front of the nearest ungated leaf buffer, and the new
driver is delayed toward the mean. A gate with more than four late
registers moves one buffer up the tree. An early register gets buffers
in front of its clock pin. After three rounds the stage stops on any
register still outside.

On run 14, sign-off's extraction read each port register against its
mean from 17.7 ps earlier to 1.3 ps later than the clock stage's
placement parasitics at SS (540 clk_core port registers; FF from -9.6 to
+0.1 ps, clk_axi within 0.6 ps). The stage therefore holds the late side
4 ps and the early side 20 ps inside the limit: +43.1 and -27.1 ps on
clk_core, +90.1 and -74.1 ps on clk_axi. These margins rest on run 14
alone. The following table compares the clock stage on run 14's tree.

================================  ===========================  ===========================
Figure, run 14's databases        Before                       After
================================  ===========================  ===========================
port registers, SS                -26.6 to +53.0 ps, no check  -26.5 to +39.9 ps, two
                                                               gates moved up
port registers, FF                -12.6 to +29.8 ps            -12.5 to +21.7 ps
``s1_data[96]`` moved 150 um      +73.1 ps, stage passes       +18.5 ps on a copy of its
                                                               gate
timing repair after the tree      WNS 21.3 ps, hold 12.9 ps,   WNS 21.3 ps, hold 12.9 ps,
                                  9,259 hold buffers           9,258 hold buffers
global route                      WNS -5.5 ps, TNS -9.5 ps,    WNS -5.5 ps, TNS -13.4 ps,
                                  hold 19.9 ps                 hold 19.9 ps
================================  ===========================  ===========================

tests/cases/clocks_far_port_register.tcl (``CLOCKS_PATCH``) moves
``s1_data[96]`` 150 um east, and the stage repairs it and passes.
tests/cases/clocks_unrepaired_port_register.tcl also holds back the
repair of that register, and the stage stops:

.. code-block:: text

   cts: port register u_e2i.s1_data[96]_reg +73.4 ps from the clk_core mean at ss, limit 43.1 ps here
   Error: 4_2_clocks.tcl, 533 cts: 1 port registers outside the spread after 3 rounds of repair

On run 14 the stage moved two gates that sign-off had read at +32 to +37
ps, since the placement estimate reads late branches about 16 ps high.

6 Run 15: the first clean checkout of the fixes
===============================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 68a5dc3, which carries the netlist fix and every stop above, in a
folder of 41 characters with an empty HOME and 6 threads. Synthesis wrote
the netlist of "Synthesis that follows the checkout folder" (62,728 cells, SHA-256 ca050f2c...).
The clock stage stopped it after 1,669 s. On this netlist the E2I S1
gate's branch reached +99.9 ps:

.. code-block:: text

   cts: round 0, 541 clk_core port registers at ss from -32.2 to +99.9 ps about the mean of 400.2 ps, limits -27.1 and +43.1 ps, 123 outside
   cts: u_e2i.u_s1_gate.u_icg moved one buffer up the tree for 21 late port registers, the latest +99.9 ps at ss
   cts: round 2, 541 clk_core port registers at ss from -26.9 to +63.7 ps about the mean of 400.3 ps, limits -27.1 and +43.1 ps, 13 outside
   cts: u_e2i.u_s1_gate.u_icg moved one buffer up the tree for 13 late port registers, the latest +63.7 ps at ss
   cts: 1 buffers in front of the port registers' new or moved drivers
   cts: round 3, 541 clk_core port registers at ss from -27.2 to +64.9 ps about the mean of 400.6 ps, limits -27.1 and +43.1 ps, 18 outside
   Error: 4_2_clocks.tcl, 534 cts: 18 port registers outside the spread after 3 rounds of repair

After two moves the S1 branch's mean was no longer late, but 13 of its
registers (``s1_data[0]`` to ``s1_data[13]``) still were. The third move
made the branch early on average, and the delay step put a buffer back in
front of the gate, so the round gained nothing. The stage now moves a
gate with more than four late registers up the tree only while its
branch mean is over half a delay step (8 ps) late. The late registers of
a branch whose mean is not late get gate copies, at most four to a copy,
and the stage allows five rounds. On run 15's tree database the stage
then ended in round 3 with every port register inside its limits:

.. code-block:: text

   cts: u_e2i.s1_data[0]_reg given a copy of u_e2i.u_s1_gate.u_icg, +63.7 ps at ss, clocked from clknet_3_1_0_clk_core_regs
   cts: u_e2i.s1_data[10]_reg, u_e2i.s1_data[11]_reg, u_e2i.s1_data[13]_reg, u_e2i.s1_data[1]_reg given a copy of u_e2i.u_s1_gate.u_icg, +59.5 ps at ss, clocked from port_delay_16_out
   cts: round 3, 541 clk_core port registers at ss from -26.9 to +42.0 ps about the mean of 400.3 ps, limits -27.1 and +43.1 ps, 0 outside
   cts: round 3, 541 clk_core port registers at ff from -12.0 to +22.1 ps about the mean of 231.4 ps, limits -27.1 and +43.1 ps, 0 outside

7 Run 16: the clock network held through repair
===============================================

Run 16 continued run 15's build folder at 4eeb5ec, from the clock stage
on. Its timing repair after the tree (4_3) ended far below run 14's and
below the same tree's repair with the clock stage of 8cdb8de (a run in a
scratch clone that was stopped at global route):

.. code-block:: text

   cts: 81121 instances, 8612 hold buffers, setup WNS -36.2 ps, TNS -814.3 ps, hold WNS 13.2 ps
   cts: 81253 instances, 8832 hold buffers, setup WNS -4.4 ps, TNS -4.4 ps, hold WNS 12.5 ps   (8cdb8de)

Both trees entered repair with the same worst gating check, ``ib_rx_desc_valid``
to the enable of ``u_i2e_dispatch.u_desc_gate`` at -58.6 and -59.2 ps.
In run 16 the repair swapped eight clock buffers to SLVT, from
``clkbuf_0_clk_core`` down to ``gate_delay_3`` in front of that gate, and
so clocked every register below ``clkbuf_1_0_0_clk_core`` up to 34 ps
earlier. Bank 0's S4 registers are among them, and their multiplier
paths from S3 fell to -36.2 ps. The earlier run left every clock buffer in
LVT (0 of 1,919), as run 14 did (0 of 2,025).

The repair stages 4_3 and 5_1 now hold every buffer and inverter that
drives a clock net through their repairs (dont-touch), and free them
afterwards. Clock gates stay free, since design repair must be able to
buffer their enables; the first try held them too and stopped on
``[ERROR RSZ-3006] Failed to insert buffer before loads for net
g_bank\[0\].u_bank.g_slot\[6\].u_gate.enable``. With the buffers held,
run 16's repair after the tree ended at:

.. code-block:: text

   cts: 81191 instances, 8682 hold buffers, setup WNS -15.4 ps, TNS -51.7 ps, hold WNS -0.1 ps

Global route then read the following, against run 14's ``grt: setup WNS
-5.5 ps, TNS -9.5 ps, hold WNS 19.9 ps``:

.. code-block:: text

   grt: before repair, setup WNS -59.9 ps, hold WNS 1.4 ps
   grt: setup WNS -7.2 ps, TNS -73.9 ps, hold WNS 18.0 ps

The route stage passed every new stop. The trunk pass routed 951 trunk
nets with 0 violations, the full pass ended with 0, and the router's
check in 96 tiles (915 s, peak 7,876 MB) found 957 markers in 41
classes, every one at a window edge and none inside:

.. code-block:: text

   trunk drops: 3190 stacks on 2300 cells of 221 pillar masters, 4887 guides lifted, 0 clear stacks given up for a pad's way up, 0 terminals without a stack
   trunk drops: 951 trunk nets routed on M6 and M7, 0 violations
   route: 0 violations after detailed route
   trunk drops: 41 classes of 957 markers in build/ccp_slice/reports/5_2_corners_classes.txt, 957 at a window edge of the check, 0 inside

The routed ECO then stopped on its new margin check, after 10,304 s of
the run's continuation:

.. code-block:: text

   eco: extracted, setup WNS -15.8 ps, TNS -270.9 ps, hold WNS -8.5 ps
   eco: round 5, 1 failing endpoints, 6 cells swapped, setup WNS 2.0 ps
   eco: hold round 0, 3 endpoints under 3.0 ps at FF, 3 cells slowed, hold WNS 1.5 ps, setup WNS 2.0 ps
   eco: hold round 1, 1 endpoints under 3.0 ps at FF, 0 cells slowed, hold WNS 1.5 ps, setup WNS 2.0 ps
   eco: after the swaps, setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 1.5 ps
   eco: hold at ff under 3.0 ps, u_verdict_merge.g_rob[21].flow[5]_reg/SI, slack +1.5 ps
   Error: 5_3_eco.tcl, 301 eco: 1 endpoints under their margins after the swaps, no database written

One scan hop into a reorder-buffer register kept +1.5 ps of hold at FF on
the stage's extraction, and no threshold-voltage swap on its path was
left to the ECO. The hop runs from ``u_e2i.s3_data[15]_reg/QN`` straight
to ``u_verdict_merge.g_rob[21].flow[5]_reg/SI`` with no cell between. The
launching register's clock arrives at 204.4 ps at FF through the E2I S3
gate, and the capturing one's at 257.6 ps behind six of the tree
builder's delay buffers, so the hop read -8.5 ps on the ECO's extraction
before the swaps, where global route had left every hold endpoint at
+18.0 ps or more. The one swap on its path, the launching register to
RVT, brought it to +1.5 ps. A trial ECO that is not in the flow read the
same routed database with the extraction read into each corner, as
sign-off reads it, and found the hop at -1.9 ps at FF after the same
swap. The stage's own reading, one extraction for both corners, was
therefore optimistic by about 3 ps here, and the stop kept a likely hold
miss from reaching sign-off. This is the kind of miss that the failing checkout's ECO
passed (-1.6 ps there). The routed ECO can only swap threshold voltages,
so closing such a hop needs either a hold buffer after routing or more
hold margin before it. Neither was tried, and the sign-off command was
not run on this layout.

8 Runs 17 and 18: two clean checkouts, and the routed ECO
=========================================================

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of 21ca315 in a folder whose path is 41 characters long, with an empty
HOME, 6 threads and 7 cores. 21ca315 carries every fix of sections 2 to
7. Its synthesized netlist has the SHA-256 of "Synthesis that follows
the checkout folder" (ca050f2c08afc816...), and its clock stage,
repair after the tree and global route read as run 16's:

.. code-block:: text

   cts: round 3, 541 clk_core port registers at ss from -26.9 to +42.0 ps about the mean of 400.3 ps, limits -27.1 and +43.1 ps, 0 outside
   cts: 81191 instances, 8682 hold buffers, setup WNS -15.4 ps, TNS -51.7 ps, hold WNS -0.1 ps
   grt: setup WNS -7.2 ps, TNS -73.9 ps, hold WNS 18.0 ps

Its databases up to the clock stage (4_2) are byte for byte run 16's.
The repair after the tree is not: from the same clock-stage database and
the same scripts, one cell of 80,000, ``_064260_`` (an AND2x2), came out
in another orientation in run 16 (R180 against MX), and the two layouts
differ from there on, although every figure above is equal. Run 16 is a
continued build whose repair after the tree ran twice, at 4eeb5ec and at
2cedd29; why its database differs was not found. Run 18 (below), a
clean checkout of 1ffdd95 in a folder of 31 characters, wrote databases
byte for byte run 17's through global route (4_2, 4_3 and 5_1 compared).
The route stage then read:

.. code-block:: text

   trunk drops: 951 trunk nets routed on M6 and M7, 0 violations
   route: 0 violations after detailed route
   trunk drops: 41 classes of 957 markers in build/ccp_slice/reports/5_2_corners_classes.txt, 957 at a window edge of the check, 0 inside

The routed ECO of 21ca315 swaps threshold voltages only, and on run 16's
database it had stopped on a scan hop that needs a hold buffer. The
run's make was therefore ended as its routed ECO began, the checkout
moved to 1ffdd95, whose only changed stage inputs are the routed ECO's
scripts (every earlier stage's input hashes stayed the same, and make
reran nothing before the ECO), and ``make signoff
SIGNOFF_FLAGS=--record`` went on from the routed ECO. The run is
therefore a clean checkout of 21ca315 up to the route stage and of
1ffdd95 from the routed ECO on. Its ECO read the same as on run 16's
database: 235 cells swapped faster and 3 slower, setup +2.0 ps at SS,
and one endpoint under the hold margin, the same scan hop, at -1.9 ps at
FF, which got one ``HB1xp67``. Its route session then ran three times:

.. code-block:: text

   eco: round 0, route try 1 stopped on DRT-1231 at g_bank\[1\].u_bank.g_slot\[15\].row\[110\]_reg/SE
   eco: round 0, route try 2 stopped on DRT-1231 at u_e2i.u_queue.g_entry\[6\].value\[90\]_reg/SE
   eco: round 0, 0 violations after detailed route, 4 changed nets routed, 9 neighbours rerouted
   eco: round 0, 5_3_eco_route took 2601 s

The third try's router passes ended with 54, 14, 10 and 0 violations. The
router's check then ran in the 33 tiles that meet the rerouted nets
(539 s, peak 7,796 MB): 476 markers, 469 at a window edge and 7 inside,
all seven Corner Spacing on M6 between a signal line end and a trunk
wire, which the corner repair mended as in the route stage. The check
of the mended region on the written database then stopped the stage:

.. code-block:: text

   Error: 5_3_eco_check.tcl, 30 trunk drops: the corner repair left 130 markers in build/ccp_slice/reports/5_3_eco_corners_after_0.rpt

That check is the route stage's: one box over the mended region, grown to
whole windows, whose markers must be at a window edge and among those
of the check before the repair. The seven mended markers lay far apart,
so the box covered most of the die (41.4 to 252.8 um by 46.2 to
131.7 um), while the check before the repair had covered 33 tiles. All
130 markers lie within 50 nm of a window edge, and they stopped the
stage only for lying outside the tiles checked before. The ECO's second
check now runs on the same tiles as its first, with the same windows,
and stops on a marker inside a window or on one at a window edge that
the first check did not find (5_3_eco_tiles.tcl). Run by hand as its
own session on run 17's written database (2 threads, 1,467 s, peak
7,245 MB), it passed:

.. code-block:: text

   trunk drops: router's check in 33 of 96 tiles, 469 markers, 1467 s, peak 7245 MB
   trunk drops: 469 markers again, each at a window edge and found by the first check

With its bad input, tests/cases/eco_again_new_marker.tcl, which drops
one window-edge marker from the first check's report, the same session
stopped, naming that marker:

.. code-block:: text

   case: Lef58SpacingEndOfLine net8541 M4 80849 23904 80881 23928 left out of .../5_3_eco_corners_0.rpt
   trunk drops: marker after the repair: Lef58SpacingEndOfLine net8541 M4 80849 23904 80881 23928
   Error: 5_3_eco_check.tcl, 41 trunk drops: the corner repair left 1 markers in .../5_3_eco_corners_after_0.rpt

The stage's make failed there, so the routed ECO ran again with that
check (390c25a) in the next step, below.

Run 18 is ``make signoff`` from a clean checkout of 1ffdd95 in a folder
of 31 characters, with an empty HOME and 6 threads. Its netlist has the
same SHA-256 (ca050f2c08afc816...), and its databases through global
route are byte for byte run 17's. It was held before its route stage
while run 17's routed ECO ran, since the route session of the ECO and
the route stage each need about 30 GB. Its route stage was ended by the
end of a working session in its full pass, and ran again from its start
at 46b3274, below.

9 Runs 17 and 18 at 46b3274, and the clock-pin slew of two gate copies
======================================================================

Both checkouts were moved to 46b3274, whose stage inputs differ from
1ffdd95 only in the routed ECO's scripts. Run 17 went on from its routed
ECO, run 18 from its route stage, with ``make signoff
SIGNOFF_FLAGS=--record`` and ``make signoff``. Make reran nothing earlier
in either. A watcher outside the repository let only one router session
of about 30 GB run at a time, and held the other at its start.

Run 18's route stage repeated run 17's: 951 trunk nets with 0
violations, 0 violations after detailed route, and its routed ECO read
the same 235 and 3 swaps and the same hold buffer, then stopped twice on
DRT-1231 at the same two scan-enable pins as run 17's first ECO. Its
third route try was killed by the kernel's out-of-memory killer at 30 GB
while run 17's sign-off command ran beside it (make ended with exit
status 2 after 11,177 s). The sign-off command's own memory was not
measured, and the two must not run side by side either.

Run 17's routed ECO started from the previous attempt's list of nets
without an access point, which the stage had left in the build folder
(5_3_eco_access_0.txt). Its first route try therefore routed those two
nets with the edits and ended with 0 violations, 4 changed nets and 9
neighbours, as run 17's third try had before. Its router's check then
found 469 markers in the 33 tiles, all at a window edge and none inside,
where the earlier attempt's third try had left 7 inside, so the two
routes are not the same. The stage cleared that list only after its
first edit session; a run from a clean build folder tries three times,
as run 18 did. Since 10bcac0 the list is cleared before the round's first
edit session; that commit has not yet run the stage. The ECO's second check ran inside the stage for the first time:

.. code-block:: text

   eco: round 0, 469 markers of the router's check near the rerouted nets not mended, all at a window edge
   eco: round 0, 0 new markers of the router's check in the tiles checked before
   eco: every endpoint at or over 2.0 ps of setup at SS and 3.0 ps of hold at FF, no pin over the slew limit
   eco: 1 rounds of edits, 5_3_eco_round_0.odb written as 5_3_eco.odb

The sign-off command then failed one check:

.. code-block:: text

   SIGNOFF FAIL ccp_slice (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/TT: 145.88 ps (at most 60), g_bank[1].u_bank.g_slot[11].row[105]_reg/CLK; 7 of 11741 pins over

Every other check passed, with setup +2.0 ps at SS, hold +8.0 ps at FF
and 89.19 mW on the workload; the routing, drc and lvs checks passed.
The project's own checks that ``make signoff`` runs after the command
all passed (rule report 0 unpadded cells, 0 low trunk segments, 0 shapes
on reserved tracks, 0 unrouted nets; design figures at SS and FF; scan
shift; four-state; the RTL comparison of 768 random runs), and each of
their bad inputs was rejected. The run holds 83,208 placed instances
with 10,533 hold buffers.
The seven pins hang on two gate copies of the tree stage (DW-17). Four
registers of bank 1's slot 11 gate lay more than 50 um from the
centroid of its 146, in two pairs about 80 um apart, at x = 175 and
x = 251 um. The tree stage gave all four one copy, an ICGx1, at their
common centroid between the pairs, which drove about 130 um of wire;
sign-off read 145.9 ps at TT on them. Slot 9's copy served three
registers with a repair buffer at the copy, and read 65.6 ps. The
flow's own placement estimate read the same pins at 274 and 102 ps at
SS, with no other register clock pin over 58 ps, but no stage read the
clock-pin slew.

The tree stage now gives each group of distant registers within 20 um
of the group's first its own copy at the group's centroid. In the same
placement that makes eight copies for the five gates, and the clock
stage's placement estimate reads the worst register clock pin at 57.7
ps at SS. The clock stage stops on any register clock pin over 70 ps at
SS on its placement estimate: sign-off read SS 1.23 to 1.52 times TT on
four of these pins, so 70 ps at SS keeps TT under 60. On run 17's own tree
the clock stage run again with that check stops, naming the seven pins:

.. code-block:: text

   cts: clock pin g_bank[1].u_bank.g_slot[11].row[105]_reg/CLK 276.7 ps, net g_bank\[1\].u_bank.g_slot\[11\].gclk_far driven by g_bank\[1\].u_bank.g_slot\[11\].u_gate.u_icg_far
   cts: clock pin g_bank[1].u_bank.g_slot[9].row[80]_reg/CLK 102.2 ps, net g_bank\[1\].u_bank.g_slot\[9\].gclk_far driven by g_bank\[1\].u_bank.g_slot\[9\].u_gate.u_icg_far
   Error: 4_2_clocks.tcl, 584 cts: 7 register clock pins over 70.0 ps of slew

The split copies moved the port registers' arrivals, and the port
repair then failed on them: the E2I S1 gate moved up one buffer in every
round, the delay step put each move back, and 13 of its registers
stayed 67 ps late after five rounds (``cts: 13 port registers outside
the spread after 5 rounds of repair``). A gate that was moved up once and
whose registers are still late now gets copies for them, up to four
registers within 20 um to a copy, as a group left far from its branch
does. The clock stage then ended in its third round, and its new check
passed:

.. code-block:: text

   cts: round 2, 541 clk_core port registers at ss from -20.6 to +41.3 ps about the mean of 401.1 ps, limits -27.1 and +43.1 ps, 0 outside
   cts: clock pin slew on the placement estimate, worst 57.7 ps at g_bank[0].u_bank.g_slot[8].row[86]_reg/CLK, limit 70.0 ps, 0 of 11741 register pins over

Its bad input, tests/cases/clocks_slow_clock_pin.tcl (``CLOCKS_PATCH``),
moves one slot register 150 um from its clock driver, and the stage
stops:

.. code-block:: text

   case: g_bank[0].u_bank.g_slot[0].row[0]_reg moved to 261.5 89.9 um, 161.2 um from its clock driver clkbuf_4_4__f_g_bank\[0\].u_bank.g_slot\[0\].gclk
   cts: clock pin g_bank[0].u_bank.g_slot[0].row[0]_reg/CLK 185.1 ps, net clknet_4_4__leaf_g_bank\[0\].u_bank.g_slot\[0\].gclk driven by clkbuf_4_4__f_g_bank\[0\].u_bank.g_slot\[0\].gclk
   Error: 4_2_clocks.tcl, 589 cts: 1 register clock pins over 70.0 ps of slew

These three clock-stage runs started from run 17's tree-stage input
with 4 threads, outside make; the run of run 17's own tree repeated its
port repair line for line. The fix is 64bd210. Run 20 is run 18's folder moved to 64bd210, with
``make signoff`` from the tree stage on. Its clock stage repeated the
trial's lines, and its tree-stage and clock-stage databases are byte for
byte those of run 19, run 17's folder moved to d06a3da (stage inputs as
64bd210 up to the routed ECO). Run 20's repair after the tree read:

.. code-block:: text

   cts: 81430 instances, 8875 hold buffers, setup WNS -1.7 ps, TNS -2.2 ps, hold WNS 11.4 ps

against run 17's -15.4 ps, -51.7 ps and -0.1 ps with 8,682 hold buffers.
Neither run had left global route when this record was written.

10 Not shown
============

* No database of the failing checkout was examined.
* The unpatched trunk pass over the whole die ran only in the release
  runs, not in the trials.
* The trunk planner's new rule has no bad input of its own. The full
  pass's count still does not stop the stage, since its violations reach
  the router's check of the restored database.
* The clock stage's margins are not yet shown on a routed and extracted
  layout other than run 14's, and it does not measure TT.
* The stage cases are run by hand with ``BUILD`` set to a scratch folder,
  as the earlier corner cases are, and no Makefile target runs them.
* No clean checkout has yet ended ``SIGNOFF PASS`` with these fixes.
  Run 17 ended ``SIGNOFF FAIL`` on clocks alone (section 9), and run 18
  was killed in its routed ECO.
* The DRT-1231 retry has been seen on run 16's, run 17's and run 18's
  databases only, each needing three tries from a clean build folder.
* The routed ECO's list of nets without an access point is cleared
  before its first edit session since 10bcac0, which has not yet run the
  stage (section 9).
* The clock-pin check reads the placement estimate at SS against a
  limit set from run 17's ratio of SS to TT; TT itself is not read by
  the flow.
* The port-register margins of the clock stage held in run 17 (541
  clk_core registers from -26.9 to +42.0 ps at SS), which repeats run
  16's tree and is not an independent layout.
