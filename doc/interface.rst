.. ==========================================================================
.. interface.rst : ports, layouts, registers and ordering of ccp_slice
.. ==========================================================================

=========================================
Kereru-CCP slice: interface specification
=========================================

1 Overview
==========

``ccp_slice`` is the congestion-control translation proxy of one
400GbE/NDR port pair. It receives IB descriptors on its east edge and
answers each with a pass or defer verdict on its west edge, releases
deferred flows with XON events, and turns backward-marked IB packets into
RoCEv2 CNP headers. It receives RoCE descriptors on its west edge, maps a
CE mark to the IB FECN bit and passes them on at its east edge, and
consumes the CNPs of the flows that it rate-limits. An AXI4-Lite port holds
the parameters, the event counters and indirect access to the flow state.

This document gives everything that is seen at the ports and registers.
Every rule that the testbench checks is stated here once.

2 Ports
=======

2.1 Port list
-------------

Every port belongs to one interface. The following table lists them with
their edge and clock.

=====================  =====  =====  ==============================  ==========
Port                   Dir    Width  Function                        Clock
=====================  =====  =====  ==============================  ==========
clk_core               in     1      core clock, 1.0625 GHz          
clk_axi                in     1      register clock, 531.25 MHz      
rst_core_n             in     1      core reset, active low          async
rst_axi_n              in     1      AXI reset, active low           async
eth_rx_desc_valid      in     1      RoCE descriptor valid           clk_core
eth_rx_desc_ready      out    1      RoCE descriptor ready           clk_core
eth_rx_desc_data       in     128    RoCE descriptor                 clk_core
eth_verdict_valid      out    1      verdict valid                   clk_core
eth_verdict_ready      in     1      verdict ready                   clk_core
eth_verdict_data       out    32     verdict                         clk_core
eth_xon_valid          out    1      XON valid                       clk_core
eth_xon_ready          in     1      XON ready                       clk_core
eth_xon_data           out    16     XON event                       clk_core
eth_cnp_valid          out    1      CNP header valid                clk_core
eth_cnp_ready          in     1      CNP header ready                clk_core
eth_cnp_data           out    256    CNP header                      clk_core
ib_rx_desc_valid       in     1      IB descriptor valid             clk_core
ib_rx_desc_ready       out    1      IB descriptor ready             clk_core
ib_rx_desc_data        in     128    IB descriptor                   clk_core
ib_tx_desc_valid       out    1      edited descriptor valid         clk_core
ib_tx_desc_ready       in     1      edited descriptor ready         clk_core
ib_tx_desc_data        out    128    edited descriptor               clk_core
s_axil_awvalid         in     1      write address valid             clk_axi
s_axil_awready         out    1      write address ready             clk_axi
s_axil_awaddr          in     12     write address                   clk_axi
s_axil_awprot          in     3      write protection (ignored)      clk_axi
s_axil_wvalid          in     1      write data valid                clk_axi
s_axil_wready          out    1      write data ready                clk_axi
s_axil_wdata           in     32     write data                      clk_axi
s_axil_wstrb           in     4      write strobes                   clk_axi
s_axil_bvalid          out    1      write response valid            clk_axi
s_axil_bready          in     1      write response ready            clk_axi
s_axil_bresp           out    2      write response                  clk_axi
s_axil_arvalid         in     1      read address valid              clk_axi
s_axil_arready         out    1      read address ready              clk_axi
s_axil_araddr          in     12     read address                    clk_axi
s_axil_arprot          in     3      read protection (ignored)       clk_axi
s_axil_rvalid          out    1      read data valid                 clk_axi
s_axil_rready          in     1      read data ready                 clk_axi
s_axil_rdata           out    32     read data                       clk_axi
s_axil_rresp           out    2      read response                   clk_axi
scan_en                in     1      scan shift enable               clk_core
test_mode              in     1      test mode, reset bypass         static
scan_in                in     8      scan chain inputs               clk_core
scan_out               out    8      scan chain outputs              clk_core
=====================  =====  =====  ==============================  ==========

