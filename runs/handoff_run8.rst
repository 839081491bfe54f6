.. ==========================================================================
.. handoff_run8.rst : hand-off views built from run 8
.. ==========================================================================

==================================
Hand-off views of run 8
==================================

1 What ran
==========

The hand-off views were built from run 8, ``make signoff`` from a clean
checkout of dc89596, in that run's own build folder. Run 8 is not signed
off. Its sign-off run fails three checks. The DRC deck finds 4 markers
and the routing check 36, all on clock trunk via stacks, and the
clk_core port-register spread is 48.0 ps against 47.1 ps. ``make
signoff`` ended with exit status 2 on the sign-off run and on the design
figures, which miss the same spread. The run 7 record, sections 5 and 6,
gives the causes and the script changes that followed. Release 1.0 has
not been built, because the commit that closes those checks has not yet
had a clean-checkout run of its own, so the hand-off goes on from run 8
as the best routed database. The following command built every view, ran
the abstract check and its two bad inputs, built the timing model and ran
its check at SS, TT and FF, and wrote the manifest::

    make handoff

It started while ``make signoff`` was still running the project's own
checks in the same folder (the file times overlap for about 15 minutes),
and the openroad sessions used the Makefile's 6 threads. Some of the time
lines in handoff.log::

    Command being timed: "make handoff"
    User time (seconds): 1474.20
    System time (seconds): 208.81
    Percent of CPU this job got: 151%
    Elapsed (wall clock) time (h:mm:ss or m:ss): 18:29.03
    Maximum resident set size (kbytes): 4400360
    Exit status: 0

``make timing-model-cases`` followed and ended with exit status 0 after
163 s, a figure taken from the run's status line, since its log has no
time lines. The last lines of ``make handoff``::

    model check: pass, every arc within 5.0 ps of flat timing at ff (ports sampled: 24 west, 12 east, 50 south)
    /opt/eda/bin/python3 scripts/handoff_manifest.py build/ccp_slice/handoff
    ...
    handoff: 19 views listed in build/ccp_slice/handoff/manifest.txt

The following table gives each check and its result.

==============================  ==========================================  ========
Check                           Result                                      Verdict
==============================  ==========================================  ========
abstract check                  0 shapes on reserved tracks, 0 outside      pass
abstract bad inputs             both rejected                               pass
timing model check, SS          worst +4.8 ps of 216 arcs in each view      pass
timing model check, TT          worst +3.0 ps of 216 arcs                   pass
timing model check, FF          worst +2.0 ps of 216 arcs                   pass
timing model bad inputs         both rejected                               pass
manifest                        19 views listed, none missing               pass
rule report, handed over        every rule met                              --
==============================  ==========================================  ========

The rule report is handed over as measured and is not a pass or fail of
the hand-off.

2 Views
=======

The following table gives each view as the manifest lists it.

==========================  ========  ==================================================
File                        Size      Contents
==========================  ========  ==================================================
ccp_slice.gds               152.2 MB  274.752 x 183.600 um, 735,515 cell instances
                                      and 944,341 vias
ccp_slice.odb               274.5 MB  run 8's final database, copied
ccp_slice.lef               0.3 MB    347 inputs (2 clocks), 487 outputs, 2 supply
                                      pins of 88 stripes, 2,847 obstructions
ccp_slice.v                 9.9 MB    76,040 instances of 174 cells, 834 port bits
ccp_slice_physical.v        54.2 MB   735,515 instances of 181 cells, 836 port bits
                                      (supplies included)
ccp_slice_ss.spef           151.5 MB  77,178 nets, 834 ports, from sign-off
ccp_slice_tt.spef           151.5 MB  77,178 nets, 834 ports, extracted here
ccp_slice_ff.spef           151.5 MB  77,178 nets, 834 ports, from sign-off
ccp_slice_func_ss.sdc and   5.7 kB    2 clocks, 8 input and 8 output delay commands,
five more                             2 exceptions in func, none in shift (5.3 kB)
rule_report.txt             0.3 kB    every rule met
ccp_slice_ss.lib and        0.5 MB    one cell of 836 pins and 17 buses each (SS late
three more                            and early, TT, FF)
==========================  ========  ==================================================

The physical netlist adds 6,258 taps and 653,217 fillers to the logical
one, as the netlist script counted them::

    netlists: 735515 instances in build/ccp_slice/handoff/ccp_slice_physical.v, of which 659475 physical-only:
    netlists:   TAPCELL_ASAP7_75t_L              6258
    netlists:   FILLER_ASAP7_75t_L             514310
    netlists:   FILLER_ASAP7_75t_R              72664

