# ============================================================================
# gate_sim.py : netlist, cell models and Icarus runs for gate-level checks
# ============================================================================

import os
import subprocess
import time
from pathlib import Path

import cell_models

ROOT        = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "sim/fakeram_256x128.v"

# The scratch folders lie in the build folder, so that two checkouts on one
# machine never share them. GATE_SIM_WORK moves them elsewhere.
BUILD = ROOT / os.environ.get("BUILD", "build/ccp_slice")
CACHE = Path(os.environ.get("GATE_SIM_WORK", BUILD / "gate_sim"))


class CheckError(Exception):
    pass


def step(name, command, log, timeout, env=None):
    """Runs one tool with its output in log, and fails on any error."""
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=env, timeout=timeout, stdin=subprocess.DEVNULL)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} ran past {timeout} s, see {log}")
        except FileNotFoundError as error:
            raise CheckError(f"{name} cannot start: {error}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{name} exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    print(f"{name}: {seconds:.0f} s")
    return Path(log).read_text(errors="replace")


def write_netlist(database, patch, work):
    """Writes the netlist of a database, after an optional Tcl patch."""
    database = Path(database)
    if not database.is_file():
        raise CheckError(f"no database {database}")
    netlist = work / "netlist.v"
    env = dict(os.environ, NETLIST_DB=str(database.resolve()), NETLIST_VERILOG=str(netlist),
               NETLIST_PATCH=str(Path(patch).resolve()) if patch else "")
    output = step("netlist", ["openroad", "-no_init", "-threads", "1", "-exit",
                              str(ROOT / "scripts/write_netlist.tcl")],
                  work / "netlist.log", 600, env)
    for line in output.splitlines():
        if line.startswith("netlist:"):
            print(line)
    if "Error" in output or not netlist.is_file():
        raise CheckError(f"netlist not written, see {work / 'netlist.log'}")
    return netlist


def compile_bench(top, sources, work):
    """Compiles a bench with the netlist, the cell models and the macro model."""
    cells = work / "cells.v"
    try:
        cell_models.write(cells)
    except (OSError, RuntimeError) as error:
        raise CheckError(f"cell models: {error}")
    image = work / f"{top}.vvp"
    step("compile", ["iverilog", "-g2012", "-s", top, "-o", str(image),
                     *map(str, sources), str(cells), str(MACRO_MODEL)],
         work / "compile.log", 900)
    return image


def simulate(image, plusargs, work, timeout):
    return step("simulate", ["vvp", "-n", str(image), *plusargs], work / "simulate.log", timeout)


def work_folder(check, source, patch):
    """Scratch folder of one run, named by check, input and patch."""
    parts = [check, Path(source).stem] + ([Path(patch).stem] if patch else [])
    work  = CACHE / "-".join(parts)
    work.mkdir(parents=True, exist_ok=True)
    return work
