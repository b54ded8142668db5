import os
import re
import sys

import pya

# Inputs come as -rd variables: design, def_file, lyt, lefs, gds_files, allow_empty, out.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = os.path.join(os.path.dirname(lyt), config.map_file)
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# CELL LAYOUTS
# The LEF views of cells and macros are replaced by the kit's layouts.
views = sorted(layout.cell(index).name for index in top.called_cells())
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)
missing = [name for name in views if layout.cell(name).bbox().empty() and not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit(f"{len(missing)} cells have no layout, such as " + ", ".join(missing[:5]))

# PIN LABELS
# LVS finds the ports by their names on the text datatype of each metal, so every label of the top cell
# is copied there from the datatype that the DEF reader gives it.
text_datatype = 25
for info in list(layout.layer_infos()):
    if info.datatype == text_datatype:
        continue
    source = layout.layer(info)
    target = layout.layer(info.layer, text_datatype)
    for shape in top.shapes(source).each(pya.Shapes.STexts):
        top.shapes(target).insert(shape.text)

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out)
print(f"{out}: {len(views)} cell layouts, top {design}")
