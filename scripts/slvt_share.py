#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells of each level
# ============================================================================

import argparse
import collections
import os
import sys

import verilog_netlist
from verilog_netlist import PHYSICAL_ONLY, STANDARD_CELL

LIMIT_PCT = 35.0


class InputError(Exception):
    pass


# ---------------------------------------------------------------- DEF
def def_masters(path):
    design = None
    declared = None
    masters = []
    statement = ""
    inside = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unreadable COMPONENTS line")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            tokens = statement.split()
            statement = ""
            if len(tokens) < 3 or tokens[0] != "-":
                raise InputError(f"{path}:{number}: unreadable component: {' '.join(tokens)[:80]}")
            masters.append(tokens[2])
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if inside or statement:
        raise InputError(f"{path}: COMPONENTS section does not end")
    if declared != len(masters):
        raise InputError(f"{path}: {len(masters)} components read, {declared} declared")
    return design, masters


# ---------------------------------------------------------------- netlist
def netlist_masters(path):
    modules = verilog_netlist.read_verilog([path])
    used = {instance.master for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise InputError(f"{path}: {len(roots)} top modules ({' '.join(roots)})")

    masters = []

    def walk(module, depth):
        if depth > 32:
            raise InputError(f"{path}: hierarchy too deep in {module.name}")
        for instance in module.instances:
            if instance.master in modules:
                walk(modules[instance.master], depth + 1)
            else:
                masters.append(instance.master)

    walk(modules[roots[0]], 0)
    return roots[0], masters


# ---------------------------------------------------------------- report
def measure(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if path.endswith(".def"):
        level, masters = def_masters(path)
    else:
        level, masters = netlist_masters(path)
    flavours = collections.Counter()
    others = collections.Counter()
    physical = 0
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match is None:
            others[master] += 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            physical += 1
        else:
            flavours[match.group(2)] += 1
    return level or os.path.basename(path), flavours, others, physical


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of each level.")
    parser.add_argument("files", nargs="+", help="a netlist (.v) or DEF (.def) of each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit in percent")
    options = parser.parse_args()

    print(f"{'level':<14} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7} {'limit':>6}  file")
    failures = []
    for path in options.files:
        try:
            level, flavours, others, physical = measure(path)
        except (InputError, verilog_netlist.NetlistError, OSError) as error:
            failures.append(str(error))
            continue
        total = sum(flavours.values())
        if total == 0:
            failures.append(f"{path}: no standard cells")
            continue
        share = 100.0 * flavours["SL"] / total
        print(f"{level:<14} {total:>8} {flavours['R']:>8} {flavours['L']:>8} {flavours['SL']:>8} "
              f"{share:>7.2f} {options.limit:>6.1f}  {path}")
        if flavours["SRAM"]:
            print(f"{'':<14} {flavours['SRAM']} SRAM-flavour cells counted as standard cells")
        if others or physical:
            listed = ", ".join(f"{count} {name}" for name, count in sorted(others.items()))
            print(f"{'':<14} not counted: {physical} tap, fill and decap cells"
                  + (f"; {listed}" if listed else ""))
        if share > options.limit:
            failures.append(f"{level}: SLVT {share:.2f}% of {total} cells, limit {options.limit:.1f}%")

    if failures:
        for failure in failures:
            print(f"FAIL slvt_share: {failure}")
        sys.exit(1)
    print(f"PASS slvt_share: every level at or below {options.limit:.1f}%")


if __name__ == "__main__":
    main()
