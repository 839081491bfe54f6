.. ==========================================================================
.. specification.rst : design specification of ccp_slice
.. ==========================================================================

==================================
Kereru-CCP slice: specification
==================================

1 Design
========

``ccp_slice`` is the congestion-control translation proxy of one
400GbE/NDR port pair of an InfiniBand-to-Ethernet gateway. The chip top
places eight of them. The slice is hardened flat as one level on ASAP7 at
1.0625 GHz, with twelve single-port ``fakeram_256x128`` macros. The first
estimate was about 50,000 placed instances; the plan derived from the
synthesis counts is about 82,500 (section 13).

Release 1.2 of the slice is commit 69cd092, built and checked by ``make
gds``, ``make signoff`` and ``make handoff`` from a clean checkout in run
23 (the run 23 record). Its sign-off run ends ``SIGNOFF PASS``, every
project check and every hand-off check passes, and release 1.2 is signed
off.

Three paths share one store of 2,048 flows:

* The IB-to-Ethernet path (I2E) debits each IB descriptor's length from its
  flow's token bucket and returns a pass or defer verdict. A deferred flow
  is released by XON events once its tokens refill.
* The Ethernet-to-IB path (E2I) maps a CE mark to the IB FECN bit, passes
  the edited descriptor on, and consumes the CNPs of rate-limited flows,
  each of which cuts the flow's rate.
* A timer wheel sweeps every flow once per 4,250 cycles (4 us) for token
  refill, alpha decay and rate increase.

A CNP generator answers backward-marked IB descriptors with RoCEv2 CNP
headers, at most one per flow per CNP interval. An AXI4-Lite port on its own
clock holds the parameters, the event counters and indirect access to the
flow rows and sender entries.

What is seen at the ports and registers is specified in the interface
specification. This document gives the implementation plan: units, state
layouts, arithmetic, pipelines, floorplan, clocking, power grid and
budgets.

The RTL is frozen at commit 6b8cf61. From then on, every RTL change needs
a reason from a run's report, a review or a failing test, and its commit
names that reason.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are given in the following table.

==========  ==========  ==========  ===========================================
Clock       Source      Period      Notes
==========  ==========  ==========  ===========================================
clk_core    clk_core    941.17 ps   53.125 GBd lane rate divided by 50
clk_axi     clk_axi     1882.35 ps  clk_core divided by 2 in the chip clock
                                    generator, rising edges aligned at the pins
shift       both ports  5000 ps     scan shift mode
==========  ==========  ==========  ===========================================

The two functional clocks are synchronous and are timed together. Inside the
slice the clk_axi tree is balanced to the clk_core tree, so a transfer
between the domains is an ordinary timed register-to-register path. Every
such transfer uses a four-phase request and acknowledge that acts only on a
rising request (section 11).

2.2 Resets
----------

Each reset pin is sampled by a ``ccp_reset_sync`` of two flip-flops on its
domain's clock, which synchronizes both assertion and release. The
synchronized reset is used as a synchronous reset by every register of the
domain, gates every boundary ready and valid of the domain, and is ORed
into the enable of every clock gate of the domain, so that every gated
register sees a clock edge while reset is asserted. The synchronizer
flip-flops are never gated and are kept out of the scan chains. In test
mode they are bypassed from the pins.

Shift mode times each reset pin as a synchronous input against a clock
latency of 350 to 400 ps, so the placement stage puts eight BUFx2 cells
behind each pin, about 140 ps at SS and 70 ps at FF. Run 3 missed hold
there by 76 ps at SS and 47 ps at FF. Func mode bounds the pin's path to
941 ps, which the chain leaves far from reach.

Assertion is synchronized as well as release, because the synchronized
reset drives crossing signals and boundary handshakes that a running
neighbour or the other domain samples. An asynchronously asserted reset
would change them at any time within a cycle. The cost is two cycles of
delay before the reset takes effect, four for the core reset, which the
minimum reset lengths of the interface specification include.

The core's ``ccp_reset_sync`` holds the assertion back by two more
clk_core edges (``ASSERT_DELAY`` = 2), so the core reset begins at the
fourth rising edge at which ``rst_core_n`` is seen low. The core reset is
the output of the last delay flip-flop, which is cleared one edge after
the synchronized pin falls, so it ends at the third edge at which the pin
is seen high. The reset tree therefore starts at a flip-flop of its own
and not at the synchronizer. The synchronized pin itself goes to the
register port, which samples it on clk_axi and holds its readies low while
it is high (section 11.1).
Whether the core reset begins at an edge that clk_axi shares or between
two clk_axi edges, the last clk_axi edge up to that point samples the pin
high. The readies are then low at every later clk_axi edge until the
core's ready level, which falls with the reset, has crossed, and from then
until init has ended. The AXI reset has no such delay.