The layout holds no decap cells. The logical netlist is byte for byte the
netlist that the fill stage wrote, and the GDS is byte for byte the
flow's final.gds. The SS and FF parasitics are one file (the same SHA-256 in
the manifest), and the TT parasitics differ from them only in the date
line, because the kit has one set of extraction rules.

The following table compares the views with those of run 5.

==============================  ======================  ======================
View, figure                    Run 5                   Run 8
==============================  ======================  ======================
GDS cell instances              735,183                 735,515
GDS vias                        925,781                 944,341
netlist instances, cells        76,211 of 168           76,040 of 174
physical netlist                735,183 of 175          735,515 of 181
fillers                         652,714                 653,217
SPEF nets                       77,349                  77,178
abstract                        2,847 obstructions      the same file
rule report                     11,339 trunk segments   every rule met
                                below M6, not met
GDS M6 and M7 shapes checked    27,460 and 10,111       43,271 and 21,412
``make handoff`` wall time      22 min 28 s, 2 threads  18 min 29 s, 6 threads
==============================  ======================  ======================

3 Abstract
==========

Since run 7 every clock trunk reaches its buffers and clock gates by
straight via stacks from M6, with each stack's M6 pad on a free track.
The abstract does not change with this. scripts/handoff_abstract.tcl wrote
the same LEF as for run 5, byte for byte (SHA-256 33a5adce... in both
manifests), with the same obstructions on each layer::

    abstract: 834 signal pins, 2 supply pins of 88 stripes, 2847 obstructions on 7 layers, build/ccp_slice/handoff/ccp_slice.lef

The abstract check counted 43,271 M6 and 21,412 M7 shapes in the GDS,
against 27,460 and 10,111 in run 5, and found none on a reserved track.
Its lines and those of the two bad inputs::

    abstract: M6 tracks along y from 16, step 64, 2869 tracks as in the database, 574 reserved
    abstract: M7 tracks along x from 16, step 64, 4293 tracks as in the database, 859 reserved
    abstract: lef ccp_slice, 834 signal pins, 2 supply pins, 2847 obstructions on M1 to M7
    abstract: lef obstructions and pins on reserved tracks: 0
    abstract: gds M6, 0 of 43271 shapes on reserved tracks
    abstract: gds M7, 0 of 21412 shapes on reserved tracks
    abstract: gds shapes outside the abstract's obstructions and pins: 0
    abstract: PASS every reserved M6 and M7 track is open in the abstract and empty in the GDS, and the abstract covers the layout
    abstract_obstructed_track: rejected
    abstract: FAIL 1 abstract shapes and 0 GDS shapes on reserved tracks, 0 GDS shapes outside the abstract
    abstract_track_shape: rejected
    abstract: FAIL 0 abstract shapes and 1 GDS shapes on reserved tracks, 1 GDS shapes outside the abstract

The rule report of the hand-off reads::

    rules: 0 unpadded, 0 low trunk segments, 0 shapes on reserved tracks, 0 unrouted nets
    rules: every rule met, report in build/ccp_slice/handoff/rule_report.txt

4 Constraints at the pins
=========================

scripts/handoff_sdc.tcl moved each mode's budgets to the pins as for run
5. The following table gives the clock arrivals at the reference
registers that it added, as its log lines give them.

======  ======  ====================  ====================
Mode    Corner  clk_core late/early   clk_axi late/early
======  ======  ====================  ====================
func    SS      421.8 / 361.5 ps      449.2 / 389.2 ps
func    TT      312.3 / 269.7 ps      328.2 / 285.5 ps
func    FF      249.9 / 218.1 ps      256.6 / 224.4 ps
shift   SS      410.7 / 356.0 ps      449.2 / 389.2 ps
shift   TT      306.9 / 265.9 ps      328.2 / 285.5 ps
shift   FF      247.4 / 216.0 ps      256.6 / 224.4 ps
======  ======  ====================  ====================

Against run 5, the clk_core arrivals moved by at most 2.0 ps, and the
clk_axi arrivals are 5.8 to 11.1 ps later. Each func SDC has 1,660 port
delays and 2 exceptions, and each shift SDC 1,664 port delays and none.
Some lines of the func SDC at SS::

    set_input_delay -clock clk_core -max 796.8 [get_ports {eth_cnp_ready eth_rx_desc_data[*] ...}]
    set_input_delay -clock clk_core -min 361.4 [get_ports {eth_cnp_ready eth_rx_desc_data[*] ...}]
    set_output_delay -clock clk_core -max -46.7 [get_ports {eth_cnp_data[*] eth_cnp_valid ...}]
    set_output_delay -clock clk_core -min -361.5 [get_ports {eth_cnp_data[*] eth_cnp_valid ...}]

5 Timing model
==============

