# Kereru-CCP slice

`ccp_slice` is the congestion-control translation proxy of one 400GbE/NDR
port pair of an InfiniBand-to-Ethernet gateway. It checks every IB
descriptor against its flow's DCQCN token bucket and returns a pass or
defer verdict, releases deferred flows with XON events, maps Ethernet CE
marks to IB FECN, consumes the CNPs of the flows it rate-limits, and
answers BECN-marked IB packets with RoCEv2 CNP headers. It holds 2,048
flows in twelve `fakeram_256x128` macros and is built flat on ASAP7 at
1.0625 GHz. The chip top places eight of them.

<img src="runs/routed.png" width="420" alt="ccp_slice after detailed routing, release 1.2 (run 23)">

The picture shows release 1.2 (run 23) after detailed routing, M2 to M7:
the macro row along the north edge as six face-to-face pairs, the sender
table at the west end, the banks' logic below their macros and E2I along
the south band.

**Status: the head of main is signed off at the Makefile's default of
6 threads. Run 25, `make signoff` from a clean checkout of d4bd36b with
an empty HOME, ended `SIGNOFF PASS ccp_slice: 28 passed`, every project check
passed, and make's exit status was 0, 5 h 39 min after its start. The commits
after d4bd36b change documents, run records and signoff/pending only. Release 1.2
(69cd092, run 23) was signed off the same way at 14 threads, with `make
handoff`; `make handoff` was not run on run 25.**

