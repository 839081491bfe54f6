.. ==========================================================================
.. run2_placed.rst : placement with the RTL timing fixes
.. ==========================================================================

=====================================
Run 2: placed at SS, BANKS = 2
=====================================

1 What ran
==========

Commit 7b00d86, whose RTL is that of 6b8cf61, went from synthesis through
every stage to detailed placement on 8 threads. The netlist held 62,655
cells and 11,611 flip-flops (8,590 um2 of cells, 16,854 um2 of macros).

=================  ========  =====================================================
Stage              Seconds   Report lines
=================  ========  =====================================================
2_1_floorplan      15        core 270.432 x 179.280 um, utilization 56.0% planned
2_2_macros         14        BANKS = 2, channel 11.632 um, 440 west, 260 east and
                             118 south pins
2_3_rules_taps     12        574 M6 and 859 M7 tracks reserved
2_4_pdn            97        0 power shapes on reserved tracks
2_5_scan_swap      13        11,607 flip-flops swapped, 4 synchronizer flops kept out
3_1_gplace         639       timing-driven global placement
3_2_scan_stitch    14        seven clk_core chains of 1,641 to 1,646 flops, one
                             clk_axi chain of 90, 0 unconnected supply pins
3_3_repair         70        528 port buffers, 24 endpoints repaired
3_4_dplace         28        check_placement clean, 0 unpadded cells
=================  ========  =====================================================

2 Result
========

Timing at SS with the func SDC (5% derates, 10% on the macros, 28 ps setup
uncertainty), ideal clocks and placement parasitics::

    placed: check_placement clean
    placed: 69239 instances, WNS 0.0 ps, TNS 0.0 ps at SS, 0 unpadded cells
    worst slack max 0.97

The following table compares the two runs.

=========================  ===========  ===========
Figure                     Run 1        Run 2
=========================  ===========  ===========
Setup WNS after gplace      -274 ps      -6.5 ps
Setup TNS after gplace      -111.9 ns    -8.7 ps
Setup WNS placed            not reached  +0.97 ps
Repair time                 stopped      70 s
Placed instances            --           69,239
=========================  ===========  ===========

In shift mode the worst setup slack is +529 ps and the worst hold slack
+2.8 ps at FF. In func mode, hold at FF misses by 5.6 ps at the write data
pins of the flow-state macros with ideal clocks. The plan answers this at
the clock tree, where each macro clock is hung 30 ps ahead of the
flip-flops that drive it, so it is left to that stage.

3 Layout
========

runs/placed_run2.png shows the database after detailed placement. The
macro row, its channels and the pins follow the plan. The bank logic sits
south of its macro pairs, and the channels carry the bank address and data
registers.

4 Not checked
=============

No clock tree, global or detailed route was run, so hold with real clocks,
congestion, parasitics and the routed rule report are unmeasured.
