# GDS merge of a routed layout
import re
import sys

import pya

names = globals()
def_path = names["def"]
out_path = names["out"]
map_path = names["map"]
lef_paths = names["lefs"].split()
cell_paths = names["cells"].split()

# Read the cell layouts
libraries = []
for path in cell_paths:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds_merge: {path}: {library.cells()} cells")

# Read the DEF, taking each cell from its GDS where one has it
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map_path
lefdef.lef_files = lef_paths
lefdef.read_lef_with_def = False
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 0
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds_merge: {def_path}: top cell {top.name}")

# Copy in the blocks that the reader left empty
# The reader takes the memories from their GDS but leaves a hardened block
# of this flow as an empty cell, so its own layout is copied in. The copy
# brings a second cell for each kit cell that the top uses too (NAME$1);
# its instances are moved to the kit cell, so each kit cell stays one cell
# of the kit's name.
kit_cells = {libraries[0].cell(index).name for index in range(libraries[0].cells())}
for library in libraries[1:]:
    for source in library.top_cells():
        target = layout.cell(source.name)
        if target is None or not target.is_empty() or target.cell_index() == top.cell_index():
            continue
        before = layout.cells()
        target.copy_tree(source)
        for index in range(before, layout.cells()):
            copy = layout.cell(index)
            name = copy.name.split("$")[0]
            if copy.name == name or name not in kit_cells or not layout.has_cell(name):
                continue
            original = layout.cell(name)
            for parent in list(copy.each_parent_inst()):
                parent.child_inst().cell_index = original.cell_index()
            layout.delete_cell(index)
        print(f"gds_merge: {source.name} copied from its own layout")

# Every placed cell must have drawn shapes
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    print(f"gds_merge: FAIL: {len(empty)} cells without layout: {' '.join(sorted(empty)[:10])}")
    sys.exit(1)

# Every pin of the DEF must carry its label on the label datatype
pin_count = int(re.search(r"^PINS (\d+) ;", open(def_path).read(), re.M).group(1))
pin_datatype, label_datatype = 2, 25
labels = set()
pins = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype == label_datatype:
        for shape in top.shapes(layer_index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    if info.datatype == pin_datatype:
        pins += top.shapes(layer_index).size()
print(f"gds_merge: {pins} pin shapes, {len(labels)} labels for {pin_count} pins in the top cell")
if len(labels) < pin_count:
    print(f"gds_merge: FAIL: {pin_count - len(labels)} pins without a label")
    sys.exit(1)

layout.write(out_path)
print(f"gds_merge: wrote {out_path}")
