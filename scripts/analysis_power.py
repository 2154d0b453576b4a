#!/usr/bin/env python3
"""Power per mode: func from the sign-off runs, off from the layout session's reports."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_json(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no file {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not understood: {error}") from None


def signoff_power(folder, layout):
    report = read_json(Path(folder, "report.json"))
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        raise InputError(f"{folder}/report.json lists no input {layout}")
    if recorded != sha256(layout):
        raise InputError(f"{folder}/report.json was run on another {layout}: rerun the sign-off first")
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"{folder}/report.json has no figure {', '.join(missing)}")
    run = None
    for item in report["checks"]["power"]["items"]:
        if item["name"] == "total":
            match = re.match(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$", item["text"])
            if not match:
                raise InputError(f"{folder}/report.json: power item not understood: {item['text']}")
            run = {"run": match.group(2), "mode": match.group(3), "corner": match.group(4)}
    if run is None:
        raise InputError(f"{folder}/report.json has no power total item")
    return {name: figures[name] for name in names}, run, recorded[:12]


GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def off_case(folder, name):
    groups = read_json(Path(folder, f"{name}.json"))
    for group in GROUPS:
        if group not in groups or set(groups[group]) != {"internal", "switching", "leakage", "total"}:
            raise InputError(f"{folder}/{name}.json: no row {group}")
    tiles = read_json(Path(folder, f"{name}_tiles.json"))
    gates = read_json(Path(folder, f"{name}_clock_gates.json"))
    if len(tiles) != 8 or len(gates) != 8:
        raise InputError(f"{folder}/{name}: {len(tiles)} tiles and {len(gates)} tile clock gates, expected 8 each")
    total, macro = groups["Total"], groups["Macro"]
    own = {key: (total[key] - macro[key]) * 1000 for key in ("internal", "switching", "leakage", "total")}
    return {
        "own": own,
        "clock": groups["Clock"]["total"] * 1000,
        "sequential": groups["Sequential"]["total"] * 1000,
        "combinational": groups["Combinational"]["total"] * 1000,
        "macro": macro["total"] * 1000,
        "tiles": sum(tile["total"] for tile in tiles) * 1000,
        "gates": sum(gate["total"] for gate in gates) * 1000,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--off", required=True, help="folder of the off-mode reports")
    parser.add_argument("--database", required=True, help="the database the off-mode session read")
    parser.add_argument("--spef", required=True)
    arguments = parser.parse_args()

    try:
        log = Path(arguments.off, "off.log")
        if not log.is_file() or "power off analysis finished" not in log.read_text():
            raise InputError(f"{log}: the layout session did not finish")
        top, top_run, top_sha = signoff_power(arguments.top_signoff, arguments.top_def)
        tile, tile_run, tile_sha = signoff_power(arguments.tile_signoff, arguments.tile_def)
        idle = off_case(arguments.off, "off_idle")
        bus = off_case(arguments.off, "off_bus")
        database_sha = sha256(arguments.database)[:12]
        spef_sha = sha256(arguments.spef)[:12]
    except (InputError, OSError, KeyError) as error:
        print(f"POWER ERROR: {error}")
        return 1

    own_total = top["power_mw"] - top["macro_power_mw"]
    lines = [f"layout: fic_tile final.def sha256 {tile_sha}, fic_top final.def sha256 {top_sha}, "
             f"final.odb {database_sha}, final_tt.spef {spef_sha}", ""]

    lines.append(f"func, sign-off at {top_run['corner']}: top on {top_run['run']}, tile on {tile_run['run']}")
    lines.append("")
    rule = "=================== ============== ============ ============"
    lines += [rule, "mW                  region         top's own    one tile", rule]
    rows = [("total", top["power_mw"], own_total, tile["power_mw"]),
            ("internal", top["internal_power_mw"] + 8 * tile["internal_power_mw"], top["internal_power_mw"],
             tile["internal_power_mw"]),
            ("switching", top["switching_power_mw"] + 8 * tile["switching_power_mw"], top["switching_power_mw"],
             tile["switching_power_mw"]),
            ("leakage", top["leakage_power_mw"] + 8 * tile["leakage_power_mw"], top["leakage_power_mw"],
             tile["leakage_power_mw"]),
            ("clock", top["clock_power_mw"] + 8 * tile["clock_power_mw"], top["clock_power_mw"],
             tile["clock_power_mw"]),
            ("sequential", top["sequential_power_mw"] + 8 * tile["sequential_power_mw"],
             top["sequential_power_mw"], tile["sequential_power_mw"]),
            ("combinational", top["combinational_power_mw"] + 8 * tile["combinational_power_mw"],
             top["combinational_power_mw"], tile["combinational_power_mw"]),
            ("macro (8 tiles)", top["macro_power_mw"], None, None)]

    def cell(value, digits=3):
        return "-" if value is None else f"{value:.{digits}f}"

    for name, region, top_own, one in rows:
        lines.append(f"{name:<19} {cell(region):<14} {cell(top_own):<12} {cell(one)}")
    lines += [rule, ""]

    lines.append("off, layout session at TT with off.sdc, the tiles' rows left out")
    lines.append("")
    rule = "=========================== ============ ============ ============"
    lines += [rule, "mW                          bus idle     bus full     func, top's own", rule]
    off_rows = [("total, top's own", idle["own"]["total"], bus["own"]["total"], own_total),
                ("internal", idle["own"]["internal"], bus["own"]["internal"], top["internal_power_mw"]),
                ("switching", idle["own"]["switching"], bus["own"]["switching"], top["switching_power_mw"]),
                ("leakage", idle["own"]["leakage"], bus["own"]["leakage"], top["leakage_power_mw"]),
                ("clock", idle["clock"], bus["clock"], top["clock_power_mw"]),
                ("sequential", idle["sequential"], bus["sequential"], top["sequential_power_mw"]),
                ("combinational", idle["combinational"], bus["combinational"], top["combinational_power_mw"]),
                ("tile clock gates (8)", idle["gates"], bus["gates"], None),
                ("bus load, full less idle", None, bus["own"]["total"] - idle["own"]["total"], None),
                ("macro rows, left out", idle["macro"], bus["macro"], None),
                ("tile instances, left out", idle["tiles"], bus["tiles"], None)]
    for name, first, second, third in off_rows:
        lines.append(f"{name:<27} {cell(first, 4):<12} {cell(second, 4):<12} {cell(third, 3)}")
    lines += [rule]

    Path(arguments.off, "figures.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("POWER PASS: func and off figures written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
