#!/usr/bin/env python3
"""Class the top's timing repair buffers by the path each one serves.

Reads what scripts/repair_paths.tcl wrote for one routed database (the
inventory and the worst hold path at FF and setup path at SS through each
repair cell) and the netlists of the flow's stages, and prints the classes,
the stage that added each buffer and the clock skew behind each hold class.
"""
import argparse
import collections
import csv
import json
import re
import sys

# flop pins, from the kit's scan flop
SCAN_INPUT = "SI"
DATA_INPUTS = {"D"}
CLOCK_GATE = re.compile(r"^ICG")

SPARE_PREFIX = "spare_"

# repair steps by the name prefix they give their buffers
KINDS = [
    ("hold", "hold"),
    ("rebuffer", "placement buffering"),
    ("load_slew", "slew and load"),
    ("max_length", "wire length"),
    ("input", "input port"),
    ("output", "output port"),
    ("scan_out_", "clamped output port"),
    ("remap", "logic rebuilt"),
]


def kind_of(name):
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return None


def read_paths(file_name):
    """Worst path through each repair cell, as {name: check}"""
    paths = {}
    decoder = json.JSONDecoder()
    text = open(file_name).read()
    parts = re.split(r"^#buffer (\S+)\n", text, flags=re.M)
    if parts[0].strip():
        sys.exit(f"{file_name}: text before the first buffer")
    for name, body in zip(parts[1::2], parts[2::2]):
        report, _ = decoder.raw_decode(body.strip())
        checks = report.get("checks", [])
        if not checks:
            sys.exit(f"{file_name}: {name} has no check")
        # one check for each path group that the cell serves
        paths[name] = min(checks, key=lambda check: check["slack"])
    return paths


