#!/usr/bin/env python3
"""Lines of one test of the top bench from a sign-off bench run, and the tests the run list leaves out."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of the sign-off run")
    parser.add_argument("--design", required=True, help="the design's JSON with the bench's runs")
    parser.add_argument("--tests", required=True, help="bench source that holds the test tasks")
    parser.add_argument("--test", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        report_path = Path(arguments.run, "report.json")
        if not report_path.is_file():
            raise InputError(f"no sign-off report {report_path}")
        report = json.loads(report_path.read_text())
        bench = report.get("checks", {}).get("bench")
        if bench is None:
            raise InputError(f"{report_path} has no bench check")
        design = json.loads(Path(arguments.design).read_text())
        plusargs = design["bench"]["plusargs"]
        tasks = re.findall(r"^\s*task automatic test_(\w+)\(", Path(arguments.tests).read_text(), re.M)
        if not tasks:
            raise InputError(f"{arguments.tests}: no test tasks")

        runs = []
        for item in bench["items"]:
            match = re.match(r"^run/(test=(\w+)(?:,.*)?)$", item["name"])
            if match and match.group(2) == arguments.test:
                runs.append((match.group(1), item["status"], item["text"]))
        if not runs:
            raise InputError(f"{report_path}: no run of test {arguments.test}")

        logs = {}
        for name, _, _ in runs:
            log = Path(arguments.run, "bench", f"run.{name}.log")
            if not log.is_file():
                raise InputError(f"no log {log}")
            kept = []
            for line in log.read_text().splitlines():
                if line.startswith("- ") or line.startswith("SIGNOFF ") or not line.strip():
                    continue
                kept.append(line)
            if not any(line.startswith(("BENCH PASS", "BENCH FAIL")) for line in kept):
                raise InputError(f"{log}: no BENCH verdict")
            logs[name] = kept
    except (InputError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"BENCH ERROR: {error}")
        return 1

    run_tests = [re.search(r"\+test=(\w+)", entry).group(1) for entry in plusargs if "+test=" in entry]
    sources = hashlib.sha256("".join(f"{path} {digest}\n" for path, digest in sorted(report["inputs"].items())
                                     if path.startswith(("rtl/", "tb/"))).encode()).hexdigest()[:12]
    lines = [f"sources: sha256 {sources} over the RTL and bench files that sign-off lists as inputs",
             f"bench check: {bench['status']}, {len(bench['items'])} items", ""]
    for name, status, text in runs:
        lines.append(f"run {name}: {status}, {text}")
        lines += [f"    {line}" for line in logs[name]]
    missing = [task for task in tasks if task not in run_tests]
    lines.append("")
    lines.append("tests of the bench source not in the design's run list: " + (", ".join(missing) if missing else "none"))

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    Path(arguments.out, "figures.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    passed = bench["status"] == "pass" and all(status == "pass" for _, status, _ in runs)
    print("BENCH " + ("PASS" if passed else "FAIL") + f": test {arguments.test}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
