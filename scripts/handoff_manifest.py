#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : manifest of the hand-off views
# ============================================================================

import glob
import gzip
import hashlib
import os
import re
import sys

import klayout.db as kdb

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")


# ----------------------------------------------------------------------------
# Counts of each kind of view
# ----------------------------------------------------------------------------
def gds_contents(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox()
    vias = sum(1 for instance in top.each_inst() if instance.cell.name.lower().startswith("via"))
    cells = top.child_instances() - vias
    return (f"top cell {top.name}, {box.width():.3f} x {box.height():.3f} um,"
            f" {cells:,} cell instances and {vias:,} vias")


def lef_contents(path):
    text = open(path).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    pins = re.findall(r"PIN \S+\n\s+DIRECTION (\w+) ;\n\s+USE (\w+) ;", text)
    inputs = sum(1 for direction, use in pins if direction == "INPUT")
    outputs = sum(1 for direction, use in pins if direction == "OUTPUT")
    clocks = sum(1 for direction, use in pins if use == "CLOCK")
    supplies = sum(1 for direction, use in pins if use in ("POWER", "GROUND"))
    obstructions = text[text.index("  OBS"):]
    layers = [f"{layer} {len(rects.split('RECT')) - 1}"
              for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", obstructions)]
    return (f"{size.group(1)} x {size.group(2)} um, {inputs} inputs ({clocks} clocks), {outputs} outputs,"
            f" {supplies} supply pins; obstructions {', '.join(layers)}")


def verilog_contents(path):
    ports = 0
    instances = 0
    masters = set()
    for line in open(path):
        match = re.match(r" (input|output|inout) (?:\[(\d+):(\d+)\] )?\S+;", line)
        if match:
            ports += abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            continue
        match = re.match(r" (\S+) (\S+)\s+\(", line)
        if match and match.group(1) not in ("wire", "assign", "module"):
            instances += 1
            masters.add(match.group(1))
    return f"{instances:,} instances of {len(masters)} cells, {ports} port bits"


def spef_contents(path):
    nets = 0
    ports = 0
    section = None
    design = None
    for line in open(path):
        if line.startswith("*DESIGN "):
            design = line.split('"')[1]
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            nets += 1
            section = None
        elif section == "ports" and line.startswith("*"):
            section = None
        elif section == "ports" and line.strip():
            ports += 1
    return f"design {design}, {nets:,} nets, {ports} ports"


def sdc_contents(path):
    commands = {}
    for line in open(path):
        word = line.split(" ", 1)[0].strip()
        if word.startswith("set_") or word.startswith("create_"):
            commands[word] = commands.get(word, 0) + 1
    return ", ".join(f"{count} {name}" for name, count in sorted(commands.items()))


def liberty_contents(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = re.sub(r"/\*.*?\*/", "", opener(path, "rt").read(), flags=re.S)
    library = re.search(r"library\s*\(\s*\"?([^\s\")]+)", text)
    cells = len(re.findall(r"\bcell\s*\(", text))
    pins = len(re.findall(r"\bpin\s*\(", text))
    buses = len(re.findall(r"\bbus\s*\(", text))
    return f"library {library.group(1) if library else '?'}, {cells} cells, {pins} pins, {buses} buses"


def rules_contents(path):
    counts = re.findall(r"^(\S.*?)\s{2,}(\d+)$", open(path).read(), re.M)
    open_rules = [f"{name} {count}" for name, count in counts if int(count) > 0]
    if len(counts) < 4:
        return None
    return "every rule met" if not open_rules else "not met: " + ", ".join(open_rules)


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
def main():
    folder = sys.argv[1]
    views = [
        ("GDS with fill", "ccp_slice.gds", gds_contents),
        ("routed database", "ccp_slice.odb", None),
        ("abstract", "ccp_slice.lef", lef_contents),
        ("netlist", "ccp_slice.v", verilog_contents),
        ("netlist with fill and taps", "ccp_slice_physical.v", verilog_contents),
    ]
    views += [(f"parasitics, {corner.upper()}", f"ccp_slice_{corner}.spef", spef_contents) for corner in CORNERS]
    views += [(f"constraints, {mode}, {corner.upper()}", f"ccp_slice_{mode}_{corner}.sdc", sdc_contents)
              for mode in MODES for corner in CORNERS]
    views += [("rule report", "rule_report.txt", rules_contents)]
    libraries = sorted(glob.glob(os.path.join(folder, "*.lib")) + glob.glob(os.path.join(folder, "*.lib.gz")))
    views += [("timing model", os.path.basename(path), liberty_contents) for path in libraries]

    rows = []
    missing = []
    for label, name, reader in views:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            missing.append(name)
            rows.append((label, name, "missing", "--"))
            continue
        contents = reader(path) if reader else "routed and filled database that every other view was written from"
        if contents is None:
            missing.append(name)
            contents = "unreadable"
        size = os.path.getsize(path)
        size = f"{size / 1e6:.1f} MB" if size >= 1e5 else f"{size / 1e3:.1f} kB"
        rows.append((label, name, size, contents))
    if not libraries:
        missing.append("timing model (*.lib)")
        rows.append(("timing model", "*.lib", "missing", "--"))

    lines = ["ccp_slice hand-off views, listed by scripts/handoff_manifest.py", ""]
    lines.append(f"{'View':<30} {'File':<26} {'Size':>10}  Contents")
    for label, name, size, contents in rows:
        lines.append(f"{label:<30} {name:<26} {size:>10}  {contents}")
    lines += ["", "SHA-256"]
    for label, name, reader in views:
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            digest = hashlib.sha256()
            with open(path, "rb") as view:
                for block in iter(lambda: view.read(1 << 20), b""):
                    digest.update(block)
            lines.append(f"{digest.hexdigest()}  {name}")

    with open(os.path.join(folder, "manifest.txt"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if missing:
        print(f"handoff: FAIL missing or unreadable: {', '.join(missing)}")
        sys.exit(1)
    print(f"handoff: {len(rows)} views listed in {os.path.join(folder, 'manifest.txt')}")


if __name__ == "__main__":
    main()
