.. ==========================================================================
.. sizing.rst : trial synthesis counts and the choice of BANKS
.. ==========================================================================

=====================
Sizing run: BANKS
=====================

1 Counts
========

The first synthesis ran at BANKS = 4 on the full RTL (commit 16cf862
less the BANKS default), then at 2 and 8, with the project's synthesis
script (flat, LVT first, SS Liberty). The counts are Yosys's ``stat`` of
the mapped netlist, buffers included. Area includes the twelve macros
(16,854 um2).

=====  ========  ==========  ===========  =====================
BANKS  Cells     Flip-flops  Area (um2)   Bank cells (each)
=====  ========  ==========  ===========  =====================
2      66,838    11,561      25,307       19,400
4      87,545    13,704      27,843       14,700
8      131,489   17,977      33,160       --
=====  ========  ==========  ===========  =====================

At BANKS = 4 the banks hold 58,800 cells, against the plan's estimate of
21,000. A bank carries its own pipeline, queue, forwarding compares and
arithmetic, so each bank added costs about 10,000 cells, while the write
buffers follow the macros and stay at eight.

2 Conditions for BANKS = 2
==========================

The plan allows BANKS = 2 only after two checks.

* Floorplan. At 56% utilization the core is 25,307 / 0.56 = 45,200 um2,
  or 260 by 174 um at 3:2. The macro row needs at least 243 um for 7 um
  channels, and the channels come out at (260 - 200.6) / 6 = 9.9 um.
* Throughput. The cycle model of the I2E path (``model/throughput.py``,
  50,000 cycles a case) gives the following rates in descriptors per
  1,000 cycles.

=====  =========================  ========  ========
BANKS  Traffic                    Model     Expected
=====  =========================  ========  ========
2      sustained, uniform flows   1000.0    1000
2      one flow                   758.6     750
2      distinct flows of F0       440.8     500
4      sustained, uniform flows   1000.0    1000
4      one flow                   819.1     875
8      sustained, uniform flows   1000.0    1000
=====  =========================  ========  ========

The sustained workload holds one descriptor a cycle at every BANKS value,
so BANKS = 2 meets the throughput goal. The distinct-flow case runs below
the interface specification's figure of 500 in the model at every BANKS
value, and the one-flow case below it at BANKS 4 and 8. These are listed
as misses.

3 Choice
========

BANKS = 2 comes nearest 50,000 placed instances, so it is the default of
``ccp_slice``. Scan, clock tree and hold buffers will add to the 66,838
synthesized cells, so the placed count will lie further above 50,000. A
bank at BANKS = 2 spans two macro pairs and two channels, as the plan
states.
