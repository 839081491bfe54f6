# Kereru-CCP slice

`ccp_slice` is the congestion-control translation proxy of one 400GbE/NDR
port pair of an InfiniBand-to-Ethernet gateway. It checks every IB
descriptor against its flow's DCQCN token bucket and returns a pass or
defer verdict, releases deferred flows with XON events, maps Ethernet CE
marks to IB FECN, consumes the CNPs of the flows it rate-limits, and
answers BECN-marked IB packets with RoCEv2 CNP headers. It holds 2,048
flows in twelve `fakeram_256x128` macros and is built flat on ASAP7 at
1.0625 GHz. The chip top places eight of them.

<img src="runs/routed.png" width="420" alt="ccp_slice after detailed routing, release 1.0 (run 10)">

The picture shows release 1.0 (run 10) after detailed routing, M2 to M7:
the macro row along the north edge as six face-to-face pairs, the sender
table at the west end, the banks' logic below their macros and E2I along
the south band.

**Status: release 1.0 is commit 37d5ec2, and the block is not signed
off.** Release 1.0 (run 10; its record) ends `SIGNOFF OPEN`
on rtl. Since then the synthesized netlist keeps every flip-flop under its
RTL register's name and encoding, E2I holds CE once (specification,
section 9), and the route stage runs the router's check in tiles at 7.6
GB and classes its markers ("Router's check on the routed database"). Run 11 (clean
checkout of 7fe2557) was the first in which rtl passes; runs 11, 12 and
12c then failed on the corner repair, two distant port registers, and
hold and slew at FF (the run 11 and run 12 records). Run 13,
`make signoff` from a clean checkout of c036eba (the run 13 record),
reached every check and ends `SIGNOFF FAIL` on electrical only: four SE
pins of one scan-enable net read 0.3231 ns of slew at FF against 0.32.
Every other check passes, rtl, DRC, routing and slack among them (setup
+2.4 ps at SS, hold +4.3 ps at FF). The fix, a design repair of the scan
enable's tree on global routes (60dd0d9), has run only on run 13's global
routes, so no release 1.1 came from run 13 either. Its `make handoff`
failed on the timing model's check at SS, by 0.2 ps on one input. Only `SIGNOFF PASS`
counts as signed off. The RTL was frozen at 6b8cf61 and has changed twice
since (71fa4ab, 9ec861f). The table below gives release 1.0's figures
from run 10 (scripts of 37d5ec2, RTL of 71fa4ab) unless a row says
otherwise, and run 13 section 3 gives the figures of the latest run.

## Targets and results

