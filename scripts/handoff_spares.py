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


class DefError(Exception):
    pass


def input_pins(lef_files):
    """Signal and clock input pins of every cell, as {cell: [pin, ...]}"""
    pins = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "PIN" and macro:
                pin = [words[1], None, "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                pin[1] = words[1]
            elif words[0] == "USE" and pin:
                pin[2] = words[1]
            elif words[0] == "END" and pin and words[1:] == [pin[0]]:
                if pin[1] == "INPUT" and pin[2] in ("SIGNAL", "CLOCK"):
                    pins[macro].append(pin[0])
                pin = None
            elif words[0] == "END" and macro and words[1:] == [macro]:
                macro = None
    return pins


def statements(text, section):
    """Statements of a DEF section, each from '-' to ';'"""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}\b", text, re.M | re.S)
    if not match:
        raise DefError(f"no {section} section")
    return [part.split() for part in re.findall(r"-\s+(.*?);", match.group(1), re.S)]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    cells = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[0], words[1]
        if not name.startswith("spare_"):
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
            if instance.startswith("spare_"):
                nets[(instance, pin)] = net
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
    parser.add_argument("--output", required=True, help="CSV, one line a spare cell")
    arguments = parser.parse_args()

    try:
        pins = input_pins(arguments.lef)
        cells, nets = read_def(arguments.def_file)
    except (DefError, OSError) as error:
        print(f"SPARES ERROR: {arguments.def_file}: {error}")
        return 1

    errors = []
    if not cells:
        errors.append(f"{arguments.def_file} holds no spare cells")
    groups = defaultdict(list)
    rows = []
    for name in sorted(cells):
        cell = cells[name]
        match = SPARE_NAME.match(name)
        if not match:
            errors.append(f"{name} is not named spare_gNN_KIND")
            continue
        group, kind = f"g{match.group(1)}", match.group(2)
        groups[group].append(kind)
        if cell["cell"] not in pins:
            errors.append(f"{name}: no LEF view of {cell['cell']}")
            continue

        # every input on its own group's tie net
        ties = {f"spare_{group}_hi", f"spare_{group}_lo"}
        inputs = []
        for pin in pins[cell["cell"]]:
            net = nets.get((name, pin))
            if net is None:
                errors.append(f"{name}/{pin} is on no net")
            elif net not in ties:
                errors.append(f"{name}/{pin} is on {net}, not on a tie net of {group}")
            inputs.append(f"{pin}={net or ''}")
        if kind in TIE_KINDS:
            net = f"spare_{group}_{TIE_KINDS[kind]}"
            if net not in {nets.get((name, pin)) for pin in ("H", "L")}:
                errors.append(f"{name} does not drive {net}")
        rows.append({"instance": name, "cell": cell["cell"], "x_um": f"{cell['x']:.3f}", "y_um": f"{cell['y']:.3f}",
                     "orient": cell["orient"], "group": group, "inputs": ";".join(inputs)})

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
        writer = csv.DictWriter(table, ["instance", "cell", "x_um", "y_um", "orient", "group", "inputs"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"spares: {len(rows)} cells in {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