The following table gives each minimum length and what it covers. A pin
held low for four clk_core cycles is seen low at four edges, so the
synchronized pin is high at four edges and the core reset at three. A
pulse that is seen at one edge fewer still gives the core reset for two
edges.

===========  =========  =====================================================
Reset        Minimum    Reason
===========  =========  =====================================================
rst_core_n   4 cycles   2 synchronizer edges, 2 delay edges and 3 edges of
             clk_core   core reset
rst_axi_n    80 cycles  2 synchronizer edges and the longest core-side
             clk_axi    access of 128 clk_core cycles (section 11.3)
===========  =========  =====================================================

A core reset alone returns the core domain to its defaults and runs the
init sequence (section 12). An AXI reset alone clears only the AXI4-Lite
protocol state.

2.3 Modes
---------

The slice has two timing modes. ``func`` holds ``scan_en`` and
``test_mode`` low by case analysis. ``shift`` holds both high and clocks
both clocks at 5 ns. Scan is full, with eight chains, and a chain never
mixes clk_core and clk_axi flip-flops. ASAP7 scan flip-flops have only an
inverted output, so the chains invert. The RTL declares the scan ports,
drives ``scan_out`` low and leaves ``scan_in`` unread. Chains are stitched
after placement.

Clock gating is used throughout through ``ccp_clock_gate``, a wrapper of the
kit's integrated clock gate, whose test enable is driven by ``scan_en``.

3 Units
=======

The RTL has one module per file. The following table gives each unit with
its first size estimate at BANKS = 4. Measured counts are in the sizing
record of runs/.

=====================  =========================================================  =========
Module                 Function                                                   Estimate
=====================  =========================================================  =========
ccp_slice              top level, reset synchronizers, unit wiring                --
ccp_bank (x BANKS)     op queue, macro access, write buffers, forwarding,         21,000
                       DCQCN arithmetic, flow-state macros of the bank
ccp_i2e_dispatch       IB intake, bank routing, credits, BECN requests            2,500
ccp_verdict_merge      reorder buffer, verdict port, XON queues and port          2,000
ccp_timer_wheel        wheel counter, sweep and scrub schedule, time counter      500
ccp_e2i                RoCE intake, CE to FECN edit, CNP consume, CUT ops,        3,000
                       output queue
ccp_cnp_gen            sender table and its macros, CNP interval check,           5,000
                       CNP header build, CNP queue
ccp_axil_slave         AXI4-Lite protocol on clk_axi                              1,000
ccp_regs               parameters, counters, indirect access, init sequencer      5,000
ccp_skid, ccp_fifo     boundary registers and queues                              4,000
ccp_sram_256x128       macro wrapper                                              --
ccp_clock_gate         integrated clock gate wrapper                              --
ccp_sync               two-stage synchronizer                                     --
ccp_reset_sync         reset synchronizer with test bypass and assertion delay    --
=====================  =========================================================  =========

4 Memories
==========

The twelve macros are ``fakeram_256x128``, each 16.72 by 84 um, with a
one-cycle read, no write mask and every pin on the left edge in M4. The
kit's simulation model ORs a write into the old contents and reads unknown
data when the macro is not enabled. The project therefore simulates the
macro with its own model, which overwrites. No logic uses read data except
in the cycle after the read.

=================  ========  ===========================  ==========================================
Store              Macros    Contents                     Mapping
=================  ========  ===========================  ==========================================
flow state         F0 to F7  one 128-bit row per flow     macro = flow[2:0] ^ flow[5:3] ^ flow[8:6],
                                                          row = flow[10:3]
sender table       S0 to S3  two 64-bit entries a word    macro = flow[2:1], word = flow[10:3],
                                                          half = flow[0]
=================  ========  ===========================  ==========================================

The xor spreads strided flow allocations over the macros and keeps the
mapping one to one, since flow[2:0] is recovered from the macro and the
row. Bank ``b`` owns the flow-state macros ``m`` with ``m mod BANKS = b``.

5 State layouts
===============

5.1 Flow row
------------

The flow row has the following fields.

=======  ==============  =====  ===========================================
Bits     Field           Width  Unit and range
=======  ==============  =====  ===========================================
17:0     rate_current    18     bytes per sweep period, MIN_RATE..MAX_RATE
35:18    rate_target     18     bytes per sweep period, MIN_RATE..MAX_RATE
51:36    alpha           16     fraction of 65,536
75:52    tokens          24     signed bytes, -2^23..BUCKET_SIZE
95:76    byte_count      20     64-byte units, saturating
99:96    timer_stage     4      sweeps since the last cut, saturating at 15
103:100  byte_stage      4      byte thresholds since the last cut, sat. 15
104      deferred        1      a deferred packet awaits a full release
105      cnp_seen        1      a cut took place in this sweep period
125:106  release_credit  20     bytes refilled and not yet released
127:126  --              2      0
=======  ==============  =====  ===========================================

