# Stream the final DEF to GDS with the kit's cell and SRAM layouts
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are made absolute, because the reader takes them relative to the
# DEF's folder and drops every via of a DEF that it cannot match.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cell layouts
# The LEF abstracts of the cells are replaced by the kit's drawn cells.
library_names = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    library_names.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_names:
        cell.clear()
for path in gds.split():
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Every instantiated cell must have a drawn layout
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in library_names and "via" not in cell.name.lower():
        missing.append(cell.name)
if missing:
    print(f"cells without layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# Pin shapes
# The DEF's pins land on datatype 16, and the decks and the top level look for
# them on 20 too, so each is copied there.
copied = 0
for number in range(68, 73):
    source = layout.find_layer(number, 16)
    if source is None:
        continue
    target = layout.layer(number, 20)
    for shape in top.shapes(source).each():
        if shape.is_text():
            continue
        top.shapes(target).insert(shape)
        copied += 1

layout.write(output)
print(f"{output}: top cell {top.name}, {layout.cells()} cells, {copied} pin shapes copied to datatype 20")
