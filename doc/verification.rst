.. ==========================================================================
.. verification.rst : testbench runs of ccp_slice and what they cover
.. ==========================================================================

=====================================
Kereru-CCP slice: verification plan
=====================================

1 Testbench
===========

``ccp_slice_tb`` drives every port of one ``ccp_slice`` and predicts its
outputs from the port stimulus alone, following the interface
specification and the arithmetic of the specification (sections 5 to 8).
``ccp_tb_pkg`` holds the DCQCN ops, the row and sender layouts, the sweep
schedule and the port layouts. Both clocks come from one loop, so every
clk_axi rising edge falls on a clk_core rising edge.

The scoreboard counts clk_core edges. Cycles are numbered from the first
cycle after init, in which ``ib_rx_desc_ready`` is high, and that cycle is
wheel cycle 0. The TOKEN or CUT op of a descriptor accepted in cycle c is
applied at the edge that ends cycle c + 1, and the SWEEP of wheel cycle w
at the edge that ends cycle w. Ops of one edge are applied in the order
TOKEN, CUT, SWEEP, TABLE, so a descriptor accepted in its flow's SWEEP
cycle sees that SWEEP. BANKS is read from STATUS[7:4] right after init,
and the model holds back its checks until then.

The AXI4-Lite handshakes are sampled after the clk_core edge that falls
inside each clk_axi cycle, because the port's readies also follow core
state and can change at that edge. No output is judged until both resets
have begun, so a random start state is never checked.

Every assertion of the RTL lies in a clk_core module and states a property
of the logic after reset, which a random start state need not meet. The
testbench turns them off with ``$assertoff`` at time 0 and on again with
``$asserton`` at the edge at which the first core reset ends, so every
later cycle is checked and the RTL stays as frozen.

Each run checks, against the model:

* every verdict in descriptor order, with its flow, tag and defer bit,
* every XON with its quantum, in order for each flow,
* every edited descriptor and CNP header,
* every register, counter and table read,
* the order rules of verdicts and XONs (interface specification,
  section 4.4), each taken strictly after the items it must follow,
* the AXI-Stream and AXI4-Lite stability rules at every output.

An egress model holds the packets of each deferred flow. A partial XON
adds its quantum to the flow's release allowance, the oldest held packets
that fit are sent, and a quantum of 31 sends them all. It fails a pass
verdict while the flow still waits for its full XON, an XON for a flow
with no deferred verdict, and any packet sent out of order within its
flow.

A run passes when its last line is ``BENCH PASS``. The first five
failures are printed as ``BENCH FAIL cycle N:`` and the run then stops. A
watchdog ends every run at its own cycle limit, and every register access
fails after 1,000 cycles without a response.

2 Runs
======

The runs below are selected by ``+test=NAME`` and simulate about 365,000
clk_core cycles together on the RTL, which took 13.4 s of processor time
in the bench run of section 2.2. The review findings are those of
the design review table, and R2-1 to R2-6 are the second-round cases.

=============  ============================================================  =================
Run            Checks                                                        Covers
=============  ============================================================  =================
workload       One descriptor a cycle each way for five wheel periods,       DR-02, DR-03
               uniformly random flows, BECNs and consumed CNPs mixed in,
               rates and bucket lowered so that flows defer and resume.
               Prints both throughput figures. Activity for power.
latency        400 descriptors, each offered half a bank round from its      DR-06
               bank's SWEEP slots with an idle verdict port. Prints the
               largest accept-to-taken edge count.
registers      ID, STATUS, defaults, widths and strobes of every parameter,  DR-05, DR-13,
               RO writes, SLVERR on unlisted addresses, defaults after a     DR-16
               core reset, counter write against increments and counter
               wrap, a read and a write presented together, each TABLE
               mask bit, zero written over all-ones, a masked write of
               flow 7's target rate racing three TOKEN ops, sender
               entries of one word, a BECN on an unwritten entry, RoCE
               descriptors in every combination of limited, ce and cnp,
               tokens written near their floor and the byte counter near
               its ceiling, then two 16,383-byte descriptors. A RoCE
               stream of consumed CNPs to one macro and other
               descriptors, replayed after a core reset with the limited
               bit set in the others, must be taken at the same cycles.
