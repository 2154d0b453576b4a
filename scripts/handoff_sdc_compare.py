#!/usr/bin/env python3
"""Worst setup at SS and hold at FF under the sign-off and the plain SDC, side by side."""

import argparse
import sys
from pathlib import Path


def read_result(path):
    words = Path(path).read_text().split()
    values = dict(zip(words[1::2], words[2::2]))
    return float(values["setup_ss"]), float(values["hold_ff"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of LEVEL_MODE_signoff.txt and LEVEL_MODE_plain.txt")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    header = ("level", "mode", "setup SS sign-off", "setup SS plain", "hold FF sign-off", "hold FF plain",
              "largest diff")
    rows = []
    faults = []
    for level in arguments.levels:
        for mode in arguments.modes:
            try:
                signoff = read_result(Path(arguments.results, f"{level}_{mode}_signoff.txt"))
                plain = read_result(Path(arguments.results, f"{level}_{mode}_plain.txt"))
            except (OSError, KeyError, ValueError, IndexError) as error:
                faults.append(f"{level} {mode}: no result ({error})")
                continue
            differences = [abs(a - b) for a, b in zip(signoff, plain)]
            for check, difference in zip(("setup", "hold"), differences):
                if difference > arguments.limit:
                    faults.append(f"{level} {mode} {check} differs by {difference:.4f} ps")
            rows.append((level, mode, f"{signoff[0]:.4f}", f"{plain[0]:.4f}", f"{signoff[1]:.4f}",
                         f"{plain[1]:.4f}", f"{max(differences):.4f}"))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                       for column, (text, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append(f"slacks in ps, limit {arguments.limit} ps")
    Path(arguments.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"SDC CHECK FAIL: {fault}")
    if faults:
        print("handoff sdc check failed")
        return 1
    print("handoff sdc check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
