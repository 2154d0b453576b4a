#!/usr/bin/env python3
"""Refuse hand-off netlists whose cells differ from each other or from the level's final netlist."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift as tracer  # noqa: E402


def cells_of(path, top):
    modules = tracer.Parser(tracer.tokens_of(Path(path).read_text())).modules()
    if top not in modules:
        raise tracer.NetlistError(f"{path} has no module {top}")
    return {tracer.plain_name(name): kind for kind, name, pins in modules[top].instances}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="the level's final netlist")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        reference = cells_of(arguments.reference, arguments.top)
        faults = 0
        for path in arguments.netlists:
            cells = cells_of(path, arguments.top)
            missing = sorted(set(reference) - set(cells))
            extra = sorted(set(cells) - set(reference))
            changed = sorted(name for name in set(cells) & set(reference) if cells[name] != reference[name])
            for label, names in (("lacks", missing), ("adds", extra), ("changes the cell of", changed)):
                if names:
                    faults += 1
                    print(f"CELL SET ERROR: {path} {label} {len(names)} instances of {arguments.reference}, "
                          f"such as {', '.join(names[:3])}")
            if not (missing or extra or changed):
                print(f"{path}: the {len(cells)} cells of {arguments.reference}")
    except (tracer.NetlistError, OSError) as error:
        print(f"CELL SET ERROR: {error}")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
