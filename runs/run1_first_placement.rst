.. ==========================================================================
.. run1_first_placement.rst : first placement of the full slice
.. ==========================================================================

=================================
Run 1: first placement, BANKS = 2
=================================

1 What ran
==========

The first full netlist at BANKS = 2 (commit 16cf862, 62,996 cells, 11,505
flip-flops) went through floorplan, macro row, pins, rules, taps, power
grid, scan swap, timing-driven global placement and scan stitching. The
core came out at 270.4 by 179.3 um at 56.0% planned utilization. Global
placement took 797 s on 6 threads.

2 Result
========

Setup after global placement missed by 274 ps on 1,081 endpoints.

::

    0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -274.423 | -78185.3 | -111862.5 | 1081 | u_regs.counter\[3\]\[31\]_reg/D
    [INFO RSZ-0094] Found 1081 endpoints with setup violations.

Timing repair then ran for 30 minutes without a second report line, and
the run was stopped. The worst endpoints, read from ``report_checks`` on
the stitched database, fell into a few groups.

======================================================  =========  =======
Endpoints                                               Worst ps   Count
======================================================  =========  =======
s_axil_awready, wready, arready (output ports)          -231       3
u_regs.counter[*] (XON_SENT from eth_xon_ready)         -249       10
bank table_rdata                                        -226       87
bank CUT amount (18 by 16 multiply)                     -170       9
bank write buffer rows                                  -154       278
bank XON quantum                                        -145       4
======================================================  =========  =======

3 Cause and fix
===============

The AXI readies were combinational from the core's ``up`` register, which
is launched on a clk_core edge in the middle of a clk_axi cycle, and from
the AXI inputs, so the south outputs had no chance to meet their 850 ps
budget. The readies and responses were made clk_axi registers, with
``up``, ``busy`` and ``ack`` captured on clk_axi first.

The XON_SENT counter took ``eth_xon_ready`` from its 375 ps input delay
straight into a 32-bit adder. Every counter event is now registered in
``ccp_regs`` ahead of the adders.

In the bank, the SWEEP rate chain and the CUT multiply were the long
paths into the result register, and TABLE read data and the write buffer
rows hung off them. The CUT multiply was split into two 18 by 9 halves
whose sum and clamp finish on the way out of S4, and the SWEEP increase
was restructured. All of these changes landed in commit 6b8cf61, which
run 2 placed.

4 Not checked
=============

No legalization, hold, clock tree or routing was reached in this run.
