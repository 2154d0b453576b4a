#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one top cell, with the XOR of every layer and the cell lists."""

import argparse
import fnmatch
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

THREADS = 4
KIT_LAYOUT_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout"
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
WIRING_NAME = re.compile(r"^[MV]\d+$")


class InputError(Exception):
    pass


def kit_layer_names(lyp, lyt):
    """Kit names by (layer, datatype), from the layer properties and then the technology's layer map"""
    names = {}
    for path in (lyp, lyt):
        if not Path(path).is_file():
            raise InputError(f"{path}: no such file")
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", properties.findtext("source") or "")
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", properties.findtext("name") or "").split()
        if not source or not text:
            continue
        if len(text) > 1 and text[-1].lower() in PURPOSES:
            name = text[0] if text[-1].lower() == "drawing" else f"{'_'.join(text[:-1])}.{text[-1].lower()}"
        else:
            name = "_".join(text)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    technology = ElementTree.parse(lyt).getroot()
    for mapping in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name.strip())
    return names


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(f"{path}: not readable as a layout ({str(error).split(' in Layout.read')[0]})")
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        raise InputError(f"{path} holds no cell {top_name} (top cells: {tops})")
    return layout, top


def expected_layers(patterns, layers, names):
    """Layers that the patterns allow to differ, each pattern a kit name, a glob on it, or LAYER/DATATYPE"""
    allowed = set()
    for pattern in patterns:
        matched = {key for key in layers
                   if fnmatch.fnmatchcase(names.get(key, "").upper(), pattern.upper())
                   or pattern == f"{key[0]}/{key[1]}"}
        if not matched:
            raise InputError(f"--expect-only {pattern} names no layer of the kit or of either file")
        allowed |= matched
    return allowed


def layer_index(layout, info):
    index = layout.find_layer(info)
    return layout.layer(info) if index is None else index


def cell_multiplicity(layout, top):
    """How often each cell is placed below the top, array members included"""
    counts = Counter({top.cell_index(): 1})
    for parent in layout.each_cell_top_down():
        if not counts[parent]:
            continue
        for instance in layout.cell(parent).each_inst():
            counts[instance.cell_index] += counts[parent] * instance.cell_inst.size()
    return counts


def shape_count(layout, multiplicity, index):
    """Flat count of the polygons, boxes and paths of one layer, as written in the file"""
    total = 0
    for cell_index, placed in multiplicity.items():
        shapes = layout.cell(cell_index).shapes(index)
        if placed and not shapes.is_empty():
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            total += placed * (shapes.size() - texts)
    return total


def layer_texts(top, index):
    """Texts of one layer, flat, as a count of (string, x, y)"""
    texts = Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def wiring_cells(layout, names):
    """Cells with no instances whose shapes are all on metal and via layers, such as the router's vias"""
    cells = set()
    for cell in layout.each_cell():
        if cell.child_instances():
            continue
        used = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if used and all(WIRING_NAME.match(names.get((info.layer, info.datatype), "")) for info in used):
            cells.add(cell.name)
    return cells


def placements(top):
    found = Counter()
    for instance in top.each_inst():
        array = instance.cell_inst
        key = [instance.cell.name, str(array.cplx_trans)]
        if array.is_regular_array():
            key += [str(array.a), str(array.b), array.na, array.nb]
        found[tuple(key)] += 1
    return found


def compare_cells(before, after, top_before, top_after, names):
    lines = []
    cells_before = {before.cell(index).name for index in top_before.called_cells()} | {top_before.name}
    cells_after = {after.cell(index).name for index in top_after.called_cells()} | {top_after.name}
    lines.append(f"cells under the top: {len(cells_before)} before, {len(cells_after)} after, "
                 f"{len(cells_before & cells_after)} in both")
    for label, only in (("only before", cells_before - cells_after), ("only after", cells_after - cells_before)):
        if only:
            lines.append(f"  {label} ({len(only)}): {' '.join(sorted(only))}")

    placed_before = placements(top_before)
    placed_after = placements(top_after)
    kept = placed_before & placed_after
    removed = placed_before - placed_after
    added = placed_after - placed_before
    lines.append(f"top instances: {sum(placed_before.values())} before, {sum(placed_after.values())} after")
    wiring = wiring_cells(before, names) | wiring_cells(after, names)
    for label, group in (("wiring cells", True), ("other cells", False)):
        def count(placed):
            return sum(number for key, number in placed.items() if (key[0] in wiring) == group)
        lines.append(f"  {label}: {count(kept)} placements in both, {count(removed)} only before, "
                     f"{count(added)} only after")

    masters_before = Counter()
    masters_after = Counter()
    for key, number in placed_before.items():
        masters_before[key[0]] += number
    for key, number in placed_after.items():
        masters_after[key[0]] += number
    changed = sorted(name for name in set(masters_before) | set(masters_after)
                     if masters_before[name] != masters_after[name])
    moved = sorted({key[0] for key in removed} | {key[0] for key in added})
    lines.append(f"  cells with a changed top instance count: {len(changed)}, with any placement changed: {len(moved)}")
    if moved:
        width = max(len(name) for name in moved)
        lines.append(f"    {'cell':<{width}}  {'before':>8}  {'after':>8}  {'removed':>8}  {'added':>8}  kind")
        for name in moved:
            lost = sum(number for key, number in removed.items() if key[0] == name)
            new = sum(number for key, number in added.items() if key[0] == name)
            kind = "wiring" if name in wiring else "cell"
            lines.append(f"    {name:<{width}}  {masters_before[name]:>8}  {masters_after[name]:>8}  "
                         f"{lost:>8}  {new:>8}  {kind}")
    return lines


