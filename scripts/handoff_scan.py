#!/usr/bin/env python3
"""Scan chain tables of a level, traced in its final netlist."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift as tracer  # noqa: E402

MAX_CHAIN_LENGTH = 1000


def port_behind(design, net, through):
    """The input port behind a net, through buffers, inverters and the cells in `through`
    by the named pin, or None."""
    for _ in range(10000):
        kind, element, pin = design.driver(net)
        if kind == "port":
            return element.split("[")[0]
        if kind != "cell":
            return None
        path, cell, connections = element
        if cell.kind in ("buffer", "inverter"):
            net = connections.get(cell.inputs[0])
        elif cell.kind in through:
            net = connections.get(through[cell.kind])
        else:
            return None
        if net is None:
            return None
    return None


def read_report(path):
    """The flow's chain report as {chain: (length, first, last, clock)}."""
    found = {}
    errors = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+): (\d+) flops, (\S+) to (\S+), clock (\S+)$", line)
        if match:
            chain, length, first, last, clock = match.groups()
        else:
            match = re.match(r"scan_in\[(\d+)\]: (\d+) flops on (\S+), (\S+) to (\S+)$", line)
            if not match:
                errors.append(f"{path}: line not understood: {line}")
                continue
            chain, length, clock, first, last = match.groups()
        found[int(chain)] = (int(length), tracer.plain_name(first), tracer.plain_name(last), clock)
    return found, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="structural Verilog, top level last")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in and scan_out bits")
    parser.add_argument("--report", required=True, help="the level's chain report")
    parser.add_argument("--partition-report", help="chain report of the partition whose chains pass the level")
    parser.add_argument("--summary", required=True, help="CSV, one line a chain")
    parser.add_argument("--order", required=True, help="CSV, one line a flop")
    arguments = parser.parse_args()

    try:
        cells = tracer.read_cells(arguments.cells)
        modules = {}
        for path in arguments.netlist:
            modules.update(tracer.Parser(tracer.tokens_of(Path(path).read_text())).modules())
        design = tracer.Design(modules, cells, arguments.top)
        chains, errors = tracer.trace_chains(design, arguments.chains, MAX_CHAIN_LENGTH)
        report, report_errors = read_report(arguments.report)
        errors += report_errors
        partition_report = {}
        if arguments.partition_report:
            partition_report, report_errors = read_report(arguments.partition_report)
            errors += report_errors
    except (tracer.NetlistError, OSError) as error:
        print(f"SCAN TABLE ERROR: {error}")
        return 1

    rows = []
    for chain in chains:
        index = chain["index"]
        flops = chain["flops"]
        names = [tracer.plain_name(flop[0]) for flop in flops]
        if not flops:
            continue

        # clock and scan enable of every flop
        clocks = set()
        enables = set()
        for path, cell, connections in flops:
            clock = port_behind(design, connections.get("CLK", "'x"), {"clock_gate": "CLK"})
            enable = port_behind(design, connections.get("SE", "'x"), {})
            if clock is None:
                errors.append(f"chain {index}: the clock of {tracer.plain_name(path)} comes from no port")
            if enable is None:
                errors.append(f"chain {index}: the scan enable of {tracer.plain_name(path)} comes from no port")
            clocks.add(clock)
            enables.add(enable)
        if len(clocks) != 1 or len(enables) != 1:
            errors.append(f"chain {index}: flops on clocks {sorted(map(str, clocks))}, "
                          f"scan enables {sorted(map(str, enables))}")
            continue
        clock = clocks.pop()
        enable = enables.pop()

        # Chains of a partition are checked against the partition's report,
        # with the instance name taken off.
        traced = (len(flops), names[0], names[-1], clock)
        if index in report:
            expected = report.pop(index)
            source = arguments.report
        else:
            partition = names[0].rpartition("/")[0]
            inner = [name.removeprefix(partition + "/") for name in names]
            if not partition or any(name == outer for name, outer in zip(inner, names)):
                errors.append(f"chain {index}: not in {arguments.report}, and not within one partition")
                continue
            traced = (len(flops), inner[0], inner[-1], clock)
            matches = [entry for entry in partition_report.values() if entry[1:3] == traced[1:3]]
            if len(matches) != 1:
                errors.append(f"chain {index}: {partition} chain from {inner[0]} to {inner[-1]} "
                              f"is not in the partition's report")
                continue
            expected = matches[0]
            source = arguments.partition_report
        if traced != expected:
            errors.append(f"chain {index}: {source} gives {expected[0]} flops from {expected[1]} to {expected[2]} "
                          f"on {expected[3]}, the netlist {traced[0]} from {traced[1]} to {traced[2]} on {traced[3]}")

        rows.append({"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                     "clock": clock, "scan_enable": enable, "length": len(flops),
                     "inverting": "yes" if chain["inverting"] else "no", "names": names})
    for index in sorted(report):
        errors.append(f"{arguments.report} lists chain {index}, which the netlist lacks")

    for row in rows:
        print(f"chain {row['chain']}: {row['length']} flops on {row['clock']}, scan enable {row['scan_enable']}, "
              f"{'inverting' if row['inverting'] == 'yes' else 'non-inverting'}")
    print(f"spare flops: {len(tracer.spare_flops(design))}, on no chain and not in the tables")
    for error in errors:
        print(f"SCAN TABLE ERROR: {error}")
    if errors:
        return 1

    with open(arguments.summary, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "clock", "scan_enable", "length", "inverting",
                         "first_flop", "last_flop"])
        for row in rows:
            writer.writerow([row["chain"], row["scan_in"], row["scan_out"], row["clock"], row["scan_enable"],
                             row["length"], row["inverting"], row["names"][0], row["names"][-1]])
    with open(arguments.order, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(["chain", "position", "instance"])
        for row in rows:
            for position, name in enumerate(row["names"], 1):
                writer.writerow([row["chain"], position, name])
    print(f"scan tables: {len(rows)} chains, {sum(row['length'] for row in rows)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
