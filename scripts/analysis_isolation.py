#!/usr/bin/env python3
"""Figures of the isolation check and the power-off simulation on the final netlist."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no log {path}")
    return path.read_text().splitlines()


def status_of(path):
    text = Path(path).read_text().strip() if Path(path).is_file() else ""
    if not text.isdigit():
        raise InputError(f"no exit status in {path}")
    return int(text)


def isolation(log):
    lines = read(log)
    figures = {}
    patterns = {
        "domain": r"^PD_FAB: (\d+) tiles",
        "followed": r"^tile outputs followed: (\d+), clamps reached: (\d+)$",
        "clamps": r"^clamps: (\d+) of (\d+), enabled from (.+)$",
        "verdict": r"^(isolation check passed|isolation check: \d+ faults)$",
    }
    for name, pattern in patterns.items():
        for line in lines:
            match = re.match(pattern, line)
            if match:
                figures[name] = match.groups()
                break
    if "verdict" not in figures:
        raise InputError(f"{log}: no verdict line")
    figures["faults"] = [line for line in lines if line.startswith("FAIL ") or re.match(r"^[a-z]+: \d+ faults$", line)]
    return figures


ERROR = re.compile(r"^POWER OFF ERROR: (.+) at ([0-9.]+) ns$")


def power_off(log):
    lines = read(log)
    figures = {"errors": [], "netlist": None, "verdict": None}
    for line in lines:
        match = ERROR.match(line)
        if match and len(figures["errors"]) < 10:
            figures["errors"].append((match.group(1), float(match.group(2))))
        match = re.match(r"^POWER OFF PASS: no output unknown at (\d+) samples, (\d+) bus words intact$", line)
        if match:
            figures["verdict"] = "pass"
            figures["samples"], figures["bus_words"] = int(match.group(1)), int(match.group(2))
        match = re.search(r"POWER OFF FAIL: (\d+) errors at (\d+) samples", line)
        if match and figures["verdict"] is None:
            figures["verdict"] = "fail"
            figures["error_count"], figures["samples"] = int(match.group(1)), int(match.group(2))
    if figures["verdict"] is None:
        raise InputError(f"{log}: no POWER OFF verdict")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--isolation-log", required=True)
    parser.add_argument("--isolation-status", required=True)
    parser.add_argument("--power-off-log", required=True)
    parser.add_argument("--power-off-status", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        isolation_status = status_of(arguments.isolation_status)
        power_off_status = status_of(arguments.power_off_status)
        found = isolation(arguments.isolation_log)
        simulated = power_off(arguments.power_off_log)
        netlist_sha = hashlib.sha256(Path(arguments.netlist).read_bytes()).hexdigest()[:12]
    except (InputError, OSError) as error:
        print(f"ISOLATION ERROR: {error}")
        return 1

    lines = [f"netlist: {arguments.netlist} sha256 {netlist_sha}", "", "isolation check:"]
    if "domain" in found:
        lines.append(f"  tiles in PD_FAB: {found['domain'][0]}")
    if "followed" in found:
        lines.append(f"  tile outputs followed: {found['followed'][0]}, clamps reached: {found['followed'][1]}")
    if "clamps" in found:
        lines.append(f"  clamps found: {found['clamps'][0]} of {found['clamps'][1]}, enabled from {found['clamps'][2]}")
    lines += [f"  {line}" for line in found["faults"]]
    lines.append(f"  verdict: {found['verdict'][0]} (exit {isolation_status})")

    lines += ["", "power-off simulation:"]
    lines.append(f"  samples: {simulated['samples']}")
    if simulated["verdict"] == "pass":
        lines.append(f"  bus words checked: {simulated['bus_words']}")
        lines.append(f"  verdict: POWER OFF PASS (exit {power_off_status})")
    else:
        lines.append(f"  errors: {simulated['error_count']}; the bench prints the first {len(simulated['errors'])}, "
                     "and the count of bus words only when it passes")
        first = min(time for _, time in simulated["errors"]) if simulated["errors"] else None
        if first is not None:
            lines.append(f"  first error at {first:.3f} ns")
        for text, time in simulated["errors"]:
            lines.append(f"    {time:.3f} ns: {text}")
        lines.append(f"  verdict: POWER OFF FAIL (exit {power_off_status})")

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    Path(arguments.out, "figures.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    passed = (isolation_status == 0 and found["verdict"][0] == "isolation check passed"
              and power_off_status == 0 and simulated["verdict"] == "pass")
    print("ISOLATION AND POWER OFF " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