def compare(arguments, emit):
    names = kit_layer_names(arguments.lyp, arguments.lyt)
    start = time.monotonic()
    before, top_before = read_layout(arguments.before, arguments.top)
    after, top_after = read_layout(arguments.after, arguments.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise InputError(f"database units differ: {before.dbu} um before, {after.dbu} um after")
    read_time = time.monotonic() - start
    emit(f"before: {arguments.before} ({before.cells()} cells, dbu {before.dbu} um)")
    emit(f"after:  {arguments.after} ({after.cells()} cells, dbu {after.dbu} um)")
    emit(f"top: {arguments.top}")

    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    allowed = None
    if arguments.expect_only is not None:
        allowed = expected_layers(arguments.expect_only, set(layers) | set(names), names)
        allowed_names = sorted(names.get(key, f"{key[0]}/{key[1]}") for key in allowed)
        emit(f"expected to differ: {' '.join(allowed_names)}")
    elif arguments.expect_same:
        allowed = set()
        emit("expected to differ: none")

    # One deep shape store for both files keeps the XOR hierarchical, so a cell that is equal in both
    # is compared once and not at every placement.
    store = db.DeepShapeStore()
    store.threads = THREADS
    emit("")
    header = (f"{'layer':<8} {'name':<12} {'shapes_before':>13} {'shapes_after':>13} {'texts_before':>12} "
              f"{'texts_after':>11} {'xor_um2':>14} {'xor_polygons':>12} {'text_changes':>12}  result")
    emit(header)
    compare_start = time.monotonic()
    differing = []
    extents = []
    multiplicity_before = cell_multiplicity(before, top_before)
    multiplicity_after = cell_multiplicity(after, top_after)
    for key in layers:
        info = db.LayerInfo(*key)
        index_before = layer_index(before, info)
        index_after = layer_index(after, info)
        region_before = db.Region(top_before.begin_shapes_rec(index_before), store)
        region_after = db.Region(top_after.begin_shapes_rec(index_after), store)
        # The deep XOR keeps pieces in the cells they come from, so it is flattened and merged to count
        # polygons as a mask would see them. Only the XOR is flattened, never the layer.
        xor = (region_before ^ region_after).flatten().merged()
        xor_area = xor.area() * before.dbu ** 2
        xor_count = xor.count()
        texts_before = layer_texts(top_before, index_before)
        texts_after = layer_texts(top_after, index_after)
        text_changes = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        shapes_before = shape_count(before, multiplicity_before, index_before)
        shapes_after = shape_count(after, multiplicity_after, index_after)

        name = names.get(key, "-")
        label = f"{key[0]}/{key[1]}"
        result = "same"
        if xor_count or text_changes:
            differing.append((key, name if name != "-" else label))
            result = "differs" if allowed is None or key in allowed else "differs, not expected"
        if xor_count:
            box = xor.bbox().to_dtype(before.dbu)
            extents.append(f"  {label:<8} {name:<12} ({box.left:.3f}, {box.bottom:.3f}) to "
                           f"({box.right:.3f}, {box.top:.3f})")
        emit(f"{label:<8} {name:<12} {shapes_before:>13} {shapes_after:>13} "
             f"{sum(texts_before.values()):>12} {sum(texts_after.values()):>11} {xor_area:>14.6f} "
             f"{xor_count:>12} {text_changes:>12}  {result}")
        del region_before, region_after, xor
    compare_time = time.monotonic() - compare_start

    if extents:
        emit("")
        emit("extent of the XOR (um):")
        for line in extents:
            emit(line)
    emit("")
    cell_start = time.monotonic()
    for line in compare_cells(before, after, top_before, top_after, names):
        emit(line)
    cell_time = time.monotonic() - cell_start

    emit("")
    emit(f"run time: read {read_time:.1f} s, layers {compare_time:.1f} s, cells {cell_time:.1f} s, "
         f"total {time.monotonic() - start:.1f} s, threads {THREADS}")
    emit(f"differs: {' '.join(name for _, name in differing) if differing else 'none'}")
    unexpected = [name for key, name in differing if allowed is not None and key not in allowed]
    if unexpected:
        counted = "1 layer differs" if len(unexpected) == 1 else f"{len(unexpected)} layers differ"
        emit(f"verdict: FAIL, {counted} that must not: {' '.join(unexpected)}")
        return 1
    if not differing:
        emit(f"verdict: PASS, none of {len(layers)} layers differs")
    elif allowed is None:
        emit(f"verdict: PASS, {len(differing)} of {len(layers)} layers differ, no expected list given")
    else:
        emit(f"verdict: PASS, {len(differing)} of {len(layers)} layers differ, all of them expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--top", default="fic_top")
    parser.add_argument("--out", required=True, help="report, a plain table")
    expect = parser.add_mutually_exclusive_group()
    expect.add_argument("--expect-only", nargs="+", metavar="LAYER",
                        help="layers allowed to differ: kit names, globs on them (M[2-9]) or LAYER/DATATYPE")
    expect.add_argument("--expect-same", action="store_true", help="no layer may differ")
    parser.add_argument("--lyp", default=str(KIT_LAYOUT_DIR / "asap7.lyp"), help="kit layer properties")
    parser.add_argument("--lyt", default=str(KIT_LAYOUT_DIR / "asap7.lyt"), help="kit technology file")
    arguments = parser.parse_args()
    if arguments.expect_only is not None:
        arguments.expect_only = [word for item in arguments.expect_only for word in re.split(r"[\s,]+", item) if word]

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    lines = []

    def emit(line):
        lines.append(line)
        print(line, flush=True)

    try:
        status = compare(arguments, emit)
    except (InputError, ElementTree.ParseError) as error:
        emit(f"error: {error}")
        emit("verdict: FAIL, the comparison did not run")
        status = 2
    out.write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