The following table gives each target against what was measured, with the
run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| I2E throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, run 10 sign-off |
| E2I throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, run 10 sign-off |
| Verdict latency without contention | at most 6 edges | 6 | bench `test=latency`, run 10 sign-off |
| One flow, BANKS = 2 | 750 per kcycle | 758 | bench `test=rates` |
| Distinct flows of one macro | about 440 per kcycle | 461 | bench `test=rates` |
| Bench runs pass, RTL | all 12 | 12 of 12 (three from random start states) | run 10 sign-off |
| Gate-level runs, synthesized and final netlists | all | 24 of 24 | run 10 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control | run 10 sign-off |
| RTL coverage, all runs | 90% of lines and branches | 100% of lines, 100% of branches | run 10 sign-off |
| Setup at SS, func, extracted | met | +0.6 ps | run 10 sign-off |
| Hold at SS, TT and FF, func | met | +2.2 ps at FF, +7.8 ps at TT, +10.8 ps at SS | run 10 sign-off |
| Hold, shift | met | +2.2 ps at FF, +10.8 ps at SS | run 10 sign-off |
| Setup, shift | met | +358.5 ps at SS | run 10 sign-off |
| Port registers' clock spread | 5% of the period | 37.7 ps against 47.1 at SS, 0 of 544 registers over (48.0 in run 8) | run 10 sign-off |
| Clock-pin slew at TT | 60 ps | 50.1 ps, 0 of 11,749 pins over | run 10 sign-off |
| Slew, capacitance, fanout | Liberty's | worst slew 0.3198 ns at FF against 0.32 (an ICG's SE pin), worst capacitance 17.9 fF against 23.04, 0 pins over | run 10 sign-off |
| Static IR drop, each rail | at most 3% | 0.91% VDD, 1.12% VSS | run 10 sign-off |
| DRC, LVS | clean | both pass (4 DRC markers in run 8) | run 10 sign-off |
| Router violations | 0 | 0 in detailed route, 0 in the sign-off routing check (36 markers in run 8) | run 10 |
| Global route overflow | 0 | 0 on every layer | run 10 |
| Power, workload | recorded | 88.7 mW | run 10 sign-off |
| Placed instances | about 82,500 (specification, section 13; first estimate 50,000) | 82,317 (taps included, fill left out; 10,734 hold and 2,918 clock buffers) | run 10, design figures |
| Utilization | 56% at floorplan | 55.7% planned in the fixed outline, 58.47% routed | run 5 floorplan stage, run 10 design figures |
| Outline | 3:2, long side horizontal | core 270.432 x 179.280 um, die 274.752 x 183.600 um, fixed since run 3 | run 3, floorplan stage |
| SLVT share | at most 32% | 7.88% | run 10, design figures |
| Unpadded flip-flops and pin-dense cells, routed | 0 | 0 | run 10, rule report |
| Shapes on reserved tracks, power via landings included, routed | 0 | 0 | run 10, rule report |
| Clock trunk segments below M6, routed | 0 | 0 (11,087 in run 6) | run 10, rule report |
| Macro clock lead at FF | at least 30 ps | 38.1 to 58.6 ps | run 10, design figures |
| Scan shift, eight chains | every chain shifts | 8 of 8 (seven clk_core chains of 1,665 flip-flops, one clk_axi chain of 90) | run 10, scan shift run |
| Four-state run, control outputs after reset and under traffic | none unknown | 0 of 15 unknown in 721 samples | run 10, four-state run |
| `make signoff` from a clean checkout | runs end to end | every stage and check reached, exit status 0 (`SIGNOFF OPEN` on rtl), 3 h 43 min | run 10 |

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
bad inputs in tests/cases/. It took 3 h 43 min on the Makefile's 6
threads from a clean checkout (run 10, release 1.0) and runs outside CI.
It fails while any check fails. The sign-off command exits with status 0
on `SIGNOFF OPEN`, where every remaining failure stands in
signoff/pending, so a passing `make signoff` does not mean that the block
is signed off: only the command's `SIGNOFF PASS` line does.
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
("Kereru-CCP slice: integration notes") say how each view is used. The views of release 1.0
were built from run 10, the clean-checkout run of 37d5ec2
("Hand-off views of run 10"). Release 1.0 is not signed off, because rtl
stays open on two rows whose cause lay in its netlist (the run 11 record,
section 2), and the views are handed over with that check open. Runs 11,
12c and 13 built the views again, but no release came from them and they
are not handed over. In each, the timing model's check failed at SS on
one input, ib_rx_desc_data[42], by +7.1 ps in run 12c and +5.2 ps in run
13 against 5 ps (the run 13 record, section 5).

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

On run 10 the abstract check (`make handoff-check`) passed, with no shape
on a reserved M6 or M7 track in the abstract or in the GDS (0 of 43,887
M6 and 0 of 21,751 M7 shapes). The abstract is the same file as those of
runs 5 and 8, and the outline and pins are unchanged. The timing model's
check against flat timing (`make timing-model-check`, 5 ps) passed at SS,
TT and FF, with worst differences of +4.8, +3.0 and +2.0 ps. Each check
rejected both of its bad inputs in tests/cases/, and the rule report
meets every rule. `make handoff` took 14 min 10 s and
`make timing-model-cases` 96 s.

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
(frozen at 6b8cf61, changed at 71fa4ab and 9ec861f), testbench with full
line and branch coverage, scan shift and four-state runs, constraints for
func and shift, and the flow from synthesis to GDS with clock trees,
clock-gate balance, macro clocks, clk_axi balance, repair, routing, a
threshold-voltage ECO on the routed database for setup and hold, and
fill, and the hand-off views. The bench's reset runs start from random states, and the four-state
run carries traffic (test plan, sections 2 and 7). Clock trunks reach
their cells by straight via stacks (specification, section 15), so no
trunk wire runs below M6, and the route stage mends corner spacing between
regular line ends and trunk wires, which the router does not keep against
the held trunks ("Run 7: clock trunks dropped by straight via stacks", section 8). The synthesized
netlist carries every RTL register under its own name, and the sign-off
command's rtl check passed in runs 11, 12c and 13 (the run 11 record,
sections 2 to 4). The router's check over the routed database runs in
tiles within 7.6 GB, and all of its markers but run 11's mended pair lie
on the edges of its own windows, where the layout has metal
("Router's check on the routed database"; 916 of 916 in run 12, 873 of 873 in run 13). Registers far from the
rest of their clock gate's get a copy of the gate, which brought the
port-register spread from 51.2 ps to 37.7 ps (run 12c; 37.2 ps in run
13). The routed ECO mends small setup and hold misses by threshold-voltage
swaps (the run 12 record, section 7), and each input's single
buffer is placed next to its port: on run 13's routed database every
load of a data or reset input lies within 7 um of its port (19 loads
over 5 um, up to 127 um, in run 12).
Release 1.0 is 37d5ec2. The design is one level, so no flat timing across
a hierarchy is needed.

