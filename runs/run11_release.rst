.. ==========================================================================
.. run11_release.rst : make signoff and make handoff from a clean checkout
..                     of 7fe2557, the release attempt for 1.1
.. ==========================================================================

=======================================================================
Run 11: a clean checkout of 7fe2557, the release attempt for 1.1
=======================================================================

1 What ran
==========

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of
commit 7fe2557, with an empty build folder, an empty HOME and the
Makefile's 6 threads, then ``make handoff`` in the same folder. 7fe2557
carries two changes since release 1.0: synthesis keeps every flip-flop
under its RTL register's name and encoding, with E2I holding CE once
(9ec861f, sections 2 to 4), and the route stage runs the router's check
in tiles and writes a table of its markers by class (7fe2557, section 5).

The run ended ``SIGNOFF FAIL`` on routing, drc and clocks, so release
1.1 was not made from it. rtl passed, for the first time since run 3.
The routing and DRC failures come from one line end that the corner
repair drew too close to another net (section 5), and the clock failure
from two E2I intake registers that the placer pulled away from their
clock gate (section 7). Both causes are fixed in the scripts after this
run and tried on its databases, but no full run has checked the fixes.

The following table gives each stage's wall time in seconds.

=================  =======  =================  =======
Stage              Seconds  Stage              Seconds
=================  =======  =================  =======
2_1_floorplan      14       3_4_dplace         29
2_2_macros         12       4_1_cts            47
2_3_rules_taps     13       4_2_clocks         195
2_4_pdn            97       4_3_repair         894
2_5_scan_swap      14       5_1_grt            1,000
3_1_gplace         532      5_2_route          5,579
3_2_scan_stitch    16       5_3_eco            77
3_3_repair         71       5_4_fill           21
=================  =======  =================  =======

The new netlist placed and closed more easily than release 1.0's. The
following table compares the stage lines.

=========================  ===============================  ===============================
Stage line                 Run 10 (release 1.0)             Run 11
=========================  ===============================  ===============================
detailed placement         WNS -2.3 ps, TNS -51.5 ps        WNS -4.6 ps, TNS -43.8 ps
clock tree repair          WNS -12.8 ps, TNS -446.4 ps,     WNS +8.1 ps, TNS 0, 9,258 hold
                           9,047 hold buffers               buffers
global route               WNS -24.2 ps, TNS -1,093.9 ps    WNS -1.5 ps, TNS -3.2 ps
detailed route             0 violations                     0 violations
ECO                        36 swaps                         80 swaps, WNS +5.1 ps
=========================  ===============================  ===============================

2 Flip-flops and their RTL registers
====================================

Release 1.0 failed the sign-off RTL check on one output and 662
registers. Most of it came from a netlist whose flip-flops did not carry
the names, and in places not the encoding, of the RTL registers that they
held. The coarse synthesis passes took four register arrays for memories
(MEMORY_DFF, MEMORY_SHARE and OPT_MEM_WIDEN, then MEMORY_MAP after
flattening) and recoded the register port's state machine (FSM_RECODE).

Synthesis now maps every register array to flip-flops word by word with
``memory_collect`` and ``memory_map`` before the coarse passes, splits the
words into bits at once, and runs without FSM extraction (``-nofsm``).
The following table gives the names before and after.

==================================  =====================================  ======================================
Register                            Release 1.0 netlist                    Netlist of 9ec861f
==================================  =====================================  ======================================
``u_regs.increment_q``, 14 x 4      16 flip-flops, ``increment_q[0][0]``,  16 flip-flops, ``increment_q[0][0]``,
                                    ``[0][2]`` to ``[0][14]`` and          ``[1][0..1]``, ``[2][0..1]`` and
                                    ``[1][0]`` to ``[1][10]``, eight       ``[3][0]`` to ``[13][0]``, each entry
                                    entries widened into one word          under its own name
``u_regs.counter``, 14 x 32         ``counter[0..13][0..31]``              the same names
``g_xon[0..1].release_ahead`` and   ``release_ahead[0..3][0..5]``,         the same names
``take_ahead``, 4 x 6               ``take_ahead[0..3][0..5]``
``u_regs.state``, two-bit enum      recoded: ``state[0]`` to ``state[3]``  ``state[0]``, ``state[1]`` in the RTL
                                    and two unnamed flip-flops             encoding
                                    (``_105910_``, ``_105911_``)
