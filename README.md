# Kereru-CCP slice

`ccp_slice` is the congestion-control translation proxy of one 400GbE/NDR
port pair of an InfiniBand-to-Ethernet gateway. It checks every IB
descriptor against its flow's DCQCN token bucket and returns a pass or
defer verdict, releases deferred flows with XON events, maps Ethernet CE
marks to IB FECN, consumes the CNPs of the flows it rate-limits, and
answers BECN-marked IB packets with RoCEv2 CNP headers. It holds 2,048
flows in twelve `fakeram_256x128` macros and is built flat on ASAP7 at
1.0625 GHz. The chip top places eight of them.

<img src="runs/routed.png" width="420" alt="ccp_slice after detailed routing, run 8">

The picture shows run 8 after detailed routing, M2 to M7: the macro row
along the north edge as six face-to-face pairs, the sender table at the
west end, the banks' logic below their macros and E2I along the south band.

**Status: not signed off, and release 1.0 is not built.** The flow now
drops every clock trunk to its cells by straight via stacks from M6, so
the rule report reads 0 trunk segments below M6 (11,087 in run 6). Run 8,
`make signoff` from a clean checkout of dc89596, meets setup and hold in
both modes at every corner and repeats run 7's figures exactly, but its
sign-off run ends `SIGNOFF FAIL` on three checks: the DRC deck (4
markers) and the routing check (36 markers), all on trunk stacks that
stood too close, and the clk_core port-register spread (48.0 ps against
47.1 ps). rtl stays open on its two 'tool:' rows, with the project's own
comparison standing in. The three causes are fixed in the scripts since
(93fe291, 951d736, 1340555, runs/run7_trunk_drops.rst, section 6). Run 9
ran those scripts stage by stage from run 6's clock tree (section 7 of
that record): its sign-off run passes the DRC deck, clocks (port spread
37.7 ps), slack (setup +0.6 ps, hold +2.2 ps) and every other check but
one corner-spacing marker of the routing check, between a held trunk wire
and a signal net, and rtl. Run 9 is not a clean-checkout run. The RTL was frozen at 6b8cf61 and
has changed once since (71fa4ab). The figures below come from run 8
(scripts of dc89596, RTL of 71fa4ab) unless a row says otherwise.

## Targets and results

The following table gives each target against what was measured, with the
run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| I2E throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, run 8 sign-off |
| E2I throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, run 8 sign-off |
| Verdict latency without contention | at most 6 edges | 6 | bench `test=latency`, run 8 sign-off |
| One flow, BANKS = 2 | 750 per kcycle | 758 | bench `test=rates` |
| Distinct flows of one macro | about 440 per kcycle | 461 | bench `test=rates` |
| Bench runs pass, RTL | all 12 | 12 of 12 (three from random start states) | `signoff run --only lock,design,bench,mutants,coverage` on commit 19de7d6 |
| Gate-level runs, synthesized and final netlists | all | 24 of 24 | run 8 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control | run 5 sign-off |
| RTL coverage, all runs | 90% of lines and branches | 100% of lines, 100% of branches | run 5 sign-off |
| Setup at SS, func, extracted | met | +0.7 ps | run 8 sign-off |
| Hold at SS, TT and FF, func | met | +3.7 ps at FF | run 8 sign-off |
| Hold, shift | met | +3.7 ps at FF, +9.2 ps at SS | run 8 sign-off |
| Setup, shift | met | +363 ps at SS | run 6 sign-off |
| Port registers' clock spread | 5% of the period | 48.0 ps against 47.1 at SS, 1 of 544 registers over (open; 45.1 in run 6) | run 8 sign-off |
| Clock-pin slew at TT | 60 ps | 48.3 ps, 0 of 11,749 pins over | run 8 sign-off |
| Slew, capacitance, fanout | Liberty's | worst slew 0.312 ns at FF against 0.32, 0 pins over | run 8 sign-off |
| Static IR drop, each rail | at most 3% | 0.91% VDD, 1.12% VSS | run 8 sign-off |
| DRC, LVS | clean | LVS pass; DRC 4 markers on trunk stacks (open; pass in run 6) | run 8 sign-off |
| Router violations | 0 | 0 in detailed route; 36 markers on trunk stacks in the sign-off routing check (open; 0 in run 6) | run 8 |
| Global route overflow | 0 | 0 on every layer | run 8 |
| Power, workload | recorded | 88.7 mW | run 8 sign-off |
| Placed instances | about 82,500 (specification, section 13; first estimate 50,000) | 82,298 (taps included, fill left out; 10,718 hold and 2,917 clock buffers) | run 8, design figures |
| Utilization | 56% at floorplan | 55.7% planned in the fixed outline, 58.46% routed | run 5 floorplan stage, run 8 design figures |
| Outline | 3:2, long side horizontal | core 270.432 x 179.280 um, die 274.752 x 183.600 um, fixed since run 3 | run 3, floorplan stage |
| SLVT share | at most 32% | 7.92% | run 8, design figures |
| Unpadded flip-flops and pin-dense cells, routed | 0 | 0 | run 8, rule report |
| Shapes on reserved tracks, power via landings included, routed | 0 | 0 | run 8, rule report |
| Clock trunk segments below M6, routed | 0 | 0 (11,087 in run 6) | run 8, rule report |
| Macro clock lead at FF | at least 30 ps | 36.9 to 60.1 ps | run 8, design figures |
| Scan shift, eight chains | every chain shifts | 8 of 8 (seven clk_core chains of 1,665 flip-flops, one clk_axi chain of 90) | run 5, scan shift run |
| Four-state run, control outputs after reset and under traffic | none unknown | 0 of 15 unknown | four-state run with traffic on run 5's database |
| `make signoff` from a clean checkout | runs end to end | every stage and check reached, 3 h 21 min to the end of the sign-off run on a shared machine | run 8 |

