.. ==========================================================================
.. handoff_run5.rst : hand-off views built from run 5
.. ==========================================================================

==================================
Hand-off views of run 5
==================================

1 What ran
==========

The hand-off views were built from run 5's routed and filled database,
its GDS and DEF, and the parasitics of its sign-off run. Run 5 is not
signed off (the rule report counts 11,339 clock trunk segments below M6,
and three sign-off checks are open), so the hand-off goes on from it as
the best routed database. The build folder held links to those files
only. From an empty hand-off folder, the following command built every
view, ran the abstract check and its two bad inputs, built the timing
model and ran its check at SS, TT and FF, and wrote the manifest::

    make handoff BUILD=<that folder> THREADS=2

It took 22 min 28 s and ended with exit status 0. Its last lines::

    abstract_track_shape: rejected
    model check: pass, every arc within 5.0 ps of flat timing at ff (ports sampled: 24 west, 12 east, 50 south)
    handoff: 19 views listed in .../handoff/manifest.txt

A dry run (``make -n handoff``) listed no physical stage, since the views
name the routed database in their recipes and not as a prerequisite.
Before the timing model's targets were in the flow, ``make handoff``
stopped at once with ``No rule to make target 'timing-model'``, and ``make
handoff-manifest`` listed every view and then failed on the missing
Liberty files::

    handoff: FAIL missing or unreadable: timing model (*.lib)

2 Views
=======

The following table gives each view as the manifest lists it.

==========================  ========  ==================================================
File                        Size      Contents
==========================  ========  ==================================================
ccp_slice.gds               151.3 MB  274.752 x 183.600 um, 735,183 cell instances
                                      and 925,781 vias
ccp_slice.odb               272.2 MB  run 5's final database, copied
ccp_slice.lef               0.3 MB    347 inputs (2 clocks), 487 outputs, 2 supply
                                      pins of 88 stripes, 2,847 obstructions
ccp_slice.v                 9.9 MB    76,211 instances of 168 cells, 834 port bits
ccp_slice_physical.v        54.2 MB   735,183 instances of 175 cells, 836 port bits
                                      (supplies included)
ccp_slice_ss.spef           149.8 MB  77,349 nets, 834 ports, from sign-off
ccp_slice_tt.spef           149.8 MB  77,349 nets, 834 ports, extracted here
ccp_slice_ff.spef           149.8 MB  77,349 nets, 834 ports, from sign-off
ccp_slice_func_ss.sdc and   5.7 kB    2 clocks, 8 input and 8 output delay commands,
five more                             2 exceptions in func, none in shift
rule_report.txt             0.3 kB    not met: clock trunk segments below M6 11,339
ccp_slice_ss.lib and        0.5 MB    one cell of 836 pins each (SS late and early,
three more                            TT, FF)
==========================  ========  ==================================================

The physical netlist adds 6,258 taps and 652,714 fillers to the logical
one. The layout holds no decap cells, and its fill is filler cells only.
The logical netlist is byte for byte the netlist that the fill stage
wrote. The TT parasitics equal the sign-off run's SS parasitics apart from
the date line, because the kit has one set of extraction rules and the
database carries the cut resistances.

3 Abstract
==========

OpenROAD's ``write_abstract_lef`` could not give the abstract that the
chip top needs. With ``-bloat_occupied_layers`` it wrote one obstruction
over the whole die on every layer, M6 and M7 included, and only M9 as
supply pins. Without it, it wrote 73,532 rectangles, and its M6 obstruction
still spanned the die (``RECT 0 0 274.752 183.392``). The abstract is
therefore written by scripts/handoff_abstract.tcl from the database. Every
layer from M1 to M7 is blocked over the whole die, apart from a notch
around each pin and the reserved tracks. A reserved track stays open for
its wire and one spacing on each side, 96 nm in all, so the chip top can
route a legal wire along it. The supply pins are the M8 and M9 stripes.
Some lines of the LEF::

    PIN eth_rx_desc_valid
      DIRECTION INPUT ;
      USE SIGNAL ;
      PORT
        LAYER M4 ;
          RECT 0.000 31.344 0.084 31.368 ;
    ...
    LAYER M6 ;
      RECT 0.000 0.064 274.752 0.288 ;
      RECT 0.000 0.384 274.752 0.608 ;

The following table gives the obstructions on each layer.

======  ============  =============================================
Layer   Rectangles    Open
======  ============  =============================================
M1-M3   1 each        nothing
M4      1,275         notches at the 700 west and east pins
M5      136           notches at the 134 south pins
M6      574           574 reserved tracks, from y = 0.016 um every
                      0.320 um
M7      859           859 reserved tracks, from x = 0.016 um every
                      0.320 um
======  ============  =============================================

The abstract gives no SYMMETRY. A mirrored copy would move the open
tracks off the kit's grid, so the slice must be placed in R0, with its
origin at a multiple of 64 nm (the M6 and M7 pitch) on a chip top that
uses the kit's grid. The kit's LEF has no antenna values, so the abstract
has none either.