A rate of 18 bits covers 262,143 bytes per 4 us, or 524 Gb/s, above the
400 Gb/s line rate of 200,000 bytes per period.

5.2 Sender entry
----------------

The sender entry has the following fields. Entry ``flow[0]`` of a word
lies in bits ``64 x flow[0] + 63 .. 64 x flow[0]``.

=======  ========  =====  ==================================================
Bits     Field     Width  Meaning
=======  ========  =====  ==================================================
23:0     dqp       24     destination QP
39:24    ah        16     address handle
40       valid     1      written by software
41       expired   1      the scrub found the last CNP at least
                          CNP_INTERVAL back
63:42    time      22     acceptance time of the last CNP's BECN, clk_core
                          cycles modulo 2^22
=======  ========  =====  ==================================================

The time wraps every 4.19 ms. A flow that stays silent longer must still
get its CNP, so the timer wheel scrubs the sender table. Every 64 cycles the
CNP generator reads one sender word and sets ``expired`` in each half,
valid or not, whose elapsed time ``(now - time) mod 2^22`` has reached
CNP_INTERVAL. Each word is scrubbed once every 65,536 cycles. CNP_INTERVAL
is at most 2^21 - 1 cycles, so an entry is marked expired at most
2^21 + 65,536 cycles after its last CNP, well before its time can wrap. The
invalid halves are marked too, because a sender TABLE write that makes an
entry valid keeps its time and mark. A BECN then sends a CNP when the entry
is valid and either expired or at least CNP_INTERVAL old. Only a CNP
clears the mark, so an entry marked under a lower CNP_INTERVAL still sends
at its next BECN after the interval is raised.

6 DCQCN arithmetic
==================

6.1 Ops
-------

Four kinds of op act on a flow row. All arithmetic is on integers with the
widths of section 5. ``clamp(x)`` limits a rate to MIN_RATE..MAX_RATE.

TOKEN, with length ``L`` in bytes::

    pass          = !deferred && tokens >= L
    tokens'       = max(tokens - L, -2^23)
    deferred'     = deferred || !pass
    byte_count'   = min(byte_count + ceil(L / 64), 2^20 - 1)

CUT::

    cut           = (rate_current * alpha) >> 17
    rate_target'  = clamp(rate_current)
    rate_current' = clamp(rate_current - cut)
    alpha'        = alpha + ((65535 - alpha) >> ALPHA_SHIFT)
    timer_stage', byte_stage', byte_count' = 0
    cnp_seen'     = 1

SWEEP::

    tokens'       = min(tokens + rate_current, BUCKET_SIZE)
    refilled      = max(tokens' - tokens, 0)
    if cnp_seen:
        alpha' = alpha;  cnp_seen' = 0;  stages and rates unchanged
    else:
        alpha'        = alpha - (alpha >> ALPHA_SHIFT)
        timer_stage'  = min(timer_stage + 1, 15)
        if byte_count >= BYTE_THRESHOLD:
            byte_stage' = min(byte_stage + 1, 15);  byte_count' = 0
        high = max(timer_stage', byte_stage');  low = min(timer_stage', byte_stage')
        if high < RECOVERY_STEPS:  rate_target' = rate_target
        elif low < RECOVERY_STEPS: rate_target' = clamp(rate_target + RATE_AI)
        else:                      rate_target' = clamp(rate_target + RATE_HAI)
        rate_current' = clamp((rate_target' + rate_current) >> 1)

The refill uses the rate before this sweep's increase. The XON part of a
SWEEP then runs on the deferred flag and the release credit::

    if not deferred:
        release_credit' = 0
    else:
        credit = min(release_credit + refilled, 2^20 - 1)
        if tokens' >= min(XON_THRESHOLD, BUCKET_SIZE):  quantum = 31
        else:                                           quantum = min(credit >> 13, 30)
        if quantum > 0 and an XON slot is free:
            send XON(flow, quantum)
            if quantum == 31: deferred' = 0; release_credit' = 0
            else:             release_credit' = credit - quantum * 8192
        else:
            release_credit' = credit

TABLE read returns the row. TABLE write replaces the fields named by its
mask (interface specification, section 5.2) and never the deferred flag.

6.2 Why a deferred flow is released in quanta
----------------------------------------------

Every TOKEN op debits its length, also when it defers, because the egress
sends a held packet without a new check. The tokens therefore count the
bucket less the bytes held at the egress. A flow offered more than its rate
stays in debt: with a rate of 100,000 bytes a period and 120,000 offered,
the tokens fall by 20,000 a period and never reach the XON threshold. A
release only at the threshold would stop the flow for good. Each sweep
therefore releases the bytes that it refilled, as a quantum of 8 KB units,
and keeps the rest as credit for the next period. The flag stays set, so
newer packets still queue behind the held ones. The full release comes
when the refilled tokens reach the lower of XON_THRESHOLD and BUCKET_SIZE.
Tokens back at the bucket mean that every held byte has been paid for, so
a threshold above the bucket never keeps a flow deferred for good.

