#!/usr/bin/env python3
"""Bump map of the top as a table: rows lettered from the south, columns numbered from the west."""

import argparse
import csv
import string
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="the floorplan's bump table")
    parser.add_argument("--sources", required=True, help="the floorplan's feed points, in TOML")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.bumps, newline="") as table:
            bumps = list(csv.DictReader(table))
        with open(arguments.sources, "rb") as toml:
            sources = tomllib.load(toml)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"BUMP ERROR: {error}")
        return 1

    # a bump lands on the straps of its feed points
    layers = {net: sorted({point[0] for point in points}) for net, points in sources.items()}
    faults = []
    rows = []
    for line, bump in enumerate(bumps, 2):
        try:
            net, x, y = bump["net"], float(bump["x_um"]), float(bump["y_um"])
        except (KeyError, TypeError, ValueError):
            faults.append(f"{arguments.bumps}:{line}: not a bump: {bump}")
            continue
        if len(layers.get(net, [])) != 1:
            faults.append(f"{arguments.bumps}:{line}: {net} has feed points on {layers.get(net, [])}, not one layer")
            continue
        rows.append((net, layers[net][0], x, y))
    if not rows:
        faults.append(f"{arguments.bumps}: no bumps")

    ys = sorted({row[3] for row in rows})
    xs = sorted({row[2] for row in rows})
    if len(ys) > len(string.ascii_uppercase):
        faults.append(f"{len(ys)} bump rows, more than letters")
    named = {}
    for net, layer, x, y in rows:
        name = f"{string.ascii_uppercase[ys.index(y) % 26]}{xs.index(x) + 1}"
        if name in named:
            faults.append(f"bumps {named[name][0]} and {net} share the site {name} at ({x}, {y})")
        named[name] = (net, layer, x, y)
    for fault in faults:
        print(f"BUMP ERROR: {fault}")
    if faults:
        return 1

    with open(arguments.output, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["bump", "net", "layer", "x_um", "y_um"])
        for name, (net, layer, x, y) in sorted(named.items(), key=lambda item: (item[1][3], item[1][2])):
            writer.writerow([name, net, layer, f"{x:.3f}", f"{y:.3f}"])
    print(f"bump map: {len(named)} bumps in {len(ys)} rows and {len(xs)} columns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
