# Kereru-CCP slice

`ccp_slice` is the congestion-control translation proxy of one 400GbE/NDR
port pair of an InfiniBand-to-Ethernet gateway. It checks every IB
descriptor against its flow's DCQCN token bucket and returns a pass or
defer verdict, releases deferred flows with XON events, maps Ethernet CE
marks to IB FECN, consumes the CNPs of the flows it rate-limits, and
answers BECN-marked IB packets with RoCEv2 CNP headers. It holds 2,048
flows in twelve `fakeram_256x128` macros and is built flat on ASAP7 at
1.0625 GHz. The chip top places eight of them.

<img src="runs/placed_run2.png" width="420" alt="ccp_slice after detailed placement, run 2">

The picture shows run 2 after detailed placement: the macro row along the
north edge as six face-to-face pairs, sender table at the west end, and the
logic below.

**Status: not signed off.** The design is specified, modelled, written,
tested and placed at the real clock. Clock tree, routing, GDS and the full
sign-off run have not been reached. The figures below come from commit
7b00d86 (RTL of 6b8cf61) unless a row says otherwise.

## Targets and results

The following table gives each target against what was measured, with the
run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| I2E throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload`, CI sign-off run |
| E2I throughput, sustained workload | 1000 per kcycle | 1000 | bench `test=workload` |
| Verdict latency without contention | at most 6 edges | 6 | bench `test=latency` |
| One flow, BANKS = 2 | 750 per kcycle | 758 | bench `test=rates` |
| Distinct flows of one macro | about 440 per kcycle | 461 | bench `test=rates` |
| Bench runs pass | all 10 | 10 of 10 | `signoff --only lock,design,bench` |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 17 of 20 | `signoff --only mutants` |
| RTL coverage, all runs | 90% of lines and branches | 100% of 837 lines, 100% of 333 branches | `signoff --only bench,mutants,coverage` on the testbench of the commit that added the coverage runs |
| Placed instances | about 50,000 | 69,239 (taps included) | run 2 |
| Utilization at floorplan | 56% | 56.0% planned, 55% after repair | run 2 |
| Outline | 3:2, long side horizontal | core 270.4 x 179.3 um, die 274.8 x 183.6 um | run 2 |
| Setup at SS, func, placed | WNS no worse than -47 ps | +0.97 ps, TNS 0 | run 2 (ideal clocks, placement parasitics) |
| Setup at SS, shift, placed | met | +529 ps | run 2 |
| Unpadded flip-flops and pin-dense cells | 0 | 0 | run 2, legalization stage |
| Power shapes on reserved tracks | 0 | 0 | run 2, power grid stage |
| Hold at SS and FF | met | not reached (no clock tree) | -- |
| SLVT share | at most 32% | 13.8% at synthesis | synthesis of run 1 |
| Static IR drop | at most 3% | not reached | -- |
| Trunk segments below M6, shapes on reserved tracks (routed) | 0 | not reached | -- |

BANKS is 2, chosen from the trial synthesis counts in runs/sizing.rst.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts (for synthesis), OpenROAD, Yosys with read_slang,
Verilator, Python 3 and the ASAP7 kit as installed. `.ci/run` installs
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

Other targets: `make synth`, `make floorplan`, `make gplace`, `make place`,
`make check-floorplan`, `make picture`, `make BANKS=8 synth` for a sizing
run. Each stage reruns when the hash of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface specification, design review, test plan |
| rtl/ | SystemVerilog, one module per file |
| sim/ | the project's overwrite model of the macro |
| model/ | reference model and throughput model (`python3 -m unittest` from the root) |
| tb/ | self-checking top-level testbench |
| flow/ | synthesis script, constraints, Tcl stages |
| scripts/ | floorplan and scan check, layout picture |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | table of runs, run records, layout picture |

## Closed and open

Closed: specification and interface, review table with findings DR-01 to
DR-18, the second review's cases and the design work's own, reference
model, all RTL units, the testbench (10 runs passing, mutants passing),
constraints for func and shift, sizing, the flow through detailed
placement with timing met at SS in func (ideal clocks).

Open, each listed in signoff/pending:

- Clock trees, routing, GDS and the whole sign-off run, so hold, clocks,
  parasitics, electrical, IR drop, DRC and LVS are unmeasured.
- Placed instances are 69,239 against the plan's 50,000, because a bank
  costs about 19,000 cells at BANKS = 2 (runs/sizing.rst).
- CI stops at global placement, where the floorplan check cannot judge
  the macro keep-outs and says so. The keep-outs pass on the legalized
  database of run 2.
- RTL assertions fire before reset from a random start state, so the RTL
  bench runs start from the simulator's default state. Gate-level runs
  (which have no assertions) have not run.
- There is one level, so no flat timing across a hierarchy is needed.
