.. ==========================================================================
.. run7_trunk_drops.rst : clock trunks dropped by straight via stacks
.. ==========================================================================

==================================================
Run 7: clock trunks dropped by straight via stacks
==================================================

1 Cause
=======

The product's rules allow a clock trunk no wire below M6. In run 6 the
rule report still counted 11,087 trunk segments on M2 to M5, all of them
short jogs where a trunk net leaves M6 for a buffer's or clock gate's M1
pin. The router places its vias on track crossings, and on this kit's
grid the M3 and M5 tracks never share an x (x = 9 mod 36 nm and 12 mod 48
nm), nor do M2 and M4 a y. A stack straight down from an M6 track to a pin
therefore needs pads off the track grid, which the router never draws, so
it reaches every trunk pin by jogs. Stacks as routed, fixed or special
wiring ahead of the router, cell shifts alone, and via-in-pin layers were
tried on a small ASAP7 block and each left the jogs in place.

2 Fix
=====

The global-route stage plans one stack of vias (V1 to V5 at one point)
under every trunk pin, with its M6 pad on a free track off the reserved
ones and its pads below M6 clear of power, pins, obstructions and other
stacks, and moves a trunk cell that has no clear stack to the nearest spot
that has one. It plans again after the repairs. The route stage then
works in four steps:

- Each planned cell gets a temporary master whose trunk pins are only the
  M6 pads, with the stacks and the old pin shapes as obstructions, and the
  trunk nets' guides below M6 are moved to M6 and M7.
- The trunk nets are routed alone on M6 and M7, in a session of their
  own.
- Every other net is routed while the trunk wires are held (section 4).
- The original masters come back, and each stack is written into its
  net's wiring as a branch from the router's M6 point on the pad, so that
  extraction sees one connected net.

3 First attempt (scripts 06005d3)
=================================

Run 7 started from run 6's clock-tree database (4_3). The global-route
stage moved 454 trunk cells in its first pass (184 of them into occupied
spots, which legalization cleared) and 10 more in a second pass with a
wider reach, after which all 3,598 trunk pins had a stack. No cell moved
in the pass after the repairs.

==========================  ====================  ====================
5_1, global route           Run 6                 Run 7
==========================  ====================  ====================
trunk cells moved           --                    464
trunk pins without a stack  --                    0 of 3,598
setup before repair         -38.7 ps              -45.9 ps
after repair                setup -20.3 ps,       setup -23.5 ps,
                            TNS -518.5 ps,        TNS -517.6 ps,
                            hold +10.1 ps         hold +16.2 ps
overflow                    0                     0
stage time                  1,153 s               1,464 s
==========================  ====================  ====================

The trunk pass routed 1,165 trunk nets on M6 and M7 in 64 iterations
with 0 violations. The full pass then stopped 14 minutes into its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin clkbuf_2_0_0_g_bank\[0\].u_bank.g_slot\[5\].gclk/A does not have access point
       Completing 70% with 11679 violations.

The router had ripped up a trunk net that the trunk pass had routed, to
make room for a neighbour, and it makes no access points for the pins of
nets that arrive routed.

4 Second attempt (scripts dc89596)
==================================

Each routed trunk net is now special for the full pass, with its wiring
copied as special wiring, which the router keeps clear of and never
rips up. Two more faults showed on the small block on the way. The router
reads the guides of special nets and stopped with DRT-0218, so their
guides are removed. It also deletes the wiring of special nets when it
writes its result, so the trunk wiring is detached from its net before
the pass and attached again afterwards; a stale preferred access point
stopped it with DRT-0300 and is cleared. On the small block the result
was 0 trunk segments below M6, 0 router violations, the same 10 markers
of the router's DRC check as a plain route (all on two signal nets), and
all 18 trunk nets connected in the extracted SPEF.

The full pass of the second attempt ran on run 7's trunk-pass database
(9 threads) and was followed by the restore and the project's rule
counts. The following table compares the route stage with run 6.