In functional use ``scan_en`` and ``test_mode`` are held low and
``scan_in`` is ignored. In the RTL ``scan_out`` is driven low. The scan
chains are stitched after synthesis.

2.2 Handshakes
--------------

Every valid/ready interface follows the AXI-Stream rules: a transfer takes
place at a rising clock edge at which valid and ready are both high, valid
never waits for ready, and data is stable while valid is high and ready is
low. Every output is driven from a register and every input is captured in
a register at the boundary. A ready output never depends on the valid or
data input of the same cycle.

Every ready is credit-based. A descriptor is accepted only when every queue
and output register that its results will need has room reserved, so an
output held not-ready for any time loses nothing and duplicates nothing.
Inputs then stall.

3 Data layouts
==============

3.1 IB descriptor
-----------------

``ib_rx_desc_data`` carries the fields below. Bits not listed are ignored.

=========  ======  =================================================
Bits       Field   Meaning
=========  ======  =================================================
10:0       flow    flow index, 0 to 2047
11         becn    backward congestion mark
12         fecn    forward congestion mark (ignored)
29:16      length  packet length in bytes, 0 to 16383
47:32      tag     opaque tag, returned in the verdict
=========  ======  =================================================

3.2 Verdict
-----------

One verdict is returned for every accepted IB descriptor, in the order in
which the descriptors were accepted.

=========  ======  =================================================
Bits       Field   Meaning
=========  ======  =================================================
10:0       flow    flow index of the descriptor
11         defer   1 for defer, 0 for pass
15:12      zero    always 0
31:16      tag     the descriptor's tag
=========  ======  =================================================

3.3 XON event
-------------

=========  =======  ================================================
Bits       Field    Meaning
=========  =======  ================================================
10:0       flow     flow index
15:11      quantum  31: release every held packet of the flow.
                    1 to 30: release up to quantum x 8192 bytes.
=========  =======  ================================================

A quantum of 0 is never sent.

3.4 RoCE descriptor and edited descriptor
-----------------------------------------

``eth_rx_desc_data`` carries the fields below. Bits 127:16 are passed on
unchanged.

=========  =======  ================================================
Bits       Field    Meaning
=========  =======  ================================================
10:0       flow     flow index of the classifier
11         limited  the flow is rate-limited by this slice
12         ce       ECN congestion experienced mark
13         cnp      the packet is a RoCEv2 CNP
15:14      --       ignored
127:16     header   decoded header fields
=========  =======  ================================================

A descriptor with ``cnp`` and ``limited`` both set is consumed. It cuts the
rate of its flow and is not passed on. Every other descriptor is passed on
to ``ib_tx_desc_data``, in acceptance order, as follows.

=========  =======  ================================================
Bits       Field    Value
=========  =======  ================================================
13:0       --       input bits 13:0
14         fecn     input bit 12 (ce)
15         zero     0
127:16     header   input bits 127:16
=========  =======  ================================================

3.5 CNP header
--------------

``eth_cnp_data`` carries the fields below. Every other bit is 0.

=========  =======  ================================================
Bits       Field    Value
=========  =======  ================================================
23:0       dqp      destination QP of the sender entry
39:24      ah       address handle of the sender entry
47:40      opcode   0x81, the RoCEv2 CNP opcode
63:48      pkey     CNP_HEADER[15:0]
71:64      tclass   CNP_HEADER[23:16]
82:72      flow     flow index of the BECN-marked descriptor
=========  =======  ================================================

4 Behaviour
===========

4.1 Flow state
--------------

Each flow has one 128-bit row. The fields, their widths and their units are
given in the specification, section 5. Rates are in bytes per sweep period
of 4,250 clk_core cycles (4 us), tokens are signed bytes, alpha is a
fraction of 65,536.

