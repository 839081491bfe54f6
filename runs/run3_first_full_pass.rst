.. ==========================================================================
.. run3_first_full_pass.rst : first pass from synthesis to GDS and sign-off
.. ==========================================================================

=============================================
Run 3: first full pass, clock trees to GDS
=============================================

1 What ran
==========

The RTL of 6b8cf61 (frozen) went through every stage from synthesis to
GDS with the scripts of commit 4ba2e50, on 6 to 12 threads. The stages after placement are
new in this run. The following table gives each of them with its wall
time and its own report lines.

=================  ========  =====================================================
Stage              Seconds   Report lines
=================  ========  =====================================================
3_3_repair         63        scan_en and test_mode buffered with their case
                             analysis lifted (one buffer drove 11,764 loads)
3_4_dplace         31        69,428 instances, WNS 0.0 ps at SS, 0 unpadded cells
4_1_cts            46        clk_core: 156 clock gates and 1,229 registers on the
                             root, 68 delay buffers from latency balancing
4_2_clocks         189       12 macro clock buffers, leads of 33.2 to 48.5 ps at
                             FF against the earliest input register; clk_axi
                             from 299.6 ps ahead to 5.3 ps with 18 buffers;
                             setup WNS -173.1 ps, hold WNS -104.2 ps
4_3_repair         288       78,783 instances, 6,740 hold buffers, setup WNS
                             -121.4 ps, TNS -112.6 ns, hold WNS +7.2 ps
5_1_grt            226       0 overflow on every layer; 253 more hold buffers;
                             setup WNS -166.6 ps, TNS -162.8 ns, hold +5.6 ps
5_2_route          2,582     24,394 violations after the first pass, 0 after
                             the seventh; 668 mm of wire, peak 31.6 GB on 10
                             threads
5_3_fill           32        663,941 filler cells of every flavour, DEF and
                             netlist written; GDS merged with no orphan cells
=================  ========  =====================================================

The figures of 4_2 and 4_3 use placement parasitics and both corners in
one timer session. Those of 5_1 use global-route parasitics.

2 Tool lines
============

Global route, after the double-spacing rule was taken off the clock nets::

    M2    861969   297748   34.54%   0 /  0 /  0
    M5   1027065   121372   11.82%   0 /  0 /  0
    M6    929177   123029   13.24%   0 /  0 /  0
    M7    931258    23063    2.48%   0 /  0 /  0
    Total 5785911 1128123   19.50%   0 /  0 /  0

Detailed route::

    route: 0 violations after detailed route
    [INFO DRT-0267] cpu time = 06:20:46, elapsed time = 00:41:40, peak = 31590.18 (MB)

Sign-off (``signoff run signoff/ccp_slice.toml``, every check, both modes)::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 303 pins over; worst _108635_/A 0.9067 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
          fail setup/func/SS: -0.17022 ns, g_bank[0].u_bank.s1_op[27]_reg/QN to
               g_bank[0].u_bank.g_sram[2].u_sram.u_macro/addr_in[3]; 1958 of 25032 endpoints miss
          fail hold/func/FF: -0.002669 ns; 3 of 25028 endpoints miss
          fail hold/shift/SS: -0.076128 ns, rst_core_n to u_rst_core.u_sync.first_reg/D
    FAIL  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.050456 ns (at most 0.047059)
          fail slew/func/TT: 146.95 ps (at most 60), u_e2i.s2_data[11]_reg/CLK; 125 of 11611 pins over
    FAIL  rtl          4 of 6 items passed
          fail outputs: 1 of 479 outputs differ from the RTL: ib_tx_desc_data[12]
          fail registers: 662 of 11820 registers' next states differ from the RTL
    figures: power_mw=88.255 setup_slack_ns=-0.17022 hold_slack_ns=-0.076128 wire_length_um=6.6801e+05

Every other check passed: lock, size, structure, design, bench, coverage,
crossings, equiv, gatesim (20 of 20 runs on the final netlist, from random
and all-ones starts), mutants, placement, macros, grid, routing, power, IR
drop, parasitics, corners, sdc, constrained, exceptions, DRC, LVS and goals.
Antenna, frozen, rebuilt, levels and faults had nothing to judge. The run
took 1,478 s on 8 threads. A second run with the pending list written and
``--record`` gave the same items as open.