scripts/check_abstract.py computes the reserved tracks from the kit's
track grid and the rule script's layers, and first confirms that the
database's grid is the kit's. It then checks that no obstruction or pin of
the LEF comes within the open width of a reserved track, that the GDS has
no M6 or M7 shape on one, and that every GDS shape on M1 to M9 lies under
an obstruction or a pin. Its pass line and the two bad inputs' lines::

    abstract: gds M6, 0 of 27460 shapes on reserved tracks
    abstract: gds M7, 0 of 10111 shapes on reserved tracks
    abstract: PASS every reserved M6 and M7 track is open in the abstract and empty in the GDS, and the abstract covers the layout
    abstract_obstructed_track: rejected
    abstract: FAIL 1 abstract shapes and 0 GDS shapes on reserved tracks, 0 GDS shapes outside the abstract
    abstract_track_shape: rejected
    abstract: FAIL 0 abstract shapes and 1 GDS shapes on reserved tracks, 1 GDS shapes outside the abstract

4 Constraints at the pins
=========================

The slice's own SDCs count every port budget from the mean clock arrival
at its registers, through a reference pin inside the slice. The hand-off
SDC gives the same budgets at the pins. scripts/handoff_sdc.tcl loads the
routed slice with one corner's parasitics, sources the mode's SDC and adds
the reference pin's late clock arrival to each -max delay and its early
arrival to each -min delay (inputs), or subtracts them (outputs). Derates
and propagated clocks stay inside the slice and are left out. The
following table gives the arrivals that were added.

======  ======  ====================  ====================
Mode    Corner  clk_core late/early   clk_axi late/early
======  ======  ====================  ====================
func    SS      423.1 / 363.5 ps      438.1 / 379.7 ps
func    TT      313.1 / 271.1 ps      319.8 / 278.4 ps
func    FF      251.4 / 218.3 ps      249.9 / 218.6 ps
shift   SS      411.9 / 357.5 ps      438.1 / 379.7 ps
shift   TT      307.2 / 267.4 ps      319.8 / 278.4 ps
shift   FF      247.9 / 216.6 ps      249.9 / 218.6 ps
======  ======  ====================  ====================

Shift mode names another clk_core reference register, because the timer
passes no edge through a clock gate whose test enable is held high, so the
mean in that mode covers the ungated registers only. The drivers, loads,
uncertainties and case values are the slice's own. Some lines of the func
SDC at SS::

    set_input_delay -clock clk_core -max 798.1 [get_ports {eth_cnp_ready eth_rx_desc_data[*] ...}]
    set_input_delay -clock clk_core -min 363.4 [get_ports {eth_cnp_ready eth_rx_desc_data[*] ...}]
    set_output_delay -clock clk_core -max -48.0 [get_ports {eth_cnp_data[*] eth_cnp_valid ...}]
    set_output_delay -clock clk_core -min -363.5 [get_ports {eth_cnp_data[*] eth_cnp_valid ...}]

The west edge's output budget of 375 ps is smaller than the clock's
insertion delay at SS, so its maximum output delay at the pins is
negative. To confirm the move, the port paths were timed once with the
slice's own SDC and once with the hand-off SDC plus the slice's derates
and propagated clocks. A first version rounded the delays to the nearest
0.1 ps and gave one group 0.05 ps more slack than in sign-off. Delays are
now rounded outward, and the following table gives the worst slacks.

=====================  ==============  ==============
Paths                  Slice's SDC     Hand-off SDC
=====================  ==============  ==============
func SS, setup, in     59.201 ps       59.153 ps
func SS, setup, out    58.138 ps       58.086 ps
func SS, hold, in      11.254 ps       11.192 ps
func SS, hold, out     90.655 ps       90.616 ps
func FF, hold, in      7.255 ps        7.208 ps
func FF, hold, out     42.346 ps       42.293 ps
shift FF, hold, in     12.850 ps       12.808 ps
shift FF, hold, out    55.332 ps       55.274 ps
=====================  ==============  ==============

5 What failed on the way
========================

The first abstract cut a notch of one spacing on all four sides of each
pin. The coverage check then found 612 M4 and 128 M5 shapes outside the
abstract, the slice's own wires leaving the pins inwards. The notch now
ends at the pin's inner end, and the check passes.

6 Not run or not checked
========================

* The rule report is handed over as measured, with 11,339 clock trunk
  segments below M6 (run 5 record, section 3).
* No chip top has read the abstract, so pin access and routing along the
  open tracks are untried. The sign-off command judged none of the views
  beyond the GDS and the SS and FF parasitics of run 5.
* The hand-off SDC was compared with the slice's own only in the three
  cases of the table above, and not at TT or for setup at FF.
* The physical netlist was not compared with the layout. The sign-off
  run's LVS compared the GDS with its own netlist.
