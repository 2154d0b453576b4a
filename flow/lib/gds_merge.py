# KLayout batch script: the level's DEF streamed to GDS with the kit's cells merged in
#   klayout -zz -r gds_merge.py -rd design=NAME -rd source=FILE.def -rd out=FILE.gds
#           -rd lyt=FILE -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."
import klayout.db as db

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder, which would drop every
# via, so the LEF paths are given in full.
config.lef_files = lefs.split()
config.read_lef_with_def = False
# Macros come in as empty ghost cells, which the kit's GDS fills by name.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(source, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"{source} holds no cell {design}")

used = {index for index in top.called_cells()}
for path in cells.split():
    layout.read(path)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell())
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and not layout.cell(index).is_ghost_cell())
if missing:
    raise RuntimeError(f"no GDS for {len(missing)} cells: {' '.join(missing[:10])}")
if empty:
    raise RuntimeError(f"empty GDS cells: {' '.join(empty[:10])}")

layout.write(out)
print(f"wrote {out}: {len(used)} cells under {design}, dbu {layout.dbu} um")
