#!/usr/bin/env python3
"""Write a copy of a GDS with one rectangle added on one layer, as input for the seen-to-fail runs."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--layer", default="11/0", help="LAYER/DATATYPE of the rectangle (11/0 is active)")
    parser.add_argument("--top", default="fic_top")
    parser.add_argument("--cell", help="put the rectangle into this cell below the top instead")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="rectangle in um, in the cell's coordinates; a 0.5 um square at the centre by default")
    arguments = parser.parse_args()

    match = re.fullmatch(r"(\d+)/(\d+)", arguments.layer)
    if not match:
        raise SystemExit(f"--layer {arguments.layer} is not LAYER/DATATYPE")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise SystemExit(f"{arguments.gds} holds no cell {arguments.top}")
    cell = top
    if arguments.cell:
        cell = layout.cell(arguments.cell)
        if cell is None or cell.cell_index() not in top.called_cells():
            raise SystemExit(f"{arguments.cell} is not placed below {arguments.top}")

    if arguments.box:
        box = db.DBox(*arguments.box).to_itype(layout.dbu)
    else:
        centre = cell.bbox().center()
        half = int(round(0.25 / layout.dbu))
        box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    index = layout.layer(int(match.group(1)), int(match.group(2)))

    # A rectangle that lies wholly on shapes already there would change no mask, so it is refused.
    existing = db.Region(cell.begin_shapes_rec_touching(index, box))
    if (db.Region(box) - existing).is_empty():
        raise SystemExit(f"the rectangle {box.to_dtype(layout.dbu)} lies wholly on shapes of {arguments.layer}")

    cell.shapes(index).insert(box)
    layout.write(arguments.output)
    where = cell.name
    if cell != top:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        where += f", placed {placed} times directly in {arguments.top}"
    print(f"{arguments.output}: rectangle {box.to_dtype(layout.dbu)} um on {arguments.layer} in {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
