#!/usr/bin/env python3
"""Spare cells of a level from its final DEF, one row a cell, with the tie net of every input."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_g(\d\d)_([a-z0-9]+)(_\d+)?$")
TIE_KINDS = {"tiehi": "hi", "tielo": "lo"}
COLUMNS = ["instance", "cell", "x_um", "y_um", "orient", "group", "inputs", "change_use", "change", "new_instance"]
RECORD_SPARE = re.compile(r"^spare (\S+) (used|rewired) as (\S+) (\S+) at (-?[0-9.]+) (-?[0-9.]+)$")


class DefError(Exception):
    pass


def cell_pins(lef_files):
    """Signal and clock input pins and signal output pins of every cell, as two {cell: [pin, ...]}"""
    pins = {}
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
                outputs[macro] = []
            elif words[0] == "PIN" and macro:
                pin = [words[1], None, "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                pin[1] = words[1]
            elif words[0] == "USE" and pin:
                pin[2] = words[1]
            elif words[0] == "END" and pin and words[1:] == [pin[0]]:
                if pin[1] == "INPUT" and pin[2] in ("SIGNAL", "CLOCK"):
                    pins[macro].append(pin[0])
                elif pin[1] == "OUTPUT" and pin[2] == "SIGNAL":
                    outputs[macro].append(pin[0])
                pin = None
            elif words[0] == "END" and macro and words[1:] == [macro]:
                macro = None
    return pins, outputs


def read_change(path):
    """A metal-only change's record: its RTL text and {spare: (use, name now, cell, x, y)}"""
    rtl = []
    used_figure = None
    spares = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("rtl:"):
            rtl.append(line[4:].strip())
        elif re.match(r"^spares_used\s", line):
            used_figure = line.split()[1]
        elif line.startswith("spare "):
            match = RECORD_SPARE.match(line)
            if not match:
                raise DefError(f"change record line not understood: {line}")
            name, use, new_name, cell, x, y = match.groups()
            if name in spares:
                raise DefError(f"change record lists {name} twice")
            spares[name] = (use, new_name, cell, float(x), float(y))
    if len(rtl) != 1 or not rtl[0]:
        raise DefError(f"change record {path} has {len(rtl)} rtl: lines, not one")
    used = sum(1 for entry in spares.values() if entry[0] == "used")
    if used_figure != str(used):
        raise DefError(f"change record {path} gives spares_used {used_figure} but lists {used} used spares")
    return rtl[0], spares


def statements(text, section):
    """Statements of a DEF section, each from '-' to ';'"""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}\b", text, re.M | re.S)
    if not match:
        raise DefError(f"no {section} section")
    return [part.split() for part in re.findall(r"-\s+(.*?);", match.group(1), re.S)]


def read_def(path, renamed=()):
    """Spare cells and their pins' nets, with spares that a change renamed under their new names"""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    cells = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[0], words[1]
        if not name.startswith("spare_") and name not in renamed:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                x, y, orient = words[index + 2], words[index + 3], words[index + 5]
                cells[name] = {"cell": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
                break
        else:
            raise DefError(f"spare cell {name} is not placed")

    nets = {}
    for words in statements(text, "NETS"):
        net = words[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:])):
            if instance.startswith("spare_") or instance in renamed:
                nets[(instance, pin)] = net
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--output", required=True, help="CSV, one line a spare cell")
    parser.add_argument("--change", help="record of a metal-only change, whose spares are marked as used by it")
    arguments = parser.parse_args()

    try:
        rtl, changed = read_change(arguments.change) if arguments.change else ("", {})
    except (DefError, OSError) as error:
        print(f"SPARES ERROR: {arguments.change}: {error}")
        return 1
    try:
        pins, outputs = cell_pins(arguments.lef)
        renamed = {entry[1]: name for name, entry in changed.items() if entry[1] != name}
        cells, nets = read_def(arguments.def_file, renamed)
    except (DefError, OSError) as error:
        print(f"SPARES ERROR: {arguments.def_file}: {error}")
        return 1

    # every spare of the record in the DEF, where and as what the record says
    errors = []
    for name, (use, new_name, cell, x, y) in sorted(changed.items()):
        if not SPARE_NAME.match(name) or new_name not in cells:
            errors.append(f"change record names spare {name} as {new_name}, which is not in {arguments.def_file}")
            changed.pop(name)
            renamed.pop(new_name, None)
            continue
        if new_name != name and name in cells:
            errors.append(f"change record renames {name} to {new_name}, but {arguments.def_file} still holds {name}")
        placed = cells[new_name]
        if placed["cell"] != cell:
            errors.append(f"change record gives {new_name} as {cell}, {arguments.def_file} as {placed['cell']}")
        if abs(placed["x"] - x) > 0.001 or abs(placed["y"] - y) > 0.001:
            errors.append(f"change record places {new_name} at {x:.3f} {y:.3f}, "
                          f"{arguments.def_file} at {placed['x']:.3f} {placed['y']:.3f}")
        drives = any((new_name, pin) in nets for pin in outputs.get(placed["cell"], []))
        if drives != (use == "used"):
            errors.append(f"change record gives {name} as {use}, but its output drives {'a' if drives else 'no'} net")

    if not cells:
        errors.append(f"{arguments.def_file} holds no spare cells")
    groups = defaultdict(list)
    rows = []
    for now in sorted(cells, key=lambda now: renamed.get(now, now)):
        cell = cells[now]
        name = renamed.get(now, now)
        match = SPARE_NAME.match(name)
        if not match:
            errors.append(f"{name} is not named spare_gNN_KIND")
            continue
        group, kind = f"g{match.group(1)}", match.group(2)
        groups[group].append(kind)
        if cell["cell"] not in pins:
            errors.append(f"{name}: no LEF view of {cell['cell']}")
            continue

        # every input on its own group's tie net, unless the change took the spare
        use = changed[name][0] if name in changed else ""
        ties = {f"spare_{group}_hi", f"spare_{group}_lo"}
        inputs = []
        for pin in pins[cell["cell"]]:
            net = nets.get((now, pin))
            if net is None:
                errors.append(f"{name}/{pin} is on no net")
            elif net not in ties and not use:
                errors.append(f"{name}/{pin} is on {net}, not on a tie net of {group}")
            inputs.append(f"{pin}={net or ''}")
        if kind in TIE_KINDS and not use:
            net = f"spare_{group}_{TIE_KINDS[kind]}"
            if net not in {nets.get((name, pin)) for pin in ("H", "L")}:
                errors.append(f"{name} does not drive {net}")
        rows.append({"instance": name, "cell": cell["cell"], "x_um": f"{cell['x']:.3f}", "y_um": f"{cell['y']:.3f}",
                     "orient": cell["orient"], "group": group, "inputs": ";".join(inputs), "change_use": use,
                     "change": rtl if use else "", "new_instance": now if now != name else ""})

    for group, kinds in sorted(groups.items()):
        missing = [kind for kind in TIE_KINDS if kind not in kinds]
        if missing:
            errors.append(f"group {group} has no {' and no '.join(missing)} cell")
        print(f"group {group}: {len(kinds)} cells, {', '.join(sorted(set(kinds) - set(TIE_KINDS)))}")

    for error in errors:
        print(f"SPARES ERROR: {error}")
    if errors:
        return 1

    with open(arguments.output, "w", newline="") as table:
        writer = csv.DictWriter(table, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    taken = sum(1 for row in rows if row["change_use"])
    print(f"spares: {len(rows)} cells in {len(groups)} groups"
          + (f", {taken} used or rewired by the change" if arguments.change else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
