#!/usr/bin/env python3
# ============================================================================
# four_state.py : control outputs known after reset, gate level
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

import gate_sim
from gate_sim import CheckError, ROOT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/ccp_slice/final.odb")
    parser.add_argument("--patch", help="Tcl applied to the database before the netlist is written")
    parser.add_argument("--netlist", help="simulate this netlist (synthesis output, for one) instead of a database")
    parser.add_argument("--idle-cycles", type=int, default=200)
    arguments = parser.parse_args()

    start = time.monotonic()
    work  = gate_sim.work_folder("four_state", arguments.netlist or arguments.database, arguments.patch)

    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file():
            raise CheckError(f"no netlist {netlist}")
    else:
        netlist = gate_sim.write_netlist(arguments.database, arguments.patch, work)
    image  = gate_sim.compile_bench("four_state_tb", [ROOT / "tb/four_state_tb.sv", netlist], work)
    output = gate_sim.simulate(image, [f"+idle_cycles={arguments.idle_cycles}"], work, 1200)

    lines = [line for line in output.splitlines() if line.startswith("four_state:")]
    for line in lines:
        print(line)
    passed = bool(lines) and lines[-1] == "four_state: PASS" and not any(" FAIL" in line for line in lines)
    print(f"four_state: {time.monotonic() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four_state: FAIL {error}")
        sys.exit(1)
