#!/usr/bin/env python3
"""Write a copy of a sign-off report with one IR drop item changed or removed,
or with the tiles' power left out."""

import argparse
import json
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--rail", help="rail of the drop item, such as VDD_FAB")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--no-macro-power", action="store_true", help="set the macros' power to 0")
    action.add_argument("--percent", type=float, help="new drop in percent")
    action.add_argument("--text", help="new text of the item, as it stands")
    action.add_argument("--remove", action="store_true", help="remove the item")
    args = parser.parse_args()

    with open(args.report) as file:
        report = json.load(file)
    if args.no_macro_power:
        report["figures"]["macro_power_mw"] = 0.0
        print("macro_power_mw now 0")
        with open(args.output, "w") as file:
            json.dump(report, file, indent=1)
        return
    if args.rail is None:
        raise SystemExit("--rail is needed to change a drop item")

    items = report["checks"]["ir"]["items"]
    name = f"drop/{args.rail}"
    matches = [item for item in items if item["name"] == name]
    if len(matches) != 1:
        raise SystemExit(f"{args.report} has {len(matches)} items {name}, not one")
    item = matches[0]

    if args.remove:
        items.remove(item)
        print(f"{name} removed")
    elif args.text is not None:
        item["text"] = args.text
        print(f"{name} now reads '{args.text}'")
    else:
        # Only the leading figure changes, so the rest of the text keeps its form.
        text, count = re.subn(r"^\s*[0-9.eE+-]+\s*%", f"{args.percent:g} %", item["text"], count=1)
        if count != 1:
            raise SystemExit(f"{name} reads '{item['text']}', with no leading percent figure")
        item["text"] = text
        print(f"{name} now reads '{text}'")

    with open(args.output, "w") as file:
        json.dump(report, file, indent=1)


if __name__ == "__main__":
    main()