rates          TOKEN accepted in the cycle before, in and after its flow's   DR-02, DR-03,
               SWEEP cycle, first descriptors on 300 flows after init,       DR-14
               same-flow pairs on consecutive cycles, small packets behind
               a deferred one, one flow at full rate, 64 rows of one
               macro, flows 0, 9, 18 ... 63. In each macro, three rows
               kept in flight and interleaved with rows that differ from
               one of them only in flow bits 8 to 10, then every row read
               through the table. In each macro, a new row that lands in
               the last buffer entry and waits there while a lower entry
               drains, then read back.
dcqcn          Consumed CNPs and the rate cut, a rate increase through       DR-14, R2-1,
                                                                             DW-36
               fast recovery, additive and hyper increase to MAX_RATE, and
               a flow offered 1.5 times its rate over eight periods. Then
               BUCKET_SIZE 10,000, XON_THRESHOLD 10,001 and both rates at
               5,000: a 12,000-byte packet defers a flow with a full
               bucket, and the third sweep, which refills the bucket, must
               send the XON of quantum 31, after which a packet passes.
               Two flows of other banks are deferred by 10 bytes, so their
               second sweep leaves them 10 bytes short of the bucket and
               must send quantum 1.
cnp            BECNs on flows 4 and 5 one cycle apart, sender writes with    DR-04, DR-13,
               a stale time racing BECNs on the word, suppression up to      R2-6, DW-34,
               53,124 cycles and a CNP at 53,125, a shorter interval and a   DW-35
               new header, BECNs on the two flows of one word and twice on
               one flow at spacings of 1 to 6 cycles. A sender entry made
               invalid after its CNP, which must read expired within
               CNP_INTERVAL + 65,536 cycles, and send again once valid.
               With CNP_INTERVAL 0, bursts of four BECNs on consecutive
               cycles, each of which must send its header with no drop:
               on one flow with the first request at every time modulo
               64, and on the two flows of one word and on four words of
               one sender macro at times 24 to 39, then on one flow
               beside a sender TABLE read or write requested at each of
               12 edges around the burst. The optional run cnp_wrap
               (section 2.3) lets the CNP time wrap in full.
order          XON port held while a refilled flow gets new packets,         DR-15, R2-2,
               verdict port held across a refill, bank 0 saturated by one    R2-3
               macro while deferred flows of other banks resume. Three
               XONs of each bank queued behind the held port, then taken
               every other cycle in round-robin order of the banks.
backpressure   Every output and both AXI responses held not-ready for        DR-01
               stretches of up to 400 cycles at full input rate with hot
               flows, CNPs and BECNs, then drained and released.
reset_traffic  Eight core resets and eight AXI resets in mid-traffic, the    DR-12, DR-18,
               inputs offered and the outputs ready in each of the four      R2-5
               combinations at the reset edge, a descriptor and a register
               access in the first cycle after each reset ends.
reset_min      Both resets at their minimum length together from a random    DR-07, DR-13,
               start, a BECN on an unwritten entry, core, AXI and both       DR-17, DW-8
               resets at their minimum length started in each cycle of a
               register access, an AXI reset started in each of 24 cycles
               around a write whose master holds AWVALID and WVALID through
               the reset, an AXI reset during a TABLE read queued behind
               saturated same-macro traffic. A master holding ARVALID, or
               AWVALID and WVALID, while ``rst_core_n`` falls, with the
               core reset beginning at a clk_axi edge and between two and
               the request raised in each of seven clk_axi cycles around
               it, while an IB descriptor is offered at every edge. Then a
               core reset in test mode and a register read before test
               mode is left.
reset_start    From a random start, the first reset of each domain in the    DR-12, DR-13
               order that ``+order`` gives, each held for exactly its
               minimum length. Then descriptors each way at one a cycle
               with BECNs and consumed CNPs and register reads, a core
               reset alone with a read in flight, an AXI reset alone with
               a write in flight and both resets together, all at their
               minimum lengths in mid-traffic, with traffic after each.
=============  ============================================================  =================

2.1 Resets from a random start
------------------------------

Three runs start from a random state, in which every register, memory and
uninitialised variable of the RTL takes a value drawn from Verilator's
seed. The sign-off configuration lists them with the plusargs below.

===========  ==================================================  ==============================================
Run          Plusargs                                            First resets
===========  ==================================================  ==============================================
reset_min    ``+verilator+rand+reset+2 +verilator+seed+1``       both pins low from time 0, ``rst_core_n`` for
                                                                 4 clk_core cycles, ``rst_axi_n`` for 80
                                                                 clk_axi cycles
