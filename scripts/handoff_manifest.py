#!/usr/bin/env python3
"""Manifest of the hand-off folder: size, SHA-256, commit and make target of every file."""

import argparse
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--origin", required=True, help="folder of the records that the rules leave, one a file")
    parser.add_argument("--notes", required=True, help="folder of notes on the files, one line a note")
    parser.add_argument("--note", action="append", default=[], help="a note on some of the files")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    output = Path(arguments.output)
    rows = []
    faults = []
    for path in sorted(folder.rglob("*")):
        if not path.is_file() or path == output or path.name == output.name + ".part":
            continue
        name = path.relative_to(folder).as_posix()
        record = Path(arguments.origin, name)
        try:
            commit, target = record.read_text().split()
        except (OSError, ValueError):
            faults.append(f"{name} has no record of the rule that wrote it in {arguments.origin}")
            continue
        rows.append((name, str(path.stat().st_size), sha256(path), commit, target))
    if not rows:
        faults.append(f"{folder} holds no files")
    for fault in faults:
        print(f"MANIFEST ERROR: {fault}")
    if faults:
        return 1

    header = ("file", "bytes", "sha256", "commit", "make target")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["Hand-off views of fic_tile and fic_top", ""]
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(text.rjust(width) if column == 1 else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    notes = arguments.note + [line for note in sorted(Path(arguments.notes).glob("*.txt"))
             for line in note.read_text().splitlines() if line.strip()]
    if notes:
        lines += ["", "Notes", ""] + notes
    output.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
