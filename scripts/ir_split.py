# ----------------------------------------------------------------------------
# ir_split.py  Static IR drop shared between the slice and the top
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# The slice's drop to its cells comes on top of the top's drop to the slice
# straps, so each level keeps its own share of each rail and the two shares
# add up to the specification's limit. Each figure is the sign-off run's own
# drop on that rail, read from the ir check's items in its report.
ITEM = re.compile(r"^drop/(\S+)$")
FIGURE = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def rail_drops(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {path} can't be read ({error})")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        sys.exit(f"FAIL: {path} holds no ir figures (check not run)")
    drops = {}
    for item in check["items"]:
        name = ITEM.match(item.get("name", ""))
        if name is None:
            continue
        value = FIGURE.match(item.get("text", ""))
        if value is None:
            sys.exit(f"FAIL: {path}: no drop figure in '{item.get('text', '')}'")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        sys.exit(f"FAIL: {path} gives no drop for any rail")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop shared between two levels")
    parser.add_argument("slice_report")
    parser.add_argument("top_report")
    parser.add_argument("--level-limit", type=float, default=1.5, help="percent a rail at each level")
    parser.add_argument("--total-limit", type=float, default=3.0, help="percent a rail in all")
    arguments = parser.parse_args()

    slice_name, slice_drops = rail_drops(arguments.slice_report)
    top_name, top_drops = rail_drops(arguments.top_report)
    print(f"Slice: {slice_name} ({arguments.slice_report})")
    print(f"Top:   {top_name} ({arguments.top_report})")

    failures = []
    rails = sorted(set(slice_drops) | set(top_drops))
    print(f"{'Rail':<8}{'Slice':>10}{'Top':>10}{'Sum':>10}   (%)")
    for rail in rails:
        if rail not in slice_drops or rail not in top_drops:
            missing = "slice" if rail not in slice_drops else "top"
            failures.append(f"{rail}: no figure from the {missing}")
            continue
        total = slice_drops[rail] + top_drops[rail]
        print(f"{rail:<8}{slice_drops[rail]:>10.4f}{top_drops[rail]:>10.4f}{total:>10.4f}")
        for level, drop in (("slice", slice_drops[rail]), ("top", top_drops[rail])):
            if drop > arguments.level_limit:
                failures.append(f"{rail}: the {level} drops {drop:.4f}%, over {arguments.level_limit:g}%")
        if total > arguments.total_limit:
            failures.append(f"{rail}: both levels drop {total:.4f}%, over {arguments.total_limit:g}%")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"ir_split: every rail within {arguments.level_limit:g}% a level and {arguments.total_limit:g}% in all")


if __name__ == "__main__":
    main()