Run 25 repeats run 23's stage lines through detailed route and the
router's check (setup -6.3 ps at SS on global routes, 979 markers of the
check, all at a window edge), though run 23 ran at 14 threads. Run 24,
also at 6 threads but on another machine, read -5.8 ps after global
route's repair, so its layout is another; what made it differ was not
found. The routed ECO mends the setup misses that its threshold-voltage
swaps leave by other drive strengths of the same cells, each trial timed
on the round's extraction. In run 25 its first round swapped 402 cells,
resized 27 and put one buffer in front of 12 loads over the slew limit;
the second round's extraction read setup +0.8 ps at SS, 17 more swaps
mended it, and the third read +2.1 ps at SS and hold +4.5 ps at FF,
within the margins of 2 and 3 ps ("Run 25: make signoff from a clean
checkout of d4bd36b"). A round that finds no edit stops on what the
extraction of its input read, naming each endpoint and pin with its
slack ("Run 24: a clean checkout at the default thread count").

The commits on main after 69cd092 change two inputs of the flow: the
routed ECO's analysis script, in its stop in a round that finds no edit
(424975e) and its setup repair (c18d199), and the Makefile's default of
PYTHON_EXE, python3 (d4bd36b). Run 23's ECO ended in round 1
on an extraction within every margin with the script before them; the
head at 14 threads was not run. The other commits add the records and
figures of runs 23 to 25, the documents, the `make integration-figures`
target and signoff/pending, which lists the test-mode miss of the
register port (open items below) under a key of the project's own. With
that list added to run 23's checkout, the sign-off command run again on
run 23's build ended `SIGNOFF PASS ccp_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`, its record check comparing
the figures with the record then in runs/signoff.csv; that file now
holds run 25's figures, written by the sign-off command's --record on
run 25's build.

Release 1.2 carries these rules of the RTL (review rows DW-8 and DW-34 to
DW-37), each with a test in the bench that fails on the RTL of release
1.1 (test plan, section 2):

- A BECN is dropped only when no credit is free. The CNP generator's
  request queue has room for every credit, a TABLE op and a scrub.
- The scrub marks invalid sender entries expired as well as valid ones,
  so the first BECN after a silence longer than CNP_INTERVAL sends a CNP
  however long the entry was invalid.
- A deferred flow is released in full once its tokens reach the lower of
  XON_THRESHOLD and BUCKET_SIZE.
- The register port accepts no access at any clk_axi edge after the edge
  at which a core reset begins, until init has ended. The core reset
  begins two clk_core edges after its synchronizer sees the pin low, at
  the fourth low edge, and ends at the third edge at which the pin is
  seen high (interface specification, section 6.1). In test mode the
  rule is not met (open items below).

Release 1.1 (15a32ae, run 14) had none of these. The table of runs and
its records give every run since the first placement, with the faults
found and fixed on the way.

## Targets and results

The following table gives each target against what was measured. Every
figure is run 25's, a clean checkout of d4bd36b at the default of 6
threads: its sign-off run and the project's checks that `make signoff`
runs after it. The timing model's row is run 23's `make handoff`
(release 1.2), which was not run on run 25.

| Target | Specification | Measured | Source in run 25 |
|---|---|---|---|
| I2E throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload` |
| E2I throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload` |
| Verdict latency without contention | at most 6 edges | 6 | bench `test=latency` |
| One flow, BANKS = 2 | 750 per kcycle | 758 | bench `test=rates` |
| Distinct flows of one macro | about 440 per kcycle | 463 | bench `test=rates` |
| Bench runs pass, RTL | all 12 | 12 of 12 (three from random start states) | sign-off run |
| Gate-level runs, synthesized and final netlists | all | 24 of 24 | sign-off run |
| Netlist against RTL (rtl check) | pass | 479 of 479 outputs and 12,043 of 12,123 registers proved, no difference in 64 random runs | sign-off run |
| Netlist against RTL, random simulation | no difference | none in 768 runs of 100,000 clk_core cycles | `make rtl-sim-equiv` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control | sign-off run |
| RTL coverage, all runs | 90% of lines and branches | 100% of lines (881), 100% of branches (345) | sign-off run |
| Setup at SS, func, extracted | met | +2.1 ps (+135.0 ps at TT, +185.9 ps at FF) | sign-off run |
| Hold at SS, TT and FF, func | met | +4.7 ps at FF, +18.3 ps at TT, +14.4 ps at SS | sign-off run |
| Hold, shift | met | +4.7 ps at FF, +14.4 ps at SS | sign-off run |
| Setup, shift | met | +330.2 ps at SS (to outputs; +1,864.6 ps to registers) | sign-off run |
| Port registers' clock spread | 5% of the period | 38.0 ps against 47.1 at SS, 0 of 540 registers over | sign-off run |
| Clock-pin slew at TT | 60 ps | 50.3 ps, 0 of 11,886 pins over | sign-off run |
| Slew, capacitance, fanout | Liberty's | worst slew 0.2944 ns at FF against 0.32, worst capacitance 14.5 fF against 23.04, 0 pins over | sign-off run |
| Static IR drop, each rail | at most 3% | 0.92% VDD, 1.05% VSS | sign-off run |
| DRC, LVS | clean | both pass (258 deck rules) | sign-off run |
| Router violations | 0 | 0 in detailed route and after the routed ECO, 0 in the sign-off routing check | route stage, routed ECO, sign-off run |
| Global route overflow | 0 | 0 on every layer | global-route stage |
| Power, workload | recorded | 90.24 mW at TT (66.09 mW in the macros, from their typical-only view) | sign-off run |
| Placed instances | about 82,500 (specification, section 13; first estimate 50,000) | 84,633 (taps included, fill left out; 11,418 hold and 3,471 clock buffers) | design figures |
| Utilization | 56% at floorplan | 56.0% planned in the fixed outline, 58.98% routed | floorplan stage, design figures |
| Outline | 3:2, long side horizontal | core 270.432 x 179.280 um, die 274.752 x 183.600 um | floorplan stage |
| SLVT share | at most 32% | 8.74% | design figures |
| Unpadded flip-flops and pin-dense cells, routed | 0 | 0 | rule report |
| Shapes on reserved tracks, power via landings included, routed | 0 | 0 | rule report |
| Clock trunk segments below M6, routed | 0 | 0 | rule report |
| Macro clock lead at FF | at least 30 ps | 35.6 to 82.1 ps | design figures |
| Scan shift, eight chains | every chain shifts | 8 of 8 (clk_core chains of 1,685 flip-flops six times and 1,679 once, one clk_axi chain of 91) | `make scan-shift` |
| Four-state run, control outputs after reset and under traffic | none unknown | 0 of 15 unknown in 721 samples | `make four-state` |
| Timing model against flat timing | within 5 ps | within 1.1 ps at SS, TT and FF | `make handoff`, run 23 |
| `make signoff` from a clean checkout | `SIGNOFF PASS` | at the default 6 threads: `SIGNOFF PASS`, 28 checks passed, every project check passed, exit status 0, 5 h 39 min from the start (run 25, d4bd36b); at 14 threads (run 23, 69cd092): `SIGNOFF PASS`, 28 checks passed, exit status 0, and `make handoff` exit status 0 | run 25; run 23 |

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
bad inputs in tests/cases/. From a clean checkout at 14 threads, `make
gds` took 3 h 2 min and `make signoff` 1 h 11 min more (run 23); it
runs outside CI. It fails while any check fails. The sign-off command
exits with status 0 on `SIGNOFF OPEN`, where every remaining failure
stands in a pending list (signoff/pending), so a passing `make signoff`
does not mean that the block is signed off: only the command's `SIGNOFF
PASS` line does. signoff/pending holds one row of the project's own,
the register port's test-mode miss, which no check of the sign-off
command judges.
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
views of release 1.2 are those that run 23's `make handoff` built from
its clean checkout of 69cd092 (the run 23 record, section 4); they are
signed off with the block.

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

On run 23 the abstract check (`make handoff-check`) passed, with no
shape on a reserved M6 or M7 track in the abstract or in the GDS, and 0
GDS shapes outside the abstract; the abstract is run 14's file byte for
byte, so the outline and pins are unchanged. The timing model's check
against flat timing (`make timing-model-check`, 5 ps) passed at SS, TT
and FF, with worst differences of +1.1 (late) and -0.9 ps (early) at SS,
+1.0 ps at TT and -0.9 ps at FF, all on `s_axil_awready`'s
clock-to-output. Each check rejected both of its bad inputs in
tests/cases/, and the rule report meets every rule. `make handoff` took
22 min 37 s, and `make timing-model-cases` rejected both bad inputs.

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

Closed: the head is signed off at the default of 6 threads (run 25,
`SIGNOFF PASS`, with every project check passed), and release 1.2 at 14
threads (run 23, with the hand-off views built and checked). Also
closed: specification and interface, review table, reference model, RTL
(frozen at 6b8cf61, changed at 71fa4ab, 9ec861f, 01589e4 and 82cdbb8),
testbench with full line and branch coverage, scan shift and four-state
runs, constraints for func and shift, and the flow from synthesis to GDS
with clock trees, clock-gate balance, macro clocks, clk_axi balance,
repair, routing, a threshold-voltage ECO on the routed database for
setup, hold and slew, and fill, and the hand-off views with their
checks. One commit synthesizes to one netlist in every folder and at
every thread count ("Synthesis that follows the checkout folder"), and
the trunk pass, the router's check, the routed ECO and the clock stage
each stop on what they leave ("Stages that stop on what they leave").
Clock trunks reach their cells by straight via stacks (specification,
section 15), so no trunk wire runs below M6. The router's check over the
routed database runs in tiles within 8 GB ("Router's check on the routed
database"). The routed ECO is the flow's own stage (`make eco`), and no
ECO script or patch stands outside the flow. The design is one level, so no flat timing across a
hierarchy is needed.

Open:

- The head at 14 threads was not run, so that it rebuilds release 1.2's
  layout is not shown; run 25 at 6 threads repeated that layout's lines
  through detailed route. `make handoff` was not run on the head.
- The routed ECO's setup repair tries at most four sizes a cell, each
  cell once a round, and inserts no buffer: a miss that sizing cannot
  mend stays, and the stage then stops naming it. Its hold buffers and
  slew repair read the nets that they change on placement estimates, and
  only the next round's extraction judges them. In run 25 a slew buffer
  and a swap for slew read 0 pins over the limit on the estimate and on
  the next extraction; runs 24 and 25 inserted no hold buffer, so how
  far the estimate reads one from its route is not known.
- In test mode the register port can still accept an access at the
  first clk_axi edge after a core reset begins (one clk_axi edge), and
  answers it SLVERR, because the synchronizers are bypassed and the core
  reset then follows its pin with no lead for a clk_axi register to act
  on (interface specification, section 6.4). It stands in
  signoff/pending under the project's own key `register_port_test_mode`,
  which no check of the sign-off command judges. The bench does not
  test it.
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
  dropped on the RTL of release 1.1, and the drops beside a TABLE op
  came with the op taken 0 to 2 edges before the burst.
- The Python model is checked by its own unit tests only, not against a
  bench trace.
- The margins are thin: setup +2.1 ps at SS and hold +4.7 ps at FF in
  run 25, which the routed ECO sets with margins of 2 and 3 ps. The
  routed ECO began at -43.8 ps of setup on its extraction, against
  -6.3 ps on global routes, and which paths lost the difference between
  global and detailed routes was not read.
- The timing model's input check arcs are single values that hold at the
  slew of a BUFx4 at each pin; an input driven more slowly at the top is
  read optimistically by the views.
- The routed ECO's route session sweeps the whole die at about 30 GB, so
  it cannot run beside another run's route stage or a sign-off run, and
  its router has stopped (DRT-1231) on scan-enable pins of nets that no
  edit touched, one pin a try; the stage gives each such net to it
  again, ten times at most ("Routed ECO: cause of the router runaway",
  section 6). Run 23's ECO routed on its first try. Why those pins lack
  an access point was not found.
- Run 16's repair after the tree turned one cell of 80,000 another way
  than run 17's did from the same clock-stage database, and their layouts
  differ from there on. Runs 22 and 23, two clean checkouts at 14
  threads, wrote the same databases through global route. Why run 16's
  continued build differs was not found. Runs 24 and 25, two clean
  checkouts at 6 threads on two machines of one kind, read setup -5.8
  and -6.3 ps after global route's repair from the same stage lines
  before it; why was not found either.
- The clock stage's port-register margins (4 ps late, 20 ps early) rest
  on one comparison of placement parasitics with extraction (run 14).
  The trunk planner's 192 nm reach for a pad's way up was chosen, not
  measured, and the planner's rule has no bad input of its own. The
  stage cases run by hand, not from a make target.
- Timed flat with the slice's own SDC, run 14 left only +4.7 ps on
  `eth_rx_desc_data[13]`, where the integration notes' west example
  implies more from the un-derated mean, and the hand-off SDCs carry no
  derates. Which the top is expected to add is not stated, and the
  input's slack was not read again on run 23.
- The hold buffers (11,418 in run 23) sit mostly on scan hops whose skew
  is near zero ("Run 5: clock tree and hold buffer breakdown"). A hold
  margin by endpoint class on global routes gave fewer in a trial ("Run
  6: hold slack from the repair stages to sign-off", section 5), but it
  was not routed and is not in the flow.
- The router's check in tiles takes about 14 minutes (819 s in run 23,
  14 threads), and why the check misses metal at its window edges was not
  found, since the router's source is not on the machine.
- Three mutants survive the bench. The test plan (section 8) gives the
  reason that no port shows each of them.
- CI stops at global placement, where the floorplan check cannot judge
  the macro keep-outs and says so.
