#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : reserved tracks open in the abstract and GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def error(message):
    print(f"abstract: ERROR {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Rules, kit and database
# ----------------------------------------------------------------------------
def read_rules(path):
    text = open(path).read()
    layers = re.search(r"^set rules_reserved_layers\s+\{([^}]*)\}", text, re.M)
    every = re.search(r"^set rules_reserved_every\s+(\d+)", text, re.M)
    if not layers or not every:
        error(f"no reserved layers or spacing in {path}")
    return layers.group(1).split(), int(every.group(1))


def read_tech_layers(path):
    layers = {}
    name = None
    for line in open(path):
        line = line.split("#")[0].strip()
        match = re.match(r"LAYER (\S+)$", line)
        if match:
            name = match.group(1)
            layers[name] = {"order": len(layers)}
            continue
        if name is None:
            continue
        if line == f"END {name}":
            name = None
            continue
        words = line.rstrip(" ;").split()
        if len(words) == 2 and words[0] in ("TYPE", "DIRECTION", "WIDTH", "SPACING"):
            layers[name].setdefault(words[0].lower(), words[1])
    return layers


def read_kit_tracks(path):
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks":
            options = dict(zip(words[2::2], words[3::2]))
            tracks.setdefault(words[1], options)
    return tracks


def read_def_header(path):
    units = None
    die = None
    tracks = {}
    for line in open(path):
        if line.startswith("COMPONENTS"):
            break
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = tuple(int(value) for value in match.groups())
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
        if match:
            axis, origin, count, step, layer = match.groups()
            tracks.setdefault((layer, axis), (int(origin), int(count), int(step)))
    if units is None or die is None:
        error(f"no units or die area in {path}")
    return units, die, tracks


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Only the statements that the hand-off LEF uses are read. Any other line
# stops the check, so a shape that it cannot read is never taken as clear.
def read_lef(path, units):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    signal_pins = 0
    supply_pins = 0
    context = []
    layer = None
    use = None
    header = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END UNITS")
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(" ;").split()
        where = context[-1] if context else None
        if where is None and line.startswith(header):
            continue
        if where is None and words[0] == "MACRO":
            macro = words[1]
            context.append("macro")
        elif where is None and line == "END LIBRARY":
            context.append("end")
        elif where == "macro" and words[0] in ("CLASS", "FOREIGN"):
            continue
        elif where == "macro" and words[0] == "ORIGIN" and words[1:] == ["0", "0"]:
            continue
        elif where == "macro" and words[0] == "SIZE" and len(words) == 4:
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif where == "macro" and words[0] == "PIN":
            use = None
            context.append("pin")
        elif where == "macro" and words[0] == "OBS":
            layer = None
            context.append("obs")
        elif where == "macro" and words == ["END", macro]:
            context.pop()
        elif where == "pin" and words[0] in ("DIRECTION", "USE"):
            if words[0] == "USE":
                use = words[1]
        elif where == "pin" and words[0] == "PORT":
            layer = None
            context.append("port")
        elif where == "pin" and words[0] == "END" and len(words) == 2:
            if use in ("POWER", "GROUND"):
                supply_pins += 1
            else:
                signal_pins += 1
            context.pop()
        elif where in ("port", "obs") and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif where in ("port", "obs") and words[0] == "RECT" and len(words) == 5 and layer:
            box = tuple(round(float(value) * units) for value in words[1:])
            target = pins if where == "port" else obstructions
            target.setdefault(layer, []).append(box)
        elif where in ("port", "obs") and words == ["END"]:
            context.pop()
        else:
            error(f"unparsed line {number} of {path}: {line}")
    if macro is None or size is None or context != ["end"]:
        error(f"{path} holds no complete macro")
    return macro, size, pins, obstructions, signal_pins, supply_pins


def gds_layer_numbers(path):
    text = open(path).read()
    return {name: int(layer) for name, layer in re.findall(r"'(\w+) : (\d+)/\d+'", text)}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--rules", required=True)
    arguments = parser.parse_args()

    reserved_layers, every = read_rules(arguments.rules)
    tech = read_tech_layers(f"{arguments.platform}/lef/asap7_tech_1x_201209.lef")
    kit_tracks = read_kit_tracks(f"{arguments.platform}/openRoad/make_tracks.tcl")
    units, die, def_tracks = read_def_header(arguments.def_path)
    die_x1, die_y1, die_x2, die_y2 = die

    # Reserved tracks, as rules.tcl finds them: every fifth track of the
    # layer's own direction, counted from the first track of the kit's grid.
    # The database's grid must be the kit's, or the positions would not be
    # those that the flow reserved.
    reserved = {}
    for name in reserved_layers:
        layer = tech[name]
        horizontal = layer["direction"] == "HORIZONTAL"
        axis = "y" if horizontal else "x"
        low, high = (die_y1, die_y2) if horizontal else (die_x1, die_x2)
        kit = kit_tracks[name]
        offset = round(float(kit[f"-{axis}_offset"]) * units)
        step = round(float(kit[f"-{axis}_pitch"]) * units)
        origin = low + offset
        count = (high - origin) // step + 1
        database = def_tracks.get((name, axis.upper()))
        if database != (origin, count, step):
            print(f"abstract: FAIL {name} tracks of the database {database} are not the kit's {(origin, count, step)}")
            sys.exit(1)
        width = round(float(layer["width"]) * units)
        spacing = round(float(layer["spacing"]) * units)
        centres = [origin + index * step for index in range(0, count, every)]
        reserved[name] = (horizontal, centres, width, spacing)
        print(f"abstract: {name} tracks along {axis} from {origin}, step {step}, {count} tracks as in the database,"
              f" {len(centres)} reserved")

    macro, size, pins, obstructions, signal_pins, supply_pins = read_lef(arguments.lef, units)
    if size != (die_x2 - die_x1, die_y2 - die_y1):
        print(f"abstract: FAIL the abstract's size {size} is not the die's")
        sys.exit(1)
    top_level = max(tech[name]["order"] for name in reserved_layers)
    signal_layers = [name for name, layer in tech.items()
                     if layer.get("type") == "ROUTING" and layer["order"] <= top_level]
    missing = [name for name in signal_layers if name not in obstructions]
    if missing or signal_pins == 0 or supply_pins == 0:
        error(f"the abstract lacks obstructions on {missing or 'no layer'}, or has no signal or supply pins")
    obstruction_count = sum(len(boxes) for boxes in obstructions.values())
    print(f"abstract: lef {macro}, {signal_pins} signal pins, {supply_pins} supply pins,"
          f" {obstruction_count} obstructions on {signal_layers[0]} to {signal_layers[-1]}")

    # Abstract on reserved tracks
    # Each reserved track must stay clear for its wire and one spacing on
    # each side, or the chip top cannot route a legal wire along it.
    lef_hits = 0
    for name, (horizontal, centres, width, spacing) in reserved.items():
        clearance = width // 2 + spacing
        first = centres[0]
        pitch = centres[1] - centres[0]
        boxes = obstructions.get(name, []) + pins.get(name, [])
        for x1, y1, x2, y2 in boxes:
            low, high = (y1 + die_y1, y2 + die_y1) if horizontal else (x1 + die_x1, x2 + die_x1)
            index = max(0, (low - clearance - first) // pitch + 1)
            centre = first + index * pitch
            if index < len(centres) and centre - clearance < high and centre + clearance > low:
                lef_hits += 1
    print(f"abstract: lef obstructions and pins on reserved tracks: {lef_hits}")

    # GDS on reserved tracks
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if top is None or top.name != macro:
        error(f"the GDS has no single top cell {macro}")
    numbers = gds_layer_numbers(f"{arguments.platform}/KLayout/asap7.lyt")

    def gds_region(name):
        region = kdb.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == numbers[name]:
                region.insert(kdb.Region(top.begin_shapes_rec(index)))
        return region

    def to_gds(box):
        x1, y1, x2, y2 = box
        scale = 1.0 / (units * layout.dbu)
        return kdb.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))

    gds_hits = 0
    for name, (horizontal, centres, width, spacing) in reserved.items():
        tracks = kdb.Region()
        for centre in centres:
            if horizontal:
                tracks.insert(to_gds((die_x1, centre - width // 2, die_x2, centre + width // 2)))
            else:
                tracks.insert(to_gds((centre - width // 2, die_y1, centre + width // 2, die_y2)))
        shapes = gds_region(name)
        if shapes.is_empty():
            error(f"the GDS has no shape on {name}")
        hits = shapes.overlapping(tracks).count()
        gds_hits += hits
        print(f"abstract: gds {name}, {hits} of {shapes.count()} shapes on reserved tracks")

    # GDS outside the abstract
    # Every shape of the layout on a routing layer must lie under an
    # obstruction or a pin of the abstract, or the chip top could route
    # into it.
    uncovered = 0
    for name in [name for name, layer in tech.items() if layer.get("type") == "ROUTING" and name in numbers]:
        covered = kdb.Region()
        for box in obstructions.get(name, []) + pins.get(name, []):
            x1, y1, x2, y2 = box
            covered.insert(to_gds((x1 + die_x1, y1 + die_y1, x2 + die_x1, y2 + die_y1)))
        outside = (gds_region(name) - covered).count()
        if outside:
            print(f"abstract: gds {name}, {outside} shapes outside the abstract's obstructions and pins")
        uncovered += outside
    print(f"abstract: gds shapes outside the abstract's obstructions and pins: {uncovered}")

    if lef_hits or gds_hits or uncovered:
        print(f"abstract: FAIL {lef_hits} abstract shapes and {gds_hits} GDS shapes on reserved tracks,"
              f" {uncovered} GDS shapes outside the abstract")
        sys.exit(1)
    print(f"abstract: PASS every reserved {' and '.join(reserved)} track is open in the abstract and empty"
          " in the GDS, and the abstract covers the layout")


if __name__ == "__main__":
    main()