==============================  ====================  ====================
Route stage                     Run 6                 Run 7
==============================  ====================  ====================
pillar masters                  --                    244 for 2,441 cells
trunk pass                      --                    1,165 nets, 0
                                                      violations, 20 min
full pass                       59 min, 6 threads     50 min, 9 threads
violations, first iteration     25,743                27,123
violations, final               0                     0
router peak memory              32.0 GB               31.4 GB
stacks written                  --                    3,598
trunk segments below M6         11,087                0
shapes on reserved tracks       0                     0
unrouted nets                   0                     0
==============================  ====================  ====================

5 Sign-off of run 7
===================

Run 7 went on through the threshold-voltage ECO (46 swaps, setup from
-16.3 to +0.7 ps on the stage's own extraction), fill and GDS, and the
sign-off command then ran on it (``signoff run`` with every check). It
passed 25 checks, among them slack, corners, parasitics, electrical, LVS,
IR drop, power and gate-level runs, and failed three.

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.047973 ns (at most 0.047059), u_e2i.u_out.out_valid_reg/CLK at 0.3437, mean 0.3916; 1 of 544 port registers over
   fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (152.93, 18.19) in ccp_slice; stock blocks have none
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (154.51, 80.27) in ccp_slice, (154.53, 80.27) in ccp_slice; stock blocks have none
   fail rules/Corner_Spacing/M6: 20 in .../routing/violations.txt: clknet_0_g_bank[1].u_bank.g_queue[1].gclk and g_bank[1].u_bank.g_queue[6].gclk at 197.232 30.640 um, ...

Every DRC and routing marker lies on a stack. The V4, V5 and M4 markers
sit between two stacks of one trunk net whose loads stand 54 nm and 24 nm
apart: the plan passed over stacks of the stack's own net. The 20 M6
corner-spacing markers sit between pads of two trunk nets on neighbouring
M6 tracks whose ends face each other diagonally 38 nm apart, against the
kit's corner spacing of 40 nm; the router had taken the pads as pin
shapes of the temporary masters and did not check them. The port-register
spread is not caused by a stack: out_valid_reg arrives at the same time
as in run 6 (0.3437 ns against 0.3436 ns), while the mean of the clk_core
registers moved from 0.3886 to 0.3916 ns with the trunk moves, and the
register was already 45.1 ps ahead in run 6.

The following table compares the sign-off figures of runs 6 and 7.

==============================  ====================  ====================
Sign-off                        Run 6                 Run 7
==============================  ====================  ====================
setup at SS                     +0.42 ps              +0.70 ps
hold at FF                      +3.9 ps               +3.7 ps
clock-pin slew at TT            45.8 ps               48.3 ps
worst slew                      0.318 ns              0.312 ns
port-register spread at SS      45.1 ps               48.0 ps (over)
IR drop, VDD and VSS            0.93%, 1.10%          0.91%, 1.12%
power                           88.7 mW               88.7 mW
DRC, deck                       pass                  4 markers, on stacks
routing check                   pass                  36 markers, on stacks
trunk segments below M6         11,087                0
==============================  ====================  ====================

6 Fixes after run 7
===================

Three changes followed, each at its cause. The plan keeps the same
clearance between two stacks of one net as between any two shapes, with
the cut spacing of V2 to V5 (93fe291). It keeps each layer's corner
spacing between shapes that face each other diagonally (951d736). The
global-route stage gives each port register that the placement estimate
puts more than 38 ps ahead of the clk_core mean a clock buffer of its
own, which on run 6's tree is out_valid_reg alone at 40.1 ps (3e8d01d).
Run 9 checks them on run 6's clock tree.

7 Run 9: the fixes on run 6's clock tree
========================================

Run 9 ran the scripts of 1340555 stage by stage from run 6's clock-tree
database (4_3), then fill, GDS and the sign-off command. The global-route
stage moved 558 trunk cells and planned 3,606 stacks, none missing, and
gave u_e2i.u_out.out_valid_reg one clock buffer (44.3 ps ahead of the
mean on global routes). It ended at setup -24.2 ps, TNS -1,094 ps and
hold +15.7 ps. The trunk pass routed 1,166 nets with 0 violations, the
full pass ended at 0 violations (65 minutes, 30.9 GB peak), and the ECO
swapped 36 cells (setup -3.0 to +0.6 ps on its own extraction). The rule
counts on the routed database read 0 trunk segments below M6, 0 shapes on
reserved tracks and 0 unrouted nets. The sign-off run's last line was
this.

.. code-block:: text

   fail rules/Corner_Spacing/M6: 1 in .../routing/violations.txt: clknet_3_4_0_g_bank[0].u_bank.g_slot[9].gclk and net9098 at 144.243 89.136 um
   SIGNOFF FAIL ccp_slice (not signed off): 27 passed; failed: routing; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC deck and the clocks now pass. The one routing marker lies between
a held trunk wire and a signal net that the full pass routed past it: the
router keeps its spacing to special wiring but does not check corner
spacing against it. Its fix (a check of corner spacing between the full
pass's wires and the held trunks, or a last repair pass) is not yet in
the flow.

==============================  ====================  ====================
Sign-off                        Run 8                 Run 9
==============================  ====================  ====================
setup at SS                     +0.70 ps              +0.59 ps
hold at FF                      +3.7 ps               +2.2 ps
port-register spread at SS      48.0 ps (over)        37.7 ps
clock-pin slew at TT            48.3 ps               50.1 ps
worst slew                      0.312 ns              0.320 ns (limit)
IR drop, VDD and VSS            0.91%, 1.12%          0.91%, 1.12%
power                           88.7 mW               88.7 mW
DRC, deck                       4 markers             pass
routing check                   36 markers            1 marker
trunk segments below M6         0                     0
==============================  ====================  ====================

The project's own checks (design figures, scan shift, four-state run)
and the hand-off views were not run on run 9.

8 Corner spacing to the held trunks (scripts 37d5ec2)
=====================================================

On run 9's routed database the marker's two shapes are these (database
units of 1 nm, read from the wiring):

.. code-block:: text

   net9098, M6 track y 89104:   via pad VIA56  x 144181 to 144227, y 89088 to 89120
   trunk,   M6 track y 89168:   via pad VIA67  x 144245 to 144299, y 89152 to 89184
                                wire           x 144256 to 144544, y 89152 to 89184

The regular net's line end stands 18 nm across and 32 nm below the
trunk's corner, 36.7 nm apart, against the 40 nm of the M6 corner
spacing. The router, during the full pass, saw the trunk as special
wiring and counted 0 violations; its own check, run on the restored
database, where the trunk nets are ordinary nets again, finds the pair.

The route stage now has a fifth step (5_2_corners.tcl, in
trunk_drops.tcl). On the restored database it runs the router's check
over the die and, for each Corner Spacing marker between one trunk net
and one regular net on a routing layer, draws the regular net's line end
on along its track, as a branch of its wiring, to half a width past the
trunk's corner, so that the two shapes run side by side at the track
spacing. It mends only a pair where the trunk shape runs on for at least
two widths past the corner. The mended region is then checked again in a
session of its own, since the router's check keeps the design that it
read first (a second check in the same session read 1 marker after the
mend). The step prints every marker that involves a trunk net and the
count that it left.

On run 9's restored database the check read 913 markers in 4 minutes
(36.2 GB peak), 4 of them involving a trunk net: the Corner Spacing pair
above, two Metal Spacing markers on M1 of one trunk net each, and one
Lef58EolKeepOut on M3 between net10105 and a trunk net. The step mended
the first (net9098 drawn on M6 from x 144204 to 144261) and left the other
912. The check of the mended region read 0 markers; on the database
before the mend the same check read the 1 marker. The sign-off command's
routing check reads the wires in tiles and counted 1 marker on run 9, not
the 913 of a check over the whole die; the step does not judge those.

With the same mend applied to run 9's final database, the sign-off
command's routing check alone passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 505 s

The DRC deck and the other checks were not run on that copy; run 10 runs
the whole flow with this step from a clean checkout.
