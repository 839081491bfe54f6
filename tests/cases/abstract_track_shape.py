#!/usr/bin/env python3
# ============================================================================
# abstract_track_shape.py : M6 wire on a reserved track in the GDS
# ============================================================================

import os
import sys

import klayout.db as kdb

lef_in, gds_in, lef_out, gds_out = sys.argv[1:5]

# The first gap between the abstract's M6 obstructions is a reserved track,
# and a 5 um wire of a third of the gap's height is drawn along its centre.
# M6 is layer 60/0 in the kit's layer map.
lines = open(lef_in).read().splitlines()
layer = lines.index("    LAYER M6 ;", lines.index("  OBS"))
spans = []
for line in lines[layer + 1:]:
    words = line.split()
    if words[0] != "RECT":
        break
    spans.append((float(words[2]), float(words[4])))
spans.sort()
low = spans[0][1]
high = spans[1][0]
centre = (low + high) / 2
half = (high - low) / 6

layout = kdb.Layout()
layout.read(gds_in)
top = layout.top_cell()
top.shapes(layout.layer(60, 0)).insert(kdb.DBox(20.0, centre - half, 25.0, centre + half))
layout.write(gds_out)

if os.path.lexists(lef_out):
    os.remove(lef_out)
os.symlink(os.path.abspath(lef_in), lef_out)
print(f"case: M6 wire at y {centre:.3f} um in {gds_out}")
