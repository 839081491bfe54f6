.. ==========================================================================
.. runs.rst : table of flow runs of ccp_slice
.. ==========================================================================

================
Table of runs
================

Every flow run that decided something is listed below, with the commit of
its RTL and scripts. WNS and TNS are setup at SS with the 5% derates of the
func SDC: for runs 1 and 2 with ideal clocks and placement parasitics, for
runs 3 to 5 from the sign-off run on extracted parasitics. Hold is the worst of
both modes at SS, TT and FF. Overflow is the global router's, DRC the
detailed router's count and the sign-off DRC deck's verdict. Area is the
instance area (cells, taps and the twelve macros).

======  ========  ==================  ========  =========  ====  ========  ===  =========  ==========================
Run     Commit    Stage reached       WNS (ps)  TNS (ps)   Hold  Overflow  DRC  Area um2   Record
======  ========  ==================  ========  =========  ====  ========  ===  =========  ==========================
run1    16cf862   global placement    -274      -111,862   --    --        --   25,445     run1_first_placement.rst
run2    7b00d86   detailed placement  +0.97     0          --    --        --   26,712     run2_placed.rst
run3    4ba2e50   GDS, sign-off       -170      -140,800   -76   0         0    27,834     run3_first_full_pass.rst
run4    23265d6   GDS, sign-off       -170      -140,800   -76   0         0    27,834     run4_clean_checkout.rst
run5    4071d0d   GDS, sign-off       +0.6      0          +6.0  0         0    28,178     run5_timing_closure.rst
run6    e9ef47d   GDS, sign-off       +0.4      0          +3.9  0         0    28,163     run6_leaf_drivers.rst
run7    dc89596   GDS, sign-off       +0.7      0          +3.7  0         0/F  28,163     run7_trunk_drops.rst
run8    dc89596   GDS, sign-off       +0.7      0          +3.7  0         0/F  28,163     run8_clean_checkout.rst
run9    1340555   GDS, sign-off       +0.6      0          +2.2  0         0/F  28,166     run7_trunk_drops.rst
run10   37d5ec2   GDS, sign-off       +0.6      0          +2.2  0         0    28,166     run10_release.rst
run11   7fe2557   GDS, sign-off       +5.1      0          +0.1  0         0/F  28,197     run11_release.rst
run12   16ad2f8   detailed route      -5.3      -8.7       --    0         0    --         run12_release.rst
run12c  713bcb3   GDS, sign-off       +1.0      0          -1.2  0         0    28,200     run12_release.rst
run13   c036eba   GDS, sign-off       +2.4      0          +4.3  0         0    28,200     run13_release.rst
run14   15a32ae   GDS, sign-off       +2.9      0          +4.7  0         0    28,211     run14_release.rst
run15   68a5dc3   clock tree          --        --         --    --        --   --         stage_stops.rst
run16   2cedd29   routed ECO          -7.2      -73.9      +18   0         0    --         stage_stops.rst
run17   46b3274   GDS, sign-off       +2.0      0          +8.0  0         0    28,221     stage_stops.rst
run18   46b3274   routed ECO          -7.2      -73.9      +18   0         0    --         stage_stops.rst
run21   01589e4   global route        -57.7     -2,680.2   +19   0         --   --         run21_rtl_repair.rst
run22   2f23220   global route        -6.3      -10.2      +18   0         --   --         run21_rtl_repair.rst
run23   69cd092   GDS, sign-off       +2.0      0          +4.9  0         0    28,413     run23_release.rst
run24   d4bd36b   GDS, sign-off       +2.7      0          +5.6  0         0    28,415     run24_six_threads.rst
run25   d4bd36b   GDS, sign-off       +2.1      0          +4.7  0         0    28,415     run25_clean_head.rst
======  ========  ==================  ========  =========  ====  ========  ===  =========  ==========================

