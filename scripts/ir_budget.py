#!/usr/bin/env python3
# ============================================================================
# ir_budget.py : static IR drop of both levels against their split
# ============================================================================

import argparse
import json
import os
import re
import sys

# The 3% of each rail is split between the levels, since their drops add.
# Each level's own share is held by sign-off; only the sum is judged here.
SHARES = {"partition": 1.0, "top": 2.0}
TOTAL_PCT = 3.0
LEVELS = {"partition": "lpi_part", "top": "socorro_lpi"}
DROP_ITEM = re.compile(r"^drop/(.+)$")
DROP_TEXT = re.compile(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?\d+)?)\s*%(?:.*?,\s*([0-9.eE+-]+)\s*mV)?")


class ReportError(Exception):
    pass


def report_path(argument):
    if argument.endswith(".json") or os.sep in argument:
        return argument
    return os.path.join("build", "signoff", argument, "report.json")


def rail_drops(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"{path}: unreadable ({error})")
    if report.get("early"):
        raise ReportError(f"{path}: an early run, which has no IR drop")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise ReportError(f"{path}: no ir check in the report")
    drops = {}
    for item in checks["ir"].get("items", []):
        match = DROP_ITEM.match(str(item.get("name", "")))
        if not match:
            continue
        net = match.group(1)
        text = str(item.get("text", ""))
        value = DROP_TEXT.match(text)
        if item.get("status") == "error" or value is None:
            raise ReportError(f"{path}: no drop figure for {net} ({text[:80]})")
        drops[net] = (float(value.group(1)), float(value.group(2)) if value.group(2) else None)
    if not drops:
        raise ReportError(f"{path}: the ir check holds no drop item")
    return report.get("name", os.path.basename(os.path.dirname(path))), drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of partition and top against their split.")
    parser.add_argument("--partition", default=LEVELS["partition"], help="level name or report.json path")
    parser.add_argument("--top", default=LEVELS["top"], help="level name or report.json path")
    options = parser.parse_args()

    levels = {}
    try:
        for level in ("partition", "top"):
            path = report_path(getattr(options, level))
            name, drops = rail_drops(path)
            levels[level] = drops
            print(f"{level:<10} {name:<14} {path}")
    except ReportError as error:
        print(f"FAIL ir_budget: {error}")
        sys.exit(1)

    failures = []
    rails = sorted(set(levels["partition"]) | set(levels["top"]))
    print()
    print(f"{'rail':<8} {'partition %':>11} {'share':>6} {'top %':>7} {'share':>6} {'sum %':>7} {'limit':>6} {'sum mV':>7}")
    for rail in rails:
        missing = [level for level in ("partition", "top") if rail not in levels[level]]
        if missing:
            failures.append(f"{rail}: no figure at the {' and '.join(missing)} level")
            continue
        partition, partition_mv = levels["partition"][rail]
        top, top_mv = levels["top"][rail]
        total = partition + top
        total_mv = f"{partition_mv + top_mv:.2f}" if partition_mv is not None and top_mv is not None else "-"
        print(f"{rail:<8} {partition:>11.3f} {SHARES['partition']:>6.1f} {top:>7.3f} {SHARES['top']:>6.1f} "
              f"{total:>7.3f} {TOTAL_PCT:>6.1f} {total_mv:>7}")
        if total > TOTAL_PCT:
            failures.append(f"{rail}: sum {total:.3f}% over {TOTAL_PCT:.1f}%")
    print()

    if failures:
        for failure in failures:
            print(f"FAIL ir_budget: {failure}")
        sys.exit(1)
    print(f"PASS ir_budget: {len(rails)} rails, sum of both levels within {TOTAL_PCT:.1f}%")


if __name__ == "__main__":
    main()