other unnamed flip-flops            ``_105906_`` to ``_105909_``, without  none
                                    a source attribute
==================================  =====================================  ======================================

Every one of the 11,741 flip-flops of the new netlist carries the name of
its RTL register bit with the suffix ``_reg``. The netlist of release 1.0
had 11,749, six of them unnamed. The following table gives the cell
counts of the synthesized netlists.

============================================  ========  =================
Netlist                                       Cells     Cell area (um2)
============================================  ========  =================
release 1.0 (run 10)                          61,588    24,963.9
release 1.1 (run 11)                          61,587    24,958.8
arrays by word, no FSM extraction, 1.0 RTL    62,190    25,031.1
the same with the RTL of 9ec861f              62,066    25,014.4
============================================  ========  =================

The last two rows come from synthesis runs in the working checkout with
the full Yosys log, the release rows from the clean checkouts. The
flip-flops are the same in every netlist of the new script, but ABC's
mapping is not: the same commit gave 61,933 cells in the working
checkout at the flow's log level (at 4 and at 6 threads, byte for byte
the same), 62,066 there with the full log, and 61,587 in the release
folder. The netlist of this script therefore depends on the checkout's
path and the log level, and a run repeats exactly only in the same
folder. Between synthesis runs in one folder, the arrays and the state
machine in their RTL form added 602 cells and the E2I change removed 124,
which is within the spread that the folder alone gives.

The RTL registers that still have no flip-flop of their own were read in
the synthesized netlist and the RTL:

