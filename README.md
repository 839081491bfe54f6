# Kereru-CCP slice

`ccp_slice` is the congestion-control translation proxy of one 400GbE/NDR
port pair of an InfiniBand-to-Ethernet gateway. It checks every IB
descriptor against its flow's DCQCN token bucket and returns a pass or
defer verdict, releases deferred flows with XON events, maps Ethernet CE
marks to IB FECN, consumes the CNPs of the flows it rate-limits, and
answers BECN-marked IB packets with RoCEv2 CNP headers. It holds 2,048
flows in twelve `fakeram_256x128` macros and is built flat on ASAP7 at
1.0625 GHz. The chip top places eight of them.

<img src="runs/routed.png" width="420" alt="ccp_slice after detailed routing, release 1.1 (run 14)">

The picture shows release 1.1 (run 14) after detailed routing, M2 to M7:
the macro row along the north edge as six face-to-face pairs, the sender
table at the west end, the banks' logic below their macros and E2I along
the south band.

**Status: main carries a repaired RTL (01589e4 and 82cdbb8) that has not
been laid out to sign-off. The last signed-off design is release 1.1,
commit 15a32ae (run 14), whose RTL has the four faults below.**

The repair mends four faults against the interface specification and the
requirements (review rows DW-8 and DW-34 to DW-37):

- A BECN was dropped while credits were free, whenever the CNP
  generator's issue stage waited beside a queued scrub or TABLE op. The
  request queue now has room for every credit, a TABLE op and a scrub.
- The scrub marked only valid sender entries expired, so an entry kept
  invalid while its CNP time wrapped suppressed BECNs for up to 2^21
  cycles once valid again. Invalid entries are now marked too.
- With XON_THRESHOLD above BUCKET_SIZE a deferred flow was never
  released in full. The full release now comes at the lower of the two.
- The register port could accept an access at the first clk_axi edge
  after a core reset began, and the interface specification allowed it.
  The core reset now begins two clk_core edges after its synchronizer
  sees the pin low, and the port, which samples the synchronizer on
  clk_axi, accepts nothing after the edge at which the core reset
  begins. The core reset ends at the third edge at which the pin is seen
  high (interface specification, section 6.1). In test mode, where the
  synchronizers are bypassed, the rule is not met (open items below).

Each fault has a test in the bench that fails on the RTL before the
repair and passes on the repaired one (test plan, section 2). `.ci/run`
on a fresh clone of 3c4998f with an empty HOME ended rc 0 in 1,806 s: all
12 bench runs passed, coverage 100% of lines (881) and branches (345),
mutants 28 of 30 and 19 of 20 control, and the floorplan and scan check
passed and rejected both bad inputs.

Run 21, a clean checkout of 01589e4, read setup -57.7 ps on global
routes, from the core reset's synchronizer, which the repair had put at
the head of the reset tree behind a gate, to the bank macros. 82cdbb8
gives the reset a register of its own. Run 22, a clean checkout of
82cdbb8, stopped in global route, where the router failed (GRT-0228) on
the setup repair's first move, a buffer removal. 2f23220 leaves buffer
removal out of that repair, and run 22 went on at 2f23220: global route
read setup -6.3 ps, TNS -10.2 ps and hold +17.6 ps with no overflow,
against run 14's -5.5 ps, -9.5 ps and +19.9 ps (the record of runs 21
and 22). Its route stage had begun when this was written, and a stop
ends it.