``make timing-model`` wrote the four Liberty views in one openroad session
for each corner. Each view has 247 setup, 247 hold, 299 clock-to-output
and 4 clock tree arcs, 347 inputs, 487 outputs and the outline's area of
50,444.467 um2. The SS session printed::

    model: 793 arcs timed with and without derates
    model: clk_core insertion of 11657 flip-flops min/mean/max 332.5/386.8/494.4 ps
    model: clk_core insertion of 12 macros min/mean/max 252.4/283.4/302.0 ps
    model: clk_axi insertion of 92 flip-flops min/mean/max 401.4/411.5/421.3 ps
    model: 1 arcs rest on the typical-only macro views: {clk_core min_clock_tree_path}
    model: ccp_slice_ss late view build/ccp_slice/handoff/ccp_slice_ss.lib, 507615 bytes, arcs: 2 min_clock_tree_path, 2 max_clock_tree_path, 247 hold_rising, 247 setup_rising, 299 rising_edge

The check against flat timing passed at every corner::

    model check: ss late view, 216 arcs of 86 ports, worst +4.8 ps at eth_verdict_ready setup fall
    model check: ss early view, 216 arcs of 86 ports, worst +4.8 ps at eth_verdict_ready setup fall
    model check: pass, every arc within 5.0 ps of flat timing at ss (ports sampled: 24 west, 12 east, 50 south)
    model check: tt late view, 216 arcs of 86 ports, worst +3.0 ps at s_axil_wstrb[3] setup rise
    model check: ff early view, 216 arcs of 86 ports, worst +2.0 ps at s_axil_wstrb[3] setup rise

In the check's reports the clock-to-output arcs lie within 0.82 ps of
flat timing, the setup arcs at SS between +2.3 and +4.8 ps and the hold
arcs at SS between -4.2 and -1.8 ps. The following table compares the
worst differences with run 5.

======  ==========================================  ==========================================
Corner  Run 5                                       Run 8
======  ==========================================  ==========================================
SS      +4.9 ps, eth_verdict_ready, setup, falling  +4.8 ps, eth_verdict_ready, setup, falling
TT      +3.0 ps, s_axil_bready, setup, rising       +3.0 ps, s_axil_wstrb[3], setup, rising
FF      +2.0 ps, s_axil_bready, setup, rising       +2.0 ps, s_axil_wstrb[3], setup, rising
======  ==========================================  ==========================================

``make timing-model-cases`` rejected both bad inputs. The scaled arc is
found alone, and the FF view read at SS fails on 212 of its 216 arcs::

    timing_model_scaled_arc: rejected
    model check: ss late view, 216 arcs of 86 ports, worst -40.4 ps at eth_verdict_valid late rise
    model check: eth_verdict_valid late rise in the late view: -40.4 ps
    model check: FAIL, 1 arcs missing or beyond 5.0 ps of flat timing at ss, report in build/ccp_slice/timing_model_check/timing_model_scaled_arc/report_ss.txt
    timing_model_wrong_corner: rejected
    model check: eth_rx_desc_valid setup fall in the late view: +7.0 ps
    model check: eth_rx_desc_valid hold rise in the late view: +115.4 ps
    model check: FAIL, 212 arcs missing or beyond 5.0 ps of flat timing at ss, report in build/ccp_slice/timing_model_check/timing_model_wrong_corner/report_ss.txt

6 What failed
=============

No target of ``make handoff`` or ``make timing-model-cases`` failed. The
views carry run 8's open faults, because they are written from its
database. The GDS holds the 4 DRC markers and the database the 36 routing
markers on trunk via stacks that the sign-off run reported, for example
these::

    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (154.51, 80.27) in ccp_slice, (154.53, 80.27) in ccp_slice; stock blocks have none
    fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (152.93, 18.19) in ccp_slice; stock blocks have none
    fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (152.93, 18.19) in ccp_slice; stock blocks have none
    fail rules/Corner_Spacing/M6: 20 in build/ccp_slice/signoff/routing/violations.txt: ...

The DRC deck ran on 107 of the die's 532 windows, so the GDS can hold
more markers of the same kind. The Liberty views and the hand-off SDCs
are written from the same clock trees, so they include the clk_core
port-register spread of 48.0 ps at SS.

7 Not run or not checked
========================

* The comparison of the port paths' slack under the slice's SDC and under
  the hand-off SDC, which run 5's hand-off made once, was not repeated.
* The clk_axi alignment limits and the reset wire of the integration
  notes were not read on run 8. The integration notes give run 5's.
* No chip top has read the abstract or the views, so pin access, routing
  along the open tracks and the use of the two SS views in one corner
  are untried on run 8's views.
* The physical netlist was not compared with the layout. The sign-off
  run's LVS compared the GDS with its own netlist.
* The TT extraction log counts 77,279 nets, while each SPEF holds 77,178
  nets, the number that the sign-off run's parasitics check loads. The
  difference was not traced.
