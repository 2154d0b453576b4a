#!/usr/bin/env python3
"""Scan on the final netlists: storage cells against the chains, chain lengths, shift clock and shift results."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402


class InputError(Exception):
    pass


def census(netlists, cells, top, chain_count):
    modules = {}
    for path in netlists:
        modules.update(scan_shift.Parser(scan_shift.tokens_of(Path(path).read_text())).modules())
    design = scan_shift.Design(modules, cells, top)
    chains, errors = scan_shift.trace_chains(design, chain_count, scan_shift.MAX_CHAIN_LENGTH)
    on_chain = {flop[0] for chain in chains for flop in chain["flops"]}
    kinds = Counter()
    left_off = []
    for path, cell, _ in design.leaves:
        owner = path.split("/")[0] if "/" in path else top
        if cell.kind not in ("scan_flop", "flop", "latch", "clock_gate"):
            continue
        if cell.kind == "scan_flop" and scan_shift.is_spare(path):
            kinds[(owner if owner == top else "tiles", "spare_flop")] += 1
            continue
        kinds[(owner if owner == top else "tiles", cell.kind)] += 1
        if cell.kind == "clock_gate":
            continue
        if cell.kind == "scan_flop" and path in on_chain:
            continue
        reason = {"flop": "flop without scan input", "latch": "latch"}.get(cell.kind, "scan flop on no chain")
        left_off.append((path, cell.name, reason))
    return chains, errors, kinds, left_off


SHIFT_LINE = re.compile(r"^chain (\d+): (\d+) flops, (inverting|non-inverting), (\d+) bits compared, "
                        r"(\d+) mismatches, (\d+) unknown$")


def shift_results(log, chain_count):
    if not log.is_file():
        raise InputError(f"no simulation log {log}")
    results, verdict = {}, None
    for line in log.read_text().splitlines():
        match = SHIFT_LINE.match(line)
        if match:
            results[int(match.group(1))] = tuple(int(match.group(index)) for index in (2, 4, 5, 6))
        elif line.startswith("SCAN SHIFT PASS") or "SCAN SHIFT FAIL" in line:
            verdict = line.strip()
    if verdict is None:
        raise InputError(f"{log}: no SCAN SHIFT verdict")
    if len(results) != chain_count:
        raise InputError(f"{log}: {len(results)} chain lines, expected {chain_count}")
    return results, verdict


def own_domains(report):
    if not report.is_file():
        raise InputError(f"no chain report {report}")
    domains = {}
    for line in report.read_text().splitlines():
        match = re.match(r"^scan_in\[(\d+)\]: (\d+) flops on (\w+), ", line)
        if not match:
            raise InputError(f"{report}: line not understood: {line}")
        domains[int(match.group(1))] = match.group(3)
    return domains


def shift_clock(bench):
    """Period of the bench's shift clock from its timescale and half period."""
    text = Path(bench).read_text()
    scale = re.search(r"`timescale\s+(\d+)\s*(s|ms|us|ns|ps)\s*/", text)
    toggle = re.search(r"always\s+#\s*([0-9.]+)\s+clock\s*=\s*~\s*clock\s*;", text)
    if not scale or not toggle:
        raise InputError(f"{bench}: no timescale or clock toggle found")
    unit_ns = int(scale.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3}[scale.group(2)]
    return 2 * float(toggle.group(1)) * unit_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--bench", required=True, help="the scan shift bench")
    parser.add_argument("--tile-log", required=True, help="shift simulation log of the tile")
    parser.add_argument("--top-log", required=True, help="shift simulation log of the region")
    parser.add_argument("--top-report", required=True, help="the flow's chain report of the top's own chains")
    parser.add_argument("--period-ns", type=float, default=10.0, help="required shift period")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    failures = []
    try:
        cell_files = Path(arguments.cells).read_text().split()
        cells = scan_shift.read_cells(cell_files)
        period = shift_clock(arguments.bench)
        tile = census([arguments.tile_netlist], cells, "fic_tile", 4)
        region = census([arguments.tile_netlist, arguments.top_netlist], cells, "fic_top", 40)
        tile_shift = shift_results(Path(arguments.tile_log), 4)
        region_shift = shift_results(Path(arguments.top_log), 40)
        domains = own_domains(Path(arguments.top_report))
    except (InputError, scan_shift.NetlistError, OSError) as error:
        print(f"SCAN ERROR: {error}")
        return 1

    if abs(period - arguments.period_ns) > 1e-9:
        failures.append(f"the bench shifts at {period:g} ns, not {arguments.period_ns:g} ns")
    shas = [hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]
            for path in (arguments.tile_netlist, arguments.top_netlist)]
    lines = [f"netlists: {arguments.tile_netlist} sha256 {shas[0]}, {arguments.top_netlist} sha256 {shas[1]}",
             f"shift clock of {arguments.bench}: {period:g} ns, {1000 / period:g} MHz", ""]

    # storage cells
    rule = "================= ============ ============ ============ ============"
    lines += [rule, "cells             tile         eight tiles  top's own    region", rule]
    for kind, label in (("scan_flop", "scan flops"), ("spare_flop", "spare flops"), ("flop", "other flops"),
                        ("latch", "latches"), ("clock_gate", "clock gates")):
        one = tile[2][("fic_tile", kind)]
        eight = region[2][("tiles", kind)]
        own = region[2][("fic_top", kind)]
        lines.append(f"{label:<17} {one:<12} {eight:<12} {own:<12} {eight + own}")
    on_chains = sum(len(chain["flops"]) for chain in region[0])
    lines.append(f"{'on chains':<17} {sum(len(c['flops']) for c in tile[0]):<12} "
                 f"{sum(len(c['flops']) for c in region[0][:32]):<12} "
                 f"{sum(len(c['flops']) for c in region[0][32:]):<12} {on_chains}")
    lines += [rule, ""]

    for level, found in (("fic_tile", tile), ("fic_top", region)):
        _, errors, _, left_off = found
        for error in errors:
            failures.append(f"{level}: {error}")
        if left_off:
            failures.append(f"{level}: {len(left_off)} storage cells on no chain")
            lines.append(f"{level}: storage cells on no chain:")
            for path, cell, reason in left_off[:20]:
                lines.append(f"  {path} ({cell}): {reason}")
        else:
            lines.append(f"{level}: every flop but the spares is on a chain; the clock gates are latch cells "
                         "and hold no scan state")

    # chains
    lines += ["", "chain lengths, flops:"]
    lines.append("  fic_tile: " + ", ".join(f"{chain['index']}: {len(chain['flops'])}" for chain in tile[0]))
    tile_chains = region[0][:32]
    lengths = [len(chain["flops"]) for chain in tile_chains]
    lines.append(f"  fic_top, tile chains 0 to 31 through the scan-output clamps: {min(lengths)} to {max(lengths)}, "
                 f"{sum(lengths)} flops")
    lines.append("  fic_top, own chains: " + ", ".join(
        f"{chain['index']}: {len(chain['flops'])} ({domains.get(chain['index'], 'no clock in the report')})"
        for chain in region[0][32:]))
    longest = max(len(chain["flops"]) for chain in region[0])
    lines.append(f"  longest {longest}: one load {longest * period / 1000:.2f} us at the bench's clock")

    # shift simulations
    lines += ["", "shift simulation:"]
    for level, found, (results, verdict) in (("fic_tile", tile, tile_shift), ("fic_top", region, region_shift)):
        compared = sum(result[1] for result in results.values())
        mismatches = sum(result[2] for result in results.values())
        unknown = sum(result[3] for result in results.values())
        for chain in found[0]:
            if results[chain["index"]][0] != len(chain["flops"]):
                failures.append(f"{level}: chain {chain['index']} shifted as {results[chain['index']][0]} flops, "
                                f"traced as {len(chain['flops'])}")
        lines.append(f"  {level}: {len(results)} chains at once, {compared} bits compared, {mismatches} mismatches, "
                     f"{unknown} unknown; {verdict}")
        if not verdict.startswith("SCAN SHIFT PASS"):
            failures.append(f"{level}: {verdict}")

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    Path(arguments.out, "figures.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"SCAN ERROR: {failure}")
    print("SCAN " + ("FAIL" if failures else "PASS") + ": final netlists of both levels")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