4.2 Token check
---------------

Each accepted IB descriptor becomes a TOKEN op on its flow. With ``T`` the
tokens and ``L`` the length before the op, the op passes when the flow is
not deferred and ``T >= L``. Otherwise it defers and sets the deferred
flag. Both outcomes debit ``L`` from the tokens, saturating at -2^23, and
add ``ceil(L/64)`` to the byte counter. The Ethernet egress holds every
deferred packet and sends it when an XON releases it, without a new check.

4.3 Sweep and XON
-----------------

The timer wheel visits every flow once per sweep period. A SWEEP op refills
the tokens by the current rate up to the bucket size, updates alpha and the
rates (specification, section 6), and handles a deferred flow:

* When the tokens after refill reach the lower of XON_THRESHOLD and
  BUCKET_SIZE, an XON with quantum 31 is sent and the deferred flag is
  cleared. The egress then sends all held packets of the flow.
* Otherwise the refilled bytes are added to the flow's release credit. When
  the credit holds at least 8,192 bytes, an XON with quantum
  ``q = min(credit / 8192, 30)`` is sent and ``q x 8192`` is taken from
  the credit. The flag stays set.

An XON is sent only when the flow's bank has a free XON slot. Otherwise the
flag and the credit are kept and the next period tries again.

The egress keeps a release allowance for each deferred flow. A partial XON
adds ``q x 8192`` bytes to it. While the oldest held packet of the flow is
no longer than the allowance, it is sent and its length is taken from the
allowance. An XON with quantum 31 sends every held packet of the flow and
sets the allowance to 0. A flow offered more than its rate is thus sent at
its rate while its backlog grows at the egress.

4.4 Order of verdicts and XONs
------------------------------

Verdicts leave in descriptor order. For every flow, the verdicts and XONs
reach the egress in the order in which the flow's bank made them:

* An XON leaves only after every verdict that its bank made before it has
  been taken.
* A verdict leaves only after every XON of the same flow that its bank made
  before it has been taken.

Verdicts and XONs of different flows do not wait for each other, so both
ports can transfer in the same cycle. The XONs of one bank leave in the
order in which the bank made them. XONs of different banks leave in any
order.

4.5 Rate cut
------------

A consumed CNP becomes a CUT op on its flow. It sets the target rate to the
current rate, cuts the current rate by ``rate x alpha / 2^17``, raises
alpha, clears the increase stages and the byte counter, and marks the flow
as cut in this period.

4.6 CNP generation
------------------

Each accepted IB descriptor with ``becn`` set is passed to the CNP
generator with its acceptance time. When the generator has no room for it,
it is dropped and counted in BECN_DROPPED. Room is taken in the order of
acceptance. The generator has room for five BECNs. A BECN holds its room
until its CNP header is taken, or, when it makes no header, for at most 16
cycles after its acceptance. The generator reads the flow's sender entry:

* An invalid entry sends nothing and counts BECN_UNWRITTEN.
* A valid entry whose last CNP lies less than CNP_INTERVAL cycles before
  the descriptor's acceptance, and that is not marked expired, sends
  nothing and counts CNP_SUPPRESSED.
* Otherwise a CNP header is sent, the entry's time is set to the
  descriptor's acceptance time, its expired mark is cleared, and CNP_SENT
  counts.

The scrub marks an entry, valid or not, expired between CNP_INTERVAL and
CNP_INTERVAL + 65,536 cycles after its last CNP. Raising CNP_INTERVAL does
not clear the mark.

So at most one CNP is sent for a flow in any CNP_INTERVAL while
CNP_INTERVAL is not raised. The first BECN on a valid entry always sends a
CNP, and so does one after any silence longer than CNP_INTERVAL, however
long. CNP headers leave in the order in which their BECNs were accepted.

4.7 Requests that meet on one resource
--------------------------------------

The following table gives the outcome wherever two requests meet.

