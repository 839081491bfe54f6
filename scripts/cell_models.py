#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for every threshold flavour
# ============================================================================

import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

# The kit ships RVT models only. LVT and SLVT cells have the same function.
FLAVOURS = ("R", "L", "SL")

# Flip-flop and latch outputs get a small delay, because the simulation
# has no timing and a clock that passes more buffers or a clock gate would
# otherwise see data launched at the same edge. Clock gate outputs keep
# none, since they are clocks.
OUTPUT_DELAY_NS = 0.01

PHYSICAL_CELLS = (
    "TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
    "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10",
)

PRIMITIVE         = re.compile(r"^primitive\s.*?^endprimitive\s*$", re.M | re.S)
STORING_CELL      = re.compile(r"^\s*altos_(?:dff|latch)\w* \(int_fwire_IQN?,(?!.*int_fwire_test)", re.M)
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def write(output, kit=KIT):
    sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise RuntimeError(f"expected 5 RVT model files in {kit}, found {len(sources)}")

    # Primitives once, since every file repeats them
    primitives = {}
    bodies = []
    for source in sources:
        text = source.read_text()
        for block in PRIMITIVE.findall(text):
            primitives.setdefault(block.split()[1], block)
        text = PRIMITIVE.sub("", text)
        storing = len(STORING_CELL.findall(text))
        text, delayed = SEQUENTIAL_OUTPUT.subn(rf"\1buf #({OUTPUT_DELAY_NS}) (\2, \3);", text)
        if delayed != storing:
            raise RuntimeError(f"{delayed} of {storing} storing cells in {source.name} got a delay")
        bodies.append((source.name, text))

    # Modules by flavour
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for name, text in bodies:
            lines.append(f"// {name} as flavour {flavour}")
            lines.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} "))
        for cell in PHYSICAL_CELLS:
            lines.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule")

    output = Path(output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"cell models: {len(primitives)} primitives, flavours {' '.join(FLAVOURS)}, {output}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT.v")
    try:
        write(sys.argv[1])
    except (OSError, RuntimeError) as error:
        sys.exit(f"cell models: {error}")
