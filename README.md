# Kereru-CCP slice

`ccp_slice` is the congestion-control translation proxy of one 400GbE/NDR
port pair of an InfiniBand-to-Ethernet gateway. It checks every IB
descriptor against its flow's DCQCN token bucket and returns a pass or
defer verdict, releases deferred flows with XON events, maps Ethernet CE
marks to IB FECN, consumes the CNPs of the flows it rate-limits, and
answers BECN-marked IB packets with RoCEv2 CNP headers. It holds 2,048
flows in twelve `fakeram_256x128` macros and is built flat on ASAP7 at
1.0625 GHz. The chip top places eight of them.

<img src="runs/routed.png" width="420" alt="ccp_slice after detailed routing, run 3">

The picture shows run 3 after detailed routing, M2 to M7: the macro row
along the north edge as six face-to-face pairs, the sender table at the
west end, the banks' logic below their macros and E2I along the south band.

**Status: not signed off.** The design has been built once from synthesis
to GDS and through the whole sign-off run (run 3), which ends `SIGNOFF
OPEN`: 24 checks pass and rtl, slack, clocks and electrical are open, each
listed in signoff/pending with its figure. The RTL is frozen at 6b8cf61.
The figures below come from run 3 (commit 4ba2e50, RTL of 6b8cf61)
unless a row says otherwise.

## Targets and results

The following table gives each target against what was measured, with the
run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| I2E throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, run 3 sign-off |
| E2I throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, run 3 sign-off |
| Verdict latency without contention | at most 6 edges | 6 | bench `test=latency`, run 3 sign-off |
| One flow, BANKS = 2 | 750 per kcycle | 758 | bench `test=rates` |
| Distinct flows of one macro | about 440 per kcycle | 461 | bench `test=rates` |
| Bench runs pass, RTL | all 10 | 10 of 10 | run 3 sign-off |
| Gate-level runs, final netlist, random and all-ones starts | all | 20 of 20 | run 3 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | pass | run 3 sign-off |
| RTL coverage, all runs | 90% of lines and branches | 100% of 837 lines, 100% of 333 branches | run 3 sign-off |
| Setup at SS, func, extracted | met | -170 ps, 1,958 endpoints, 140.8 ns in all (open) | run 3 sign-off |
| Hold at SS, TT and FF, func | met | -2.7 ps at FF, 3 endpoints (open) | run 3 sign-off |
| Hold, shift | met | -76 ps at SS, reset pin to its synchronizer (open) | run 3 sign-off |
| Setup, shift | met | met | run 3 sign-off |
| Port registers' clock spread | 5% of the period | 50.5 ps against 47.1 at SS (open) | run 3 sign-off |
| Clock-pin slew at TT | 60 ps | 147 ps on 125 pins (open) | run 3 sign-off |
| Slew, capacitance, fanout | Liberty's | slew 0.91 ns at SS on 303 pins behind two tie cells (open) | run 3 sign-off |
| Static IR drop, each rail | at most 3% | pass | run 3 sign-off |
| DRC, LVS | clean | pass | run 3 sign-off |
| Router violations | 0 | 0 | run 3, detailed route and sign-off |
| Global route overflow | 0 | 0 on every layer | run 3 |
| Power, workload | recorded | 88.3 mW | run 3 sign-off |
| Placed instances | about 50,000 | 79,036 (taps included, fill left out; 6,993 hold and 2,614 clock buffers) | run 3, design figures |
| Utilization | 56% at floorplan | 56.0% planned, 57.78% routed | run 3, floorplan stage and design figures |
| Outline | 3:2, long side horizontal | core 270.432 x 179.280 um, die 274.752 x 183.600 um | run 3, floorplan stage |
| SLVT share | at most 32% | 9.15% | run 3, design figures |
| Unpadded flip-flops and pin-dense cells, routed | 0 | 0 | run 3, rule report |
| Shapes on reserved tracks, power via landings included, routed | 0 | 0 | run 3, rule report |
| Clock trunk segments below M6, routed | 0 | 8,955 jogs of 0.2 to 0.5 um on M2 to M5 (open) | run 3, rule report |
| Macro clock lead at FF | at least 30 ps | 33 to 49 ps at the clock stage, -25 to +18 ps in the design figures (open) | run 3 |
| Scan shift, eight chains | every chain shifts | 8 of 8 | run 3, scan shift run |
| Four-state run, control outputs after reset | none unknown | 0 of 15 unknown | run 3, four-state run |

BANKS is 2, chosen from the trial synthesis counts in runs/sizing.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts (for synthesis and the GDS merge), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog (scan shift and four-state
runs), KLayout, Python 3 and the ASAP7 kit as installed. `.ci/run` installs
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
hold buffers) at SS and FF, the scan shift simulation and the four-state
run, each also against its bad inputs in tests/cases/. It takes hours and
runs outside CI. The design is one level, so no flat timing across a
hierarchy is needed.

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make cts`, `make grt`, `make route`, `make gds`, `make rule-report`,
`make design-figures`, `make scan-shift`, `make four-state`,
`make check-floorplan`, `make picture`, `make BANKS=8 synth` for a sizing
run. Each stage reruns when the hash of its inputs changes.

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
(frozen at 6b8cf61), testbench with full line and branch coverage, scan
shift and four-state runs, constraints for func and shift, the flow from
synthesis to GDS with clock trees, macro clocks, clk_axi balance, repair,
routing and fill, and one whole sign-off run (run 3, runs/run3_first_full_pass.rst),
whose passing checks include equivalence, crossings, gate-level runs,
power, IR drop, routing, DRC and LVS. The design is one level, so no flat
timing across a hierarchy is needed.

Open, each listed in signoff/pending with its figure:

- Setup misses by 170 ps at SS into the macros. The bank's S1 flow
  compares must move one stage earlier in the RTL (run 3 record,
  section 3), which is the first change the frozen RTL calls for.
- Hold misses by 2.7 ps at FF in func and by 76 ps in shift from the reset
  pins; slew misses behind two shared tie cells. An ECO stage for both
  stopped in detailed routing (DRT-1231) and is not in the flow yet.
- Clock skew of the clk_core tree (113 to 129 ps), the port registers'
  spread at SS and the clock-pin slew of one E2I leaf net.
- Clock trunks run on M6 and M7, but the rule report counts 8,955 short
  pin-access jogs below M6. Leaf nets run on M6 and M7 as well.
- The macro clock lead is read as 33 to 49 ps by the clock stage and as
  -25 to +18 ps by the design figures; the cause of the difference is not
  found. Sign-off's hold check passes at every macro pin.
- The formal RTL-to-netlist check leaves 662 registers undecided and one
  output unmatched; equivalence of the synthesized and final netlists and
  all gate-level runs pass.
- Placed instances are 79,036 against the plan's 50,000.
- The four-state run has no traffic, so it cannot show a clock gate that
  lost its reset term. RTL assertions fire before reset from a random
  start state, so the RTL bench runs start from the simulator's default
  state.
- CI stops at global placement, where the floorplan check cannot judge
  the macro keep-outs and says so.
