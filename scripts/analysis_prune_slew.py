#!/usr/bin/env python3
"""Shift of the slew at the loads of the pruned nets, from the global route estimate to the extracted wires."""

import argparse
import math
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read_table(path, columns):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    if header != columns:
        raise InputError(f"{path}: columns {header}, expected {columns}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise InputError(f"{path}:{number}: line not understood: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_slew(path):
    rows = read_table(path, ["net", "driver", "driver_cell", "pin", "slew_ps"])
    for row in rows:
        if row["slew_ps"] != "missing":
            try:
                row["slew_ps"] = float(row["slew_ps"])
            except ValueError:
                raise InputError(f"{path}: slew not understood: {row['slew_ps']}")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def setting(path, name):
    match = re.search(rf"^set {name} (\S+)$", Path(path).read_text(), re.M)
    if not match:
        raise InputError(f"{path}: no setting {name}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pruned", required=True, help="pruned buffers and their nets from the replay")
    parser.add_argument("--replay-log", required=True)
    parser.add_argument("--replay-netlist", required=True)
    parser.add_argument("--stage-netlist", required=True, help="the build's own netlist of the stage")
    parser.add_argument("--stage-log", required=True)
    parser.add_argument("--stage", required=True, help="slew at the loads in the replay's session at its end")
    parser.add_argument("--estimate", required=True, help="slew at the loads on the global route estimate")
    parser.add_argument("--extracted", required=True, help="slew at the same loads on the final extraction")
    parser.add_argument("--setup", required=True, help="level settings that hold prune_slew")
    parser.add_argument("--limit", type=float, required=True, help="the cells' slew limit in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        prune_slew = setting(arguments.setup, "prune_slew")

        # the replay must be the build's own stage
        stage = re.search(r"^Buffer pruning: (\d+) of (\d+) electrical repair buffers taken out$",
                          Path(arguments.stage_log).read_text(), re.M)
        if not stage:
            raise InputError(f"{arguments.stage_log}: no buffer pruning line")
        replay = re.search(r"^Replay: (\d+) trials, (\d+) buffers pruned$", Path(arguments.replay_log).read_text(), re.M)
        if not replay:
            raise InputError(f"{arguments.replay_log}: no replay line")
        if (replay.group(2), replay.group(1)) != stage.groups():
            raise InputError(f"the replay pruned {replay.group(2)} of {replay.group(1)}, the stage {stage.group(1)} of {stage.group(2)}")
        if Path(arguments.replay_netlist).read_bytes() != Path(arguments.stage_netlist).read_bytes():
            raise InputError(f"{arguments.replay_netlist} differs from {arguments.stage_netlist}: the replay is not the build's stage")

        pruned = read_table(arguments.pruned, ["buffer", "net"])
        if not pruned:
            raise InputError(f"{arguments.pruned}: no pruned nets")
        if len(pruned) != int(stage.group(1)):
            raise InputError(f"{arguments.pruned}: {len(pruned)} buffers, the stage log {stage.group(1)}")
        buffers = {}
        for row in pruned:
            buffers.setdefault(row["net"], []).append(row["buffer"])

        in_stage = read_slew(arguments.stage)
        estimate = read_slew(arguments.estimate)
        extracted = read_slew(arguments.extracted)
        if not [row for row in in_stage if row["slew_ps"] != "missing"]:
            raise InputError(f"{arguments.stage}: no slew read")
        if not [row for row in estimate if row["slew_ps"] != "missing"]:
            raise InputError(f"{arguments.estimate}: no slew read")
        if not [row for row in extracted if row["slew_ps"] != "missing"]:
            raise InputError(f"{arguments.extracted}: no slew read")
    except (InputError, OSError) as error:
        print(f"analysis_prune_slew: {error}", file=sys.stderr)
        return 1

    # nets as the pruning left them, and as the final database has them
    before = {}
    for row in estimate:
        if row["pin"] == "missing":
            print(f"analysis_prune_slew: pruned net {row['net']} is not in the global route database", file=sys.stderr)
            return 1
        before.setdefault(row["net"], []).append(row)
    unread = sorted(set(buffers) - set(before))
    if unread:
        print(f"analysis_prune_slew: {len(unread)} pruned nets with no load read, first {unread[0]}", file=sys.stderr)
        return 1
    after_net = {}
    after_pin = {}
    for row in extracted:
        if row["net"] != "missing":
            after_net.setdefault(row["net"], []).append(row)
        if row["pin"] != "missing":
            after_pin[row["pin"]] = row

    # A net that the ECO touched keeps its loads in the figures, under a
    # class of its own, because the slew there is no longer the pruning's.
    loads = []
    for net, rows in before.items():
        pins = {row["pin"] for row in rows}
        final = after_net.get(net, [])
        if not final:
            change = "gone"
        elif {row["pin"] for row in final} != pins:
            change = "loads moved"
        elif final[0]["driver"] != rows[0]["driver"]:
            change = "driver replaced"
        elif final[0]["driver_cell"] != rows[0]["driver_cell"]:
            change = "driver resized"
        else:
            change = "unchanged"
        for row in rows:
            later = after_pin.get(row["pin"])
            if later is None:
                print(f"analysis_prune_slew: load {row['pin']} was not looked up on the final database", file=sys.stderr)
                return 1
            loads.append({
                "net": net, "pin": row["pin"], "change": change, "cell_before": row["driver_cell"],
                "cell_after": later["driver_cell"], "net_after": later["net"], "estimate": row["slew_ps"],
                "extracted": later["slew_ps"],
            })

    # the saved database against the stage's own session
    stage_slew = {row["pin"]: row["slew_ps"] for row in in_stage if row["pin"] != "missing"}
    unmatched = [load["pin"] for load in loads if load["pin"] not in stage_slew]
    if unmatched or len(stage_slew) != len(loads):
        print(f"analysis_prune_slew: {arguments.stage} and {arguments.estimate} list other loads", file=sys.stderr)
        return 1
    for load in loads:
        load["stage"] = stage_slew[load["pin"]]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "prune_slew_loads.tsv", "w") as table:
        table.write("net\tpin\tchange\tdriver_cell\tfinal_net\tfinal_driver_cell\tstage_ps\testimate_ps\textracted_ps\tshift_ps\n")
        for load in loads:
            shift = "-" if load["extracted"] == "missing" else f"{load['extracted'] - load['estimate']:.2f}"
            extracted_text = "-" if load["extracted"] == "missing" else f"{load['extracted']:.2f}"
            table.write(f"{load['net']}\t{load['pin']}\t{load['change']}\t{load['cell_before']}\t{load['net_after']}\t"
                        f"{load['cell_after']}\t{load['stage']:.2f}\t{load['estimate']:.2f}\t{extracted_text}\t{shift}\n")

    def summary(label, group, start="estimate"):
        read = [load for load in group if load["extracted"] != "missing"]
        if not read:
            return None
        shifts = [load["extracted"] - load[start] for load in read]
        worst = max(read, key=lambda load: load["extracted"])
        return {
            "label": label, "nets": len({load["net"] for load in group}), "loads": len(read),
            "min": min(shifts), "median": percentile(shifts, 0.5), "p90": percentile(shifts, 0.9),
            "p99": percentile(shifts, 0.99), "max": max(shifts),
            "estimate": max(load[start] for load in read), "extracted": worst["extracted"], "worst": worst,
        }

    steady = [load for load in loads if load["change"] == "unchanged"]
    groups = [("unchanged", steady)]
    for change in ("driver resized", "driver replaced", "loads moved", "gone"):
        groups.append((f"ECO: {change}", [load for load in loads if load["change"] == change]))
    groups.append(("all", loads))
    rows = [row for row in (summary(label, group) for label, group in groups) if row]
    session = summary("unchanged, from stage", steady, "stage")
    if session:
        rows.append(session)

    lines = [
        f"Pruned buffers {len(pruned)} on {len(before)} nets, prune_slew {prune_slew:g} ps, limit {arguments.limit:g} ps, SS",
        "Slew shift at the loads, extracted minus global route estimate (ps)",
        "",
        f"{'nets':<22} {'nets':>5} {'loads':>6} {'min':>7} {'median':>7} {'p90':>7} {'p99':>7} {'max':>7} "
        f"{'est max':>8} {'ext max':>8}",
    ]
    for row in rows:
        lines.append(f"{row['label']:<22} {row['nets']:>5} {row['loads']:>6} {row['min']:>7.1f} {row['median']:>7.1f} "
                     f"{row['p90']:>7.1f} {row['p99']:>7.1f} {row['max']:>7.1f} {row['estimate']:>8.1f} {row['extracted']:>8.1f}")
    missing = [load for load in loads if load["extracted"] == "missing"]
    if missing:
        lines.append(f"loads gone from the final database: {len(missing)}")
    over = [load for load in loads if load["estimate"] > prune_slew]
    lines.append(f"loads over prune_slew on the global route estimate: {len(over)} on {len({load['net'] for load in over})} nets")
    over = [load for load in loads if load["stage"] > prune_slew]
    lines.append(f"loads over prune_slew at the end of the stage's session: {len(over)} on {len({load['net'] for load in over})} nets")
    drift = [load["estimate"] - load["stage"] for load in loads]
    lines.append(f"saved database minus the stage's session: min {min(drift):.1f}, median {percentile(drift, 0.5):.1f}, "
                 f"max {max(drift):.1f} ps, stage max {max(load['stage'] for load in loads):.1f} ps")

    # shift against the estimate, on the nets that the ECO left alone
    lines += ["", f"{'estimate (ps)':<14} {'loads':>6} {'median':>7} {'max':>7} {'max %':>6}"]
    steady = [load for load in steady if load["extracted"] != "missing"]
    for low in range(0, int(max((load["estimate"] for load in steady), default=0)) + 50, 50):
        band = [load for load in steady if low <= load["estimate"] < low + 50]
        if not band:
            continue
        shifts = [load["extracted"] - load["estimate"] for load in band]
        share = max((load["extracted"] - load["estimate"]) / load["estimate"] for load in band if load["estimate"] > 0)
        lines.append(f"{f'{low} to {low + 50}':<14} {len(band):>6} {percentile(shifts, 0.5):>7.1f} {max(shifts):>7.1f} "
                     f"{100 * share:>6.1f}")
    lines.append("")

    # The limit holds where the worst shift on the nets that the ECO left
    # alone still ends under the cells' limit. The stage ends with some loads
    # over prune_slew, because later trials and the incremental route move
    # the slew after a trial, so the worst start and the worst shift of
    # either reading make the sum.
    unchanged = rows[0] if rows and rows[0]["label"] == "unchanged" else None
    everything = [row for row in rows if row["label"] == "all"][0]
    worst = everything["worst"]
    lines.append(f"worst extracted slew {worst['extracted']:.1f} ps at {worst['pin']} ({worst['change']}), limit {arguments.limit:g} ps")
    if unchanged is None:
        lines.append("no pruned net left unchanged by the ECO: no verdict")
        status = 1
    else:
        start = max(prune_slew, unchanged["estimate"], session["estimate"])
        shift = max(unchanged["max"], session["max"])
        bound = start + shift
        lines.append(f"worst shift {shift:.1f} ps on {start:.1f} ps: {bound:.1f} ps against {arguments.limit:g} ps")
        if bound <= arguments.limit:
            lines.append(f"PRUNE SLEW KEEP {prune_slew:g} ps")
        else:
            lowered = math.floor((prune_slew - (bound - arguments.limit)) / 5) * 5
            lines.append(f"PRUNE SLEW LOWER to {lowered:g} ps")
        status = 0
    if worst["extracted"] > arguments.limit:
        lines.append(f"a pruned net's load is over the limit: {worst['pin']}")
        status = 1

    text = "\n".join(lines) + "\n"
    (out / "prune_slew.txt").write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