6.3 Range checks
----------------

``rate_current * alpha`` is at most 2^18 x 2^16, so the cut needs a 34-bit
product of which bits 33:17 are kept. ``tokens + rate_current`` needs 25
bits before the minimum. ``rate_target + RATE_HAI`` needs 19 bits before the
clamp. The release credit gains at most one rate a period, below 2^18, so a
20-bit credit saturates only when the XON port is held not-ready for four
periods or more. Credit lost then delays the flow but never releases bytes
that were not refilled.

7 Bank
======

7.1 Op queue
------------

Each bank has one op queue of 16 entries. An entry holds the op kind, the
flow, the TOKEN length and the verdict sequence number. Ops that arrive at
one edge are written in the order TOKEN, CUT, SWEEP, TABLE. TOKEN and CUT
ops arrive one edge after their descriptor was accepted. The SWEEP op of
the k-th row of bank ``b`` arrives at the edge after wheel cycle
``2 x BANKS x k + 2 x b``. The k-th row is row ``k div (8 / BANKS)`` of the
bank's macro ``k mod (8 / BANKS)``. A TABLE op arrives when the register
port issues it.

Cycles are numbered from the first cycle after init, which is wheel cycle 0.
A descriptor accepted in cycle ``c`` (valid and ready high in cycle ``c``,
so the transfer takes place at the edge ending it) has its op written at
the edge ending cycle ``c + 1``. The SWEEP of wheel cycle ``w`` is written
at the edge ending cycle ``w``. A descriptor accepted in wheel cycle ``w``
therefore comes after that cycle's SWEEP and before the SWEEP of cycle
``w + 1``, and one accepted in cycle ``w - 1`` comes before the SWEEP of
cycle ``w``. The I2E time counter reads ``c`` for a descriptor accepted in
cycle ``c``.

Room is reserved so the queue never overflows. A bank's free count is a
register, so it does not yet show the ops accepted in the last edges. The
I2E intake accepts only while every bank has room for the TOKEN ops in
flight to it, one CUT for each edge that the free count does not yet
show, one SWEEP and one TABLE op. The E2I intake accepts only while every
bank has room for its own CUT ops in flight, one SWEEP and one TABLE op.
I2E thus stops first, and the two together fill a queue of 16 at most.
Each bank has at most one SWEEP per 2 x BANKS cycles and the register port
has at most one TABLE op outstanding, so SWEEP and TABLE ops always find
room, and a TABLE op waits behind at most 15 ops.

An empty queue is bypassed, so an op can be in the issue stage one edge
after its descriptor was accepted.

7.2 Pipeline
------------

The bank takes at most one op a cycle, in queue order, through four
stages. The edges are counted from the acceptance of an IB descriptor.

=====  ============  ======================================================
Edge   Stage         Work
=====  ============  ======================================================
1      issue (S1)    op selected. Its flow is compared with the ops in S2,
                     S3, S4 and with the write buffer of its macro. A miss
                     reads the macro at the next edge. A hit reads nothing.
2      read (S2)     macro read. Forwarding selects are registered.
3      row (S3)      row register: the newest of S4's result, the write
                     buffer entry and the macro data
4      result (S4)   result register: the op's arithmetic on the row, or on
                     S4's own result for a TOKEN directly behind a TOKEN of
                     the same flow
5      --            verdict in the west output register; row in the
                     write buffer
6      --            receiver takes the verdict
=====  ============  ======================================================

The same-flow rule closes a one-cycle loop: from the result register
through the forwarding multiplexer, the token debit and the pass compare
back to the result register. The flow compare is made in S1 and carried
as a registered select, so the loop holds no compare.

The compares of S1 are themselves made a cycle ahead: as an op enters S1,
its flow is compared with the ops that S2, S3 and S4 and the write buffer
will hold at the next edge, and an op that stays in S1 moves its compares
on with the pipeline. So are the compares of each buffer entry with the
ops in S2 to S4, which decide what may drain. The macro's address, enable
and write data then follow registers through the issue and drain
decisions only, with no compare in between. Run 3 called for this: its
compares fed the macro address through about 860 ps at SS, where one cycle
is 941 ps. The op's macro number, an xor of its flow bits, is registered
with the op for the same reason: in run 5 that xor led the path through
the buffer count and the stall to the macro address. Assertions in the
bank check each registered compare and the macro number against what they
replace in every simulation. Only the token debit
closes in one cycle. Any other op directly behind an op of the same flow,
and any op directly behind a CUT of the same flow, waits one cycle in S1,
so its row comes through S3. This lets the CUT multiply, the SWEEP
increase and the TABLE merge take their own cycle, and lets the CUT's
subtraction finish on the way out of S4.

7.3 Write buffers
-----------------