===================================  ===============================================
Case                                 Outcome
===================================  ===============================================
TOKEN, CUT, SWEEP, TABLE on a flow   Applied in arrival order at the bank. TOKEN and
                                     CUT arrive one cycle after acceptance, SWEEP at
                                     its wheel slot, TABLE after its register access
                                     reaches the core. In one cycle the order is
                                     TOKEN, CUT, SWEEP, TABLE. Each op sees every
                                     earlier op on its flow.
Two same-flow IB descriptors on      The second sees the first's debit and deferred
consecutive cycles                   flag.
TABLE write against TOKEN ops        Only the fields in the mask change. The deferred
                                     flag is never written by software.
Two flows of one sender word         Each BECN sees every earlier update of the word.
                                     Updating one half never changes the other.
Register write of a sender entry     Changes destination QP, address handle and valid
against a BECN                       only. The last-CNP time and its expired bit are
                                     kept, in the order the two reach the generator.
Register write against a counter     The counter takes the written value plus the
increment                            events of the cycle before. No event is lost.
Register read against a counter      The value counts every event up to a cycle
increment                            within the access. Which one is free.
Read and write requests together     The write is served first.
Any access during a core reset or    Not accepted at any clk_axi edge after the edge
the init sequence                    at which the core reset begins, until init has
                                     ended.
An access cut by a core reset        Completed with SLVERR.
An access during an AXI reset        Not accepted. A request already handed to the
                                     core completes there. Its response is dropped.
===================================  ===============================================

5 Registers
===========

5.1 Map
-------

The register port uses 12-bit byte addresses and 32-bit words. The
following table gives every register. RW registers return what was last
written, masked to their width. A write to an RO register is ignored and
answered OKAY. An access to an address not listed is answered SLVERR and
changes nothing. Byte strobes apply to every RW register.

=======  ==============  ====  =====  ==========  =========================================
Address  Name            Type  Width  Default     Meaning
=======  ==============  ====  =====  ==========  =========================================
0x000    ID              RO    32     0x43435001  block identifier
0x004    STATUS          RO    8      --          [0] init done, [1] table busy,
                                                  [7:4] BANKS
0x010    MAX_RATE        RW    18     200000      maximum rate, bytes per period
0x014    MIN_RATE        RW    18     500         minimum rate, bytes per period
0x018    RATE_AI         RW    18     200         additive increase, bytes per period
0x01C    RATE_HAI        RW    18     2000        hyper increase, bytes per period
0x020    ALPHA_INIT      RW    16     65535       alpha after init
0x024    ALPHA_SHIFT     RW    4      8           alpha gain g = 2^-ALPHA_SHIFT
0x028    RECOVERY_STEPS  RW    4      5           fast recovery steps F
0x02C    BYTE_THRESHOLD  RW    20     163840      byte counter threshold, 64-byte units
0x030    BUCKET_SIZE     RW    23     65536       token bucket size, bytes
0x034    XON_THRESHOLD   RW    23     0           full release level, bytes (section 4.3)
0x038    CNP_INTERVAL    RW    21     53125       CNP interval, clk_core cycles
0x03C    CNP_HEADER      RW    24     0x00FFFF    [15:0] pkey, [23:16] traffic class
0x100    I2E_ACCEPTED    RW    32     0           IB descriptors accepted
0x104    I2E_PASSED      RW    32     0           pass verdicts made
0x108    I2E_DEFERRED    RW    32     0           defer verdicts made
0x10C    XON_SENT        RW    32     0           XONs taken at the port
0x110    E2I_ACCEPTED    RW    32     0           RoCE descriptors accepted
0x114    E2I_CE_MARKED   RW    32     0           accepted with ce set
0x118    CNP_CONSUMED    RW    32     0           CNPs of limited flows consumed
0x11C    CNP_PASSED      RW    32     0           CNPs of other flows passed on
0x120    BECN_RECEIVED   RW    32     0           IB descriptors with becn accepted
0x124    CNP_SENT        RW    32     0           CNP headers made
0x128    CNP_SUPPRESSED  RW    32     0           BECNs inside the CNP interval
0x12C    BECN_DROPPED    RW    32     0           BECNs dropped for want of room
0x130    BECN_UNWRITTEN  RW    32     0           BECNs on invalid sender entries
0x134    SWEEP_PERIODS   RW    32     0           sweep periods completed, counted in
                                                  wheel cycle 4,249