reset_start  ``+order=core_first +seed=2``                       ``rst_core_n`` alone for 4 clk_core cycles
             ``+verilator+rand+reset+2 +verilator+seed+2``       from time 0, then ``rst_axi_n`` alone for 80
                                                                 clk_axi cycles
reset_start  ``+order=axi_first +seed=3``                        ``rst_axi_n`` alone for 80 clk_axi cycles
             ``+verilator+rand+reset+2 +verilator+seed+3``       from time 0, then ``rst_core_n`` alone for 4
                                                                 clk_core cycles
===========  ==================================================  ==============================================

In core_first and axi_first the two pulses never overlap, and the second
falls 1 to 600 clk_core cycles after the first pin rises, drawn from the
bench's own seed. Each domain's first reset thus acts while the other
domain still holds its random state, and in core_first the core may end
init before the AXI port has been reset. ``+order=together`` runs the
power-up of reset_min instead. The other runs start from the simulator's
default state, and the sign-off command's gate-level check runs each of
them on both netlists from three random starts and from all ones. The
bench itself has no uninitialised state.

2.2 Results
-----------

The bench run of this change,
``signoff run signoff/ccp_slice.toml --only lock,design,bench,mutants,coverage -j 4``,
gave the lines below. All 12 runs passed, the random-start runs
included. The run was made in a checkout without the locked copies
beside it, so the lock check judged nothing (N/A). The three locked files
were compared with their locked copies by ``cmp`` instead and are
unchanged.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 7 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 470 s
   figures: bench_i2e_desc_per_kcycle=1000 bench_e2i_desc_per_kcycle=1000 bench_verdict_latency_cycles=6
   SIGNOFF PARTIAL ccp_slice (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

Coverage reached 100% of lines (881) and 100% of branches (345). The run
times of the bench runs are given below, in simulated time and in
processor time on a machine shared with a layout run.

===========================  ==============  ==============
Run                          Simulated time  Processor time
===========================  ==============  ==============
workload                     25 us           1.44 s
latency                      6 us            0.34 s
registers                    9 us            0.34 s
rates                        65 us           2.48 s
dcqcn                        55 us           2.02 s
cnp                          68 us           2.34 s
order                        17 us           0.67 s
backpressure                 30 us           1.11 s
reset_traffic                20 us           0.77 s
reset_min                    35 us           1.27 s
reset_start, core_first      7 us            0.30 s
reset_start, axi_first       7 us            0.30 s
===========================  ==============  ==============

The seed sweep of this change ran the same bench binary outside the
sign-off command: each of the ten other runs from the default start, from
all ones (``+verilator+rand+reset+1``) and from random seeds 11 to 13, and
reset_start in each of its three orders from random seeds 101 to 120,
from all ones and from the default start. All 116 runs passed, and in
each of them init ended exactly 257 edges after every core reset.

The bad input tests/cases/bench_xon_queue_no_reset.patch removes the
reset of the occupied bits of the XON queues in ``ccp_verdict_merge``, so
that a random start leaves stale XONs queued. It is applied with
``git apply`` to a copy of the checkout, and the bench is run there with
``signoff run signoff/ccp_slice.toml --only design,bench``. The nine runs
that start from the default state pass it, and the three random-start
runs fail:

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 58 s
     fail run/test=reset_min,...: BENCH FAIL cycle 965: unexpected XON f8c3 (flow 195 quantum 31)
     fail run/test=reset_start,order=core_first,...: BENCH FAIL cycle 799: unexpected XON 4b34 (flow 820 quantum 9)
     fail run/test=reset_start,order=axi_first,...: BENCH FAIL cycle 1251: unexpected XON f86c (flow 108 quantum 31)

2.3 Optional run
----------------

``+test=cnp_wrap`` lets the 22-bit CNP time of a sender entry wrap while
the entry is invalid. With CNP_INTERVAL at 2^21 - 1, the entry is made
invalid about 100 cycles after its CNP and valid again 2^22 + 1,000
cycles after it, and a BECN must then send. The run simulates about 4.2
million clk_core cycles, about 160 s of processor time, so it is not among
the sign-off runs. The cnp run checks the cause instead, the scrub's mark
on an invalid entry. On the RTL of this change the run passed with the
line below.

.. code-block:: text

   WRAP BECN on flow 44 sent a CNP header 4195388 cycles after its last one

3 Checked figures and tolerances
================================

The following figures are checked or printed.

==================================  =============================================
Figure                              Rule
==================================  =============================================
i2e_desc_per_kcycle                 accepted per 1000 cycles over five periods,
                                    rounded down
e2i_desc_per_kcycle                 as above, RoCE descriptors
verdict_latency_cycles              largest edge count from accept to taken
one flow                            at least 1000 x (1 - 1/(2 x BANKS)) per
                                    kcycle over one period
64 rows of one macro                at least 437 per kcycle over one period
flows 0, 9, 18 ... 63               at least 437 per kcycle over one period
flow offered 1.5 times its rate     released bytes over six periods within
                                    6 x rate - 3 quanta - bucket and
                                    6 x rate + 1 quantum + bucket
==================================  =============================================

The bench prints the figures but does not fail a run on the figure goals.

A counter read must match the model at some cycle between its request and
its response. Counters of events made inside the slice (I2E_PASSED,
I2E_DEFERRED and the CNP outcomes) may lag their op by up to 64 and 128
cycles, and SWEEP_PERIODS by 8 either way. A counter write takes effect
at some cycle between its request and its response.

A parameter write that can change a CUT, SWEEP or BECN outcome is made in
wheel cycles 4,098 to 4,190, where no SWEEP falls, and the model fails
any op whose outcome the write could change. A TABLE write is issued
clear of its flow's SWEEP and checked to commute with every op on the
flow while it is in flight. A TABLE read is matched against the row after
each op on the flow while the access is in flight.

4 Runs without exact XON prediction
===================================

An XON is sent only when its bank's XON queue has a slot. The model
counts the XONs of each bank made and not yet taken. While that count is
below four the slot is known to be free. Otherwise the flow's deferred
flag and credit are marked unknown, and its verdicts and XONs are
checked by invariants instead. The egress model still checks order and
that every held packet is finally released, and the partial quanta of
the flow may never exceed the bytes that its sweeps refilled. Tokens and
rates stay exact. Runs other than backpressure and reset_traffic fail if
any slot becomes unknown.

In backpressure and reset_traffic the CNP port is held not-ready, so a
BECN may be dropped. There every CNP header must match a valid sender
entry, a flow may not get more headers than its BECNs allow within the
CNP interval, and after drain CNP_SENT must equal the headers taken and
the four BECN outcome counters must add up to BECN_RECEIVED. In the other
runs BECNs are at least 12 cycles apart, except in the one-cycle pairs
and the bursts of four of the cnp run, and no drop is expected.

5 Trace
=======

With ``+trace`` every transfer is printed as ``TXN cycle port hex`` and
every reset pin change as ``RESET cycle core|axi 0|1``, where cycle is the
clk_core edge at which the transfer or the new pin level is seen. The
ports and their data are given below.

=========  ==============================================
Port       Data
=========  ==============================================
ib_rx      ib_rx_desc_data, 128 bits
eth_rx     eth_rx_desc_data, 128 bits
verdict    eth_verdict_data, 32 bits
xon        eth_xon_data, 16 bits
cnp        eth_cnp_data, 256 bits
ib_tx      ib_tx_desc_data, 128 bits
axi_aw     awaddr, 12 bits
axi_w      {wstrb, wdata}, 36 bits
axi_b      bresp
axi_ar     araddr, 12 bits
axi_r      {rresp, rdata}, 34 bits
=========  ==============================================

6 Points settled for the testbench
==================================

* The k-th macro of bank b is macro b + BANKS x j in ascending order, so
  the k-th row of the bank is row k div (8 / BANKS) of macro
  b + BANKS x (k mod (8 / BANKS)).
* The core reset begins at the fourth clk_core edge at which
  ``rst_core_n`` is seen low and ends at the third edge at which it is seen
  high. The AXI reset begins at the second clk_axi edge at which
  ``rst_axi_n`` is seen low and ends at the second edge at which it is seen
  high. ``ib_rx_desc_ready`` must rise exactly in the first cycle after
  init (interface specification, section 6.2), so every run checks the
  edge at which the core reset ends.
* A transfer at the edge at which a reset begins is judged with the time
  before the reset. After a core reset the model then drops it with
  everything else in flight, and after an AXI reset a request taken there
  is treated as cut by the reset. From the next edge on, no port of the
  domain may transfer until the reset has ended (for the core, until the
  first cycle after init), and every core port must hold its ready or
  valid low from the cycle that follows the edge.
* A transfer at the edge at which an AXI reset ends fails, because its
  ready or valid was offered while the reset was still asserted.
* A register request taken at the edge at which a core reset begins must
  be answered SLVERR. A request taken at any later clk_axi edge before
  init has ended fails, and so does one that is never answered.
* While a core reset begins in the reset_min run, an idle core is offered
  an IB descriptor at every edge and must take each one up to the edge at
  which the reset begins. The register port must take nothing at or after
  the first edge at which the descriptor port stops, until init has ended.
* The interface figure of one descriptor per two cycles for distinct rows
  of one macro leaves out the SWEEP's two accesses per 16 cycles on that
  macro. The bench holds the rate to 7/16 (437 per kcycle).
* The egress model sends held packets that fit the allowance after a
  partial XON and after each new defer verdict.
* A sender entry that was never sent a CNP is checked on its valid and
  expired bits only, because init leaves its other fields unstated.
* The end of init is taken from the core reset alone, because after a
  random start the core can end init before the AXI port has had its
  first reset. Outputs are still judged only once both resets have begun.

7 Gate-level runs
=================

Two short Icarus runs judge the netlist written from a layout database
(``build/ccp_slice/final.odb`` unless another is named). Both use the
kit's cell models, which are given for RVT only, so run-time copies are
made for the LVT and SLVT names. Flip-flop and latch outputs get a 10 ps
delay in those copies, because the runs have no timing and a flop whose
clock passes more buffers or a clock gate would otherwise take data
launched at the same edge. The macros use the project's overwrite model.
Their scratch folders lie in gate_sim/ under the build folder
(``BUILD``), or under the folder that ``GATE_SIM_WORK`` names. The following table gives each run and what
fails it.

==================  ===========================================  ================================================
Run                 Stimulus                                     Fails on
==================  ===========================================  ================================================
scan shift          ``scan_en`` and ``test_mode`` high, both     a chain count other than eight, a length that
                    clocks at 200 MHz with their rising edges    differs from scan_chains.txt, an output that is
                    together. The chains are flushed with        unknown after the flush or whose level does not
                    zeros, then take a marker, a gap and a       match the chain's parity, any pattern bit wrong
                    48-bit pattern at once: 0011 repeated with
                    its phase moved by the chain index, then a
                    one and a zero that walk across the chains.
four-state          Every register and latch starts unknown.     any of the 15 control bits below unknown after
                    Both reset pins fall together between two    its domain's minimum reset length, a data bus
                    edges and are each held for their minimum    unknown while its valid is high, the descriptor
                    length, with ``test_mode`` and ``scan_en``   readies not high after init, a handshake not
                    low, every valid low, every ready high and   completed within 200 cycles, a transfer count
                    all data zero. The run goes on through init  or a counter read that differs from the
                    and 200 idle cycles, then the traffic        stimulus, a response other than OKAY
                    phase of section 7.1.
==================  ===========================================  ================================================

The first change at a chain's output after the flush is the marker, and
its shift count is the chain's length. Each flop inverts, so a chain of
length L shows the bit given L - 1 shifts earlier, inverted when L is
odd. The control bits are ``eth_rx_desc_ready``, ``eth_verdict_valid``,
``eth_xon_valid``, ``eth_cnp_valid``, ``ib_rx_desc_ready`` and
``ib_tx_desc_valid``, checked from 4 clk_core cycles after assertion, and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bresp``,
``s_axil_arready``, ``s_axil_rvalid`` and ``s_axil_rresp``, checked from 80
clk_axi cycles after it. Outputs are sampled at every falling edge of
clk_core, from the end of reset to the end of the run, traffic phase
included. The slice has no interrupt output, and ``scan_out`` is not a
control output and is not judged. Each run must reject its bad inputs in
tests/cases/, which are Tcl patches applied to the database before the
netlist is written.

7.1 Four-state traffic phase
----------------------------

After the idle cycles the four-state run sends the traffic below, one
transfer at a time, with every output ready except where stated.

=====  ================================================  ==============================================
Step   Stimulus                                          Expected at the ports
=====  ================================================  ==============================================
1      read of STATUS                                    OKAY, BANKS in bits 7:4
2      writes of TABLE_DATA0, TABLE_DATA1 and            three OKAY responses
       TABLE_CTRL that make the sender entry of flow 5
       valid
3      five IB descriptors of 16,383 bytes on a flow     five verdicts and one XON, since the fifth is
       of bank 0 whose SWEEP falls about 150 cycles      deferred and the SWEEP releases the flow
       later
4      IB descriptor on flow 11, then a BECN-marked      two verdicts and one CNP header
       one on flow 5
5      IB descriptor on flow 300 with                    one verdict, taken once the port is ready
       ``eth_verdict_ready`` low for 6 cycles            again
6      four RoCE descriptors: plain, CE, CNP of a flow   three edited descriptors, the CNP of the
       not limited, CNP of a limited flow                limited flow consumed
7      reads of I2E_ACCEPTED and E2I_ACCEPTED after      8 and 4, OKAY
       the outputs drain
=====  ================================================  ==============================================

The flow of the deferred descriptors is computed from the wheel cycle at
which the traffic starts, with the sweep order of the specification,
section 7.1. A handshake that times out ends the stimulus, and the
transfer counts are then not judged.

7.2 Four-state results
----------------------

The four-state run of this change
(``python3 scripts/four_state.py build/run5/final.odb``) was made on the
routed and filled database of run 5 and gave the lines below, in 39 s of
which 17 s were simulation.

.. code-block:: text

   four_state: traffic 8 IB and 4 RoCE descriptors, 8 verdicts, 1 XON, 1 CNP, 3 edited, 3 writes, 3 reads
   four_state: 728 clk_core cycles, 721 samples checked, 15 control outputs, 0 faults
   four_state: PASS

The following table gives the bad inputs, each run the same way with
``--patch``. A bad input counts as rejected only when a line
``four_state: FAIL`` names a port or init.

==================================  ================================================  =============================================
Bad input                           Fault                                             Result
==================================  ================================================  =============================================
four_state_core_reset_cut.tcl       D of the core reset synchronizer's first stage    rejected: init not ended, the six clk_core
                                    tied low                                          control bits unknown from 7.065 ns
four_state_ib_flow_floating.tcl     D of the IB descriptor's flow bit 0 register      rejected: ``ib_rx_desc_ready`` unknown from
                                    (``u_i2e_dispatch.becn_flow[0]_reg``) on an       496.905 ns, among the first descriptors, and
                                    undriven net                                      ``eth_rx_desc_ready``, ``eth_verdict_valid``
                                                                                      and ``eth_xon_valid`` after it. The fourth
                                                                                      descriptor is never taken.
==================================  ================================================  =============================================

The register of the second bad input is read only under its valid, so
the run without traffic passes it: the four-state testbench of commit
edbeb70, run on the same patched database, gave ``four_state: PASS``
with 0 faults.

8 Not checked
=============

The exact cycle at which a BECN is dropped, the expired bit while the
scrub may or may not have visited an entry, and the interleaving of XONs
of different banks are not checked, because the interface specification
leaves them free. For the same reason the cycles in which
``eth_rx_desc_ready`` is low while a bank queue is nearly full are not
checked, since only the condition under which the intake must stop is
specified. Two narrower rules are checked instead. In the order run,
XONs that wait in every bank at once must leave in the round-robin order
of the specification, section 8.2. In the registers run, those cycles must
not depend on the limited bit of descriptors that are not CNPs. The
TABLE_CTRL busy bit is only checked to read 0, since no access can be made
while one is in progress. An AXI output that
changes at the clk_core edge inside a clk_axi cycle is not flagged, since
only its value at the clk_axi edge is sampled. Test mode is exercised in
scan shift (section 7) and for one core reset of the reset_min run, and
scan capture is not simulated. The
four-state traffic phase uses the default parameters and one stall of
the verdict port, so a parameter register left unknown is seen only
where it reaches a verdict, XON or CNP of that short traffic, and
backpressure on the other outputs is not simulated at gate level.

The wrap of the CNP time is simulated only in the optional run of
section 2.3. No run makes a register access while a core reset begins in
test mode.

The mutants run of this change (section 2.2) caught 28 of 30 mutants and
19 of 20 control mutants. Three mutants of the sign-off command's
mutation check survive the bench, and no test through the ports can
catch them, for the reasons below.

=====================================  ==========================================================
Mutant                                 Why no port shows it
=====================================  ==========================================================
bit 127 of a write buffer row stuck    Bits 127:126 of a flow row are reserved. Init writes them
at 0                                   as 0, every op copies them from the row that it read, and
                                       a TABLE write changes only the masked fields, which end
                                       at bit 125, so a row never holds a 1 there.
E2I S1 data register loaded in every   Its data is used only while its valid bit is set, and
cycle, not only on accept              then holds the accepted descriptor. A stale value can
                                       reach ``ib_tx_desc_data`` only after a core reset of 4
                                       edges or fewer, while ``ib_tx_desc_valid`` is low, where
                                       the interface specification defines no data.
bank op-queue entry not clocked        The entry is data without a reset. After any reset the
during reset                           head, tail and count are 0, so the entry is read only
                                       after a write behind the reset, and an empty queue pops
                                       nothing from it.
=====================================  ==========================================================

9 RTL against the synthesized netlist
=====================================

The sign-off command's RTL check pairs the registers of the RTL and the
netlist by name. Up to release 1.0 synthesis packed the event increments
of ``ccp_regs`` into widened memory words, recoded the register port's
state machine and kept one register for the two CE bits of E2I, so the
check failed on 662 registers and one output. Synthesis now keeps every
register under its RTL name and encoding, and E2I holds CE once, and the
check passed in run 11. ``make rtl-sim-equiv`` remains as the project's
own comparison of the RTL with the synthesized netlist (``synth.v`` of the
build folder), by random simulation of a miter. This is evidence of
equivalence, not a proof.

9.1 Miter
---------

``scripts/rtl_sim_equiv.py`` runs inside Yosys. It reads the RTL with
read_slang and the options of synthesis, reads the netlist with the kit's
TT Liberty of the LVT and SLVT cells as cell models, and writes a miter
of the two (``miter -equiv``) as AIGER. The following table gives how the
miter models what neither design describes by itself.

============  ==============================================================
Item          Model
============  ==============================================================
Clock gate    Each ICGx1 is removed. Every register behind it gets a hold
              multiplexer selected by ENA or SE, ANDed along a chain of
              gates.
clk_axi       Its registers load only at every other clk_core edge, where
              the rising edges of the two clocks meet (``axi_tick``).
Macro         Cut at its pins. The read data is an input that both designs
              share and that is drawn at random in every cycle. The other
              pins are compared outputs.
Undefined     Reads past the last of the 14 entries of the counter and
RTL           increment arrays of ``ccp_regs`` (2,080 undriven bits) are
              taken as 0. Any other undriven bit fails the check.
Start state   Every register of both designs takes its own random value,
              except in runs 0 and 1, which start with every AIGER latch
              at 0 and at 1.
============  ==============================================================

9.2 Stimulus
------------

``scripts/rtl_sim_equiv_sim.c`` simulates 64 runs at once, one to a bit
of a machine word, and drives each input by its name. An input that it
does not know stops the check. The stimulus of each run is given in the
following table.

=========================  ==================================================
Inputs                     Stimulus
=========================  ==================================================
rst_core_n, rst_axi_n      Both low from cycle 0 for their minimum length
                           (specification, section 2.2) plus 0 to 3 cycles
                           of their clock. Later pulses of exactly the
                           minimum length start at random, about one in
                           6,000 clk_core cycles for each pin.
ib_rx_desc, eth_rx_desc    Valid is held until the descriptor is taken. A
                           new descriptor is offered in 1/4, 1/2, 3/4 or
                           every cycle, by run. Data is random, and in about
                           half of the runs the flow is one of four.
Output readies             Always high, high in 3/4 or 1/2 of the cycles,
                           or high and low in stretches of 1 to 400 cycles,
                           by run.
s_axil_*                   At most one write and one read outstanding, valid
                           held until taken. Addresses are those of the
                           register map and 0x008 and 0x3FC, and half of the
                           writes have their upper 24 data bits cleared.
                           Inputs change only after a clk_axi edge, and the
                           master is idle while rst_axi_n is low.
scan_en, test_mode,        0
scan_in
Macro read data            Random in every cycle.
=========================  ==================================================

9.3 Comparison
--------------

Every output bit except ``scan_out`` (471 bits) and every macro input pin
(1,656 bits) is compared in every cycle from the one in which both first
resets have ended, later resets included. The bits in the following
table are judged only under a condition, which is read from the RTL.

==================================================  ===========================
Outputs                                             Judged while
==================================================  ===========================
``eth_verdict_data``, ``eth_xon_data``,             their valid is high
``eth_cnp_data``, ``ib_tx_desc_data``
``s_axil_rdata``, ``s_axil_rresp``                  ``s_axil_rvalid`` is high
``s_axil_bresp``                                    ``s_axil_bvalid`` is high
macro ``we_in``, ``addr_in``                        ``ce_in`` is high
macro ``wd_in``                                     ``ce_in`` and ``we_in``
                                                    are high
==================================================  ===========================

The conditions are needed because the start state is random. Data
registers without a reset hold different values in the two designs until
they are first loaded. Compared without conditions, all 64 runs of seed 1
differed within 20,000 cycles, and the five runs printed differed first
at ``eth_xon_data`` in cycles 160 to 166, with ``eth_xon_valid`` low. In
every cycle the simulator also checks that the miter's own trigger equals
the OR of all output pairs that it read, so an output that it did not
pair stops the check.

The check runs seeds 1 to 12, each of 64 runs of 100,000 clk_core cycles,
two seeds at a time, and prints one ``rtl_sim_equiv: PASS`` or
``rtl_sim_equiv: FAIL`` line. It passes only when every seed ends with its
summary line and no run differs. A missing file or tool, a Yosys error, a
miter that the simulator cannot parse, or a seed that exits with an error
or runs past its limit of 1,200 s fails it.

9.4 Results
-----------

The check was run on run 6's synthesized netlist, which is the same file
as run 5's (same SHA-256), with ``make rtl-sim-equiv`` and BUILD set to a
folder that held a copy of it. The following table gives the result.

============  ==================  =============  ====================  ==========
Netlist       Runs                Result         Wall time             Memory
============  ==================  =============  ====================  ==========
run 6,        768 of 100,000      no difference  9 min 34 s on two     3.7 GB
``synth.v``   clk_core cycles,                   cores, of which       (Yosys)
              seeds 1 to 12                      142 s for the miter
============  ==================  =============  ====================  ==========

Over the 768 runs the RTL took 36.1 million IB and 38.3 million RoCE
descriptors and gave 35.9 million verdicts, 12.5 million XONs, 6.76
million CNP headers and 28.7 million edited descriptors, with 2.29
million register writes, 2.80 million reads, 12,567 core resets and
12,456 AXI resets. A second run with the miter already built gave the
same lines in 6 min 57 s. Some of them are given below.

.. code-block:: text

   rtl_sim_equiv: gold: 12052 register bits, 93 on clk_axi, 156 clock gates replaced by hold multiplexers
   rtl_sim_equiv: gate: 11749 register bits, 92 on clk_axi, 156 clock gates replaced by hold multiplexers
   rtl_sim_equiv: gold: 2080 undriven bits, all of memory reads past the last entry, taken as 0
   rtl_sim_equiv: seed 12: 64 runs of 100000 clk_core cycles, 0 with a difference
   rtl_sim_equiv: compared 2135 output bits (1656 of them macro pins), 8 not compared (scan_out)
   rtl_sim_equiv: PASS 768 random runs of 100000 clk_core cycles (seeds 1 2 3 4 5 6 7 8 9 10 11 12), no difference, 574 s

``make rtl-sim-equiv-cases`` applies each bad input of tests/cases/ to the
netlist in memory, runs seeds 1 and 2 until their first difference, and
counts the input as rejected only on a difference, never on a tool
error. On run 6's netlist it took 4 min 24 s and gave the results in the
following table.

====================================  ==========================  ==================================
Bad input                             Fault                       Result
====================================  ==========================  ==================================
rtl_sim_equiv_output_inverted.py      ``ib_tx_desc_data[12]``     rejected: 23 of 128 runs differ,
                                      inverted behind its driver  first at cycle 267 on
                                                                  ``ib_tx_desc_data[12]``
rtl_sim_equiv_counter_next_state.py   D of                        rejected: 2 of 128 runs differ,
                                      ``u_regs.counter[1][3]``    first at cycle 286 on
                                      inverted                    ``s_axil_rdata[3]``
====================================  ==========================  ==================================

A build folder without ``synth.v`` gave ``rtl_sim_equiv: FAIL`` naming the
missing file.

9.5 Not covered
---------------

Random runs show no difference only in the states that they reach. A run
of 100,000 cycles covers about 23 wheel periods and fewer than two CNP
intervals at the default, and writes its parameters at random. The macro
contents are not modelled, so an op never sees the row that was written
before, and macro behaviour itself is left to the testbench. Scan shift,
scan capture and test mode are not simulated, as in the sign-off
command's check. The final netlist is compared with the synthesized one
by the sign-off command's equivalence check, not here.
