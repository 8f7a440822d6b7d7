#!/usr/bin/env python3
# ============================================================================
# broadcast_depth.py : register stages from staging SRAMs to core ports
# ============================================================================

import argparse
import collections
import re
import sys

import verilog_netlist

LIMIT_CYCLES = 7
STAGING_MASTER = "fakeram7_256x256"
CORES = 64
CORES_PER_PARTITION = 16
DATA_PORT = "core_wdata"
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER_DATA_PINS = {"D"}


def fail(message):
    print(f"FAIL broadcast_depth: {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Count register stages from the staging SRAMs to the core ports.")
    parser.add_argument("--top", default="build/signoff/socorro_lpi/layout/final.v", help="top-level netlist")
    parser.add_argument("--partition", default="build/signoff/lpi_part/layout/final.v", help="partition netlist")
    parser.add_argument("--top-module", default="socorro_lpi")
    parser.add_argument("--lef", nargs="*", help="LEF files for pin directions (default: the platform's)")
    return parser.parse_args()


# ---------------------------------------------------------------- graph
def build_loads(flat, masters):
    loads = collections.defaultdict(list)
    sources = []
    skipped = collections.Counter()
    for index, (path, master_name, pins) in enumerate(flat.cells):
        master = masters[master_name]
        if CLOCK_GATE.match(master_name):
            skipped["clock gates"] += 1
            continue
        if master_name == STAGING_MASTER:
            sources.append((path, [net for pin, net in pins.items() if pin.startswith("rd_out")]))
        is_block = master.kind.startswith("BLOCK")
        for pin, net in pins.items():
            if master.pins.get(pin) != "INPUT" or net.startswith("'"):
                continue
            if master.uses.get(pin) == "CLOCK" or pin.lower() in ("clk", "clock"):
                continue
            if REGISTER.match(master_name):
                if pin not in REGISTER_DATA_PINS:
                    continue
                weight = 1
            else:
                weight = 1 if is_block else 0
            loads[flat.find(net)].append((index, weight))
    return loads, sources


def shortest_stages(flat, masters, loads, sources):
    distance = {}
    previous = {}
    queue = collections.deque()
    for _, nets in sources:
        for net in nets:
            root = flat.find(net)
            if root not in distance:
                distance[root] = 0
                queue.append(root)
    while queue:
        net = queue.popleft()
        here = distance[net]
        for index, weight in loads.get(net, ()):
            _, master_name, pins = flat.cells[index]
            master = masters[master_name]
            for pin, target in pins.items():
                if master.pins.get(pin) != "OUTPUT" or target.startswith("'"):
                    continue
                root = flat.find(target)
                reach = here + weight
                if reach < distance.get(root, 1 << 30):
                    distance[root] = reach
                    previous[root] = (net, index if weight else None)
                    if weight:
                        queue.append(root)
                    else:
                        queue.appendleft(root)
    return distance, previous


def registers_on_path(flat, previous, net):
    names = []
    while net in previous:
        net, index = previous[net]
        if index is not None:
            names.append(flat.cells[index][0])
    return list(reversed(names))


# ---------------------------------------------------------------- report
def main():
    options = arguments()
    try:
        modules = verilog_netlist.read_verilog([options.top, options.partition])
        masters = verilog_netlist.read_lef(options.lef or verilog_netlist.platform_lefs())
        if not masters:
            fail("no LEF macros read")
        flat = verilog_netlist.flatten(modules, options.top_module, masters)
    except verilog_netlist.NetlistError as error:
        fail(str(error))

    partitions = [instance.name for instance in modules[options.top_module].instances
                  if instance.master in modules]
    print(f"netlists: {options.top} {options.partition}")
    print(f"hierarchy: {len(flat.cells)} leaf cells, blocks {' '.join(partitions) or 'none'}")

    loads, sources = build_loads(flat, masters)
    if not sources:
        fail(f"no {STAGING_MASTER} instance in the netlist")
    for path, nets in sources:
        if not nets:
            fail(f"{path} has no rd_out connection")
        print(f"source: {path} ({len(nets)} rd_out bits)")

    if DATA_PORT not in flat.ports or flat.ports[DATA_PORT][0] != "output":
        fail(f"top has no output port {DATA_PORT}")
    bits = flat.ports[DATA_PORT][1]
    if len(bits) % CORES:
        fail(f"{DATA_PORT} has {len(bits)} bits, not a multiple of {CORES}")
    width = len(bits) // CORES

    distance, previous = shortest_stages(flat, masters, loads, sources)

    # Bits are listed MSB first; bit b belongs to core b // width.
    per_core = collections.defaultdict(list)
    unreached = []
    for position, bit in enumerate(bits):
        index = len(bits) - 1 - position
        stages = distance.get(flat.find(bit))
        if stages is None:
            unreached.append(bit)
        else:
            per_core[index // width].append(stages)

    print()
    print(f"{'cores':<8} {'registers':>9} {'cycles':>7} {'limit':>6}  {'bits':>5}")
    rows = []
    for group in range(CORES // CORES_PER_PARTITION):
        first = group * CORES_PER_PARTITION
        cores = range(first, first + CORES_PER_PARTITION)
        if group == CORES // CORES_PER_PARTITION - 1:
            for core in cores:
                rows.append((str(core), per_core.get(core, [])))
        else:
            stages = [value for core in cores for value in per_core.get(core, [])]
            rows.append((f"{first}-{first + CORES_PER_PARTITION - 1}", stages))
    worst = 0
    for label, stages in rows:
        if not stages:
            print(f"{label:<8} {'-':>9} {'-':>7} {LIMIT_CYCLES:>6}  {0:>5}")
            continue
        cycles = max(stages) + 1
        worst = max(worst, cycles)
        registers = str(max(stages)) if min(stages) == max(stages) else f"{min(stages)}-{max(stages)}"
        print(f"{label:<8} {registers:>9} {cycles:>7} {LIMIT_CYCLES:>6}  {len(stages):>5}")
    print()

    # One path of the farthest core, for the record
    last = bits[0]
    if flat.find(last) in distance:
        print(f"path to {last}:")
        for name in registers_on_path(flat, previous, flat.find(last)):
            print(f"  {name}")
        print()

    if unreached:
        fail(f"{len(unreached)} {DATA_PORT} bits have no register path from the staging SRAMs, "
             f"first {unreached[0]}")
    if worst > LIMIT_CYCLES:
        fail(f"broadcast latency {worst} cycles, limit {LIMIT_CYCLES}")
    print(f"PASS broadcast_depth: worst {worst} cycles, limit {LIMIT_CYCLES}")


if __name__ == "__main__":
    main()
