# GDS merge of a routed DEF with the cells' layouts

import os
import sys

import klayout.db as db

def_file, gds_file, top = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = os.environ.get("GDS_FLAVOURS", "L R").split()
print(f"gds: {def_file} to {gds_file}, cells of flavours {' '.join(flavours)}")

# Read the DEF with the platform's layer map, and the views from their own paths
# The technology file names its LEF relative to the DEF's folder, so the LEF paths are given whole.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"gds: the DEF holds no cell {top}")

# Read the cells' layouts
library = db.Layout()
for vt in flavours:
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
drawn = {cell.name: cell for cell in library.each_cell()}

# Replace each placed cell's abstract by its layout
top_cell = layout.cell(top)
missing = []
replaced = 0
for index in list(top_cell.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or "_via" in cell.name.lower():
        continue
    if cell.name not in drawn:
        if layout.cell(index).bbox().empty() or "_ASAP7_75t_" in cell.name:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(drawn[cell.name])
    replaced += 1
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
print(f"gds: {replaced} cells take their layouts")

# Write the top cell alone, with its cells as instances
writer = db.SaveLayoutOptions()
writer.select_cell(top_cell.cell_index())
writer.write_context_info = False
layout.write(gds_file, writer)
print(f"gds: wrote {gds_file}, {top_cell.dbbox().width():.3f} x {top_cell.dbbox().height():.3f} um")