0x200    TABLE_CTRL      RW    32     0           indirect access, section 5.2
0x210    TABLE_DATA0     RW    32     0           table data bits 31:0
0x214    TABLE_DATA1     RW    32     0           table data bits 63:32
0x218    TABLE_DATA2     RW    32     0           table data bits 95:64
0x21C    TABLE_DATA3     RW    32     0           table data bits 127:96
=======  ==============  ====  =====  ==========  =========================================

MIN_RATE must not exceed MAX_RATE. A new parameter value is used by every
op that reaches its bank or the CNP generator after the write has
completed. An op that reached it earlier may use the old or the new value.

The counters wrap at 2^32. Each counter counts its event by the second
clk_core edge after it: the port transfer for I2E_ACCEPTED, BECN_RECEIVED,
XON_SENT and the E2I counters, the bank's verdict for I2E_PASSED and
I2E_DEFERRED, the CNP generator's outcome for CNP_SENT, CNP_SUPPRESSED,
BECN_DROPPED and BECN_UNWRITTEN, and wheel cycle 4,249 for SWEEP_PERIODS.
The bank makes a descriptor's verdict at most 37 clk_core edges after the
edge that accepts it, and the CNP generator reaches the outcome of its BECN
at most 15 edges after that edge, both at edge 4 without contention.

5.2 Indirect table access
-------------------------

A write to TABLE_CTRL with any strobe set starts one access. Its write
response is returned when the access has completed, so software needs no
polling. TABLE_CTRL has these fields.

=======  ======  ===============================================
Bits     Field   Meaning
=======  ======  ===============================================
10:0     flow    flow index
12       target  0: flow row, 1: sender entry
13       write   1: write, 0: read
23:16    mask    flow row fields to write (below)
31       busy    RO, 1 while an access is in progress
=======  ======  ===============================================

A read loads the flow row into TABLE_DATA0 to TABLE_DATA3, or the 64-bit
sender entry into TABLE_DATA0 and TABLE_DATA1 with TABLE_DATA2 and
TABLE_DATA3 set to 0. The row or entry read is the one after every earlier
op on the flow.

A flow row write changes only the fields whose mask bit is set, taking
their values from TABLE_DATA0 to TABLE_DATA3 at the row's bit positions.
Values are written as given, without clamping.

====  =========================================
Bit   Fields
====  =========================================
0     rate_current
1     rate_target
2     alpha
3     tokens
4     byte_count
5     timer_stage and byte_stage
6     cnp_seen
7     release_credit
====  =========================================

The deferred flag is read-only. A sender entry write changes the
destination QP, the address handle and the valid bit, from TABLE_DATA0 and
TABLE_DATA1 at the entry's bit positions, and keeps the time and the
expired bit. A sender entry must be written valid before its flow can
produce a CNP.

6 Resets and init
=================

6.1 Reset assertion and release
-------------------------------

Each reset pin is sampled by two flip-flops on its own clock, for
assertion and for release. The AXI reset begins at the second rising
clk_axi edge at which ``rst_axi_n`` is seen low and ends at the second
rising edge at which it is seen high. The core reset is held back two more
edges and begins at the fourth rising clk_core edge at which ``rst_core_n``
is seen low. It ends at the third rising edge at which the pin is seen
high. A transfer can still take place at the edge at which a reset
begins, and belongs to the time before the reset. From the next edge on,
no port of the domain accepts or offers a transfer until the reset has
ended (for the core, until init has ended).