Open:

- The block is not signed off. Release 1.0 ends `SIGNOFF OPEN` on rtl,
  whose two 'tool:' rows came from a netlist that did not carry the RTL's
  register names and encodings; they are removed, since rtl passes on
  the new netlist. Run 13 ends `SIGNOFF FAIL` on electrical: the SE pins
  of `g_bank[0].u_bank.s3_row[30]_reg`, `u_regs.g_param[0].value[0]_reg`,
  `g_param[2].value[9]_reg` and `value[1]_reg`, on one BUFx24 net of the
  scan enable's tree, read up to 0.3231 ns at FF against 0.32 (0.3083 ns
  at SS). No design repair after placement judged that tree, since it is
  constant under case analysis (the run 13 record, section 4). The
  fix (60dd0d9) has not run through routing.
- The routed ECO's slew step reads the stage's own extraction, one model
  for both corners, which saw no pin over the limit in runs 12c and 13,
  where sign-off at FF saw 17 and 4. Slew misses at FF are caught only on
  global routes, with a 30% margin.
- The synthesized netlist depends on the checkout's folder: three
  checkouts whose folder paths have the same length gave 61,587 cells,
  one 10 characters shorter 61,776, and with every source path cut to
  `rtl/` the netlists still differed before ABC, in the order of their
  wires (the run 12 record, section 3). No pass was found to be the
  cause, so a run in a folder path of another length cannot be expected
  to repeat another's netlist.
- The timing model's check at SS misses its 5 ps limit on
  ib_rx_desc_data[42]: by 2.2 ps in run 11, 2.1 ps in run 12c and 0.2 ps
  in run 13 (+5.2 ps on a setup arc), so `make handoff` fails there. Run
  13 has the port's buffer at the port (1.33 fF on the pin, from 5.02),
  which took about 2 ps of the error; the cause of the rest was not found
  (the run 13 record, section 5).
- The margins are thin: release 1.0 had setup +0.6 ps at SS, hold +2.2
  ps at FF, and the worst slew 0.3198 ns against 0.32 at an ICG's SE pin
  at FF; run 13 has setup +2.4 ps and hold +4.3 ps, which the routed ECO
  sets with margins of 2 and 3 ps.
- The hold buffers (10,734 in run 10) sit mostly on scan hops whose skew
  is near zero (10,175 of 10,911 in run 5, "Run 5: clock tree and hold buffer breakdown").
  A hold margin by endpoint class on global routes gave 10,297 buffers
  ("Run 6: hold slack from the repair stages to sign-off", section 5); moving the repair from the
  placement estimate to global routes gave 10,316. Neither was routed,
  and neither is in the flow. About 10,300 buffers are what the change
  from global routes to extraction needs with this tree and scan order.
- An ECO that resizes cells or adds buffers on the routed database is not
  in the flow. The cause of run 5's router runaway was found
  ("Routed ECO: cause of the router runaway"): extraction rewrites every wire of the session's
  database, so routing must not follow it in the same session. A
  three-session ECO routed clean on a small ASAP7 block but has not been
  run on the slice, so the ECO stage still only swaps threshold voltages.
- The router's check in tiles takes 13 minutes at 6 threads, against 4
  minutes for one box over the die, and why the check misses metal at
  its window edges was not found, since the router's source is not on
  the machine.
- Three mutants survive the bench. The test plan (section 8) gives the
  reason that no port shows each of them.
- CI stops at global placement, where the floorplan check cannot judge
  the macro keep-outs and says so.
