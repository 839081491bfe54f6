.. ==========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ==========================================================================

==================================
Kereru-CCP slice: design review
==================================

1 Scope
=======

The plan was reviewed by reading, against the requirements, for faults that
a concrete case can show. Each finding below gives the failing case, its
severity, the fix that the specification now carries or the reason for
none, and the testbench run or flow run that covers it. Findings DR-01 to
DR-18 come from the first review of the plan, R2-1 to R2-6 from a second
review of the plan, and DW-1 onwards from the design work itself. Runs are
named by their testbench plusargs (``test=NAME``) or by the flow record in
runs/.

2 Findings
==========

The following table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - An output held not-ready while inputs run at full rate overruns a
       fixed-latency pipeline, a full bank queue or a full XON queue.
     - serious
     - Every ready is credit-based with room reserved for all in flight.
       Bank queues keep room for SWEEP, CUT and TABLE. A SWEEP sends an
       XON only into a free slot and otherwise retries next period.
     - test=backpressure
   * - DR-02
     - One hot flow, or distinct flows of one macro, read and write one
       single-port macro per op and cap below line rate.
     - serious
     - Ops on a row in flight or in the write buffer issue no read. The xor
       mapping spreads strided flows. Distinct rows of one macro still cap
       at one descriptor per two cycles, a stated limitation.
     - test=rates, test=workload
   * - DR-03
     - A small packet passes behind a deferred large one of the same flow.
     - serious
     - TOKEN defers while the deferred flag is set. Only a full-release
       XON clears it.
     - test=rates, test=workload
   * - DR-04
     - Two BECNs on the flows of one sender word, one cycle apart, restore
       the first flow's old time.
     - serious
     - The CNP generator compares and forwards on the word address and
       merges the half that it writes.
     - test=cnp
   * - DR-05
     - The kit's macro model ORs writes, so init and updates corrupt rows.
     - serious
     - The project's overwrite model is named in the sign-off
       configuration. No logic uses read data outside the cycle after a
       read.
     - test=registers
   * - DR-06
     - Verdict latency has no cycle in reserve.
     - minor
     - Latency is counted in edges. Empty op and verdict queues are
       bypassed.
     - test=latency
   * - DR-07
     - Toggle handshakes replay or invent an access after one side's reset.
     - serious
     - Four-phase request and acknowledge acting on a rising request. A
       core reset answers SLVERR.
     - test=reset_min
   * - DR-08
     - Six pairs with 9 um channels take almost the whole core width.
     - serious
     - Channel width is (core width - 200.6 um) / 6. Most macro wires
       leave over the macros. The floorplan check holds the widths.
     - floorplan check in CI; runs 3 and 5 global route, 0 overflow on
       every layer
   * - DR-09
     - Macro inputs need about 4,000 hold buffers.
     - serious
     - Macro clocks lead their input flops by at least 30 ps at FF.
     - run 5: leads of 34.5 to 58.2 ps at FF on extracted parasitics
       (design figures), sign-off hold met at every macro pin, 10,911
       hold buffers
   * - DR-10
     - At BANKS = 2 a bank spans two channels 42 um apart.
     - minor
     - Stated in the plan. The sizing record checks it before BANKS = 2 is
       chosen.
     - sizing record in runs/
   * - DR-11
     - Power vias through M6 and M7 need landings on reserved tracks.
     - minor
     - Landings sit on the four free tracks of every five. The rule report
       measures them.
     - runs 3 and 5 rule report, 0 shapes on reserved tracks
   * - DR-12
     - A clock-gated counter or pointer sees no edge during a synchronous
       reset and keeps garbage.
     - serious
     - Every gate's enable is ORed with its domain's reset.
     - test=reset_traffic; runs 3 and 5 gate-level runs from random and
       all-ones starts; four-state run
   * - DR-13
     - From a random start, sender entries read valid and a first BECN
       sends a CNP with a random QP.
     - serious
     - Init clears all twelve macros.
     - test=cnp, test=reset_min
   * - DR-14
     - Init leaves rows at zero, so the first packet of every flow defers
       and rates crawl.
     - serious
     - Init writes every row from the defaults. Rates saturate at MIN_RATE
       and MAX_RATE.
     - test=rates, test=dcqcn
   * - DR-15
     - An XON queued while its port is not-ready is overtaken by a pass
       verdict of the same flow.
     - serious
     - A verdict waits for every older XON of its flow. An XON waits for
       every older verdict of its bank.
     - test=order
   * - DR-16
     - A software read-modify-write of a row restores old tokens and clears
       the deferred flag.
     - serious
     - TABLE writes are masked and merged in the bank pipeline. The
       deferred flag is read-only.
     - test=registers
   * - DR-17
     - Saturating same-macro traffic starves a TABLE read, and an AXI
       reset then pairs a new request with the old acknowledge.
     - serious
     - Queue room is reserved for TABLE, which bounds every core-side
       access. The AXI reset's minimum length covers the bound, and the
       core exports a busy level.
     - test=reset_min
   * - DR-18
     - A ready stays high for some edges after its reset pin falls.
     - minor
     - Superseded by R2-4. The reset begins at a stated edge, and from that
       edge no port accepts a transfer.
     - test=reset_traffic
   * - R2-1
     - A flow offered more than its rate is never released, because held
       packets keep its tokens below the XON threshold.
     - serious
     - Each sweep of a deferred flow releases its refilled bytes as an XON
       quantum in units of 8 KB, with a per-flow release credit. The
       deferred flag clears only with the full release.
     - test=dcqcn
   * - R2-2
     - A global stamp order of verdicts and XONs forms a cycle with
       descriptor order and hangs both ports.
     - serious
     - No global stamp. Each bank has its own XON queue and each XON is
       ordered only against its own bank's verdicts.
     - test=order
   * - R2-3
     - Every XON takes a cycle from the verdict port.
     - serious
     - A verdict waits only for XONs of its own flow, so both ports move in
       one cycle. The workload run carries steady deferrals and XONs.
     - test=order, test=workload
   * - R2-4
     - An asynchronously asserted reset changes crossing signals and
       boundary handshakes within a cycle, where the other domain or a
       neighbour samples them.
     - serious
     - Assertion is synchronized as well as release. The minimum reset
       lengths include the two-cycle delay.
     - test=reset_traffic, test=reset_min
   * - R2-5
     - A core reset alone strands held packets and unanswered descriptors
       at the neighbours.
     - serious
     - The interface specification requires the neighbours to discard them
       by the end of init. The testbench's egress model does so.
     - test=reset_traffic
   * - R2-6
     - A software read-modify-write of a sender entry restores an old CNP
       time.
     - serious
     - Software writes change only QP, address handle and valid. The time
       and the expired bit are kept in the pipeline.
     - test=cnp
   * - DW-1
     - A 22-bit CNP time wraps after 4.19 ms, so a flow silent for a
       multiple of the wrap can have a BECN suppressed.
     - serious
     - A scrub marks entries expired once their interval has passed, well
       before the wrap.
     - test=cnp (a silence past the 4.19 ms wrap is not reached in a short run)
   * - DW-2
     - The E2I ready cannot see whether the next descriptor is a CNP, so
       its bank room check applies to every descriptor.
     - minor
     - E2I needs less room than I2E, so I2E congestion stalls I2E first.
       Listed as a limitation.
     - test=rates
   * - DW-3
     - The CUT multiply cannot close in the one-cycle forwarding loop.
     - minor
     - Only TOKEN behind TOKEN forwards in one cycle. Every other same-flow
       pair at distance one takes one bubble.
     - test=rates
   * - DW-4
     - Distinct rows of one macro cannot reach one descriptor per two
       cycles, because the sweeps of the macro's own 256 rows also need a
       read and a write each.
     - minor
     - The interface specification states about 0.44 a cycle.
     - test=rates (463 per kcycle in run 23)
   * - DW-5
     - A write buffer rule that counts every op in S2 to S4, rather than
       the ops that read a new row, stalls a hot flow at every sweep of its
       macro and holds one flow near 0.73 descriptor a cycle.
     - minor
     - Only ops that read a new row reserve buffer room.
     - test=rates (758 per kcycle at BANKS = 2)
   * - DW-6
     - With registered readies and a registered free count, an I2E and an
       E2I acceptance in one window can put 17 ops into a queue of 16.
     - serious
     - I2E reserves one CUT for each edge that the free count does not
       yet show. The two intakes then fill 16 at most.
     - test=workload, test=backpressure, the bank's overflow assertion
   * - DW-7
     - AXI readies driven through logic from a clk_core register change in
       the middle of a clk_axi cycle, miss the 850 ps output budget by
       230 ps and can lose a write that a core reset cuts.
     - serious
     - Every AXI output is a clk_axi register. The core's up, busy and ack
       are captured on clk_axi first.
     - run 1 ("Run 1: first placement"), test=reset_min
   * - DW-8
     - A core reset that begins on an edge shared by both clocks is seen by
       the register port only one clk_axi edge later, so the port accepts
       an access after the core reset has begun.
     - minor
     - The core reset begins two clk_core edges after its synchronizer has
       seen the pin low, and the register port holds its readies low while
       it samples the synchronized pin high, so it accepts no access at any
       clk_axi edge after the core reset begins (specification, section
       2.2), in functional mode; in test mode one clk_axi edge remains
       (interface specification, section 6.4).
     - test=reset_traffic, test=reset_min
   * - DW-9
     - The bank's S1 flow compares feed the macro address, enable and
       write data through the stall and drain decisions, about 860 ps at
       SS in a 941 ps cycle, and the macro clock must lead those
       registers.
     - serious
     - Every S1 compare, the write buffer's compares with S2 to S4 and the
       op's macro number are registered a cycle ahead (specification,
       section 7.2).
     - run 3 ("Run 3: first full pass"), run 5; assertions in every
       bench run
   * - DW-10
     - The tree builder leaves the clock gates' branches 85 ps apart and
       their clock pins up to 200 ps ahead of the registers that drive
       their enables.
     - serious
     - Buffers in front of each early gate bring its branch to the mean
       of the ungated registers (specification, section 15).
     - run 5
   * - DW-11
     - Synthesis took the event increments (``u_regs.increment_q``) for a
       memory, dropped their constant bits and widened eight entries
       into one word, so the flip-flop named ``increment_q[1][0]`` held
       entry 8 and the sign-off RTL check failed 418 counter registers.
     - serious
     - Register arrays are mapped to flip-flops word by word before the
       coarse synthesis passes, and split into bits at once.
     - run 11 (the run 11 record, sections 2 and 4)
   * - DW-12
     - State-machine recoding turned ``u_regs.state`` into other
       flip-flops, six of them unnamed, so the RTL check could not pair
       the register port's state, ack and busy.
     - serious
     - Synthesis keeps every state machine in its RTL encoding (no FSM
       extraction).
     - run 11 (the run 11 record, sections 2 and 4)
   * - DW-13
     - E2I stored CE in bits 12 and 14 of every stage from S2 to the
       output, in registers without reset that are equal only once
       written. Synthesis kept one flip-flop for both, and the RTL check
       could not match ``ib_tx_desc_data[12]`` from a random start state.
     - serious
     - The stages behind S1 hold a 127-bit word without bit 12, and bit
       12 is wired from bit 14 at the output (specification, section 9).
     - every bench run, run 11 (the run 11 record, sections 3 and 4)
   * - DW-14
     - The counters and their increments are arrays of fourteen entries
       read through four-bit addresses, so the RTL models hold 2,080 read
       bits past the last entry.
     - minor
     - The one variable read, ``counter[counter_index]``, is selected only
       under ``hit_counter``, which an assertion ties to an index below
       14. The other 56 read ports use loop indices below 14.
     - the counter index assertion in every bench run, run 11
   * - DW-15
     - The router's own check over the routed database reported 912
       markers that the detailed router's last pass did not count, and
       it needed 36 GB.
     - serious
     - The route stage runs the check in tiles on the check's own window
       grid (7.3 GB) and writes a table of its markers by class. All but
       one lay within 42 nm of a window edge of the check, where the GDS
       has metal and the DRC deck reads nothing ("Router's check on the routed database").
       The one real pair, a line end facing a held trunk's corner on M6,
       is mended by the stage.
     - run 10 database ("Router's check on the routed database"), run 11
       (the run 11 record, section 5)
   * - DW-16
     - The corner repair draws a line end on past a trunk's corner without
       looking ahead, so it can end 32 nm before another net's line end on
       the same M6 track, inside the 40 nm end-to-end spacing and the 48
       nm keep-out.
     - serious
     - The repair reads the keep-out and end-to-end spacing of the layer,
       stops short of any other net's corner ahead, and draws nothing when
       no room is left. The mended region is checked on whole windows.
     - run 11 (the run 11 record, section 5); the corrected repair on
       run 11's restored database
   * - DW-17
     - The placer pulls a few registers of a clock gate far from the rest
       toward the logic they feed. The tree builder hangs them on a leaf of
       the gate's branch across the gap, and two E2I intake registers were
       clocked 51 ps after the port registers' mean, against 47.1 ps.
     - serious
     - Where at most four of a gate's registers lie over 50 um from the
       centroid of them all, they get a copy of the gate at their own
       centroid, driven without tree buffers, and the clock stage delays
       the copy's branch to the mean like any early gate.
     - run 11 (the run 11 record, section 7); the copy tried on run
       11's placement up to global route; run 12
       (the run 12 record, sections 2 and 5)
   * - DW-18
     - The corner repair drew a line end for a Corner Spacing marker that
       lay on a window edge of the router's check. The marker stood
       unchanged afterwards, since the check does not see all the metal
       there, and the region check stopped the route stage on it and on
       another edge marker that the check of the die had found too.
     - serious
     - Only pairs inside a window are mended, and the region check stops
       only on a marker inside a window or one that the check of the die
       did not find.
     - run 12 (the run 12 record, section 4); the corrected stage on
       run 12's restored database;
       tests/cases/corners_again_new_marker.tcl
   * - DW-19
     - One scan hop between two bank slots had 20 ps of hold on global
       routes and -1.2 ps at FF sign-off (run 12c): the routed clock of the
       capturing slot's branch came 19 ps later than its estimate. Nothing
       in the flow mended hold after routing.
     - serious
     - The routed ECO moves the cells of each path under 3 ps of hold at
       FF, the launching register included, one threshold voltage slower,
       keeping a swap only where setup and hold stay; no wire moves.
     - the ECO on run 12c's routed database (6 swaps, hold -2.5 to
       +3.1 ps in the stage, sign-off of that database in
       the run 12 record, section 7); run 13 (12 swaps, hold
       +4.3 ps at FF, the run 13 record, sections 2 and 3)
   * - DW-20
     - A BUFx8 net of 80 loads in the register port's counters read
       273 ps of slew on global routes after timing repair, which keeps no
       slew margin, and 330 ps against 320 at FF sign-off (run 12c).
     - serious
     - Design repair runs again after setup and hold repair on global
       routes.
     - the second repair on run 12's global routes (net at 75 ps,
       the run 12 record, section 7); run 13 (its only slew miss
       lies on the scan enable's tree, DW-22; the run 13 record,
       sections 3 and 4)
   * - DW-21
     - An input whose net ended on one buffer before the port buffers were
       added got none, and its buffer stood where placement pulled it: 19
       input loads over 5 um from their port, up to 127 um. The SS timing
       view of ib_rx_desc_data[42] missed flat timing by 7.1 ps (tolerance
       5 ps).
     - moderate
     - Every input net that ends on a single buffer has it moved next to
       its port before legalization.
     - the placement stages on run 12's scan netlist (no load over 5 um,
       the run 12 record, section 7); run 13 (every data input's
       load within 7 um; the SS view of ib_rx_desc_data[42] at +5.2 ps,
       still over the tolerance, the run 13 record, sections 2
       and 5)
   * - DW-22
     - The scan enable's tree is constant under case analysis, so only the
       placement repair judged its slew, on placement parasitics. In run
       13 a BUFx24 net of 63 SE pins read 290 ps on global routes and
       0.3231 ns against 0.32 at FF sign-off; release 1.0's worst slew
       (0.3198 ns at an ICG's SE pin) lay on the same tree.
     - serious
     - The last design repair on global routes runs with scan_en and
       test_mode free of their case analysis.
     - that repair on run 13's global routes (20 misses on 19 nets, the
       pins at 130 ps, the run 13 record, section 4); run 14 (worst slew
       0.3014 ns at FF, electrical passes, the run 14 record, section 3)
   * - DW-23
     - The timing views' setup and hold arcs are single values, and they
       were written at zero input slew, while the chip top drives the
       inputs with the SDC's BUFx4 (13.2 ps at SS): every input's setup
       read 3.3 to 5.2 ps optimistic at SS, ib_rx_desc_data[42] +5.2 ps
       in run 13 against a tolerance of 5 ps.
     - moderate
     - The check arcs are written at the slew of the SDC's driving cell at
       each input, without its delay (15a32ae).
     - the timing model and its check on run 13's database (every input
       arc within 0.44 ps at SS, the run 13 record, section 5); run 14
       (every arc within 0.8 ps at SS, TT and FF, the run 14 record,
       section 4)
   * - DW-24
     - One commit synthesized to different netlists in different checkout
       folders and at different log levels: 61,575 cells in run 14's
       folder and 62,261 in a folder of 22 characters, whose layout then
       failed routing, lvs and clocks. ``splitnets`` adds the wires that
       it splits in the order of their addresses, which moves with the
       length of every string that the session holds, and every source
       attribute carried the checkout's path.
     - serious
     - ``sort`` follows each ``splitnets``, the checkpoint's source paths
       are cut to ``rtl/``, and synthesis stops when the cut checkpoint
       still holds the checkout's path.
     - "Synthesis that follows the checkout folder" (one netlist, 62,728 cells, in folders of 28,
       41 and 80 characters, at both log levels and 6 or 15 threads);
       tests/cases/synth_uncut_sources.tcl
   * - DW-25
     - The trunk pass ended with a Short on M6 between two clock nets of
       one XON queue and wrote its database, and the full pass held the
       short as special wiring. The planner kept only the end spacing
       between pads of different nets, so a pad whose own M7 track is
       reserved could be boxed in with no way up.
     - serious
     - The planner gives up a stack that would leave a pad without a V6
       via on a free M7 track within 192 nm, and the trunk pass stops on
       any violation in the router's report.
     - "Stages that stop on what they leave", section 2 (the same short
       built on run 14's pillar database); tests/cases/trunks_boxed_pad.tcl
   * - DW-26
     - The route stage stopped only on a new marker in the region that
       the corner repair mended, so a Short of two trunk nets inside a
       check window passed it and failed sign-off.
     - serious
     - The corner step stops on every marker inside a window that it
       does not mend, whatever its rule.
     - "Stages that stop on what they leave", section 3;
       tests/cases/corners_trunk_short.tcl
   * - DW-27
     - The routed ECO ended at hold -1.6 ps on its own extraction, under
       its 3 ps margin, and exited with status 0; sign-off read +0.16 ps
       at FF.
     - moderate
     - The ECO stops before writing its database while an endpoint is
       under 2 ps of setup at SS or 3 ps of hold at FF, and names it.
     - "Stages that stop on what they leave", section 4;
       tests/cases/eco_late_capture_clock.tcl
   * - DW-28
     - A port register (``u_e2i.s1_data[96]``) was clocked 65.3 ps after
       its clock's mean against 47.1 ps. The gate copies of DW-17 act
       only where one to four of a gate's registers lie over 50 um from
       its centroid, and missed it.
     - serious
     - The clock stage measures every port register against its clock's
       mean at SS and FF, repairs each one outside the limit less 4 ps
       late or 20 ps early by a gate copy, a buffer or a gate moved up
       the tree, and stops on any left outside after three rounds.
     - "Stages that stop on what they leave", section 5;
       tests/cases/clocks_far_port_register.tcl and
       clocks_unrepaired_port_register.tcl
   * - DW-29
     - The gate-level runs put their scratch folders under one fixed
       folder outside the checkout, so two checkouts on one machine
       shared them.
     - minor
     - The scratch folders lie under the build folder unless
       ``GATE_SIM_WORK`` moves them.
     - ``make four-state`` and ``make scan-shift`` on run 14's database
       with the new default
   * - DW-30
     - The routed ECO could only swap threshold voltages, so a scan hop
       with no cell between its registers stayed under the hold margin
       (run 16, ``u_verdict_merge.g_rob[21].flow[5]_reg/SI``, -1.9 ps at
       FF read into each corner). In the ECO's insert-and-resize form,
       ``repair_timing -hold`` estimated every net from placement over
       the extraction and saw that hop at +8.0 ps, so it made no edit.
     - serious
     - Each endpoint left under the hold margin after the swaps gets a
       hold buffer of the stage's own in front of its pin, chosen on the
       extraction's timing of that endpoint; the resizer keeps slew
       (setup: row DW-39), and the next round's extraction judges
       every edit.
     - trial block ("Routed ECO: cause of the router runaway", section 6:
       72 buffers, hold +3.1 ps at FF after one round); the three ECO bad
       inputs in tests/cases/ run again there; on the slice, run 17 put
       one buffer on that hop and routed it with 0 violations ("Stages
       that stop on what they leave", section 8);
       shown to sign-off in run 23
   * - DW-31
     - The ECO's route session stopped with DRT-1231 on scan-enable pins
       of nets that no edit had touched, first
       ``g_bank[1].u_bank.g_slot[15].row[110]_reg/SE``, then
       ``u_e2i.u_queue.g_entry[6].value[90]_reg/SE`` (run 16's routed
       database), after its first pass found about 20 violations on the
       route stage's wiring.
     - serious
     - The net of a pin that the router names loses its wiring in the
       edit session too, and the route is tried again, ten times at most.
       The cause of the missing access points is not found.
     - run 17: the third try routed with 0 violations ("Stages that
       stop on what they leave", section 8)
   * - DW-32
     - The ECO's check of the mended region was the route stage's: one box
       over the region, compared with a first check of fewer tiles. In
       run 17 seven mended markers lay far apart, the box covered most of
       the die, and 130 markers at window edges outside the first check's
       tiles stopped the stage.
     - moderate
     - The ECO's second check runs on the same tiles and windows as its
       first, and stops on a marker inside a window or on a window-edge
       marker that the first check did not find.
     - the second check by hand on run 17's written database (469
       markers, all found by the first check, passed) and with
       tests/cases/eco_again_new_marker.tcl (stopped on the dropped
       marker), "Stages that stop on what they leave", section 8; inside
       the stage in run 17 at 46b3274 (0 new markers, section 9)
   * - DW-33
     - Sign-off failed clocks in run 17: 7 register clock pins over the
       60 ps slew limit at TT, the worst 145.9 ps. Two gate copies of the
       tree stage each served distant registers that lay far apart, from
       one point between them, and no stage read the clock-pin slew.
     - serious
     - The tree stage makes one copy for each group of distant registers
       within 20 um. The clock stage stops on any register clock pin over
       70 ps at SS on its placement estimate, and a gate moved up whose
       registers stay late gets copies for them.
     - the check on run 17's tree (stopped on the seven pins), on the
       new tree (worst 57.7 ps, passed) and with
       tests/cases/clocks_slow_clock_pin.tcl (stopped), "Stages that
       stop on what they leave", section 9; shown to sign-off in run 23
   * - DW-34
     - The CNP generator took a BECN only while its request queue of four
       held at most one request, to keep room for a TABLE op and a scrub,
       so a burst of four BECNs with all credits free lost one whenever
       its issue stage waited beside a queued scrub or TABLE op.
     - serious
     - The request queue holds eight entries, room for a request of every
       credit, a TABLE op and a scrub, and a BECN is dropped only without
       a credit (specification, section 10).
     - test=cnp, bursts of four BECNs at every phase of the scrub and
       beside sender TABLE ops (test plan, section 2);
       shown to sign-off in run 23
   * - DW-35
     - The scrub marked only valid sender entries expired, so the CNP time
       of an entry kept invalid could wrap unmarked, and a BECN after the
       entry was made valid again was suppressed for up to 2^21 cycles.
     - serious
     - The scrub marks an entry expired once CNP_INTERVAL has passed since
       its last CNP, valid or not (specification, section 5.2).
     - test=cnp, an invalid entry read expired after the scrub; the
       optional run cnp_wrap lets the time wrap in full; shown to sign-off
       in run 23
   * - DW-36
     - With XON_THRESHOLD above BUCKET_SIZE a deferred flow was never
       released in full, since the tokens stop at the bucket, and its
       held packets stayed at the egress for good.
     - serious
     - The full release comes when the refilled tokens reach the lower of
       XON_THRESHOLD and BUCKET_SIZE (specification, section 6.1).
     - test=dcqcn, XON_THRESHOLD 10,001 over a bucket of 10,000;
       shown to sign-off in run 23
   * - DW-37
     - Holding the core reset back two edges behind a gate after the
       synchronizer made the synchronizer's second stage a port register,
       clocked late, at the head of the reset tree. Run 21 read setup
       -57.7 ps on global routes from it to the bank macros.
     - serious
     - The core reset comes from a register of its own, and the reset
       ends one edge later, at the third edge at which the pin is seen
       high (specification, section 2.2).
     - run 22 (the record of runs 21 and 22); shown to sign-off in run 23
   * - DW-38
     - The routed ECO's stop in a round that found no edit measured
       again after the round's undone trials, whose nets had lost the
       extraction's parasitics, and stopped a clean checkout at 6 threads
       with "0 endpoints under their margins and 0 pins over the slew
       limit in round 2, which found no edit", naming nothing.
     - serious
     - Such a round leaves its input as it was, and its stop lists the
       endpoints and pins that the extraction of that input read, each
       with its slack; the margins and the stop are unchanged.
     - the flow's gcd example ("Run 24: a clean checkout at the default
       thread count", section 4); on the slice, the bad input
       eco_hold_against_setup.tcl on run 24's database, named with its
       hold of -1004.1 ps (same record, section 4)
   * - DW-39
     - The routed ECO gave the setup misses that its swaps left to the
       resizer, which times the nets that it changes on placement
       estimates. In run 24 it read +2.7 ps of setup at SS after
       changing the pins of 6 nets, and the next round's extraction read
       -23.2 ps, against -16.3 ps before it.
     - serious
     - Setup misses left after the swaps go to other drive strengths of
       the same function and flavour, each trial timed on the round's
       extraction; the resizer keeps slew repair only.
     - run 24 ("Run 24: a clean checkout at the default thread count",
       section 3: setup +2.7 ps at SS and hold +5.4 ps at FF on round
       1's extraction); run 25, a clean checkout ("Run 25: make signoff
       from a clean checkout of d4bd36b", section 3: round 1's
       extraction +0.8 ps, mended by 17 swaps, round 2's +2.1 ps;
       sign-off +2.076 ps at SS, ``SIGNOFF PASS``)
