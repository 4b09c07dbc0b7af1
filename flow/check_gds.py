# Read-back check of the hand-off GDS

import re
import sys
import pya

# Read the die from the final DEF
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            x0, y0, x1, y1 = (int(value) / units for value in re.findall(r"-?\d+", line))
            break

# Check that the GDS has one top cell, the die's, with the die's outline
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox()
print(f"View check: {gds} has top cells {', '.join(tops)}, outline {box}, {layout.layers()} layers", flush=True)
faults = []
if tops != ["heligoland"]:
    faults.append("the only top cell must be heligoland")
if max(abs(box.left - x0), abs(box.bottom - y0), abs(box.right - x1), abs(box.top - y1)) > 0.001:
    faults.append(f"the outline differs from the die ({x0},{y0};{x1},{y1})")
for fault in faults:
    print(f"View check: {fault}")
print(f"View check: {'FAIL' if faults else 'pass'}, {gds}", flush=True)
sys.exit(1 if faults else 0)
