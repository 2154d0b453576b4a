# KLayout batch script: the level's DEF streamed to GDS with the kit's cells and any hard block's own GDS merged in
#   klayout -zz -r gds_merge.py -rd design=NAME -rd source=FILE.def -rd out=FILE.gds -rd lyt=FILE
#           -rd lefs="TECH.lef CELLS.lef [BLOCK.lef]" -rd cells="CELLS.gds ..."
#           [-rd block=NAME -rd block_gds=BLOCK.gds]
import os

import klayout.db as db

block = globals().get("block", "")
block_gds = globals().get("block_gds", "")

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to the DEF's folder, which would drop every
# via, so the LEF paths are given in full.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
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

for path in cells.split():
    layout.read(path)

# The block's GDS holds the kit's cells too, and via cells whose names the
# level's DEF also makes. The kit's cells are emptied there, so that reading
# it adds no second copy of their shapes, and every other cell below the block
# is renamed after it.
if block:
    kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}
    block_layout = db.Layout()
    block_layout.read(block_gds)
    block_top = block_layout.cell(block)
    if block_top is None:
        raise RuntimeError(f"{block_gds} holds no cell {block}")
    for index in block_top.called_cells():
        cell = block_layout.cell(index)
        if cell.name in kit_cells:
            cell.clear_shapes()
            cell.clear_insts()
        else:
            cell.name = f"{block}_{cell.name}"
    for cell in list(block_layout.top_cells()):
        if cell.cell_index() != block_top.cell_index():
            block_layout.prune_cell(cell.cell_index(), -1)
    staged = f"{out}.{block}.gds"
    block_layout.write(staged)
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
