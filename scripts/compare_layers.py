# Layers of two GDS files that differ, against the layers a change may draw
#
# klayout -zz -r scripts/compare_layers.py -rd start=A.gds -rd final=B.gds
#   [-rd allowed="67/44 68/20 ..."]
#
# Every layer of either file is compared shape for shape (XOR, flat, in
# KLayout's deep mode). A difference on a layer outside the allowed list
# fails, and so does a file that cannot be read or a layer count of zero.
# Text labels are not compared.
import sys

import pya

# Metal-only change in sky130: mcon, met1 to met4 and the vias between them
METAL_CHANGE = "67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20"

allowed_text = globals().get("allowed", METAL_CHANGE)
allowed_layers = set(allowed_text.split())


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL {path}: {error}")
        sys.exit(1)
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        print(f"FAIL {path}: not one top cell")
        sys.exit(1)
    return layout


start_layout = load(start)
final_layout = load(final)
start_top = start_layout.top_cell()
final_top = final_layout.top_cell()
store = pya.DeepShapeStore()

keys = set()
for layout in (start_layout, final_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
if not keys:
    print("FAIL no layers read")
    sys.exit(1)


def region(layout, top, key):
    index = layout.find_layer(pya.LayerInfo(*key))
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index), store)


failures = 0
changed = 0
for key in sorted(keys):
    name = f"{key[0]}/{key[1]}"
    difference = region(start_layout, start_top, key) ^ region(final_layout, final_top, key)
    count = difference.count()
    if count == 0:
        continue
    changed += 1
    area = difference.area() * final_layout.dbu * final_layout.dbu
    box = difference.bbox().to_dtype(final_layout.dbu)
    verdict = "allowed" if name in allowed_layers else "FAIL"
    if name not in allowed_layers:
        failures += 1
    print(f"{verdict} layer {name}: {count} shapes differ, {area:.3f} um2, within {box}")

print(f"{len(keys)} layers compared, {changed} differ, {failures} outside {allowed_text}")
if failures:
    print(f"FAIL {failures} layers outside the metal change differ")
    sys.exit(1)
print("PASS only the layers of a metal-only change differ")
