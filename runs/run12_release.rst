.. ==========================================================================
.. run12_release.rst : clean checkout of 16ad2f8, stopped in the route stage
.. ==========================================================================

=======================================================================
Run 12: a clean checkout of 16ad2f8, the second release attempt for 1.1
=======================================================================

1 What ran
==========

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
16ad2f8, with an empty build folder, an empty HOME and the Makefile's 6
threads. 16ad2f8 carries the two fixes that followed run 11: the corner
repair looks ahead along the track and the mended region is checked on
whole windows (2a221e1), and registers far from the rest of their clock
gate's get a copy of the gate (f3b17ab).

The run stopped in the route stage after 11,217 s, with exit status 2,
because the corner repair's region check found two markers (section 4).
No sign-off check ran, and ``make handoff`` stopped at once for want of a
final database. The stage was corrected (713bcb3) and run on the run's
own restored database, and the same folder, checked out at 713bcb3, went
on from there through the ECO, fill, GDS and the whole sign-off run
(section 5). That second part is not a clean-checkout run, so no release
comes from it.

The following table gives each stage's wall time in seconds. Global
placement shared the machine with a CI run for its first 25 minutes.

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
synthesis          about    3_4_dplace         48
                   250
2_1_floorplan      24       4_1_cts            68
2_2_macros         19       4_2_clocks         298
2_3_rules_taps     17       4_3_repair         1,354
2_4_pdn            151      5_1_grt            1,724
2_5_scan_swap      19       5_2_route          about 6,200, stopped
3_1_gplace         869      5_2 corner stage   912 (again, section 4)
3_2_scan_stitch    22
3_3_repair         111
=================  =======  =================  =======

The continued part took 4,149 s for the ECO, fill, GDS, the sign-off run
and the project's checks, and ``make handoff`` 943 s.

2 Netlist and stages up to global route
=======================================

Synthesis gave 61,587 cells and 24,958.8 um2, the same as run 11. The
placement stages printed the same lines as run 11's (WNS -4.6 ps, TNS
-43.8 ps after detailed placement). The clock-tree stage copied two gates, as it had in
the trial on run 11's placement:

.. code-block:: text

   cts: g_bank\[1\].u_bank.g_slot\[12\].u_gate.u_icg copied for 1 of 144 registers beyond 50 um, clocked from the input of clkbuf_leaf_35_clk_core_regs, 2 tree buffers taken out
   cts: u_e2i.u_s1_gate.u_icg copied for 2 of 137 registers beyond 50 um, clocked from the input of clkbuf_leaf_60_clk_core_regs, 2 tree buffers taken out
   cts: 80922 instances, 9257 hold buffers, setup WNS 21.3 ps, TNS 0.0 ps, hold WNS 12.9 ps
   grt: setup WNS -5.3 ps, TNS -8.7 ps, hold WNS 19.9 ps
   route: 0 violations after detailed route

3 The netlist and the checkout's folder
=======================================

Run 11 found that one commit synthesized to different netlists in
different folders. Five more syntheses of 16ad2f8 were made beside run 12,
each with ``make synth THREADS=6`` in a fresh clone, to find what in the
folder matters. The following table gives the cell counts. The folder
paths of runs 11 and 12 and of the clone ``bbbbbbbbbbb`` have the same
length (41 characters), and that of clone ``a`` is 10 characters shorter.

==========================================================  ==========  ==========
Synthesis                                                   Clone a     Clone b..b
==========================================================  ==========  ==========
as committed (runs 11 and 12: 61,587)                       61,776      61,587
source attributes removed after the register-array mapping  61,776      61,587
source paths in the checkpoint cut to ``rtl/``, so that     62,919      62,355
both read the same bytes
sources copied, work folder linked, under /tmp paths of     61,810      61,727
one length
==========================================================  ==========  ==========

With source paths cut, both clones read a byte-identical checkpoint, and
the netlists still differ before ABC runs, in the order of their wires.
The order of objects in Yosys's passes therefore follows more than the
text that it reads, apparently the lengths of strings that the session
holds, such as its paths and environment. Three checkouts whose folder
paths have the same length gave the same netlist. No pass was found to
be the cause, and the flow is unchanged, so a run in a folder path of
another length cannot be expected to repeat another's netlist.