def stage_members(netlist):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z][A-Za-z0-9_]*\s+\\?(\S+)\s*\(")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    return names


def clock_facts(clock_path):
    """Clock pin arrival in ps, the gate on the way and the last tree cell"""
    if not clock_path:
        return None, None, None
    arrival = clock_path[-1]["arrival"] * 1e12
    gate = None
    leaf = None
    for point in clock_path[:-1]:
        if CLOCK_GATE.match(point.get("cell", "")):
            gate = point["instance"]
        if point.get("instance"):
            leaf = point["instance"]
    return arrival, gate, leaf


def pin_name(point):
    return point.rsplit("/", 1)[-1] if "/" in point else None


def hold_class(check, tiles):
    start = check["startpoint"]
    end = check["endpoint"]
    if "/" not in start:
        return "from input port", None
    if "/" not in end:
        return "to output port", None
    start_inst = start.rsplit("/", 1)[0]
    end_inst = end.rsplit("/", 1)[0]
    if start_inst in tiles or end_inst in tiles:
        return "functional, tile pin", None
    if pin_name(end) == SCAN_INPUT:
        launch = clock_facts(check.get("source_clock_path"))
        capture = clock_facts(check.get("target_clock_path"))
        if launch[1] is None and capture[1] is None:
            branch = "same leaf" if launch[2] == capture[2] else "other leaf"
            return "scan, both free", branch
        if (launch[1] is None) != (capture[1] is None):
            return "scan, gated and free", "free to gated" if launch[1] is None else "gated to free"
        if launch[1] != capture[1]:
            return "scan, two gates", None
        branch = "same leaf" if launch[2] == capture[2] else "other leaf"
        return "scan, one gate", branch
    if pin_name(end) in DATA_INPUTS:
        return "functional, flop to flop", None
    return f"functional, other endpoint pin {pin_name(end)}", None


def percentiles(values):
    if not values:
        return "-"
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]
    return "  ".join(f"{label} {pick(share):7.1f}" for label, share in
                     (("min", 0), ("p10", 0.1), ("p50", 0.5), ("p90", 0.9), ("max", 1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--buffers", required=True, help="inventory of repair cells")
    parser.add_argument("--hold-paths", required=True, help="worst hold path through each, FF")
    parser.add_argument("--setup-paths", required=True, help="worst setup path through each, SS")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=NETLIST",
                        help="netlists of the stages in flow order")
    parser.add_argument("--tiles", default="", help="instance names of hard macros, comma separated")
    parser.add_argument("--table", help="one line for each repair buffer, tab separated")
    args = parser.parse_args()

    tiles = set(filter(None, args.tiles.split(",")))
    cells = []
    with open(args.buffers) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cells.append(row)
    if not cells:
        sys.exit(f"{args.buffers}: no repair cells")
    hold_paths = read_paths(args.hold_paths)
    setup_paths = read_paths(args.setup_paths)

    stages = []
    for item in args.stage:
        name, netlist = item.split("=", 1)
        stages.append((name, stage_members(netlist)))
    if not stages:
        sys.exit("no stage netlists")

    # Spare cells are never repair cells, even where the inventory lists one.
    # They are counted apart in the last stage netlist.
    last_stage, last_members = stages[-1]
    spares = sum(1 for name in last_members if name.startswith(SPARE_PREFIX))
    spares_listed = 0
    others = collections.Counter()
    buffers = []
    for cell in cells:
        if cell["name"].lstrip("\\").startswith(SPARE_PREFIX):
            spares_listed += 1
            continue
        if cell["net"] == "CLOCK":
            others["clock tree cells"] += 1
            continue
        if cell["function"] == "other":
            others["logic rebuilt by repair"] += 1
            continue
        kind = kind_of(cell["name"])
        if kind is None:
            sys.exit(f"repair cell {cell['name']} of no known repair step")
        stage = next((name for name, members in stages if cell["name"] in members), None)
        if stage is None:
            sys.exit(f"repair cell {cell['name']} is in no stage netlist")
        buffers.append(dict(cell, kind=kind, stage=stage))

    print(f"Repair buffers and inverters: {len(buffers)}")
    for name, count in sorted(others.items()):
        print(f"Not counted, {name}: {count}")
    print(f"Not counted, spare cells: {spares} in the {last_stage} netlist, {spares_listed} of them in the inventory")
    print()

    # by repair step and stage
    stage_names = [name for name, _ in stages]
    table = collections.Counter((buffer["kind"], buffer["stage"]) for buffer in buffers)
    kinds = [kind for _, kind in KINDS if any(k == kind for k, _ in table)]
    print("Repair step            " + "".join(f"{name:>12}" for name in stage_names) + "       total")
    for kind in kinds:
        counts = [table[(kind, stage)] for stage in stage_names]
        print(f"{kind:<23}" + "".join(f"{count:>12}" for count in counts) + f"{sum(counts):>12}")
    totals = [sum(table[(kind, stage)] for kind in kinds) for stage in stage_names]
    print(f"{'total':<23}" + "".join(f"{count:>12}" for count in totals) + f"{sum(totals):>12}")
    print()

    # hold buffers by the path that they pad
    classes = collections.Counter()
    branches = collections.Counter()
    skews = collections.defaultdict(list)
    unpathed = 0
    for buffer in buffers:
        check = hold_paths.get(buffer["name"])
        if check is None:
            buffer["class"] = "no hold path"
            if buffer["kind"] == "hold":
                unpathed += 1
            continue
        path_class, branch = hold_class(check, tiles)
        buffer["class"] = path_class
        buffer["hold_slack_ps"] = check["slack"] * 1e12
        launch = clock_facts(check.get("source_clock_path"))[0]
        capture = clock_facts(check.get("target_clock_path"))[0]
        skew = None if launch is None or capture is None else capture - launch
        buffer["skew_ps"] = skew
        if buffer["kind"] != "hold":
            continue
        classes[path_class] += 1
        if branch:
            branches[(path_class, branch)] += 1
        if skew is not None:
            skews[path_class].append(skew)
    holds = sum(1 for buffer in buffers if buffer["kind"] == "hold")
    print(f"Hold buffers: {holds}, on no hold path now: {unpathed}")
    print("Hold class                      buffers   capture minus launch clock at FF, ps")
    for path_class, count in classes.most_common():
        print(f"{path_class:<30}{count:>9}   {percentiles(skews[path_class])}")
    for (path_class, branch), count in sorted(branches.items()):
        print(f"  {path_class}, {branch:<15}{count:>9}")
    print()

    # the other buffers by their setup slack at SS now
    print("Other repair step       buffers  setup slack through it at SS, ps")
    for kind in kinds:
        if kind == "hold":
            continue
        slacks = []
        for buffer in buffers:
            if buffer["kind"] != kind:
                continue
            check = setup_paths.get(buffer["name"])
            if check is not None:
                buffer["setup_slack_ps"] = check["slack"] * 1e12
                slacks.append(buffer["setup_slack_ps"])
        count = sum(1 for buffer in buffers if buffer["kind"] == kind)
        print(f"{kind:<23}{count:>9}  {percentiles(slacks)}  (untimed {count - len(slacks)})")

    if args.table:
        fields = ["name", "master", "function", "kind", "stage", "class", "hold_slack_ps", "skew_ps", "setup_slack_ps"]
        with open(args.table, "w", newline="") as stream:
            writer = csv.DictWriter(stream, fields, delimiter="\t", extrasaction="ignore")
            writer.writeheader()
            for buffer in buffers:
                writer.writerow(buffer)


if __name__ == "__main__":
    main()