BANKS is 2, chosen from the trial synthesis counts in runs/sizing.rst.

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
bad inputs in tests/cases/. It took 3 h 40 min on the Makefile's 6
threads from a clean checkout on a shared machine (run 8, without the RTL
comparison, which joined it later) and runs outside CI. It fails while any check fails.
`make signoff SIGNOFF_FLAGS=--record` also renews runs/signoff.csv. The
design is one level, so no flat timing across a hierarchy is needed.

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make cts`, `make grt`, `make route`, `make eco`, `make gds`, `make rule-report`,
`make design-figures`, `make scan-shift`, `make four-state`,
`make rtl-sim-equiv`,
`make check-floorplan`, `make picture`, `make BANKS=8 synth` for a sizing
run. Each stage reruns when the hash of its inputs changes.

## Hand-off views

`make handoff` builds what chip integration takes from the routed
database into build/ccp_slice/handoff/, once `make signoff` has built the
database, the GDS and the sign-off parasitics. The integration notes
(doc/integration.rst) say how each view is used. The views were last
built from run 8, the clean-checkout run of dc89596
(runs/handoff_run8.rst). Run 8 is not signed off and release 1.0 has not
been built, so these views are not a release.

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

On run 8 the abstract check (`make handoff-check`) passed, with no shape
on a reserved M6 or M7 track in the abstract or in the GDS. The abstract
is the same file as run 5's, since the trunks' via stacks stay off the
reserved tracks. The timing model's check against flat timing
(`make timing-model-check`, 5 ps) passed at SS, TT and FF, with worst
differences of +4.8, +3.0 and +2.0 ps. Each check rejected both of its bad
inputs in tests/cases/. `make handoff` took 18 min 29 s.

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
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, layout picture |

## Closed and open

Closed: specification and interface, review table, reference model, RTL
(frozen at 6b8cf61, one change since at 71fa4ab), testbench with full line
and branch coverage, scan shift and four-state runs, constraints for func
and shift, and the flow from synthesis to GDS with clock trees, clock-gate
balance, macro clocks, clk_axi balance, repair, routing, a
threshold-voltage ECO on the routed database and fill, and the hand-off
views. The bench's reset runs start from random states, and the four-state
run carries traffic (test plan, sections 2 and 7); run 6's gate-level runs
passed 24 of 24 with them. Clock trunks reach their cells by straight
via stacks (specification, section 15), so no trunk wire runs below M6.
`make signoff` ran end to end from a clean checkout of dc89596 in run 8
(runs/run8_clean_checkout.rst), and every stage repeated run 7. The
design is one level, so no flat timing across a hierarchy is needed.

Open:

- Run 8's sign-off DRC (4 markers) and routing check (36 markers) fail on
  trunk stacks: two stacks of one net stood 24 to 54 nm apart, and pads on
  neighbouring M6 tracks faced each other 38 nm apart diagonally, under
  the kit's corner spacing. The clk_core port-register spread reads
  48.0 ps against 47.1 ps, because the trunk moves raised the register
  mean by 3 ps while u_e2i.u_out.out_valid_reg stayed 45 ps ahead. Run 6
  passed all three. The scripts carry a fix for each cause (section 6 of
  runs/run7_trunk_drops.rst). With them, run 9 (not a clean checkout)
  passes DRC and clocks and leaves one M6 corner-spacing marker in the
  routing check, between a trunk wire held through the full pass and a
  signal net: the router does not check corner spacing against the held
  wiring. Its fix is not yet in the flow, and the closing commit has not
  had its own clean-checkout `make signoff`.
- The sign-off command's RTL-to-netlist check reports one output
  (ib_tx_desc_data[12]) unmatched and 662 registers as differing. The
  evidence points at the command's pairing of registers that synthesis
  merged (bits 12 and 14 carry the same CE flag) or packed (the event
  increments), so both are 'tool:' rows, unchanged with signoff 1.6d.
  `make rtl-sim-equiv`, the project's own random-simulation comparison of
  the RTL with the synthesized netlist, stands in for them (verification
  plan, section 9): 768 runs of 100,000 cycles from random start states
  showed no difference on the netlists of runs 6 and 8, and the check rejects an
  inverted output bit and an inverted register next state. It is random
  simulation, not a proof.
- The hold buffers (10,760 in run 6) sit mostly on scan hops whose skew
  is near zero (10,175 of 10,911 in run 5, runs/run5_clock_breakdown.rst).
  The change of hold slack from the repair stages to sign-off was measured
  by endpoint class on run 6 (runs/run6_hold_change.rst): scan hops need
  16 ps on global routes against the 20 ps applied, which accounts for
  about 1,200 buffers. A margin by class is proposed there and has not
  been run.
- An ECO that resizes cells or adds buffers on the routed database is not
  in the flow. The cause of run 5's router runaway was found
  (runs/eco_runaway.rst): extraction rewrites every wire of the session's
  database, so routing must not follow it in the same session. A
  three-session ECO routed clean on a small ASAP7 block but has not been
  run on the slice, so the ECO stage still only swaps threshold voltages.
- Three mutants survive the bench. The test plan (section 8) gives the
  reason that no port shows each of them.
- CI stops at global placement, where the floorplan check cannot judge
  the macro keep-outs and says so.
