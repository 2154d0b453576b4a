#!/usr/bin/env python3
"""Tables of mutant draws for a run record, from the mutants checks' folders.

usage: mutant_draws.py scores LABEL=FOLDER...
       mutant_draws.py lines LABEL=FOLDER...

Each FOLDER is the --out folder of one `--only mutants` run and must hold
mutants/mutants.csv. "scores" prints each draw's caught count over all
modules and in control logic; "lines" prints the mutants that fall in the
control bridge and on the register port's wait counter, with their
verdicts. A missing or unreadable file stops the script with an error.
"""
import csv
import os
import re
import sys

# lines of rtl/fic_regport.v that declare, compare or update wait_count
WAIT_COUNTER_LINES = {82, 89, 97} | set(range(124, 131))
CAUGHT = {"caught", "hung"}


def read_draw(folder):
    path = os.path.join(folder, "mutants", "mutants.csv")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"error: {path} holds no mutant")
    for row in rows:
        if row.get("draw") not in ("all", "control") or not row.get("verdict"):
            sys.exit(f"error: {path}: unreadable row {row}")
    return rows


def place(row):
    match = re.match(r"(rtl/[\w.]+):(\d+):", row["change"])
    return (match.group(1), int(match.group(2))) if match else (None, None)


def scores(draws):
    print("=========== ============== ==============")
    print("draw        all            control")
    print("=========== ============== ==============")
    for label, rows in draws:
        cells = []
        for kind in ("all", "control"):
            group = [row for row in rows if row["draw"] == kind]
            caught = sum(row["verdict"] in CAUGHT for row in group)
            replaced = sum(row["verdict"] not in CAUGHT | {"survived"} for row in group)
            text = f"{caught}/{len(group) - replaced}"
            cells.append(text + (f" (+{replaced})" if replaced else ""))
        print(f"{label:<11} {cells[0]:<14} {cells[1]:<14}")
    print("=========== ============== ==============")


def lines(draws):
    print("=========== ====== ========== ================================================================")
    print("draw        number verdict    mutant")
    print("=========== ====== ========== ================================================================")
    for label, rows in draws:
        for row in rows:
            path, line = place(row)
            if path == "rtl/fic_ctrl_bridge.v" or (path == "rtl/fic_regport.v" and line in WAIT_COUNTER_LINES):
                change = row["change"].split(", in the logic of")[0].replace("rtl/", "")
                print(f"{label:<11} {row['number']:<6} {row['verdict']:<10} {change}")
    print("=========== ====== ========== ================================================================")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("scores", "lines"):
        sys.exit(__doc__)
    draws = []
    for argument in sys.argv[2:]:
        label, _, folder = argument.partition("=")
        if not folder:
            sys.exit(f"error: {argument}: expected LABEL=FOLDER")
        draws.append((label, read_draw(folder)))
    (scores if sys.argv[1] == "scores" else lines)(draws)


if __name__ == "__main__":
    main()
