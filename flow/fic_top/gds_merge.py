# KLayout batch script: the top's DEF streamed to GDS with the kit's cells and the tile's own GDS
#   klayout -zz -r gds_merge.py -rd design=NAME -rd source=FILE.def -rd out=FILE.gds -rd lyt=FILE
#           -rd lefs="TECH.lef CELLS.lef BLOCK.lef" -rd cells="CELLS.gds ..." -rd block=NAME
#           -rd block_gds=BLOCK.gds
import os

import klayout.db as db

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths count from the DEF's folder unless they are absolute
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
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
kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}

# The tile's GDS holds the kit's cells too, and via cells whose names the top's DEF also makes.
# The kit's cells are emptied there, so that reading it adds no second copy of their shapes, and
# every other cell below the tile is renamed after it.
tile = db.Layout()
tile.read(block_gds)
tile_top = tile.cell(block)
if tile_top is None:
    raise RuntimeError(f"{block_gds} holds no cell {block}")
for index in tile_top.called_cells():
    cell = tile.cell(index)
    if cell.name in kit_cells:
        cell.clear_shapes()
        cell.clear_insts()
    else:
        cell.name = f"{block}_{cell.name}"
for cell in list(tile.top_cells()):
    if cell.cell_index() != tile_top.cell_index():
        tile.prune_cell(cell.cell_index(), -1)
staged = f"{out}.{block}.gds"
tile.write(staged)
layout.read(staged)
os.remove(staged)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

used = {index for index in top.called_cells()}
missing = sorted(layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell())
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and not layout.cell(index).is_ghost_cell())
if missing:
    raise RuntimeError(f"no GDS for {len(missing)} cells: {' '.join(missing[:10])}")
if empty:
    raise RuntimeError(f"empty GDS cells: {' '.join(empty[:10])}")

layout.write(out)
print(f"wrote {out}: {len(used)} cells under {design}, dbu {layout.dbu} um")
