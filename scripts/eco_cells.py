# ============================================================================
# eco_cells.py : cells an ECO added and removed, by kind
# ============================================================================

import argparse
import collections
import re
import sys

import verilog_netlist as netlist


def cells(path, top):
    modules = netlist.read_verilog([path])
    if top not in modules:
        raise netlist.NetlistError(f"{path}: no module {top}")
    return {instance.name: instance.master for instance in modules[top].instances}


def kind(master):
    match = netlist.STANDARD_CELL.match(master)
    if not match:
        return master, "macro"
    function = re.sub(r"x[0-9p]+f?$", "", match.group(1))
    return function, netlist.FLAVOURS[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description="cells an ECO added and removed, by kind")
    parser.add_argument("start", help="netlist before the ECO")
    parser.add_argument("final", help="netlist after the ECO")
    parser.add_argument("--top", default="lpi_part")
    parser.add_argument("--table", help="file for the table")
    args = parser.parse_args()

    try:
        start = cells(args.start, args.top)
        final = cells(args.final, args.top)
    except netlist.NetlistError as error:
        print(f"FAIL eco_cells: {error}")
        return 1

    added = {name: master for name, master in final.items() if name not in start}
    removed = {name: master for name, master in start.items() if name not in final}
    resized = {name: (start[name], final[name]) for name in start if name in final and start[name] != final[name]}

    lines = [f"{'change':<8} {'function':<10} {'flavour':<6} {'cells':>6}"]
    for label, group in (("added", added), ("removed", removed)):
        counts = collections.Counter(kind(master) for master in group.values())
        for (function, flavour), count in sorted(counts.items()):
            lines.append(f"{label:<8} {function:<10} {flavour:<6} {count:>6}")
    for label, group in (("added", added), ("removed", removed)):
        flavours = collections.Counter(kind(master)[1] for master in group.values())
        for flavour, count in sorted(flavours.items()):
            lines.append(f"{label:<8} {'all':<10} {flavour:<6} {count:>6}")
    lines.append(f"{'total':<8} {'added':<10} {'':<6} {len(added):>6}")
    lines.append(f"{'total':<8} {'removed':<10} {'':<6} {len(removed):>6}")
    lines.append(f"{'total':<8} {'resized':<10} {'':<6} {len(resized):>6}")
    text = "\n".join(lines)
    print(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