* ``queue_free[0]`` of each bank has the next state and reset value of
  ``queue_count[0]`` (16 minus a count has the count's low bit), so
  ``opt_merge`` keeps ``queue_count[0]`` for both.
* ``s3_row[0..17]`` (the row's ``rate_current``, which the check names
  ``cut_row[0..17]`` through the CUT row that copies it) and
  ``s3_cut_rate[0..17]`` load the same value on the same gated clock, so
  synthesis keeps ``s3_cut_rate``. ``s3_row[36]`` (``alpha[0]``) is in
  the same way the twin of ``s3_cut_low[0]``, since the low bit of
  ``~alpha[7:0] + 1`` is ``alpha[0]``. The separate multiplier copies of
  the RTL are therefore merged back by synthesis, as they were in every
  earlier run.
* ``s4_cut_low[0..7]`` reach only bits 7 to 0 of ``cut_product``. No carry
  leaves those bits, and the clamp compares subtract a value whose low 17
  bits are 0, so nothing reads them and synthesis removes them. The
  check's RTL model keeps bits 2 to 7.

3 E2I holds CE once
===================

After the CE-to-FECN edit, bits 12 and 14 of a descriptor both carry CE.
E2I stored both in every stage from S2 to the output register, in
registers without reset that are equal only once written. Synthesis kept
one flip-flop for the two, so from a random start state the check found
``ib_tx_desc_data[12]`` and twelve bit-12 registers without a partner.
The stages behind S1, the output queue and the output register now hold a
127-bit word without bit 12, and bit 12 of ``ib_tx_desc_data`` is wired
from the register of bit 14 (specification, section 9). The netlist holds
126 flip-flops in each of these registers, as before (bit 15 is 0 and
has none). The bench passed 16 of 16 items, coverage stayed at 100% of
lines and branches, and the mutants at 28 of 30 and 19 of 20, with the
same three survivors, on this RTL before the release run.

The project's RTL comparison reports 2,080 undriven bits in its RTL
model, all of them reads past the last entry of ``u_regs.counter`` (29
read ports, 1,856 bits) and ``u_regs.increment_q`` (28 read ports, 224
bits). Both arrays hold 14 entries behind four-bit addresses, so every
read port has two entries past the end. 56 of the ports are addressed by
a loop index below 14. The one variable read, ``counter[counter_index]``
in the register read mux, is selected only under ``hit_counter``, and an
assertion in ``ccp_regs`` now states that ``counter_index`` is then below
14. It held in every bench run.

4 The RTL check on the new netlist
==================================

Before the release run, the sign-off command's rtl check ran alone on the
netlist of 9ec861f after the scan swap (stage 2_5) and passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 345 s
           note: not a full proof: 79 of 37683 compare points rest on 20000 random cycles (g_bank[0].u_bank.s4_cut_high[10], ...)
           note: nothing fails under the pending row ccp_slice:rtl:outputs in signoff 1.6d: remove the row if its fault is mended
           note: nothing fails under the pending row ccp_slice:rtl:registers in signoff 1.6d: remove the row if its fault is mended

points.txt then listed only the 79 undecided S4 CUT registers, which rest
on the check's random runs as its help says, and the twelve
``s4_cut_low[2..7]`` registers 'only in the RTL' (section 2). No register
differed and none was unmatched, so there was no counterexample to read.
Both rtl rows were removed from signoff/pending. The project's RTL
comparison on the same netlist found no difference in 768 runs of 100,000
cycles (627 s) and rejected both of its bad inputs.

In run 11 the check passed again on the routed netlist, whose flip-flops
are the same and whose logic ABC mapped differently (section 2):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 618 s

5 The router's check and the corner repair
==========================================

The route stage checked the restored database in 96 tiles in 783 s, at a
peak of 7.2 GB (run 10's check over the die peaked at about 36 GB). It
found 926 markers in 45 classes (reports/5_2_corners_classes.txt), 925 of
them within 50 nm of a window edge of the check, the kind that
"Router's check on the routed database" shows is not in the layout. The sign-off routing
check, which reads the final database, reported none of them. The one
marker inside a window was a Corner Spacing pair on M6 of a trunk net and
the signal net ``_005103_``, and the stage mended it:

.. code-block:: text

   trunk drops: router's check in 96 tiles, 926 markers, 783 s, peak 7204 MB
   trunk drops: 45 classes of 926 markers in build/ccp_slice/reports/5_2_corners_classes.txt, 925 at a window edge of the check, 1 inside
   trunk drops: _005103_ drawn on M6 from 154236 to 154309 on track 103312, beside clknet_2_1_0_g_bank\[0\].u_bank.g_slot\[1\].gclk
   route: 4 markers of the router's check in the mended region

The repair drew the line end on to half a width past the trunk's corner,
so that its metal ended at x 154.325 um. Another net, ``net12884``, began
on the same track at x 154.357 um, 32 nm further, where M6 keeps 40 nm
between line ends and 48 nm ahead of a line end (its end-of-line keep-out).
The stage printed the four new markers and went on, and sign-off failed
on them:

.. code-block:: text

   FAIL  routing      5 of 7 items passed
           fail rules/Lef58EolKeepOut/M6: 3 ... _005103_ and net12884 at 154.341 103.296 um, ...
           fail rules/Lef58SpacingEndOfLine/M6: 1 ... _005103_ and net12884 at 154.341 103.312 um
   FAIL  drc          3 of 4 items passed
           fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (154.36, 103.31) in ccp_slice, (154.32, 103.31) in ccp_slice

The repair now looks ahead along the track before it draws. It reads the
layer's end-of-line keep-out and end-to-end spacing from the technology
(48 nm and 40 nm on M6), finds the corners of every other net's shapes in
the keep-out band ahead of the line end, and stops the line end that far
short of the nearest one. It draws nothing, and says so, when that leaves
the line end short of the trunk's corner. The mended region is now
checked in a box grown to whole windows of the check, like the tiles.
On a copy of run 11's restored database the corrected stage drew the line
end to x 154.293 um, so that its metal ends 48 nm before ``net12884``
and 16 nm past the trunk's corner:

.. code-block:: text

   trunk drops: router's check in 96 tiles, 926 markers, 1045 s, peak 7181 MB
   trunk drops: _005103_ drawn on M6 from 154236 to 154293 on track 103312, beside clknet_2_1_0_g_bank\[0\].u_bank.g_slot\[1\].gclk
   route: 0 markers of the router's check in the mended region

In a box of 2 by 2 windows around the pair, the check found the Corner
Spacing marker on the restored database and no marker after the
corrected repair. The session peaked at 7.35 GB (``/usr/bin/time``, 4
threads, 17 min 45 s). The sign-off routing and DRC checks have not run
on a database with the corrected repair.

6 Sign-off run
==============

The sign-off run's last line was this.

.. code-block:: text

   SIGNOFF FAIL ccp_slice (not signed off): 24 passed; failed: routing, drc, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures against release 1.0.

==============================  ===============================  ===============================
Figure                          Run 10 (release 1.0)             Run 11
==============================  ===============================  ===============================
rtl                             open on two 'tool:' rows         pass, 7 of 7 items
routing check                   0 violations                     4 (one pair on M6, section 5)
DRC deck                        pass                             2 markers of M6.S.2 (same pair)
clk_core port-register spread   37.7 ps at SS against 47.1       51.2 ps (2 of 539 registers
                                                                 over, section 7)
setup at SS, func               +0.594 ps                        +5.1 ps
hold, worst of corners          +2.2 ps at FF                    +0.06 ps at FF (SS +8.3, TT
                                                                 +9.2)
setup, shift                    +358.5 ps at SS                  +335.7 ps at SS
worst slew                      0.3198 ns against 0.32           0.2941 ns
worst capacitance               17.9 fF against 23.04            12.9 fF
clock-pin slew at TT            50.1 ps against 60               39.9 ps
IR drop                         0.91% VDD, 1.12% VSS             0.93% VDD, 1.04% VSS
power, workload at TT           88.7 mW                          88.7 mW
gate-level runs                 24 of 24                         24 of 24
mutants                         28 of 30, 19 of 20               28 of 30, 19 of 20
cell area                       11,311.5 um2                     11,343.4 um2
wire length                     663,083 um                       666,024 um
synthesized cells               61,576                           61,575
==============================  ===============================  ===============================

Hold at FF is met by 0.06 ps, far thinner than in release 1.0, and the
ECO stage read -4.4 ps of hold before sign-off's extraction. Every other
check passed, bench, coverage, equiv, crossings, LVS, slack, electrical,
IR drop and power among them. ``--record`` wrote the run's figures to
runs/signoff.csv in the clean checkout. The committed file keeps those of
release 1.0, since no release came from this run.

7 Port registers behind a distant clock gate
============================================

The clock check failed on two of the 539 clk_core port registers:

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.051182 ns (at most 0.047059), u_e2i.s1_data[11]_reg/CLK at 0.4434, mean 0.3922; 2 of 539 port registers over

The two are ``u_e2i.s1_data[11]`` and ``[13]``, the limited and CNP flags
of the E2I intake register, which decide a CUT op. The placer put them at
x 152 um, toward the banks that take the CUT, while the other 124
registers behind the same clock gate lie between x 24 and 64 um. The tree
builder hung the two on a leaf of that gate's branch at x 63 um, and the
90 um leaf wire took two repair buffers (``max_length12861``,
``wire12860``). The following lines trace the clock path from the
register back to the gate, on run 11's final database.

.. code-block:: text

   u_e2i.s1_data[11]_reg at 152010 31050
      wire12860:BUFx3_ASAP7_75t_SL fanout 2 at 109512 31590
      max_length12861:BUFx6f_ASAP7_75t_SL fanout 1 at 64044 31590
      clkbuf_4_14_0_u_e2i.s1_clk:BUFx8_ASAP7_75t_L fanout 6 at 63396 31590
      clkbuf_1_1_0_u_e2i.s1_clk:BUFx8_ASAP7_75t_L fanout 8 at 49842 23760
      clkbuf_0_u_e2i.s1_clk:BUFx12f_ASAP7_75t_L fanout 2 at 81594 20520
      u_e2i.u_s1_gate.u_icg:ICGx1_ASAP7_75t_L fanout 1 at 81648 20790

In the timer with the sign-off parasitics at SS, the two were clocked at
434.7 ps and the other 124 at 384.5 ps or earlier. The clock stage balances
early gated branches by buffers in front of their gates, but it cannot
make a late leaf earlier.

The clock-tree stage now gives such registers a copy of their gate. After
the trees are built, where at most four of a gate's registers lie more
than 50 um from the centroid of them all, they move to a copy of the gate
placed at their own centroid. The copy drives them directly and is
clocked from the net in front of the nearest ungated leaf buffer, so it
enters the tree one buffer above the registers around it, and the clock
stage then delays it like any early gate. The builder's clusters are not
touched. A first version made the copies before the trees were built:
the builder then clustered every sink anew and gave the copies buffer
levels of their own, one branch came out at 474 ps against a mean of 394,
and hold repair after the tree stopped at -55.5 ps (run 11: +12.9 ps), so
it was dropped.

The change was tried from run 11's detailed placement to global route in
a scratch folder, with the scripts of this commit and 6 threads. Two gates
were copied, ``u_e2i.u_s1_gate`` for its two registers and the slot-12
gate of bank 1 for one register. The following table compares the stage
lines and the project's port spread on each global-route database, with
parasitics estimated from placement.

==============================  ===========================  ===========================
Figure                          Run 11                       Copied gates
==============================  ===========================  ===========================
clock gates balanced            59 buffers in front of       63 buffers in front of
                                gates, branches up to 432.0  gates, branches up to 432.0
                                ps                           ps
clock tree repair               WNS +8.1 ps, hold +12.9 ps,  WNS +21.3 ps, hold +12.9 ps,
                                9,258 hold buffers           9,257 hold buffers
global route                    WNS -1.5 ps, TNS -3.2 ps,    WNS -5.0 ps, TNS -5.0 ps,
                                hold +19.8 ps                hold +19.9 ps
port spread, placement          66.9 ps                      50.2 ps
estimate, SS
==============================  ===========================  ===========================

The placement estimate read 66.9 ps where extraction later read 51.2 ps
on run 11, so it is pessimistic for these clock wires, but the copy is
not shown to meet 47.1 ps. Only a routed and extracted run will show it.

8 The project's own checks
==========================

``make signoff`` ran them on the same database after the sign-off run.

=====================  ======  ===============================================
Check                  Result  Lines
=====================  ======  ===============================================
rule report            pass    0 unpadded, 0 low trunk segments, 0 shapes on
                               reserved tracks, 0 unrouted nets
rule report cases      pass    4 of 4 bad inputs rejected
design figures, SS     fail    clk_core port-register spread 51.2 ps against
                               47.1; every other figure met
design figures, FF     pass    port spread 24.4 ps; macro clock lead 51.4 to
                               62.5 ps; SLVT share 7.84%
design figure cases    pass    4 of 4 bad inputs rejected
scan shift             pass    8 of 8 chains shift
scan shift cases       pass    1 of 1 bad input rejected
four-state run         pass    0 unknown control outputs
four-state cases       pass    2 of 2 bad inputs rejected
RTL comparison         pass    768 random runs of 100,000 clk_core cycles,
                               no difference, 476 s
RTL comparison cases   pass    2 of 2 bad inputs rejected
=====================  ======  ===============================================

The design figures give 82,742 placed instances (fill left out), 10,996
hold buffers, 2,813 clock buffers and inverters and a utilization of
58.54%, against 82,317, 10,734, 2,918 and 58.47% in run 10.

9 Hand-off
==========

``make handoff`` ran next in the same build folder and ended with exit
status 2 after 772 s, on the timing model's check at SS. ``make
timing-model-cases`` followed (exit status 0, 104 s). The following table
gives its checks.

==============================  ==========================================  ========
Check                           Result                                      Verdict
==============================  ==========================================  ========
abstract check                  0 of 43,929 M6 and 0 of 22,097 M7 GDS       pass
                                shapes on reserved tracks, 0 outside
abstract bad inputs             both rejected                               pass
timing model check, SS          worst +7.2 ps at ib_rx_desc_data[42] setup  fail
                                rise, 8 arcs beyond 5.0 ps
timing model check, TT          worst +4.1 ps of 216 arcs                   pass
timing model check, FF          worst +2.5 ps of 216 arcs                   pass
timing model bad inputs         both rejected                               pass
==============================  ==========================================  ========

Release 1.0's model was within +4.8 ps at SS, at the same kind of input
arc, so the 5 ps limit had little room before. The eight arcs beyond it
are the setup and hold arcs of ``ib_rx_desc_data[42]`` in both SS views
(+7.2, +6.6, -5.9 and -5.4 ps), and their cause was not looked into in
this session. No views of this run are handed over.

10 What is open
===============

* The block is not signed off, and release 1.1 was not made. The next
  ``make signoff`` from a clean checkout must show the corrected corner
  repair and the copied clock gates in sign-off. Both were tried on run
  11's databases only (sections 5 and 7).
* Hold at FF was met by 0.06 ps (``g_bank[0].u_bank.table_rdata[49]`` to
  ``g_slot[7].row[49]``), against +2.2 ps in release 1.0.
* The timing model's check at SS missed by 2.2 ps on
  ``ib_rx_desc_data[42]`` (section 9), and its cause was not looked into.
* The synthesized netlist depends on the checkout's folder and on the log
  level (section 2), so two clean checkouts in different folders do not
  repeat each other exactly.
* Why the router's check misses metal at its window edges is not known
  ("Router's check on the routed database", section 3).
