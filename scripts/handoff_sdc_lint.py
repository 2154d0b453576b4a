#!/usr/bin/env python3
"""Refuse an SDC that still needs Tcl: a source line, a Tcl variable or Tcl control."""

import sys
from pathlib import Path

TCL_ONLY = {"source", "set", "unset", "array", "proc", "foreach", "for", "while", "if", "switch",
            "lmap", "expr", "eval", "uplevel", "upvar", "global", "variable", "namespace", "incr",
            "append", "lappend", "package", "rename"}


def commands(text):
    """Commands with their first line number, continued lines joined and comments dropped."""
    pending, first = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and line.lstrip().startswith("#"):
            continue
        if not pending:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield first, pending + line
        pending = ""
    if pending:
        yield first, pending


def outside_braces(command):
    """The command with every braced word taken out, where Tcl substitutes nothing."""
    kept, depth, escaped = [], 0, False
    for character in command:
        if escaped:
            escaped = False
            if depth == 0:
                kept.append(character)
            continue
        if character == "\\":
            escaped = True
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept), depth


def main():
    faults = []
    count = 0
    for path in sys.argv[1:]:
        try:
            text = Path(path).read_text()
        except OSError as error:
            faults.append(str(error))
            continue
        for number, command in commands(text):
            words = command.split()
            if not words:
                continue
            count += 1
            bare, depth = outside_braces(command)
            if words[0] in TCL_ONLY:
                faults.append(f"{path}:{number}: '{words[0]}' is Tcl, not a constraint")
            elif "$" in bare:
                faults.append(f"{path}:{number}: Tcl variable in: {command.strip()[:100]}")
            elif depth != 0:
                faults.append(f"{path}:{number}: unbalanced braces")
        if count == 0:
            faults.append(f"{path}: no constraints")
    for fault in faults:
        print(f"SDC ERROR: {fault}")
    if faults:
        return 1
    print(f"plain SDC: {count} constraints in {' '.join(sys.argv[1:])}, no source line, variable or Tcl control")
    return 0


if __name__ == "__main__":
    sys.exit(main())
