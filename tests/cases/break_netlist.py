#!/usr/bin/env python3
"""Write a copy of a netlist with one known fault, as input for the seen-to-fail runs."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402


def reconnect(text, instance, pin, net):
    """Connect one pin of one instance to another net, in the netlist text."""
    found = re.search(r"(?<![\w$\\])" + re.escape(instance) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"instance {instance} not found in the netlist text")
    end = text.index(";", found.end())
    body = text[found.end():end]
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(r"\.\s*" + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    print(f"{instance}: {pin} now on {net}")
    return text[:found.end()] + body + text[end:]


def top_level(name):
    if "/" in name:
        raise SystemExit(f"{name} is inside a partition, whose netlist is not edited here")
    return name


def middle_flop(design, chain):
    count = len(design.port_bits.get("scan_in", []))
    chains, errors = scan_shift.trace_chains(design, count, scan_shift.MAX_CHAIN_LENGTH)
    flops = chains[chain]["flops"]
    if errors or not flops:
        raise SystemExit(f"the good netlist has no clean chain {chain}: {errors}")
    return flops[len(flops) // 2][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut-chain", "open-scan-enable", "close-clamp", "drop-reset"])
    parser.add_argument("--netlist", required=True, help="the netlist to copy with the fault")
    parser.add_argument("--partitions", nargs="*", default=[], help="netlists of the partitions inside it")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", default="n_ctl_out[0]")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    cells = scan_shift.read_cells(arguments.cells)
    modules = {}
    for path in arguments.partitions:
        modules.update(scan_shift.Parser(scan_shift.tokens_of(Path(path).read_text())).modules())
    modules.update(scan_shift.Parser(scan_shift.tokens_of(text)).modules())
    design = scan_shift.Design(modules, cells, arguments.top)

    if arguments.fault == "cut-chain":
        # the middle flop's scan input is tied low, so the chain stops there
        flop = top_level(middle_flop(design, arguments.chain))
        text = reconnect(text, flop, "SI", "1'b0")
    elif arguments.fault == "open-scan-enable":
        # the chain still traces, but the middle flop never shifts
        flop = top_level(middle_flop(design, arguments.chain))
        text = reconnect(text, flop, "SE", "1'b0")
    elif arguments.fault == "close-clamp":
        # the clamp on the chain's output is held enabled, as if test mode did not open it
        kind, element, _ = scan_shift.trace_back(design, f"scan_out[{arguments.chain}]", False)
        if kind != "gate":
            raise SystemExit(f"scan_out[{arguments.chain}] is not driven through a clamp")
        path, cell, connections = element
        enables = [pin for pin in cell.inputs
                   if scan_shift.trace_back(design, connections[pin], False)[0] != "scan_flop"]
        if len(enables) != 1:
            raise SystemExit(f"{path}: no single enable pin among {cell.inputs}")
        text = reconnect(text, top_level(path), enables[0], "1'b0")
    else:
        # the out register behind the port holds its own output, with no reset
        kind, flop, _ = scan_shift.trace_back(design, arguments.port, False)
        if kind not in ("flop", "scan_flop"):
            raise SystemExit(f"{arguments.port} is not driven by a register")
        path, cell, connections = flop
        output = "QN" if "QN" in connections else "Q"
        text = reconnect(text, top_level(path), "D", connections[output])

    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