The register port samples the core's synchronized pin on clk_axi. It
accepts no access at any clk_axi edge after the edge at which the core
reset begins, until init has ended. An access accepted at or before that
edge belongs to the time before the reset, and one that the core reset
cuts is answered SLVERR.

The minimum reset lengths are given below. A shorter pulse may be missed or
may leave the domain half reset.

===========  ==============================  ===============================
Reset        Minimum low time                Covers
===========  ==============================  ===============================
rst_core_n   4 clk_core cycles               synchronizer, two delay edges,
                                             three edges of core reset
rst_axi_n    80 clk_axi cycles               synchronizer and the longest
                                             core-side access (128 clk_core
                                             cycles)
===========  ==============================  ===============================

6.2 Core reset
--------------

A core reset alone sets every parameter to its default, clears every
counter and the table data registers, drops everything in flight on the
core side, and then runs the init sequence of 256 clk_core cycles. The
init writes every flow row from the defaults (both rates at MAX_RATE,
tokens at BUCKET_SIZE, alpha at ALPHA_INIT, stages, counters and flags
clear) and marks every sender entry invalid and expired, with its other
fields 0. From the edge at which the reset begins until the first cycle
after init, every descriptor input holds ready low, every output holds
valid low and the AXI port accepts nothing. The first cycle after init
begins at the 256th clk_core edge after the edge at which the core reset
ends. It is the first in which ``ib_rx_desc_ready`` and
``eth_rx_desc_ready`` are high. The timer wheel and the time counter are 0
in that cycle, so the slot of every SWEEP op follows from it.

A core reset discards every descriptor accepted before it whose verdict or
edited descriptor has not been taken, every XON not taken and every
deferred state. The neighbours must therefore discard, by the end of init,
every packet that awaits a verdict or an XON from this slice, and every
descriptor that they offered and that was not answered.

6.3 AXI reset
-------------

An AXI reset alone clears only the AXI4-Lite protocol state. Traffic and
the core's registers are unaffected. A request that was handed to the core
before the AXI reset completes there, and its response is dropped. A
request that was not handed over is dropped. After the reset the port
accepts a new request only once the core has finished the old one.

6.4 Test mode
-------------

With ``test_mode`` high the reset synchronizers are bypassed and each
domain is in reset while its pin is low. ``scan_en`` enables the test input
of every clock gate and shifts the scan chains.

The rule of section 6.1 for the register port is not met in test mode.
The core reset then follows ``rst_core_n`` with no lead that a clk_axi
register could act on, so the port can still accept an access at the
first clk_axi edge after the core reset begins, and answers it SLVERR.

7 Throughput and latency
========================

The following figures hold with every output ready. They are the
specification's. The testbench measures all but the two E2I rates of
consumed CNPs.

==========================================  =============================================
Traffic                                     Rate
==========================================  =============================================
E2I, any flows (consumed CNPs of uniformly  one descriptor per cycle
random flows included)
E2I, consumed CNPs of one flow              one descriptor per two cycles
E2I, consumed CNPs of distinct flows of     about 0.44 descriptor per cycle, as I2E
one flow-state macro
I2E, uniformly random flows                 one descriptor per cycle
I2E, one flow                               1 - 1/(2 x BANKS) descriptor per cycle
I2E, distinct flows of one flow-state       (4250 - 512) / 8500, about 0.44
macro (flows 0, 9, 18 ...)                  descriptor per cycle
Verdict latency without contention          6 clock edges, accept to taken
==========================================  =============================================

Distinct rows of one macro need a read and a write each. The sweeps of the
macro's own 256 rows take 512 of every 4,250 cycles in the same way, so
the rest of the macro's cycles carry one descriptor per two cycles.

The latency counts edges from the one that accepts a descriptor to the one
at which the receiver takes its verdict. A descriptor meets no contention
when its bank's queue is empty, the macro is free and the verdict port is
idle.
