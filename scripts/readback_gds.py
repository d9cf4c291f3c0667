# Final GDS, read as a chip's assembly reads it
import re
import sys

import pya

failures = []

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "fmeq":
    failures.append(f"top cells {[cell.name for cell in tops]}, expected fmeq alone")
top = tops[0]

# Layers
# Drawn metal of sky130 (met1 to met5 as 68 to 72, datatype 20) must be there,
# and pin shapes (16) and labels (5) on the layers that carry the block's
# pins: met2 and met3 for signals, met5 for the supplies.
layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
expected = [(number, 20) for number in range(68, 73)]
expected += [(number, datatype) for number in (69, 70, 72) for datatype in (16, 5)]
for number, datatype in expected:
    if (number, datatype) not in layers:
        failures.append(f"layer {number}/{datatype} missing")
print("layers " + " ".join(f"{number}/{datatype}" for number, datatype in layers))

# Outline against the DEF's die
die = None
with open(def_file) as stream:
    units = 1000.0
    for line in stream:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            die = (x0, y0, x1, y1)
            break
if die is None:
    failures.append("no DIEAREA in the DEF")
    die = (0, 0, 0, 0)
box = top.dbbox()
print(f"bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
if abs(box.left - die[0]) > 0.001 or abs(box.bottom - die[1]) > 0.001:
    failures.append(f"bbox origin {box.left} {box.bottom} is not the die's {die[0]} {die[1]}")

# Cells without layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_top()]
if empty:
    failures.append(f"{len(empty)} empty cells, such as {' '.join(sorted(empty)[:5])}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"readback gds top {top.name} layers {len(layers)} bbox {box.width():.3f} x {box.height():.3f} "
      f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
sys.exit(1 if failures else 0)