Release 1.1 was built from 15a32ae in run 14 with `make signoff
SIGNOFF_FLAGS=--record` and `make handoff` from a clean checkout with an
empty HOME, and ended `SIGNOFF PASS ccp_slice: 27 passed`. That commit
does not close in every folder: another clean checkout synthesized
another netlist and failed routing, lvs and clocks. The causes are fixed
on main ("Synthesis that follows the checkout folder" and "Stages that
stop on what they leave"): synthesis writes one netlist for a commit in
any folder and at any thread count (run 22 and `.ci/run` wrote the same
one, SHA-256 de2900d8..., at 14 and 5 threads), and the trunk pass, the
router's check, the routed ECO and the clock stage each stop on what
they leave. Runs 15 to 20 carried those fixes on the RTL before the
repair, and only run 17 reached sign-off: it ended `SIGNOFF FAIL` on
clock-pin slew alone, which 64bd210 fixes. Release 1.1.1 was not made.

Since release 1.0 (37d5ec2, run 10, which ended `SIGNOFF OPEN` on rtl):
the synthesized netlist keeps every flip-flop under its RTL register's
name and encoding, and E2I holds CE once (specification, section 9), so
the rtl check passes and its two 'tool:' rows are gone; the router's
check over the die runs in tiles within 8 GB and its markers are
classified ("Router's check on the routed database"); distant registers
get a copy of their clock gate; input port buffers stand at their ports;
design repair runs again after timing repair on global routes, the last
time with the scan enable free of its case analysis; the routed ECO
repairs setup and hold by threshold-voltage swaps; and the timing
model's input arcs hold at the driver's slew. Runs 11 to 13 failed on
the way (the run 11, run 12 and run 13 records). The RTL was frozen at
6b8cf61 and has changed twice since (71fa4ab, 9ec861f).

## Targets and results

The following table gives each target against what was measured, with the
run that measured it. The layout and gate-level figures are run 14's,
on release 1.1's RTL, before the repair; the RTL figures are those of
`.ci/run` at 3c4998f, on the repaired RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| I2E throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, `.ci/run` at 3c4998f |
| E2I throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, `.ci/run` at 3c4998f |
| Verdict latency without contention | at most 6 edges | 6 | bench `test=latency`, `.ci/run` at 3c4998f |
| One flow, BANKS = 2 | 750 per kcycle | 758 | bench `test=rates` |
| Distinct flows of one macro | about 440 per kcycle | 461 | bench `test=rates` |
| Bench runs pass, RTL | all 12 | 12 of 12 (three from random start states) | `.ci/run` at 3c4998f |
| Gate-level runs, synthesized and final netlists | all | 24 of 24 | run 14 sign-off |
| Netlist against RTL (rtl check) | pass | 479 of 479 outputs and 11,898 of 11,978 registers proved, no difference in 64 random runs | run 14 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control | `.ci/run` at 3c4998f |
| RTL coverage, all runs | 90% of lines and branches | 100% of lines (881), 100% of branches (345) | `.ci/run` at 3c4998f |
| Setup at SS, func, extracted | met | +2.9 ps (+141.2 ps at TT, +194.1 ps at FF) | run 14 sign-off |
| Hold at SS, TT and FF, func | met | +4.7 ps at FF, +14.2 ps at TT, +26.0 ps at SS | run 14 sign-off |
| Hold, shift | met | +4.7 ps at FF, +26.0 ps at SS | run 14 sign-off |
| Setup, shift | met | +336.7 ps at SS (to outputs; +1,897 ps to registers) | run 14 sign-off |
| Port registers' clock spread | 5% of the period | 37.2 ps against 47.1 at SS, 0 of 539 registers over | run 14 sign-off |
| Clock-pin slew at TT | 60 ps | 42.8 ps, 0 of 11,741 pins over | run 14 sign-off |
| Slew, capacitance, fanout | Liberty's | worst slew 0.3014 ns at FF against 0.32 (a bank flip-flop's SE pin), worst capacitance 13.4 fF against 23.04, 0 pins over | run 14 sign-off |
| Static IR drop, each rail | at most 3% | 0.93% VDD, 1.05% VSS | run 14 sign-off |
| DRC, LVS | clean | both pass (258 deck rules) | run 14 sign-off |
| Router violations | 0 | 0 in detailed route, 0 in the sign-off routing check | run 14 |
| Global route overflow | 0 | 0 on every layer | run 14 |
| Power, workload | recorded | 88.66 mW | run 14 sign-off |
| Placed instances | about 82,500 (specification, section 13; first estimate 50,000) | 82,793 (taps included, fill left out; 11,002 hold and 2,812 clock buffers) | run 14, design figures |
| Utilization | 56% at floorplan | 55.7% planned in the fixed outline, 58.56% routed | run 5 floorplan stage, run 14 design figures |
| Outline | 3:2, long side horizontal | core 270.432 x 179.280 um, die 274.752 x 183.600 um, fixed since run 3 | run 3, floorplan stage |
| SLVT share | at most 32% | 7.81% | run 14, design figures |
| Unpadded flip-flops and pin-dense cells, routed | 0 | 0 | run 14, rule report |
| Shapes on reserved tracks, power via landings included, routed | 0 | 0 | run 14, rule report |
| Clock trunk segments below M6, routed | 0 | 0 (11,087 in run 6) | run 14, rule report |
| Macro clock lead at FF | at least 30 ps | 49.2 to 64.5 ps | run 14, design figures |
| Scan shift, eight chains | every chain shifts | 8 of 8 (seven clk_core chains of 1,663 or 1,664 flip-flops, one clk_axi chain of 90) | run 14, scan shift run |
| Four-state run, control outputs after reset and under traffic | none unknown | 0 of 15 unknown in 721 samples | run 14, four-state run |
| Timing model against flat timing | within 5 ps | within 0.8 ps at SS, TT and FF | run 14, `make handoff` |
| `make signoff` from a clean checkout | `SIGNOFF PASS` | `SIGNOFF PASS`, exit status 0, 4 h 13 min; `make handoff` exit status 0, 14 min 44 s | run 14 |

