#!/usr/bin/env python3
# ============================================================================
# abstract_obstructed_track.py : M6 obstruction over a reserved track
# ============================================================================

import os
import sys

lef_in, gds_in, lef_out, gds_out = sys.argv[1:5]
lines = open(lef_in).read().splitlines()

# The first gap between the M6 obstructions is a reserved track. A 5 um
# obstruction is drawn across it.
start = lines.index("  OBS")
layer = lines.index("    LAYER M6 ;", start)
spans = []
for line in lines[layer + 1:]:
    words = line.split()
    if words[0] != "RECT":
        break
    spans.append((float(words[2]), float(words[4])))
spans.sort()
low = spans[0][1]
high = spans[1][0]
lines.insert(layer + 1, f"      RECT 20.000 {low:.3f} 25.000 {high:.3f} ;")

with open(lef_out, "w") as lef:
    lef.write("\n".join(lines) + "\n")
if os.path.lexists(gds_out):
    os.remove(gds_out)
os.symlink(os.path.abspath(gds_in), gds_out)
print(f"case: M6 obstruction from y {low:.3f} to {high:.3f} um")