Each flow-state macro has a write buffer of four rows. A result enters the
buffer of its macro at the edge after S4, and merges with an entry of the
same row. In a cycle in which the macro is not read, the buffer drains an
entry whose row no op in S1 to S4 is working on. An op in S1 that misses
and would read stalls when the buffer has fewer free entries than one plus
the ops of that macro in S2 to S4 that read a new row; the macro then
drains. Ops on a row already in flight merge into that row's entry and
need no room of their own. Init writes bypass the buffers.

Every op thus needs one macro access for a row that is not in flight and
none for a row in flight. The rates that follow are given in the interface
specification, section 7. Uniformly random flows run at one descriptor a
cycle. One flow runs at 1 - 1/(2 x BANKS), because the bank's sweep slots
take the rest. Distinct rows of one macro cap at one descriptor every two
cycles, a read and a write each, less the macro's own sweeps, which gives
about 0.44. That is the contention that the latency
target excludes and that the xor mapping makes rare.

7.4 Outputs
-----------

From S4 a bank sends each TOKEN's verdict (sequence number and defer bit)
to the verdict merge, each XON (flow and quantum) to its own XON queue in
the merge, and each TABLE result to the register port. A SWEEP sends an
XON only when its XON queue has a free slot counting the XON in S4.

7.5 Longest verdict time
------------------------

The following table gives the edges of a TOKEN op, counted from the edge
that accepts its IB descriptor.

=============================================  =============  =======
Event                                          No contention  At most
=============================================  =============  =======
written into the op queue, or into S1          1              1
leaves S1                                      2              35
verdict in S4                                  4              37
=============================================  =============  =======

The queue holds 16 ops, so at most 15 are ahead of the TOKEN there and one
in S1. An op leaves S1 at most two edges after it entered. It waits one
cycle behind an op of its flow in S2, unless both are TOKENs, and then
finds its row in S3. An op that reads a new row waits while its macro's
buffer entries and the new rows of that macro in S2 to S4 number four,
which they never exceed. Of the ops in S2 to S4 only those on rows already
buffered hold an entry, so an entry is idle, drains in that cycle, and
the op leaves S1 at the next edge. The op in S1 at edge 1 leaves by edge
3 and each of the 16 behind it at most two edges later, so the TOKEN
leaves S1 by edge 35. The bound counts a full queue of ops that each wait,
which the intake's reserve may never allow, so it need not be tight. The
interface specification gives it in section 5.1.

8 Verdict and XON merge
=======================

8.1 Verdicts
------------

The I2E intake numbers each accepted descriptor with a 5-bit sequence
number and writes its flow and tag into a 32-entry reorder buffer. The
bank writes the defer bit into the same entry. The head entry moves into
the verdict output register as soon as its verdict is present, bypassing
the buffer when it is empty. The intake holds 32 credits, one per entry,
and a credit returns when its verdict leaves the buffer.

8.2 XONs and their order
------------------------

Each bank has an XON queue of four entries. The merge counts, for each
bank, the verdicts that the bank has made, the verdicts released to the
verdict output register, and the verdicts taken at the port. An XON is
stamped with its bank's made count when it enters the queue.

* The head of a bank's XON queue is eligible when its bank's taken count
  has reached its stamp. A round-robin arbiter moves one eligible head a
  cycle to the XON output register.
* The verdict at the head of the reorder buffer may move on only when no
  XON of the same flow with a stamp at most its bank's released count is
  waiting in the bank's queue or in the XON output register.

Each wait is on an item that is older in its own bank, so no cycle of
waits can form, and XONs of one bank cannot block another's. Items of
different flows wait for each other in no case except that an XON waits
for older verdicts of its bank, which never slows the verdict port.

9 E2I path
==========

E2I is a fixed-latency pipeline of three stages from the west input
register to an eight-entry output queue at the east edge, placed along the
south band. Stage 1 decodes the descriptor and, for a CNP of a rate-limited
flow, sends a CUT op to the flow's bank at the edge after acceptance.
Every other descriptor is edited (interface specification, section 3.4)
and written to the output queue at stage 3. The intake accepts only while
the output queue has room for every descriptor in the pipeline and while
every bank has room for a CUT.

After the edit, bits 12 and 14 of a descriptor both carry CE. Stages 2 and
3, the output queue and the output register therefore hold a word of 127
bits without bit 12, and bit 12 of ``ib_tx_desc_data`` is wired from the
register of bit 14. No E2I register holds a copy of another, so the
synthesized netlist keeps every E2I register under its RTL name.

10 CNP generator
================

10.1 Credits and request queue
------------------------------

The CNP generator sits at the west end under the sender macros. It takes
BECN requests from the I2E intake one edge after acceptance, with the
acceptance time. A request is taken whenever one of five credits is free,
and a request without a credit is dropped and counted in BECN_DROPPED. The
credits count the CNP queue of four headers and the CNP output register.
A BECN holds its credit until its header is taken at the port, or, when it
makes no header, until the edge after it leaves S4.

