# Cluster top GDS merge

import os
import re
import sys

import klayout.db as db

def_file, gds_file, top, tile_gds = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tile_lef = os.environ["TILE_LEF"]
flavours = ["L", "R", "SL"]
srams = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
empty_allowed = re.compile(r"^fake")
print(f"gds: {def_file} to {gds_file}, with the tile from {tile_gds}")

# Read the DEF with the platform's layer map and every view's LEF, given by whole paths
# The technology file names its LEF relative to the DEF's folder, which would drop the vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    + [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
    + [tile_lef])
layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"gds: the DEF holds no cell {top}")
top_cell = layout.cell(top)

# Read the cells' layouts and the tile's
library = db.Layout()
for vt in flavours:
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
drawn = {cell.name: cell for cell in library.each_cell()}
tile = db.Layout()
tile.read(tile_gds)
if not tile.has_cell("mac_tile"):
    sys.exit(f"gds: {tile_gds} holds no cell mac_tile")
for source in (library, tile):
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: database units differ ({source.dbu} against {layout.dbu})")

# Find or make a standard cell of the top by name, from the cells' layouts
def standard_cell(name):
    if layout.has_cell(name):
        return layout.cell(name)
    if name not in drawn:
        sys.exit(f"gds: no layout for {name}")
    cell = layout.create_cell(name)
    cell.copy_tree(drawn[name])
    return cell

# Replace each placed cell's abstract by its layout, and empty the SRAMs, which ship none
replaced = 0
emptied = []
for index in list(top_cell.each_child_cell()):
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or "_via" in cell.name.lower():
        continue
    if cell.name == "mac_tile":
        continue
    if cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
        replaced += 1
    elif empty_allowed.match(cell.name):
        cell.clear()
        emptied.append(cell.name)
    else:
        sys.exit(f"gds: no layout for {cell.name}")
print(f"gds: {replaced} cells take their layouts, {len(emptied)} SRAM cells are left empty: {' '.join(sorted(emptied))}")

# Replace the tile's abstract by its own GDS
# Its standard cells are the top's by name, so that every placed cell keeps its library name, and its
# vias get cells of their own, since the two layouts name vias alike.
tile_top = tile.cell("mac_tile")
tile_cell = layout.cell("mac_tile")
tile_cell.clear()
for layer in tile.layer_indexes():
    tile_cell.shapes(layout.layer(tile.get_info(layer))).insert(tile_top.shapes(layer))
via_cells = {}
placed = 0
for instance in tile_top.each_inst():
    child = tile.cell(instance.cell_index)
    if child.name in drawn:
        target = standard_cell(child.name)
    else:
        if child.name not in via_cells:
            copy = layout.create_cell(f"mac_tile_{child.name}")
            copy.copy_tree(child)
            via_cells[child.name] = copy
        target = via_cells[child.name]
    array = instance.cell_inst.dup()
    array.cell_index = target.cell_index()
    tile_cell.insert(array)
    placed += 1
print(f"gds: the tile holds {placed} instances, {len(via_cells)} of its own via cells")

# Place the tiles again from the DEF's own locations and orientations
# The DEF reader places a flipped copy of the abstract by the bounding box of its shapes rather than
# its outline, which put the three copies of the south row up to 70 um off their places.
width = round(tile_top.bbox().width())
height = round(tile_top.bbox().height())
dbu_ratio = 1.0
with open(def_file) as source:
    text = source.read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if units:
    dbu_ratio = 1.0 / (int(units.group(1)) * layout.dbu)
orients = {"N": (0, False, 0, 0), "S": (2, False, width, height), "FN": (2, True, width, 0), "FS": (0, True, 0, height)}
copies = re.findall(r"- (\S+) mac_tile \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
for instance in list(top_cell.each_inst()):
    if instance.cell_index == tile_cell.cell_index():
        instance.delete()
for name, x, y, orient in copies:
    rotation, mirror, dx, dy = orients[orient]
    transform = db.Trans(rotation, mirror, round(int(x) * dbu_ratio) + dx, round(int(y) * dbu_ratio) + dy)
    top_cell.insert(db.CellInstArray(tile_cell.cell_index(), transform))
print(f"gds: {len(copies)} tiles placed by the DEF")
if len(copies) != 8:
    sys.exit(f"gds: found {len(copies)} tiles in the DEF, not 8")

# Check that no cell but the SRAMs is empty
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.match(cell.name):
        sys.exit(f"gds: {cell.name} is empty")

# Check that every tile lies inside the die
# Standard cells are left out, since their layouts' rails reach half their width past the cell, and
# the SRAMs, which are empty.
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_box = db.Box(*[round(int(value) * dbu_ratio) for value in die.groups()])
for instance in top_cell.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name != "mac_tile" or cell.is_empty():
        continue
    if not die_box.contains(instance.bbox().p1) or not die_box.contains(instance.bbox().p2):
        sys.exit(f"gds: {cell.name} at {instance.dbbox()} leaves the die {die_box.to_dtype(layout.dbu)}")

# Write the top cell alone, with its cells as instances
writer = db.SaveLayoutOptions()
writer.select_cell(top_cell.cell_index())
writer.write_context_info = False
layout.write(gds_file, writer)
print(f"gds: wrote {gds_file}, {top_cell.dbbox().width():.3f} x {top_cell.dbbox().height():.3f} um")
