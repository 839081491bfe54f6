#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import gate_sim
from gate_sim import CheckError, ROOT

CHAIN_COUNT = 8
MARGIN      = 64

HEADER = re.compile(r"^chain (\d+) (\S+) (\d+)$")
RESULT = re.compile(r"^scan_shift_tb: chain (\d+) length (-?\d+) flushed ([01xz]) unknown_at (-?\d+) "
                    r"compared (\d+) mismatched (\d+) first_mismatch (-?\d+)$")


def read_chains(path):
    """Chains as listed by scan stitching: index to clock and flop count."""
    if not path.is_file():
        raise CheckError(f"no chain list {path}")
    chains  = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = HEADER.match(line)
        if match:
            current = int(match.group(1))
            if current in chains:
                raise CheckError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": match.group(2), "count": int(match.group(3)), "flops": 0}
        elif current is None or " " in line.strip():
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        else:
            chains[current]["flops"] += 1
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for index, chain in chains.items():
        if chain["flops"] != chain["count"]:
            raise CheckError(f"{path}: chain {index} lists {chain['flops']} flops under a count of {chain['count']}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default="build/ccp_slice/final.odb")
    parser.add_argument("--chains", help="chain list, by default scan_chains.txt beside the database")
    parser.add_argument("--patch", help="Tcl applied to the database before the netlist is written")
    arguments = parser.parse_args()

    start    = time.monotonic()
    database = Path(arguments.database)
    listed   = read_chains(Path(arguments.chains) if arguments.chains else database.parent / "scan_chains.txt")
    window   = max(chain["count"] for chain in listed.values()) + MARGIN
    work     = gate_sim.work_folder("scan_shift", database, arguments.patch)

    netlist = gate_sim.write_netlist(database, arguments.patch, work)
    image   = gate_sim.compile_bench("scan_shift_tb", [ROOT / "tb/scan_shift_tb.sv", netlist], work)
    output  = gate_sim.simulate(image, [f"+window={window}"], work, 3600)

    # Bench results
    measured = {}
    for line in output.splitlines():
        match = RESULT.match(line)
        if match:
            index, length, flushed, unknown_at, compared, mismatched, first = match.groups()
            measured[int(index)] = dict(length=int(length), flushed=flushed, unknown_at=int(unknown_at),
                                        compared=int(compared), mismatched=int(mismatched), first=int(first))
        elif line.startswith("scan_shift_tb:") and " done " not in line:
            raise CheckError(f"cannot read bench line '{line}'")
    if sorted(measured) != list(range(CHAIN_COUNT)) or "scan_shift_tb: done" not in output:
        raise CheckError(f"bench reported chains {sorted(measured)}, see {work / 'simulate.log'}")

    # Verdict by chain
    failures = 0
    for index in range(CHAIN_COUNT):
        result = measured[index]
        chain  = listed.get(index, {"clock": "unlisted", "count": None})
        length = result["length"]
        faults = []
        if result["unknown_at"] == 0:
            faults.append("unknown after flush")
        elif result["unknown_at"] > 0:
            faults.append(f"unknown at shift {result['unknown_at']}")
        elif length < 0:
            faults.append(f"no marker within {window} shifts")
        else:
            if length != chain["count"]:
                faults.append(f"listed with {chain['count']}")
            if result["flushed"] != str(length % 2):
                faults.append(f"flushed to {result['flushed']}, parity of {length} is {length % 2}")
            if result["mismatched"] > 0:
                faults.append(f"first mismatch at shift {result['first']}")
        verdict = "pass" if not faults else "FAIL " + ", ".join(faults)
        failures += bool(faults)
        shown = length if length > 0 else "-"
        print(f"scan_shift: chain {index} {chain['clock']:<8} length {shown:>5}  "
              f"pattern {result['mismatched']} of {result['compared']} bits wrong  {verdict}")

    shifting = sum(1 for result in measured.values() if result["length"] > 0)
    count_ok = len(listed) == CHAIN_COUNT and sorted(listed) == list(range(CHAIN_COUNT)) and shifting == CHAIN_COUNT
    print(f"scan_shift: {len(listed)} chains listed, {shifting} shift, {CHAIN_COUNT - failures} pass, "
          f"{time.monotonic() - start:.0f} s")
    if failures or not count_ok:
        print("scan_shift: FAIL")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