BECN requests, sender TABLE ops from the register port and scrub requests
share a request queue of eight entries. Requests that arrive in one cycle
are written in that order, and an empty queue is bypassed into S1. At most
five BECNs hold credits, the register port has at most one TABLE op
outstanding and a scrub comes once every 64 cycles, so the generator never
holds more than seven requests and the queue never fills. A BECN is thus
dropped only for want of a credit.

10.2 Pipeline
-------------

A request issues in S1, reads the sender word in S2, has its interval
checked and its half merged in S3, and is written back from S4, which also
pushes its header into the CNP queue. The pipeline compares and forwards
on the word address, so a later request on either flow of a word sees
every earlier update, and it merges the half it changes into the word. A
request on the word of the op in S2 waits one cycle in S1, so that its word
comes from S4's result, and a request that reads its macro waits while S4
writes that macro. A sender TABLE write changes the destination QP, the
address handle and the valid bit, and keeps the time and expired bit of
the word as the pipeline has them, so a software read-modify-write can
never restore an old CNP time.

10.3 Longest outcome
--------------------

The following table gives the edges of a BECN request, counted from the
edge that accepts its IB descriptor.

=============================================  =============  =======
Event                                          Nothing ahead  At most
=============================================  =============  =======
taken with a credit, into the queue or S1      1              1
leaves S1                                      2              13
outcome in S4 (sent, suppressed or unwritten)  4              15
credit free when no header is made             5              16
=============================================  =============  =======

At most six requests are ahead of the BECN in the queue and in S1 to S4:
the four BECNs that can hold the other credits, one TABLE op and one
scrub. A request waits one cycle in S1 behind an op on its word in S2. A
read waits while S4 writes its macro, which lasts up to three cycles but
only behind three ops that left S1 on consecutive edges. Taken over every
arrangement of the six requests in the queue and in S1 to S4, with every
choice of words, macros and writes, these waits let the BECN leave S1 by
edge 13. That edge is reached when all seven requests wait in the queue
and S1 on one word, each one cycle behind the one ahead. The count takes
in arrangements that the arrival order may never build, so the bound need
not be tight. The interface specification gives the credit bound (section
4.6) and the outcome bound (section 5.1).

11 Register port
================

11.1 AXI4-Lite side
-------------------

