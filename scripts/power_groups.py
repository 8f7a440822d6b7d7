#!/usr/bin/env python3
# ============================================================================
# power_groups.py : power by group of each level from sign-off
# ============================================================================

import argparse
import json
import sys

GROUPS = [
    ("clock tree",    "clock_power_mw"),
    ("registers",     "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("SRAMs",         "macro_power_mw"),
    ("total",         "power_mw"),
    ("leakage, of the total", "leakage_power_mw"),
]
PARTITIONS = 4


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL power_groups: cannot read {path}: {error}")
    found = report.get("figures", {})
    missing = [key for _, key in GROUPS if not isinstance(found.get(key), (int, float))]
    if missing:
        sys.exit(f"FAIL power_groups: {path} has no figure {', '.join(missing)}")
    return found


def own_top(top, part):
    """The top's own power: the strip less four partitions, group by group.

    Sign-off times the partitions at the top by their views, so their power
    stands in the top's SRAM group and their leakage outside the top's."""
    own = {}
    for _, key in GROUPS:
        value = top[key]
        if key in ("macro_power_mw", "power_mw"):
            value -= PARTITIONS * part["power_mw"]
        own[key] = value
    return own


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("PART", "TOP"), required=True,
                        help="report.json of the partition and the top, earlier release")
    parser.add_argument("--after", nargs=2, metavar=("PART", "TOP"), required=True,
                        help="report.json of the partition and the top, this release")
    parser.add_argument("--names", nargs=2, default=["1.0", "1.1"])
    arguments = parser.parse_args()

    before_part, before_top = (figures(path) for path in arguments.before)
    after_part, after_top = (figures(path) for path in arguments.after)
    columns = [
        ("lpi_part", before_part, after_part),
        ("socorro_lpi own", own_top(before_top, before_part), own_top(after_top, after_part)),
        ("socorro_lpi strip", before_top, after_top),
    ]
    old, new = arguments.names
    print(f"Power at the typical corner by group, mW, from sign-off's power check ({old} against {new})")
    print()
    header = f"{'group':<22}" + "".join(f"{name + ' ' + old:>22}{name + ' ' + new:>22}{'change':>9}"
                                        for name, _, _ in columns)
    print(header)
    print("-" * len(header))
    for label, key in GROUPS:
        line = f"{label:<22}"
        for _, before, after in columns:
            line += f"{before[key]:>22.3f}{after[key]:>22.3f}{after[key] - before[key]:>+9.3f}"
        print(line)
    worse = [name for name, before, after in columns[:2] if after["power_mw"] >= before["power_mw"]]
    if worse:
        print(f"\nFAIL power_groups: {', '.join(worse)} not below {old}")
        return 1
    print(f"\nPASS power_groups: lpi_part and the top's own power below {old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
