import os
import sys

import klayout.db as db

def option(name):
    return os.environ[name]

def_file = option("MERGE_DEF")
out_file = option("MERGE_GDS")
map_file = option("MERGE_MAP")
lef_files = option("MERGE_LEFS").split()
gds_files = option("MERGE_CELL_GDS").split()

# READ THE LAYOUT
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0]

# The DEF reader puts the metal fill into a cell of its own, which is
# flattened into the top cell, where fill belongs.
for inst in list(top.each_inst()):
    if inst.cell.name.endswith("_DEF_FILL"):
        fill_cell = inst.cell_index
        inst.flatten()
        layout.delete_cell(fill_cell)

# The DEF reader leaves each cell as an abstract from its LEF. The kit's GDS
# brings the drawn cells, which take the place of the abstracts by name. Vias
# are drawn by the DEF reader itself and stay.
drawn = set()
for path in gds_files:
    kit = db.Layout()
    kit.read(path)
    drawn |= {cell.name for cell in kit.each_cell()}
masters = {layout.cell(index).name for index in top.each_child_cell()}
masters = {name for name in masters if not name.startswith("VIA_")}
for name in masters & drawn:
    layout.cell(name).clear()
for path in gds_files:
    layout.read(path)

# CHECK
missing = sorted(masters - drawn)
if missing:
    sys.exit("merge: no drawn view for " + " ".join(missing))

# WRITE
# Only the design's own tree goes out: cells of the kit's files that the
# design does not use are dropped.
keep = {top.cell_index()} | set(top.called_cells())
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())
layout.write(out_file)
print(f"merge: wrote {out_file} with {len(masters)} cells from the kit")
