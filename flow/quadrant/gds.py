# Quadrant GDS merge

import sys

import klayout.db as db

top_name = "tdca_quadrant"

# Read the routed DEF with absolute LEF paths, so nothing depends on the DEF's folder
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# Put the cells' own layouts in place of their LEF abstracts
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, cell_options)
    print(f"gds: merged {path}")

# Check that every placed cell but fill has drawn devices
active = layout.layer(1, 0)
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = []
for name in sorted(used):
    cell = layout.cell(name)
    if name.startswith("VIA_") or name.startswith("sg13g2_fill_"):
        continue
    shapes = cell.begin_shapes_rec(active)
    if shapes.at_end():
        empty.append(name)
if empty:
    print(f"gds: cells without Activ: {' '.join(empty)}")
    sys.exit(1)
print(f"gds: {len(used)} cell masters, each with drawn devices")
for name in ("RM_IHPSG13_2P_1024x32_c2_bm_bist", "sg13g2_sdfrbpq_1"):
    cell = layout.cell(name)
    print(f"gds: {name} holds {cell.hierarchy_levels()} levels, bbox {cell.dbbox()}")

# Keep only the quadrant and what it uses
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.delete_cell_rec(cell.cell_index())

# Write the GDS
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
