.. ==========================================================================
.. handoff_run10.rst : hand-off views of release 1.0, built from run 10
.. ==========================================================================

==================================
Hand-off views of run 10
==================================

1 What ran
==========

The hand-off views of release 1.0 were built from run 10, ``make
signoff`` from a clean checkout of 37d5ec2, in that run's own build
folder. Release 1.0 is not signed off. Its sign-off run ends with this
line::

    SIGNOFF OPEN ccp_slice (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The rtl check stays open on its two rows of signoff/pending, which are
listed as faults of the sign-off command. Every other check of the
command passes, and ``make signoff`` ended with exit status 0 after its
own checks had passed. The run 10 record gives the sign-off figures. The
following command then built every view, ran the abstract check and its
two bad inputs, built the timing model and ran its check at SS, TT and
FF, and wrote the manifest::

    make handoff

It started after ``make signoff`` had ended, and the openroad sessions
used the Makefile's 6 threads. Some of the time lines in handoff.log::

    Command being timed: "make handoff"
    User time (seconds): 1096.31
    System time (seconds): 140.42
    Percent of CPU this job got: 145%
    Elapsed (wall clock) time (h:mm:ss or m:ss): 14:10.09
    Maximum resident set size (kbytes): 4399752
    Exit status: 0

``make timing-model-cases`` followed and ended with exit status 0 after
96 s, a figure taken from the run's status line, since its log has no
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
ccp_slice.gds               152.2 MB  274.752 x 183.600 um, 735,445 cell instances
                                      and 944,269 vias
ccp_slice.odb               274.5 MB  run 10's final database, copied
ccp_slice.lef               0.3 MB    347 inputs (2 clocks), 487 outputs, 2 supply
                                      pins of 88 stripes, 2,847 obstructions
ccp_slice.v                 9.9 MB    76,059 instances of 176 cells, 834 port bits
ccp_slice_physical.v        54.2 MB   735,445 instances of 183 cells, 836 port bits
                                      (supplies included)
ccp_slice_ss.spef           151.6 MB  77,197 nets, 834 ports, from sign-off
ccp_slice_tt.spef           151.6 MB  77,197 nets, 834 ports, extracted here
ccp_slice_ff.spef           151.6 MB  77,197 nets, 834 ports, from sign-off
ccp_slice_func_ss.sdc and   5.7 kB    2 clocks, 8 input and 8 output delay commands,
five more                             2 exceptions in func, none in shift (5.3 kB)
rule_report.txt             0.3 kB    every rule met
ccp_slice_ss.lib and        0.5 MB    one cell of 836 pins and 17 buses each (SS late
three more                            and early, TT, FF)
==========================  ========  ==================================================

Some lines of manifest.txt::

    GDS with fill                  ccp_slice.gds                152.2 MB  top cell ccp_slice, 274.752 x 183.600 um, 735,445 cell instances and 944,269 vias
    abstract                       ccp_slice.lef                  0.3 MB  274.752 x 183.600 um, 347 inputs (2 clocks), 487 outputs, 2 supply pins; obstructions M1 1, M2 1, M3 1, M4 1275, M5 136, M6 574, M7 859
    netlist                        ccp_slice.v                    9.9 MB  76,059 instances of 176 cells, 834 port bits
    parasitics, SS                 ccp_slice_ss.spef            151.6 MB  design ccp_slice, 77,197 nets, 834 ports
    timing model                   ccp_slice_ss.lib               0.5 MB  library ccp_slice_ss, 1 cells, 836 pins, 17 buses

The physical netlist adds 6,258 taps and 653,128 fillers to the logical
one, as the netlist script counted them::

    netlists: 735445 instances in build/ccp_slice/handoff/ccp_slice_physical.v, of which 659386 physical-only:
    netlists:   TAPCELL_ASAP7_75t_L              6258
    netlists:   FILLER_ASAP7_75t_L             514408
    netlists:   FILLERxp5_ASAP7_75t_L           28600
    netlists:   FILLER_ASAP7_75t_R              72822
    netlists:   FILLERxp5_ASAP7_75t_R            4965
    netlists:   FILLER_ASAP7_75t_SL             29414
    netlists:   FILLERxp5_ASAP7_75t_SL           2919

The layout holds no decap cells. The logical netlist is byte for byte the
netlist that the fill stage wrote (final.v), and the GDS is byte for byte
the flow's final.gds, with the SHA-256 that the sign-off run recorded for
it (869a1e2f...). The SS and FF parasitics are one file (the same SHA-256
in the manifest). The TT parasitics differ from them only in the date
line, because the kit has one set of extraction rules.

The following table compares the views with those of run 8.

==============================  ======================  ======================
View, figure                    Run 8                   Run 10
==============================  ======================  ======================
GDS cell instances              735,515                 735,445
GDS vias                        944,341                 944,269
netlist instances, cells        76,040 of 174           76,059 of 176
physical netlist                735,515 of 181          735,445 of 183
fillers                         653,217                 653,128
SPEF nets                       77,178                  77,197
abstract                        2,847 obstructions      the same file
rule report                     every rule met          every rule met
GDS M6 and M7 shapes checked    43,271 and 21,412       43,887 and 21,751
``make handoff`` wall time      18 min 29 s, alongside  14 min 10 s, alone
                                ``make signoff``
==============================  ======================  ======================

Both runs used 6 threads. Run 8's hand-off overlapped the project's own
checks of its ``make signoff`` for about 15 minutes, so the two wall times
do not compare the scripts alone.

3 Abstract
==========

scripts/handoff_abstract.tcl wrote the same LEF as for runs 5 and 8, byte
for byte (SHA-256 33a5adce... in each manifest). The die area, rows and
pins of run 10's DEF are also those of run 8, so the outline, the pins
and the supply straps of the integration notes are unchanged::

    abstract: 834 signal pins, 2 supply pins of 88 stripes, 2847 obstructions on 7 layers, build/ccp_slice/handoff/ccp_slice.lef

The abstract check counted 43,887 M6 and 21,751 M7 shapes in the GDS,
against 43,271 and 21,412 in run 8, and found none on a reserved track.
Its lines and those of the two bad inputs::

    abstract: M6 tracks along y from 16, step 64, 2869 tracks as in the database, 574 reserved
    abstract: M7 tracks along x from 16, step 64, 4293 tracks as in the database, 859 reserved
    abstract: lef ccp_slice, 834 signal pins, 2 supply pins, 2847 obstructions on M1 to M7
    abstract: lef obstructions and pins on reserved tracks: 0
    abstract: gds M6, 0 of 43887 shapes on reserved tracks
    abstract: gds M7, 0 of 21751 shapes on reserved tracks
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
8. The following table gives the clock arrivals at the reference
registers that it added, as its log lines give them.

======  ======  ====================  ====================
Mode    Corner  clk_core late/early   clk_axi late/early
======  ======  ====================  ====================
func    SS      423.7 / 364.4 ps      450.5 / 390.3 ps
func    TT      314.2 / 271.1 ps      328.9 / 286.2 ps
func    FF      252.1 / 218.6 ps      257.1 / 224.8 ps
shift   SS      410.3 / 355.8 ps      450.5 / 390.3 ps
shift   TT      306.4 / 266.1 ps      328.9 / 286.2 ps
shift   FF      247.3 / 216.0 ps      257.1 / 224.8 ps
======  ======  ====================  ====================

Against run 8, the clk_core arrivals moved by at most 2.9 ps (func, SS,
early), and the clk_axi arrivals are 0.4 to 1.3 ps later. Each func SDC
has 1,660 port delays and 2 exceptions, and each shift SDC 1,664 port
delays and none. Some lines of the func SDC at SS::

    set_input_delay -clock clk_core -max 798.7 [get_ports {eth_cnp_ready eth_rx_desc_data[*] ...}]
    set_input_delay -clock clk_core -min 364.3 [get_ports {eth_cnp_ready eth_rx_desc_data[*] ...}]
    set_output_delay -clock clk_core -max -48.6 [get_ports {eth_cnp_data[*] eth_cnp_valid ...}]
    set_output_delay -clock clk_core -min -364.4 [get_ports {eth_cnp_data[*] eth_cnp_valid ...}]

5 Timing model
==============

``make timing-model`` wrote the four Liberty views in one openroad session
for each corner. Each view has 247 setup, 247 hold, 299 clock-to-output
and 4 clock tree arcs, 347 inputs, 487 outputs and the outline's area of
50,444.467 um2. The SS session printed::

    model: 793 arcs timed with and without derates
    model: clk_core insertion of 11657 flip-flops min/mean/max 343.3/389.2/500.5 ps
    model: clk_core insertion of 12 macros min/mean/max 258.3/286.3/304.3 ps
    model: clk_axi insertion of 92 flip-flops min/mean/max 402.0/412.3/422.3 ps
    model: 1 arcs rest on the typical-only macro views: {clk_core min_clock_tree_path}
    model: ccp_slice_ss late view build/ccp_slice/handoff/ccp_slice_ss.lib, 507614 bytes, arcs: 2 min_clock_tree_path, 2 max_clock_tree_path, 247 hold_rising, 247 setup_rising, 299 rising_edge

The clk_core flip-flop arrivals at SS are 10.8 ps later at the earliest
sink, 2.4 ps later on average and 6.1 ps later at the latest than in run
8 (332.5, 386.8 and 494.4 ps). The check against flat timing passed at
every corner::

    model check: ss late view, 216 arcs of 86 ports, worst +4.8 ps at eth_verdict_ready setup fall
    model check: ss early view, 216 arcs of 86 ports, worst +4.8 ps at eth_verdict_ready setup fall
    model check: pass, every arc within 5.0 ps of flat timing at ss (ports sampled: 24 west, 12 east, 50 south)
    model check: tt late view, 216 arcs of 86 ports, worst +3.0 ps at s_axil_wstrb[0] setup rise
    model check: pass, every arc within 5.0 ps of flat timing at tt (ports sampled: 24 west, 12 east, 50 south)
    model check: ff early view, 216 arcs of 86 ports, worst +2.0 ps at s_axil_wdata[31] setup rise
    model check: pass, every arc within 5.0 ps of flat timing at ff (ports sampled: 24 west, 12 east, 50 south)

In the check's reports the clock-to-output arcs lie within 1.00 ps of
flat timing (``s_axil_wready``, late, rising, at SS), against 0.82 ps in
run 8. The setup arcs at SS lie between +2.1 and +4.8 ps and the hold
arcs at SS between -4.2 and -1.8 ps. The following table compares the
worst differences with run 8.

======  ==========================================  ==========================================
Corner  Run 8                                       Run 10
======  ==========================================  ==========================================
SS      +4.8 ps, eth_verdict_ready, setup, falling  +4.8 ps, eth_verdict_ready, setup, falling
TT      +3.0 ps, s_axil_wstrb[3], setup, rising     +3.0 ps, s_axil_wstrb[0], setup, rising
FF      +2.0 ps, s_axil_wstrb[3], setup, rising     +2.0 ps, s_axil_wdata[31], setup, rising
======  ==========================================  ==========================================

``make timing-model-cases`` rejected both bad inputs. The scaled arc is
found alone, and the FF view read at SS fails on 211 of its 216 arcs
(212 in run 8)::

    timing_model_scaled_arc: rejected
    model check: ss late view, 216 arcs of 86 ports, worst -40.9 ps at eth_verdict_valid late rise
    model check: eth_verdict_valid late rise in the late view: -40.9 ps
    model check: FAIL, 1 arcs missing or beyond 5.0 ps of flat timing at ss, report in build/ccp_slice/timing_model_check/timing_model_scaled_arc/report_ss.txt
    timing_model_wrong_corner: rejected
    model check: eth_rx_desc_valid hold rise in the late view: +115.8 ps
    model check: eth_rx_desc_valid hold fall in the late view: +116.8 ps
    model check: FAIL, 211 arcs missing or beyond 5.0 ps of flat timing at ss, report in build/ccp_slice/timing_model_check/timing_model_wrong_corner/report_ss.txt

6 What failed
=============

No target of ``make handoff`` or ``make timing-model-cases`` failed, and
every check of the hand-off passed. Unlike run 8's, the views carry no
known DRC or routing marker, since run 10's sign-off run passes the DRC
deck and the routing check (0 violations, 0 opens, 0 shorts). The
clk_core port-register spread that the views and the hand-off SDCs
include is 37.7 ps at SS, against the specification's 47.1 ps. The only
open item of release 1.0 is the sign-off command's rtl check (section 1).

7 Not run or not checked
========================

* The comparison of the port paths' slack under the slice's SDC and under
  the hand-off SDC, which run 5's hand-off made once, was not repeated.
* The clk_axi alignment limits and the reset wire of the integration
  notes were not read on run 10. The integration notes give run 5's.
* No chip top has read the abstract or the views, so pin access, routing
  along the open tracks and the use of the two SS views in one corner
  are untried on run 10's views.
* The physical netlist was not compared with the layout. The sign-off
  run's LVS compared the GDS with its own netlist.
* The sign-off run's DRC deck ran on 107 of the die's 532 windows, so
  the other windows of the GDS are unchecked by it.
* The TT extraction log counts 77,298 nets, while each SPEF holds 77,197
  nets. Run 8 showed the same difference of 101 nets, and it was not
  traced.
