# ============================================================================
# route_changes.py : nets whose wiring an ECO changed
# ============================================================================

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


class DefError(Exception):
    pass


def read_nets(path):
    """Each regular net's pins and wiring, as text without spaces."""
    nets = {}
    inside = False
    name = None
    pins = []
    wiring = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            match = NET_START.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                pins = []
                wiring = []
                routed = False
            if name is None:
                continue
            text = line.strip()
            if text.startswith("+ ROUTED") or text.startswith("+ FIXED") or text.startswith("NEW "):
                routed = True
            if routed:
                wiring.append(" ".join(text.split()))
            else:
                pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))
            if text.endswith(";"):
                nets[name] = (tuple(sorted(pins)), "\n".join(wiring))
                name = None
    if not inside:
        raise DefError(f"{path}: no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets whose wiring an ECO changed")
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--clock-prefix", default="clknet_", help="names of the clock tree's nets")
    parser.add_argument("--clock-net", action="append", default=["clk"], help="clock root net; repeat")
    parser.add_argument("--list", help="file for the names of the changed nets")
    args = parser.parse_args()

    try:
        start = read_nets(args.start)
        final = read_nets(args.final)
    except (OSError, DefError) as error:
        print(f"FAIL route_changes: {error}")
        return 1

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    repinned = []
    rerouted = []
    for name in sorted(set(start) & set(final)):
        if start[name][0] != final[name][0]:
            repinned.append(name)
        elif start[name][1] != final[name][1]:
            rerouted.append(name)

    def is_clock(name):
        return name.startswith(args.clock_prefix) or name in args.clock_net

    clocks = [name for name in repinned + rerouted if is_clock(name)]
    print(f"route_changes: nets_start        {len(start)}")
    print(f"route_changes: nets_added        {len(added)}")
    print(f"route_changes: nets_removed      {len(removed)}")
    print(f"route_changes: nets_repinned     {len(repinned)}")
    print(f"route_changes: nets_moved_aside  {len(rerouted)}")
    print(f"route_changes: clock_nets_changed {len(clocks)}")
    if args.list:
        with open(args.list, "w") as handle:
            for kind, names in (("added", added), ("removed", removed), ("repinned", repinned), ("moved", rerouted)):
                for name in names:
                    handle.write(f"{kind} {name}\n")
    if clocks:
        print(f"FAIL route_changes: clock nets changed, such as {', '.join(clocks[:5])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