The project's own checks on the same database:

===================  ======  ===================================================
Check                Result  Figures
===================  ======  ===================================================
rule report          FAIL    0 unpadded cells, 8,955 trunk segments below M6,
                             0 shapes on reserved tracks, 0 unrouted nets
design figures, SS   FAIL    SLVT 9.15%, utilization 57.78%, clk_core insertion
                             344.7/397.2/473.3 ps, skew 128.6 ps, port-register
                             spread 52.5 ps (limit 47.1)
design figures, FF   FAIL    clk_core insertion 219.2/260.0/331.8 ps, spread
                             37.5 ps, macro clock lead -25.4 to +18.3 ps
scan shift           PASS    eight chains of 1,646, 1,646, 1,646, 90, 1,646,
                             1,646, 1,646 and 1,641 flops, 172 s
four-state           PASS    15 control outputs, 458 samples, 0 unknown
===================  ======  ===================================================

Each bad input in tests/cases/ was applied to the same routed database and
rejected. Since the good database already fails the rule report and the
design figures, each case is shown by its own count moving, as the
following table gives.

============================  ===============================================
Case                          What moved
============================  ===============================================
rules_unpadded_flop           unpadded cells 0 to 2
rules_low_trunk_segment       trunk segments below M6 8,955 to 8,956
rules_reserved_track_wire     shapes on reserved tracks 0 to 1
rules_reserved_power_via      shapes on reserved tracks 0 to 2
figures_slvt_share            SLVT share 9.15% to 40.00%
figures_macro_late_clock      one macro's lead -25.4 to -127.8 ps
figures_ideal_clocks          placed database: both trees ideal, FAIL
scan_shift_short_chain        chain 5 of 1,645 flops against 1,646 listed
four_state_core_reset_cut     six control outputs unknown, init not ended
============================  ===============================================

3 Diagnosis
===========

Setup misses at SS only into the twelve macros. The bank's S1 stage
compares the op's flow with S2 to S4 and the 16 write-buffer slots, and
the result decides both whether the macro is read and which buffered row
drains, so the compare, the slot priority and the address mux lie between
S1's registers and the macro pins, about 860 ps at SS. That met with ideal
clocks in run 2. After the tree, the macro clocks lead the earliest
register that drives them, as the plan requires, but the launching S1
registers sit on the register tree behind the tree builder's 11 delay
buffers, so the lead against them grows to 90 to 180 ps at SS. The RTL
must compute the compares one stage earlier, as the forwarding compare
already is. This is the first RTL change that the frozen design calls
for.

The clock tree's skew of 113 to 129 ps comes from balancing 156 clock
gates against 1,229 ungated registers: the builder adds 68 delay buffers
at the root of the register tree and balances the gated branches only
coarsely. It also sets the hold buffer count (6,993, against the plan's
budget of about 4,000) and the port-register spread. One E2I leaf net runs
170 um along the south band and breaks the clock-pin slew limit.

All clock nets, leaves included, run on M6 and M7, because the global
router keeps every net of a clock network in one layer range. The first
global route with the tree's double-spacing rule on those nets had not
removed its overflow after 40 of 50 extra iterations, over bank 0's write
buffers. Without the rule and with a smaller adjustment on M6 and M7,
whose reserved tracks are blockages already, it had none. The trunk
segments below M6 that the rule report counts are 0.2 to 0.5 um jogs on
M2 to M5 where each trunk net drops to its buffers' pins on M1.

The electrical misses are two shared tie cells, each driving the port
buffers of about 90 constant output bits. An ECO stage gave each load a
tie cell of its own (186 cells) and put eight buffers behind each reset pin
for the shift-mode hold miss, but its detailed route stopped with
DRT-1231 on a pin that the ECO had not touched, so it is not in the flow
yet.

4 Unchecked
===========

The macro clock lead is measured two ways that disagree: the clock stage
reads 33 to 49 ps in a two-corner session on placement parasitics, and the
design figures read -25 to +18 ps with only the FF views loaded. Sign-off's
hold check, on extracted parasitics, passes at every macro pin. No hold
repair ran after detailed routing. The congestion map was judged from the
router's per-layer report, since no gcell overflowed and the router writes
no map then.
