# Streams a routed DEF to GDS with the kit's layer map, and puts the layout
# of every cell, macro and partition under its instances. Run by KLayout with
# -rd def_file, out, lyt, lefs, gds and, for a partition, pins_drawn=1.
import os
import sys
import pya

lef_paths = [os.path.abspath(path) for path in lefs.split()]
gds_paths = gds.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# The LEF paths of the kit's technology file count from the DEF's folder, so
# every LEF is named here with its full path instead.
config.lef_files = lef_paths
config.read_lef_with_def = False
# Cells and macros come from their GDS: LEF gives only their outline.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)
top = layout.top_cell()
top_name = top.name

# CELL LAYOUTS
# A cell that an earlier file has drawn keeps that layout, so the partitions'
# copies of the kit's cells are not added twice.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_paths:
    layout.read(path, merge_options)

# PARTITION PINS
# Pin shapes go to the pin datatype alone. A partition also draws them as
# metal, so that the top's wires reach its own through them.
if globals().get("pins_drawn") == "1":
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# Cells of the libraries that the design does not use
for name in [cell.name for cell in layout.top_cells() if cell.name != top_name]:
    layout.cell(name).prune_cell()
top = layout.cell(top_name)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("fakeram")]
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)
blank = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
if blank:
    print("gds: macros without a layout, left as black boxes: " + " ".join(blank))

layout.write(out)
print("gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
