#!/usr/bin/env python3
"""Turns an output port of a flat Verilog netlist into an inner wire."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"remove_output_port: {port} is not a port of {source}")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
text, count = declaration.subn(lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
if count != 1:
    sys.exit(f"remove_output_port: no output declaration of {port} in {source}")

open(target, "w").write(text)