Run 1 stopped in timing repair, which made no progress in 30 minutes. Run
3 is the first to reach GDS and the whole sign-off run. Its area is
signoff's cell area (10,980 um2) and the macros (16,854 um2). Run 4 is
``make signoff`` from a clean checkout of run 3's scripts, and repeats its
figures exactly. Run 5 has the RTL of 71fa4ab (registered compares) and
meets setup and hold; its area is 11,324 um2 of cells and the macros.
Run 6 moves the leaf clock buffers to their loads and repairs slew on
global routes; its sign-off run fails only on pending rows that it
clears, and leaves rtl open. Run 7 drops the clock trunks to their pins
by straight via stacks from run 6's clock tree (0 trunk segments below M6
against 11,087); its sign-off DRC and routing checks fail (F) on 4 and 36
markers, all on stacks, and the port-register spread misses by 0.9 ps.
Run 8 is ``make signoff`` from a clean checkout of the same scripts and
repeats run 7's figures exactly. Run 9 carries the fixes that followed
run 7, from run 6's clock tree: DRC and clocks pass, and one corner-spacing
marker of the routing check is left. Run 10 is release 1.0: ``make signoff`` and
``make handoff`` from a clean checkout of 37d5ec2, which adds the route
stage's corner repair. It repeats run 9 up to that repair, and every
sign-off check passes but rtl, which stays open on its two 'tool:' rows.
Run 11 is ``make signoff`` from a clean checkout of 7fe2557, with the
netlist that keeps every RTL register's name and encoding and the router's
check in tiles: rtl passes, but routing and the DRC deck fail (F) on one
line end that the corner repair drew, and the clock check on two E2I port
registers, so no release came from it. Run 12 is ``make signoff`` from a
clean checkout of 16ad2f8, which carries the fixes for both. It stopped in
the route stage's corner repair, after the detailed router's 0 violations,
and its WNS and TNS are those of global route. Run 12c is the same folder
checked out at 713bcb3, which corrects the corner repair, and continued
from run 12's detailed route through sign-off. It is not a clean-checkout
run. Its sign-off run fails only on hold at FF (one scan hop) and on the
slew limit at FF on one net. Run 13 is ``make signoff`` and ``make
handoff`` from a clean checkout of c036eba, which adds input port buffers
at their ports, design repair after timing repair on global routes and
hold swaps in the ECO. Its sign-off run fails only on the slew limit at
FF, on 4 SE pins of one scan-enable net (0.3231 ns against 0.32). Run 14 is
release 1.1: ``make signoff`` and ``make handoff`` from a clean checkout
of 15a32ae, which adds the design repair of the scan enable's tree on
global routes and timing-model arcs at the driver's slew. Every sign-off
check passes (``SIGNOFF PASS``), and so do the hand-off checks. Run 15
is ``make signoff`` from a clean checkout of 68a5dc3, which synthesizes
one netlist in every folder and adds the stops of the trunk pass, the
router's check, the routed ECO and the clock stage. Its clock stage
stopped on 18 port registers after three rounds of repair, and the
repair was corrected after it ("Stages that stop on what they leave",
section 6). Run 16 continued run 15's build folder with the corrected
clock stage and, from the repair after the tree on, with the clock
network held through timing repair (2cedd29). It is not a clean-checkout
run. It routed with 0 violations and no marker of the router's check
inside a window, and its routed ECO stopped on one scan hop at +1.5 ps
of hold at FF, under the ECO's 3 ps margin (section 7 of the same
record); its WNS, TNS and hold are those of global route. Run 17 is
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 21ca315
in a folder of 41 characters, ended as its routed ECO began and moved to
1ffdd95, which changes only the routed ECO's scripts, from there on
(section 8 of the same record). It routed with 0 violations, and its
routed ECO put one hold buffer on a scan hop and routed it with 0
violations after two stops on DRT-1231, but its second router's check
stopped the stage on 130 window-edge markers outside the tiles that it
had checked first. With that check corrected, the run went on from its
routed ECO at 46b3274 and ended ``SIGNOFF FAIL`` on clocks alone: 7
register clock pins over the 60 ps slew limit at TT, on two gate copies
of the tree stage that each served registers far apart (section 9 of
the same record). Its figures are the sign-off run's. Run 18 is ``make
signoff`` from a clean checkout of 1ffdd95 in a folder of 31
characters, moved to 46b3274 at its route stage: it synthesized the same
netlist and wrote the same databases as run 17 through global route,
routed as run 17 did, and was killed by the out-of-memory killer in its
routed ECO's third route try while run 17's sign-off ran beside it. Its
WNS, TNS and hold are those of global route. Runs 19 and 20 start from
the tree stage in the same two folders at 64bd210, which corrects the
gate copies and adds the clock stage's check of the clock-pin slew. Both
were ended by a stop before the route stage and are not in the table. Run
21 is ``make gds`` from a clean checkout of 01589e4, the repaired RTL, in a
folder of 28 characters: it read setup -57.7 ps on global routes from the
core reset's synchronizer to the bank macros and was stopped in the route
stage, and its figures are those of global route. Run 22 is the same
from a clean checkout of 82cdbb8, which gives the core reset a register
of its own (the record of runs 21 and 22). Its global-route stage
stopped on GRT-0228 at the first move of its setup repair; 2f23220 leaves
buffer removal out of that repair, and the folder went on at 2f23220 from
that stage. Its figures are those of global route. It was ended by a
stop in its route stage. Run 23 is release 1.2: ``make gds``, ``make
signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` from a clean
checkout of 69cd092, which carries the repaired RTL and 2f23220. It
repeats run 22 through global route, and every sign-off check passes
(``SIGNOFF PASS``), and so do the project's checks and the hand-off
checks. Its area is the sign-off run's cell area (11,559 um2) and the
macros (16,854 um2).

Run 24 is ``make gds`` from a clean checkout of 96dc295 at the
Makefile's default of 6 threads through detailed route, and ``make
signoff`` in the same folder at c18d199 from the routed ECO on and at
d4bd36b from the GDS merge on; the commits between change only the
routed ECO's analysis script, the Makefile's default of PYTHON_EXE and
documents. It repeats run 23's stage lines through the repair after the
tree, and its global route's repair read -5.8 ps where run 23's read
-6.3 ps, so its layout is another. Its routed ECO ended on round 1's
extraction within its margins, and the sign-off command ended ``SIGNOFF
PASS``. A stop of the machine's runs ended it in the project's scripts
after the sign-off, so it has no exit status of ``make signoff``. Its
area is the sign-off run's cell area (11,561 um2) and the macros (16,854
um2).

Run 25 is ``make signoff`` from a clean checkout of d4bd36b at the
default of 6 threads. Its stage lines repeat run 23's through detailed
route; its global route's repair read run 23's -6.3 ps, not run 24's
-5.8 ps. Its routed ECO ended in round 2 on an extraction within its
margins, and the sign-off command ended ``SIGNOFF PASS``; every project check passed,
and ``make signoff`` exited with status 0.
Its area is the sign-off run's cell area (11,561 um2) and the macros
(16,854 um2).

The CI command (``make ci``: lock, design, bench, mutants and coverage,
then the flow through global placement, the early sign-off run and the
floorplan check) ran on a fresh clone of 5b2a71b with an empty HOME in 22
minutes on 15 threads and passed, both floorplan bad inputs rejected. The
keep-outs are not judged there, since global placement is not legalized.