4 The route stage's stop
========================

The router's check of the restored database, in 96 tiles, found 916
markers in 39 classes, every one within 50 nm of a window edge of the
check (reports/5_2_corners_classes.txt), and the sign-off routing check
reads none of that kind ("Router's check on the routed database"). One of them was a
Corner Spacing pair of a trunk net and a signal net on M3, and the repair
drew the signal's line end past the trunk's corner:

.. code-block:: text

   trunk drops: router's check in 96 tiles, 916 markers, 902 s, peak 7619 MB
   trunk drops: 39 classes of 916 markers in build/ccp_slice/reports/5_2_corners_classes.txt, 916 at a window edge of the check, 0 inside
   trunk drops: marker Corner Spacing on M3 at 79794 31919 79812 31933: {u_verdict_merge.g_rob\[18\].gclk} {u_verdict_merge.g_rob\[2\].u_gate.enable}
   trunk drops: u_verdict_merge.g_rob\[2\].u_gate.enable drawn on M3 from 31905 to 31942 on track 79821, beside u_verdict_merge.g_rob\[18\].gclk
   trunk drops: 1 of 916 markers mended

The region check, on whole windows around the pair, then found the same
marker, with the same box, and an M4 pair of two signal nets that the
check of the die had found as well:

.. code-block:: text

   trunk drops: marker after the repair: {Corner Spacing} {{u_verdict_merge.g_rob\[18\].gclk} {u_verdict_merge.g_rob\[2\].u_gate.enable}} M3 79794 31919 79812 31933
   trunk drops: marker after the repair: {Corner Spacing} {net11534 net21184} M4 76817 27912 76837 27936
   Error: 5_2_route.tcl, 43 trunk drops: the corner repair left 2 markers in build/ccp_slice/reports/5_2_corners_after.rpt

Both markers lie on a window edge, where the check does not see all the
metal, so a longer line end changes nothing that it reads, and a region
check whose windows are the same finds the same edge markers again. The
repair now mends only pairs inside a window, and the region check stops
on a marker inside a window or on one that the check of the die did not
find. In run 11 the real pair, on M6, lay inside a window, so it is still
mended. On run 12's restored database the corrected stage mended nothing
and wrote the route database (15 min 12 s, peak 7.64 GB by
``/usr/bin/time``):

.. code-block:: text

   trunk drops: router's check in 96 tiles, 916 markers, 909 s, peak 7460 MB
   trunk drops: 0 of 916 markers mended
   route: 916 markers of the router's check not mended

The region check was also run alone on the restored database, in the
region of run 12's repair, with and without
tests/cases/corners_again_new_marker.tcl, which drops the M4 pair from
the die check's list. It passed on the two edge markers without the case
and stopped with the case:

.. code-block:: text

   trunk drops: window-edge marker as before the repair: {Corner Spacing} {net11534 net21184} M4 76817 27912 76837 27936
   trunk drops: marker after the repair: {Corner Spacing} {net11534 net21184} M4 76817 27912 76837 27936
   Error: again.tcl, 11 trunk drops: the corner repair left 1 markers in .../5_2_corners_after.rpt

5 Sign-off from the corrected route database
============================================

The ECO stage swapped 48 cells and read setup +1.0 ps and hold -2.5 ps
before sign-off's extraction. The sign-off run's last line was this.