``ccp_axil_slave`` serves one access at a time on clk_axi. It accepts a
write when both address and data are valid, and a read when no write is
waiting. It hands the access to the core over a four-phase request and
acknowledge, and returns the core's response. The port accepts nothing
while the core is in reset or init (the core's ready level is low) or
while the core is busy with an earlier access. The ready level reaches
clk_axi one clk_axi edge late, so the port also holds its readies low
while the core's synchronized reset pin, which rises two clk_core edges
ahead of the core reset, is seen high.

11.2 Crossing
-------------

The crossing signals are registers on both sides, and every crossing path
is timed as a synchronous path between clk_axi and clk_core.

=============  ===========  ====================================================
Signal         From         Meaning
=============  ===========  ====================================================
req            clk_axi      level, high from the access until the acknowledge
write, addr,   clk_axi      stable while req is high
wdata, wstrb
ack            clk_core     level, high from the response until req falls
rdata, resp    clk_core     stable while ack is high
busy           clk_core     an access is in progress or ack is high
up             clk_core     the core is out of reset and init has ended
rst_core_soon  clk_core     the core's synchronized reset pin, two edges
                            ahead of the core reset
=============  ===========  ====================================================

The core starts an access only on a rising req, so a request that an AXI
reset drops is never replayed. The AXI side raises a new req only when ack
and busy are low. When ``up`` falls while req is high, the AXI side
answers SLVERR and drops req.

11.3 Core side
--------------

``ccp_regs`` decodes the access, reads or writes the parameters and
counters in one cycle, and for TABLE_CTRL sends a TABLE op to the bank of
the flow or to the CNP generator and waits for its result. A TABLE op waits
behind at most 15 ops in its bank queue, each of which issues within five
cycles, and then takes the pipeline's depth, so every core-side access
finishes within 128 clk_core cycles.

12 Init
=======

When the core reset ends, ``ccp_regs`` runs a 256-cycle sequence that
writes row 0 to 255 of all twelve macros at once. Flow rows get both rates
at MAX_RATE, tokens at BUCKET_SIZE, alpha at ALPHA_INIT and every other
field 0. Sender words get both entries invalid and expired, with every
other field 0. The parameters hold their defaults during init. The wheel
and the time counter start at 0 in the first cycle after init, which
begins at the 256th clk_core edge after the edge at which the core reset
ends.

13 Sizing
=========

13.1 Bank count
---------------

BANKS is a parameter of ``ccp_slice`` with the values 2, 4 and 8. The
first estimate gave the banks about 21,000 cells at BANKS = 4 and the slice
about 50,000 placed instances. Trial synthesis (the sizing record in runs/)
showed that a bank costs about 19,000 cells, so no bank count comes near
that estimate, and BANKS is set to 2, the lowest value that the plan
accepts. Each bank then serves four macros over two channels, its op rate
doubles, and a single flow runs at 0.75 descriptor a cycle.

13.2 Synthesized cells
----------------------

The planned size is derived from the synthesis of the RTL at BANKS = 2.
The following table gives the cells of each unit as the synthesis of run 5
counted them (RTL of commit 71fa4ab), in a mapping that keeps each unit
whole. Macros are left out and flip-flops are included. Queues, boundary
registers and wrappers are counted in the unit that holds them.

===================  =======  ==========
Unit                 Cells    Flip-flops
===================  =======  ==========
ccp_bank, bank 0      19,711       3,311
ccp_bank, bank 1      19,736       3,311
ccp_regs               7,566         932
ccp_cnp_gen            5,479       1,043
ccp_verdict_merge      4,847       1,283
ccp_e2i                3,906       1,658
ccp_axil_slave           504          91
ccp_i2e_dispatch         256          82
ccp_timer_wheel          213          35
ccp_reset_sync (2)        14           4
ccp_slice                  6           0
Sum of the units      62,238      11,750
Flat netlist          61,576      11,749
===================  =======  ==========

The two banks hold 63% of the cells. A bank carries its own op queue,
forwarding compares and DCQCN arithmetic and a write buffer for each of
its four macros, so it costs about 19,700 cells against the 10,500 of the
first estimate. The flat netlist, which the physical flow and sign-off
use, is 662 cells smaller than the sum because it is optimized across the
unit boundaries.

13.3 Placed instances
---------------------

The physical flow removes the synthesis buffers before placement and adds
taps, repair buffers, tie cells, clock trees and hold buffers. The
following table derives the placed count from the synthesized one with the
counts of run 5's routed database (scripts of commit 4071d0d), fill left
out.

========================================  =========
Item                                      Instances
========================================  =========
Synthesized cells                            61,576
Synthesis buffers removed                    -5,243
Repair buffers and cloned gates               5,267
Port buffers                                    528
Tie cells                                       186
Reset and test input buffers                     18
Clock buffers and inverters                   2,956
Hold buffers                                 10,911
Standard cells                               76,199
Taps                                          6,258
Macros                                           12
Placed instances                             82,469
========================================  =========

The hold buffers are the largest addition. About 10,160 of them lie on scan
links, in front of the scan inputs of 9,994 of the 11,745 scan flip-flops,
because a link from one flip-flop to the next has almost no logic delay and
hold repair keeps 15 to 20 ps of margin over the 8 ps of uncertainty on
every one of them. The mean skew of these links is +0.4 ps at FF in run 5,
so the margin, not the clock tree, places them. The other 750 lie on
functional paths and behind the input ports. Their count therefore follows
the flip-flop count and not the 1,656 macro inputs, for which about 4,000
were first planned.

The planned size of the slice is about 62,000 synthesized cells and about
82,500 placed instances with taps, or about 76,200 without them. The
design is neither padded nor cut to meet the first estimate.

Release 1.2 (run 23) places 84,633 instances with taps, fill left out, of
which 11,418 are hold buffers and 3,471 clock buffers and inverters, from
62,693 synthesized cells.

14 Floorplan
============

The core is a 3:2 rectangle, long side horizontal, sized at 56%
utilization (standard cells, taps and macros over the core). The twelve
macros form one row flush with the north core edge, as six face-to-face
pairs with their pinless sides abutting. Each pair's pins face a channel of
width (core width - 200.6 um) / 6. From west to east the pairs are
(S0, S1), (S2, S3), then the four flow-state pairs, grouped so that a
bank's macros share a channel. The CNP generator sits at the west end
under the sender table, E2I runs west to east along the south band, the I2E
intake sits at the east end, and the register port and the timer wheel sit
at the south centre.

Pins lie on the edges of the port table: west on M4 for ``eth_``, east on
M4 for ``ib_``, south on M5 for ``s_axil_``, clocks, resets and test ports,
within the south band. No pin is on M6 or M7.

The product's rules are applied by one script from the installed kit. It
reserves every fifth M6 and M7 track with routing blockages, pads every
flip-flop and every cell with five or more signal pins by one site on each
side before every legalization, and keeps clock trunks on M6 and M7.

The outline is fixed with the frozen RTL. The following table gives it, as
the floorplan stage of run 3 measured it. The floorplan stage now holds
this core as a constant. The registered compares of section 7.2 came after
the freeze; their netlist would give a core of 268.920 x 179.280 um by the
same rule, and in the fixed outline it plans 55.7% (run 5).

==========================  ==========================
Item                        Value
==========================  ==========================
Die                         274.752 x 183.600 um
Core                        270.432 x 179.280 um
Core aspect ratio           1.508 (long side horizontal)
Planned utilization         56.0%
Macro channel width         11.632 um
==========================  ==========================

15 Clocking
===========

Both roots enter at the south centre. Trunks from the root to the buffers
above the leaves run on M6 and M7, off the reserved tracks. The global
router keeps every net of a clock network in one layer range, so the leaf
nets run on M6 and M7 as well and reach their registers by via stacks.

A trunk reaches each of its cells by one straight stack of vias from M6
down to the cell's M1 pin. The kit's M3 and M5 tracks never share an x,
nor M2 and M4 a y, so the router on its own reaches an M1 pin only by
short jogs on M2 to M5, which the product's rules forbid on a trunk. The
global-route stage therefore plans a stack under every trunk pin, with its
M6 pad on a free track off the reserved ones and its pads below M6 clear
of every other shape, and moves a trunk cell that has no clear stack by up
to 80 sites and 9 rows. Its pads below M6 lie off the track grid and are
drawn long enough to meet each layer's minimum area. The route stage
hands each planned pin to the router as its M6 pad alone, routes the
trunk nets by themselves on M6 and M7, holds those wires while every
other net is routed, and then writes the stacks into the nets' wiring.

The tree builder balances the clock gates' branches against the ungated
registers with delay buffers at the root of the register tree, but only
coarsely: in run 3 the branches' registers arrived from 337 to 405 ps at
SS and the gates' own clock pins from 185 to 336 ps. Clock nets longer than
70 um then get buffers, since such leaf nets broke the clock slew limit.
After the tree, a branch whose registers arrive earlier than the ungated
registers' mean gets buffers in front of its gate's clock pin, one for
about 16 ps at SS, which moves the branch later and gives the gate's enable
that time back. The macro
clock pins are taken off the tree while it is built. Each is then driven by
a buffer of its own from the ungated clk_core net that puts it 36 to 50 ps
ahead of the earliest flip-flop that drives the macro at FF with placement
parasitics, so that it stays 30 ps ahead with extracted ones, because each
macro input needs 50 ps of hold, derated by 10%, plus 8 ps of uncertainty,
against a flip-flop clock-to-output of 26 to 43 ps. Setup into the macros
is checked at SS with that offset, which is about twice as large there.

The clk_axi tree is much smaller than the clk_core tree. Buffers at its
root bring the mean arrival of its registers that cross to clk_core to
within half a buffer delay of the clk_core registers on the other side, at
SS.

Last, the clock stage holds every register on a port path within the
spread that the port budgets allow about the mean arrival of its clock's
flip-flops, 5% of the period (47.1 ps on clk_core, 94.1 ps on clk_axi),
at SS and FF. Against that mean, placement parasitics read run 14's port
registers from 1.3 ps earlier to 17.7 ps later than the extracted ones,
so the stage keeps them 4 ps inside the limit on the late side and 20 ps
inside on the early side (43.1 and 27.1 ps on clk_core). A late register
gets a clock driver of its own at its place, a copy of its gate or a
buffer, fed from the net in front of the nearest ungated leaf buffer. A
gate with more than four late registers has its own clock pin moved one
buffer up the tree instead. Each such driver is then delayed toward the
mean, and an early register gets buffers in front of its clock pin. The
stage stops when a port register is still outside after three rounds.

16 Power grid
=============

The grid uses rails on M1 and M2, vertical straps on M5 and a mesh on M8
and M9. Its vias through M6 and M7 land only on the four free tracks of
every five. Macro power pins on M4 are joined by M5 straps over the
macros. Static IR drop is held to 3% per rail with each macro at 2.5 mW.

17 Timing budgets
=================

The budgets below hold in ``func`` and count from the mean clock arrival at
the registers, with BUFx4_ASAP7_75t_L drivers and 10 fF loads.

==========  ===========  ============  ==========
Ports       Input delay  Output delay  Clock
==========  ===========  ============  ==========
eth_*       375 ps       375 ps        clk_core
ib_*        470 ps       470 ps        clk_core
s_axil_*    850 ps       850 ps        clk_axi
other       375 ps       375 ps        its clock
shift       2000 ps      2000 ps       5 ns
==========  ===========  ============  ==========

Uncertainty is 28 ps for setup and 8 ps for hold. OCV is 5% on cells and
nets and 10% on the macros, which have only a typical view. An input at
470 ps leaves 443 ps of a 941 ps cycle for the boundary register's setup
and the wire to it, which is why every port is registered at the edge.

18 Verification plan
====================

The reference model (model/) predicts every verdict, XON, CNP header,
edited descriptor and counter from the port stimulus. The self-checking
testbench (tb/) is written from the interface specification. Its runs and
the review findings that they cover are listed in the design review table.