BANKS is 2, chosen from the trial synthesis counts in "Sizing run: BANKS".

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts (for synthesis and the GDS merge), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog (scan shift and four-state
runs), KLayout, Python 3, gcc (the RTL comparison's simulator) and the
ASAP7 kit as installed. `.ci/run` installs
`time` from Debian if it is missing. `make picture` also needs Debian's
`xvfb`.

## Test command

```
make ci
```

This runs `signoff run signoff/ccp_slice.toml --only lock,design,bench,mutants,coverage`,
then synthesis and the flow through global placement and scan stitching
(which stops on an illegal macro count, an unconnected supply pin or a
power shape on a reserved track), then `signoff run --early` on that
database (constraints and taps in both modes), then the floorplan and scan
check and its two bad inputs in tests/cases/, each of which it must reject.
`.ci/run` calls it.

`make signoff` rebuilds every stage to GDS as its inputs require and runs
`signoff run signoff/ccp_slice.toml` with every check in both modes, then
the project's own checks on the routed database: the rule report, the
design figures (SLVT share, utilization, clock trees, macro clock lead,
hold buffers) at SS and FF with the sign-off run's extracted parasitics,
the scan shift simulation, the four-state run and the random-simulation
comparison of the RTL with the synthesized netlist, each also against its
bad inputs in tests/cases/. It took 4 h 13 min on the Makefile's 6
threads from a clean checkout (run 14, release 1.1) and runs outside CI.
It fails while any check fails. The sign-off command exits with status 0
on `SIGNOFF OPEN`, where every remaining failure stands in a pending
list (signoff/pending), so a passing `make signoff` does not mean that
the block is signed off: only the command's `SIGNOFF PASS` line does.
The pending list is empty since 05fea2b: its last row, the
placed-instance count against the first estimate, had no failing item
under it in run 14 (release 1.1, which still carried it) and was
removed.
`make signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv. The
design is one level, so no flat timing across a hierarchy is needed.

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make cts`, `make grt`, `make route`, `make eco`, `make gds`, `make rule-report`,
`make design-figures`, `make integration-figures`, `make scan-shift`, `make four-state`,
`make rtl-sim-equiv`,
`make check-floorplan`, `make picture`, `make BANKS=8 synth` for a sizing
run. Each stage reruns when the hash of its inputs changes.

## Hand-off views

`make handoff` builds what chip integration takes from the routed
database into build/ccp_slice/handoff/, once `make signoff` has built the
database, the GDS and the sign-off parasitics. The integration notes
("Kereru-CCP slice: integration notes") say how each view is used. The
views of release 1.1 are those that run 14's `make handoff` built from
its clean checkout of 15a32ae (the run 14 record, section 4); they are
signed off with the block. Release 1.0's views came from run 10
("Hand-off views of run 10"). Runs 11, 12c and 13 built views too, but
their timing model missed its check at SS, because its input arcs were
written at zero input slew (the run 13 record, section 5), and no
release came from them.

| View | File |
|---|---|
| GDS with fill, routed database | ccp_slice.gds, ccp_slice.odb |
| Abstract with every fifth M6 and M7 track open | ccp_slice.lef |
| Netlist, with and without physical cells | ccp_slice.v, ccp_slice_physical.v |
| Parasitics at SS, TT and FF | ccp_slice_{ss,tt,ff}.spef |
| Constraints at the pins, func and shift | ccp_slice_{func,shift}_{ss,tt,ff}.sdc |
| Timing model (SS late and early, TT, FF) | ccp_slice_{ss,ss_early,tt,ff}.lib |
| Rule report | rule_report.txt |
| Manifest with sizes, counts and sums | manifest.txt |

On run 14 the abstract check (`make handoff-check`) passed, with no
shape on a reserved M6 or M7 track in the abstract or in the GDS, and 0
GDS shapes outside the abstract. The outline and pins are those of runs 5
to 13. The timing model's check against flat timing (`make
timing-model-check`, 5 ps) passed at SS, TT and FF, with worst
differences of +0.8 (late) and -0.7 ps (early), +0.8 and -0.8 ps, all on
`eth_cnp_valid`'s clock-to-output; every input arc lies within 0.44 ps.
Each check rejected both of its bad inputs in tests/cases/, and the rule
report meets every rule. `make handoff` took 14 min 44 s, and `make
timing-model-cases` rejected both bad inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review, test plan |
| rtl/ | SystemVerilog, one module per file |
| sim/ | the project's overwrite model of the macro |
| model/ | reference model and throughput model (`python3 -m unittest` from the root) |
| tb/ | self-checking top-level testbench, scan shift and four-state benches |
| flow/ | synthesis script, constraints, Tcl stages |
| scripts/ | floorplan and scan check, rule report, design figures, scan shift and four-state runs, layout picture |
| signoff/ | sign-off configuration, locked limits |
| runs/ | table of runs, run records, layout picture |

## Closed and open

Closed: release 1.1 is signed off (run 14, `SIGNOFF PASS`), on the RTL
before the repair. Also closed: specification and interface, review
table, reference model, RTL (frozen at 6b8cf61, changed at 71fa4ab,
9ec861f, 01589e4 and 82cdbb8), testbench with
full line and branch coverage, scan shift and four-state runs,
constraints for func and shift, and the flow from synthesis to GDS with
clock trees, clock-gate balance, macro clocks, clk_axi balance, repair,
routing, a threshold-voltage ECO on the routed database for setup and
hold, and fill, and the hand-off views with their checks. The bench's
reset runs start from random states, and the four-state run carries
traffic (test plan, sections 2 and 7). Clock trunks reach their cells by
straight via stacks (specification, section 15), so no trunk wire runs
below M6, and the route stage mends corner spacing between regular line
ends and trunk wires, which the router does not keep against the held
trunks ("Run 7: clock trunks dropped by straight via stacks", section
8); in run 14 it mended the one marker inside its check's windows. The
synthesized netlist carries every RTL register under its own name, and
the sign-off command's rtl check passed in runs 11, 12c, 13 and 14 (the
run 11 record, sections 2 to 4). The router's check over the routed
database runs in tiles within 8 GB (7,822 MB in run 14), and all of its
markers but the ones that the corner repair mends lie on the edges of its
own windows, where the layout has metal ("Router's check on the routed
database"; 863 of 864 in run 14). Registers far from the rest of their
clock gate's get a copy of the gate, which brought the port-register
spread from 51.2 ps to 37.7 ps (run 12c; 37.2 ps in runs 13 and 14). The
routed ECO mends small setup and hold misses by threshold-voltage swaps
(the run 12 record, section 7), each input's single buffer is placed next
to its port, and the scan enable's tree gets a design repair on global
routes (worst slew at FF 0.3014 ns in run 14, from 0.3231 ns in run 13).
The design is one level, so no flat timing across a hierarchy is needed.
On main since release 1.1, one commit synthesizes to one netlist in
every folder, at both log levels and at 6 or 15 threads ("Synthesis that
follows the checkout folder"), and the trunk pass, the router's check,
the routed ECO and the clock stage each stop on what they leave, each
seen to stop on its bad input in tests/cases/ ("Stages that stop on what
they leave"); the clock stage also stops on a register clock pin over
70 ps of slew at SS on its estimate.

Open:

- The repaired RTL (82cdbb8) is not signed off. Run 22 reached global
  route only; a clean checkout of main through `make signoff
  SIGNOFF_FLAGS=--record` and `make handoff` takes about five hours of
  this machine. No gate-level
  run, scan shift, four-state run or RTL comparison has run on its
  netlists, and every layout figure above is release 1.1's.
- In test mode the register port can still accept an access at the
  first clk_axi edge after a core reset begins (one clk_axi edge), and
  answers it SLVERR, because the synchronizers are bypassed and the core
  reset then follows its pin with no lead for a clk_axi register to act
  on (interface specification, section 6.4). The bench does not test it,
  and signoff/pending cannot list it, since the sign-off command refuses
  a row under which no check fails.
- The room that a BECN without a header holds, at most 16 cycles after
  its acceptance (interface specification, section 4.6), and the bounds
  of 37 and 15 edges on a verdict and a BECN outcome (section 5.1) come
  from reading the RTL and from an exhaustive model of the generator's
  issue stage, not from simulation. A search from an empty generator
  found no BECN held past 14 cycles, so 16 may not be tight.
- The 2^22-cycle wrap of a CNP time is simulated only by the optional
  run `cnp_wrap` (about 130 s), outside the sign-off bench, which checks
  the scrub's mark instead. That check picks its flow from the scrub's
  word order, which no document states. Of the drop forms that the
  repair was asked for, BECNs on four words of one sender macro never
  dropped on the old RTL, and the drops beside a TABLE op came with the
  op taken 0 to 2 edges before the burst.
- The Python model is checked by its own unit tests only, not against a
  bench trace.
- The margins are thin: setup +2.9 ps at SS and hold +4.7 ps at FF in
  run 14, which the routed ECO sets with margins of 2 and 3 ps, and the
  worst slew 0.3014 ns against 0.32 at FF.
- Up to release 1.1 the routed ECO read its extraction without a corner,
  and saw no pin over the slew limit in runs 12c and 13, where sign-off
  at FF saw 17 and 4. The stage now reads it into each corner, which on
  the trial block of "Routed ECO: cause of the router runaway" (section 5)
  found the 17 pins that a session of the FF corner alone found. On the
  slice it found none in run 17.
- The timing model's input check arcs are single values that hold at the
  slew of a BUFx4 at each pin; an input driven more slowly at the top is
  read optimistically by the views.
- The fixes of "Synthesis that follows the checkout folder" and "Stages
  that stop on what they leave" have not been through a sign-off run
  that passed. Run 17 (RTL before the repair) ended `SIGNOFF FAIL` on
  clock-pin slew, which 64bd210 corrects at the clock stage; the
  correction is shown at the clock stage of runs 20 to 22 only.
- The routed ECO cleared its list of nets without an access point only
  after its first edit session, so run 17's rerun at 46b3274 started
  from the earlier attempt's list and routed differently from a clean
  build folder. 10bcac0 clears it first and has not yet run the stage. The
  sign-off command's memory was not measured; beside the ECO's route
  session it pushed the machine's 47 GB over.
- The routed ECO's route session sweeps the whole die at about 30 GB, so
  it cannot run beside another run's route stage, and its router stops
  (DRT-1231) on scan-enable pins of nets that no edit touched, one pin a
  try; the stage gives each such net to it again, ten times at most
  ("Routed ECO: cause of the router runaway", section 6). Why those pins
  lack an access point was not found.
- Run 16's repair after the tree turned one cell of 80,000 another way
  than run 17's did from the same clock-stage database, and their layouts
  differ from there on; runs 17 and 18, two clean checkouts in folders of
  41 and 31 characters, wrote the same databases through global route
  ("Stages that stop on what they leave", section 8). Why run 16's
  continued build differs was not found.
- The clock stage's port-register margins (4 ps late, 20 ps early) rest
  on one comparison of placement parasitics with extraction (run 14).
  The trunk planner's 192 nm reach for a pad's way up was chosen, not
  measured, and the planner's rule has no bad input of its own. The
  stage cases run by hand, not from a make target.
- The integration notes carry run 14's figures since they were read
  again in full on run 14's build folder; they must be read again on the
  first signed-off run of the repaired RTL, whose scan chains (seven of
  1,679 to 1,685 flip-flops and one of 91 in `.ci/run` at 3c4998f) and
  reset timing differ from run 14's. Release 1.1's notes gave the clock alignment that
  the top must keep as 27 ps (run 5's figure) where run 14 leaves 15 ps
  at FF, and described the chains as run 10's; both are corrected.
- Timed flat with the slice's own SDC, run 14 leaves only +4.7 ps on
  `eth_rx_desc_data[13]`, where the integration notes' west example
  implies 36 ps from the un-derated mean, and the hand-off SDCs carry no
  derates. Which the top is expected to add is not stated.
- The hold buffers (11,002 in run 14, 10,734 in run 10) sit mostly on scan hops whose skew
  is near zero (10,175 of 10,911 in run 5, "Run 5: clock tree and hold buffer breakdown").
  A hold margin by endpoint class on global routes gave 10,297 buffers
  ("Run 6: hold slack from the repair stages to sign-off", section 5); moving the repair from the
  placement estimate to global routes gave 10,316. Neither was routed,
  and neither is in the flow. About 10,300 buffers are what the change
  from global routes to extraction needs with this tree and scan order.
- The router's check in tiles takes 15 minutes at 6 threads (run 14), against 4
  minutes for one box over the die, and why the check misses metal at
  its window edges was not found, since the router's source is not on
  the machine.
- Three mutants survive the bench. The test plan (section 8) gives the
  reason that no port shows each of them.
- CI stops at global placement, where the floorplan check cannot judge
  the macro keep-outs and says so.