.. code-block:: text

   SIGNOFF FAIL ccp_slice (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

rtl, routing, drc and clocks, which failed in run 11, passed. The two
failures are new, and each lies at the FF corner:

.. code-block:: text

   fail slew/func/FF: 17 pins over; worst _103367_/A2 0.3299 ns (at most 0.32), _101651_/A2 0.3297 ns (at most 0.32)
   fail hold/func/FF: -0.001179 ns (at least 0), g_bank[0].u_bank.g_slot[9].row[48]_reg/QN to g_bank[0].u_bank.g_slot[2].row[48]_reg/SI; 1 of 25290 endpoints miss, by 0.001179 ns in all

The shift mode failed on the same pins and the same endpoint. The 17
pins are all on one net, ``net10563``, which the placement repair's
buffer ``place10565`` (BUFx8) drives into 80 AO21 inputs of the event
counters in ``u_regs``. The same pin reads 0.3194 ns at SS and 0.3161 ns
at TT, so this net is worst at FF, and the repair on global routes
(``repair_design -slew_margin 30``) did not see it. The hold miss is a
scan hop between two slots of bank 0, and the same endpoint is the worst
at TT (+10.7 ps). Section 7 gives the causes of both.

The following table gives the main figures against run 11.

==============================  ===============================  ===============================
Figure                          Run 11                           Run 12, continued at 713bcb3
==============================  ===============================  ===============================
rtl                             pass, 7 of 7 items               pass, 7 of 7 items
routing check                   4 (one pair on M6)               0
DRC deck                        2 markers of M6.S.2              pass, 258 rules
clk_core port-register spread   51.2 ps (2 of 539 over)          37.7 ps at SS against 47.1, 0
                                                                 of 539 over
setup at SS, func               +5.1 ps                          +0.96 ps
hold, worst of corners          +0.06 ps at FF                   -1.18 ps at FF (SS +20.3, TT
                                                                 +10.7)
setup, shift                    +335.7 ps at SS                  +335.6 ps at SS
worst slew                      0.2941 ns                        0.3299 ns at FF against 0.32
                                                                 (17 pins over)
worst capacitance               12.9 fF                          12.6 fF against 23.04
clock-pin slew at TT            39.9 ps                          40.7 ps against 60
IR drop                         0.93% VDD, 1.04% VSS             0.93% VDD, 1.05% VSS
power, workload at TT           88.7 mW                          88.7 mW
gate-level runs                 24 of 24                         24 of 24
mutants                         28 of 30, 19 of 20               28 of 30, 19 of 20
cell area                       11,343.4 um2                     11,346.5 um2
wire length                     666,024 um                       666,178 um
hold buffers                    10,996                           10,990
placed instances, fill left     82,742                           82,753
out
==============================  ===============================  ===============================

The copied clock gates brought the E2I intake registers back to the
rest: the latest clk_core port register is now
``u_verdict_merge.u_verdict_skid.out_data[29]`` at 429.9 ps, against a
mean of 392.2 ps. ``--record`` wrote the run's figures to runs/signoff.csv
in that folder. The committed file keeps those of release 1.0, since no
release came from this run.

``make signoff`` ran the project's own checks on the same database after
the sign-off run.

=====================  ======  ===============================================
Check                  Result  Lines
=====================  ======  ===============================================
rule report            pass    0 unpadded, 0 low trunk segments, 0 shapes on
                               reserved tracks, 0 unrouted nets
rule report cases      pass    4 of 4 bad inputs rejected
design figures, SS     pass    port spread 37.7 ps against 47.1, SLVT share
                               7.80%, every target met
design figures, FF     pass    every target met
design figure cases    pass    4 of 4 bad inputs rejected
scan shift             pass    8 of 8 chains shift
scan shift cases       pass    1 of 1 bad input rejected
four-state run         pass    0 unknown control outputs in 721 samples
four-state cases       pass    2 of 2 bad inputs rejected
RTL comparison         pass    768 random runs of 100,000 clk_core cycles,
                               no difference, 578 s
=====================  ======  ===============================================

The design figures give 82,753 placed instances (fill left out), 10,990
hold buffers, 2,812 clock buffers and inverters and a utilization of
58.54%.

``make handoff`` ran next in the same folder (943 s). The abstract check
passed, with 0 of 43,433 M6 and 0 of 21,853 M7 GDS shapes on reserved
tracks, and rejected both of its bad inputs. The timing model's check
passed at TT (worst +4.1 ps) and FF (+2.5 ps) and failed at SS, as in run
11, on the same input:

.. code-block:: text

   model check: ss late view, 216 arcs of 86 ports, worst +7.1 ps at ib_rx_desc_data[42] setup rise
   model check: ib_rx_desc_data[42] hold rise in the late view: -5.9 ps
   model check: FAIL, 8 arcs missing or beyond 5.0 ps of flat timing at ss, report in build/ccp_slice/timing_model_check/timing_model_check_ss/report_ss.txt

Setup reads optimistic and hold pessimistic by about the same amount, so
the view puts this input's data about 6 to 7 ps earlier than flat timing
does. The port lies on the east edge at y 63.0 um, and its net runs to a
single repair buffer (``wire556``, BUFx6f) at x 271.6 um, y 44.8 um. The
view gives the pin 5.02 fF, against 0.95 fF for ``ib_rx_desc_data[0]``,
which reads +4.3 ps on its setup rise arc, so the error grows with the
port's wire. Section 7 gives why that wire is long. The views
are written one corner to a session, and from an SDC without the input
drivers, so neither of those is the cause. No views of this run are
handed over.

7 Causes of the three misses, and their fixes
=============================================

Each miss of section 5 was traced on run 12's databases, and each fix
was tried on them before the next clean-checkout run (commit c036eba).

**Hold at FF.** On global routes the scan hop from
``g_bank[0].u_bank.g_slot[9].row[48]_reg`` to
``g_slot[2].row[48]_reg/SI`` read +20.4 ps at FF (5_1_grt.odb, the
stage's own timer). Launch arrival is the same on routed wires (203.5 ps
estimated, 204.0 ps at sign-off), while the capture clock arrives 19 ps
later (260.3 against 279.2 ps): the routed clock of that slot's branch,
behind a repair buffer on the gated clock (``wire12897``), is slower than
the estimate. The routed ECO now moves the cells of every path under 3 ps
of hold at FF one threshold voltage slower. Run on run 12c's routed
database with the scripts of c036eba, the stage swapped 62 cells faster
for setup (-7.8 to +3.0 ps, 2 ps margin) and 6 slower for hold (four
launching flip-flops to RVT and two inverters), and read hold -2.5 to
+3.1 ps, in 4 min 30 s. The sign-off command's slack and electrical checks
(``--only slack,electrical``) on that database read
``PASS slack 36 of 36``, setup +3.014 ps at SS, hold +5.429 ps.

**Slew at FF.** ``net10563`` read 273 ps at its far loads on run 12's
global routes after both timing repairs, past the 224 ps that design
repair's 30% margin allows; design repair runs before timing repair, and
timing repair keeps no slew margin. Run once more on those global routes,
design repair found 3 slew misses on 2 nets, took the far loads of that
net to 75 ps, and left setup (-4.8 ps) and hold (+19.9 ps) unchanged. The
route stage now runs it after timing repair. The ECO's own slew step does
not see this net: the stage's extraction, one model for both corners,
read no pin over the limit, and the same sign-off run above still failed
``electrical`` on these 17 pins at FF (0.3299 ns), since the database was
routed before the fix. A stronger driver alone does not suffice either:
in a trial on sign-off's FF parasitics, BUFx8 in SLVT (same footprint)
left the worst pin at 327 ps, and BUFx12f in SLVT, a wider cell, at
319 ps.

**Timing view at SS.** ``ib_rx_desc_data[42]`` and 18 other input loads
lay over 5 um from their port after legalization, the farthest 127 um
(``ib_rx_desc_data[34]``). Their nets already ended on one buffer when
the port buffers were added (``wire556`` existed at scan stitching), so
they got no port buffer, and placement had put that buffer near its
loads. The placement repair stage now moves every input net's single
buffer next to its port. On run 12's scan netlist it moved 251 buffers;
after legalization no input load with up to four loads lay over 5 um
from its port (the farthest 4.0 um, ``rst_core_n``), the maximum
displacement stayed 17.7 um, and placed setup at SS was unchanged
(-4.6 ps, TNS -43.8 ps).

8 What is open
==============

* The block is not signed off, and release 1.1 was not made. The
  corrected corner stage has run only on run 12's restored database, and
  the next ``make signoff`` from a clean checkout must show it.
* Hold at FF misses by 1.2 ps on one scan hop, and the slew limit at FF
  on the 80 loads of ``net10563`` (section 5). Section 7 gives the fixes;
  the hold fix passed sign-off's slack check on this run's database, the
  slew fix was tried only on global routes.
* The ECO's slew step reads the stage's own extraction, which saw no pin
  over the limit where sign-off at FF saw 17.
* Setup at SS is met by 0.96 ps, against +5.1 ps in run 11.
* The netlist depends on the checkout's folder (section 3), and no pass
  was found to be the cause.
* The timing model's check at SS misses its 5 ps limit by 2.1 ps on
  ``ib_rx_desc_data[42]`` (section 5), so ``make handoff`` fails. The fix
  of section 7 was tried only up to placement.
