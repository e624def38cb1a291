import os
import sys

import klayout.db as db

top_name = os.environ["TOP"]
tech = db.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options

# the technology's LEF paths count from the DEF's folder, so they are given
# here in full, or the GDS loses its vias with only a warning
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()

layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in stream.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    sys.exit(f"empty cells {empty[:10]}, orphan cells {orphans[:10]}")
stream.write(os.environ["GDS_OUT"])
print(f"{os.environ['GDS_OUT']}: {stream.cells()} cells")
