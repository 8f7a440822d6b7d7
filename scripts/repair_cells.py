#!/usr/bin/env python3
# ============================================================================
# repair_cells.py : hold and repair cells of a netlist by cause
# ============================================================================

import argparse
import collections
import csv
import re
import sys

import verilog_netlist

HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|wire|split|max_length|clone|remap)\d+$")
REPAIR_TYPES = ["rebuffer", "load_slew", "wire", "split", "max_length", "clone", "remap"]

# Cells that the flow adds on a net and that the walks look through
THROUGH = re.compile(r"^(hold|input|output|rebuffer|load_slew|wire|split|max_length|clone)\d+$")
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
TIE_PINS = {"TIEHI": "H", "TIELO": "L"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
FLOW_CELL = re.compile(r"^(scan_|clkbuf_|clknet_|clock_)")
SCAN_FLOP = re.compile(r"^SDF")
PARTITION = "lpi_part"
SRAM = re.compile(r"^fakeram")

SOURCES_SHOWN = 5
FAN_OUT_BINS = [(1, 1, "1"), (2, 4, "2-4"), (5, 16, "5-16"), (17, 64, "17-64"), (65, None, ">64")]


class PlaceError(Exception):
    pass


def base(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def stem(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", base(name))


def function(master):
    return re.sub(r"x\w*_ASAP7_75t_\w+$", "", master)


# ---------------------------------------------------------------- connectivity
class Netlist:
    def __init__(self, module, masters):
        self.name = module.name
        self.masters = {}
        self.kinds = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.errors = []
        self.names = [instance.name for instance in module.instances]

        alias = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise PlaceError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                alias[target] = source

        def net_of(bit):
            seen = 0
            while bit in alias:
                bit = alias[bit]
                seen += 1
                if seen > 64:
                    raise PlaceError(f"assign loop at {bit}")
            return bit

        self.net_of = net_of
        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.bits(port):
                if direction == "input":
                    self.set_driver(net_of(bit), ("port", bit, None))
                elif direction == "output":
                    self.loads[net_of(bit)].append(("port", bit, None))
                else:
                    self.errors.append(f"port {port}: direction {direction}")
        for target, source in alias.items():
            if source.startswith("'"):
                self.set_driver(source, ("constant", source, None))

        for instance in module.instances:
            self.add(instance, masters)

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            self.errors.append(f"net {net}: driven by {self.driver[net][1]} and {driver[1]}")
            return
        self.driver[net] = driver

    def add(self, instance, masters):
        name = instance.name
        master = instance.master
        if instance.positional:
            self.errors.append(f"{name} ({master}): positional pins")
            return
        lef = masters.get(master)
        if verilog_netlist.STANDARD_CELL.match(master):
            kind = "standard"
        elif lef is not None and master == PARTITION:
            kind = "partition"
        elif lef is not None and SRAM.match(master):
            kind = "sram"
        else:
            self.errors.append(f"{name}: master {master} is neither an ASAP7 cell nor {PARTITION} or fakeram in the LEF")
            return
        self.masters[name] = master
        self.kinds[name] = kind
        inputs = {}
        outputs = {}
        for pin, bits in instance.pins.items():
            if not bits:
                continue
            if kind == "standard":
                if len(bits) != 1:
                    self.errors.append(f"{name}.{pin}: {len(bits)} bits on a standard cell pin")
                    continue
                tie = TIE_PINS.get(function(master))
                pairs = [(pin, bits[0], "OUTPUT" if pin in OUTPUT_PINS or pin == tie else "INPUT")]
            else:
                names = verilog_netlist.pin_bits(lef, pin)
                if len(names) != len(bits):
                    self.errors.append(f"{name}.{pin}: {len(bits)} bits on a LEF pin of {len(names)}")
                    continue
                pairs = [(lef_pin, bit, lef.pins[lef_pin]) for lef_pin, bit in zip(names, bits)]
            for lef_pin, bit, direction in pairs:
                net = self.net_of(bit)
                if direction == "OUTPUT":
                    outputs[lef_pin] = net
                    if net.startswith("'"):
                        self.errors.append(f"{name}.{lef_pin}: output tied to {net}")
                    else:
                        self.set_driver(net, ("cell", name, lef_pin))
                elif direction == "INPUT":
                    inputs[lef_pin] = net
                    if net.startswith("'"):
                        self.driver.setdefault(net, ("constant", net, None))
                    self.loads[net].append(("cell", name, lef_pin))
                else:
                    self.errors.append(f"{name}.{lef_pin}: direction {direction}")
        self.inputs[name] = inputs
        self.outputs[name] = outputs

    # ------------------------------------------------------------ walks
    def through(self, name):
        return bool(THROUGH.match(name)) and bool(BUFFER.match(self.masters.get(name, "")))

    def input_net(self, name):
        net = self.inputs.get(name, {}).get("A")
        if net is None:
            raise PlaceError(f"{name} ({self.masters.get(name)}): input A not connected")
        return net

    def output_net(self, name):
        nets = list(self.outputs.get(name, {}).values())
        if not nets:
            raise PlaceError(f"{name} ({self.masters.get(name)}): no output connected")
        return nets[0]

    def trace_back(self, name):
        """First driver behind a cell that is not a flow buffer, and the net it drives."""
        seen = {name}
        current = name
        while True:
            net = self.input_net(current)
            driver = self.driver.get(net)
            if driver is None:
                raise PlaceError(f"{current}: input net {net} has no driver and is no input port")
            if driver[0] == "cell" and self.through(driver[1]):
                if driver[1] in seen:
                    raise PlaceError(f"{current}: buffer loop through {driver[1]}")
                seen.add(driver[1])
                current = driver[1]
                continue
            return driver, net

    def leaves(self, net, memo):
        """Loads reached from a net through flow buffers."""
        if net in memo:
            return memo[net]
        found = []
        stack = [net]
        visited = {net}
        while stack:
            current = stack.pop()
            for load in self.loads.get(current, ()):
                kind, name, pin = load
                if kind == "cell" and pin == "A" and self.through(name):
                    following = self.outputs[name].get("Y")
                    if following is None:
                        raise PlaceError(f"{name} ({self.masters[name]}): output Y not connected")
                    if following not in visited:
                        visited.add(following)
                        stack.append(following)
                    continue
                found.append(load)
        memo[net] = found
        return found

    # ------------------------------------------------------------ descriptions
    def source(self, driver):
        kind, name, pin = driver
        if kind == "port":
            return "input port", base(name), None
        if kind == "constant":
            return "constant", name, None
        cell_kind = self.kinds[name]
        if cell_kind == "sram":
            return "SRAM output", stem(name), None
        if cell_kind == "partition":
            return "partition output", base(pin), name
        if FLOW_CELL.match(name):
            return "flow cell", re.sub(r"\d+", "*", name), None
        if REGISTER.match(self.masters[name]):
            return "register", stem(name), None
        return "logic", function(self.masters[name]), None

    def sink(self, load):
        kind, name, pin = load
        if kind == "port":
            return "output", base(name)
        cell_kind = self.kinds[name]
        if cell_kind == "sram":
            return "SRAM", base(pin)
        if cell_kind == "partition":
            return "partition input", base(pin)
        master = self.masters[name]
        if pin == "SI" and SCAN_FLOP.match(master):
            return "scan link", stem(name)
        if pin == "D" and REGISTER.match(master):
            return "register", stem(name)
        if REGISTER.match(master) or CLOCK_GATE.match(master):
            return "pin", f"{function(master)} {pin}"
        return "logic", function(master)

    def cone(self, net, memo, limit=4000):
        """Endpoints of the logic cone of a net: registers, macros, ports and sequential pins."""
        if net in memo:
            return memo[net]
        found = collections.Counter()
        seen = {net}
        frontier = [net]
        while frontier and len(seen) < limit:
            following = []
            for current in frontier:
                for load in self.loads.get(current, ()):
                    sink = self.sink(load)
                    if sink[0] == "pin":
                        found[sink[1]] += 1
                        continue
                    if sink[0] != "logic":
                        found[" ".join(sink)] += 1
                        continue
                    for output in self.outputs[load[1]].values():
                        if output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        memo[net] = found
        return found


# ---------------------------------------------------------------- hold cells
def hold_group(source, sinks):
    def names(kind):
        return ", ".join(sorted({detail for sink_kind, detail in sinks if sink_kind == kind}))

    if names("output"):
        return "output " + names("output")
    if source[0] == "input port":
        return "input " + source[1]
    if names("SRAM"):
        return "SRAM " + names("SRAM")
    if names("partition input"):
        return "partition input " + names("partition input")
    if names("scan link"):
        return "scan link"
    return "internal"


def source_label(source):
    kind, detail, instance = source
    if kind == "partition output":
        return instance
    if kind in ("logic", "constant"):
        return kind
    if kind == "flow cell":
        return detail
    return f"{kind.split()[0]} {detail}"


def hold_cells(netlist, failures):
    groups = collections.OrderedDict()
    sources = collections.Counter()
    memo = {}
    for name in netlist.names:
        if not HOLD.match(name):
            continue
        try:
            driver, _ = netlist.trace_back(name)
            source = netlist.source(driver)
            loads = netlist.leaves(netlist.output_net(name), memo)
            if not loads:
                raise PlaceError(f"{name}: drives no load")
        except PlaceError as error:
            failures.append(f"hold cell {name}: {error}")
            continue
        except KeyError as error:
            failures.append(f"hold cell {name}: no driver or cell {error}")
            continue
        group = hold_group(source, [netlist.sink(load) for load in loads])
        entry = groups.setdefault(group, {"cells": 0, "chains": 0, "masters": collections.Counter()})
        entry["cells"] += 1
        entry["masters"][netlist.masters[name]] += 1
        direct = netlist.driver.get(netlist.input_net(name))
        if not (direct[0] == "cell" and HOLD.match(direct[1])):
            entry["chains"] += 1
        sources[(group, source_label(source))] += 1
    return groups, sources


# ---------------------------------------------------------------- other repair cells
def fan_out_bin(count):
    for low, high, label in FAN_OUT_BINS:
        if count >= low and (high is None or count <= high):
            return label
    raise PlaceError(f"fan-out {count} in no bin")


def repair_cells(netlist, failures):
    by_root = collections.defaultdict(collections.Counter)
    roots = collections.defaultdict(set)
    by_fan_out = collections.defaultdict(collections.Counter)
    memo = {}
    cones = {}
    for name in netlist.names:
        match = REPAIR.match(name)
        if not match:
            continue
        repair_type = match.group(1)
        try:
            if netlist.through(name):
                driver, net = netlist.trace_back(name)
            else:
                net = netlist.output_net(name)
                driver = netlist.driver[net]
            kind, detail, instance = netlist.source(driver)
            loads = netlist.leaves(net, memo)
            if not loads:
                raise PlaceError(f"{name}: root net {net} has no load")
            label = fan_out_bin(len(loads))
        except PlaceError as error:
            failures.append(f"repair cell {name}: {error}")
            continue
        except KeyError as error:
            failures.append(f"repair cell {name}: no driver or cell {error}")
            continue
        if kind == "partition output":
            detail = f"{instance}.{detail}"
        elif kind in ("logic", "constant"):
            # A gate says little by its own name, so it is named after the
            # endpoints that most of its cone reaches.
            targets = netlist.cone(net, cones)
            detail = f"to {targets.most_common(1)[0][0]}" if targets else "to no endpoint"
        by_root[(kind, detail)][repair_type] += 1
        roots[(kind, detail)].add(net)
        by_fan_out[label][repair_type] += 1
    return by_root, roots, by_fan_out


# ---------------------------------------------------------------- report
def ruled(widths):
    return " ".join("-" * width for width in widths)


def table_lines(netlist, path, holds, sources, by_root, roots, by_fan_out, counts):
    lines = [f"Repair cells of {netlist.name} by cause: {path}, by scripts/repair_cells.py", ""]

    lines.append("Hold cells by port group")
    lines.append("")
    lines.append(f"{'group':<34} {'cells':>6} {'chains':>6} {'cells/chain':>11}  masters")
    lines.append(ruled([34, 6, 6, 11]) + "  " + "-" * 40)
    for group, entry in sorted(holds.items(), key=lambda item: -item[1]["cells"]):
        per_chain = f"{entry['cells'] / entry['chains']:.2f}" if entry["chains"] else "-"
        masters = ", ".join(f"{master} {count}" for master, count in entry["masters"].most_common())
        lines.append(f"{group:<34} {entry['cells']:>6} {entry['chains']:>6} {per_chain:>11}  {masters}")
    cells = sum(entry["cells"] for entry in holds.values())
    chains = sum(entry["chains"] for entry in holds.values())
    per_chain = f"{cells / chains:.2f}" if chains else "-"
    lines.append(f"{'total':<34} {cells:>6} {chains:>6} {per_chain:>11}")

    lines.append("")
    lines.append(f"Hold cells by group and source (the {SOURCES_SHOWN} largest sources of each group)")
    lines.append("")
    lines.append(f"{'group':<34} {'source':<48} {'cells':>6}")
    lines.append(ruled([34, 48, 6]))
    for group, _ in sorted(holds.items(), key=lambda item: -item[1]["cells"]):
        ranked = sorted(((count, label) for (owner, label), count in sources.items() if owner == group),
                        key=lambda item: (-item[0], item[1]))
        for count, label in ranked[:SOURCES_SHOWN]:
            lines.append(f"{group:<34} {label:<48} {count:>6}")
        rest = ranked[SOURCES_SHOWN:]
        if rest:
            label = f"{len(rest)} other sources"
            lines.append(f"{group:<34} {label:<48} {sum(count for count, _ in rest):>6}")

    header = "".join(f" {repair_type:>10}" for repair_type in REPAIR_TYPES)
    lines.append("")
    lines.append("Other repair cells by root driver")
    lines.append("")
    lines.append("Roots counts the distinct root nets. A logic root is named after the endpoint that its")
    lines.append("forward cone (first 4000 nets) reaches most often.")
    lines.append("")
    lines.append(f"{'root driver':<18} {'name stem':<48} {'roots':>6}{header} {'total':>7}")
    lines.append(ruled([18, 48, 6] + [10] * len(REPAIR_TYPES) + [7]))
    ordered = sorted(by_root.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    for (kind, detail), types in ordered:
        values = "".join(f" {types[repair_type]:>10}" for repair_type in REPAIR_TYPES)
        lines.append(f"{kind:<18} {detail:<48} {len(roots[(kind, detail)]):>6}{values} {sum(types.values()):>7}")
    totals = collections.Counter()
    for types in by_root.values():
        totals.update(types)
    values = "".join(f" {totals[repair_type]:>10}" for repair_type in REPAIR_TYPES)
    distinct = len(set().union(*roots.values())) if roots else 0
    lines.append(f"{'total':<18} {'':<48} {distinct:>6}{values} {sum(totals.values()):>7}")

    lines.append("")
    lines.append("Other repair cells by sinks of the root net (loads behind the flow's buffers)")
    lines.append("")
    lines.append(f"{'sinks':<18}{header} {'total':>7}")
    lines.append(ruled([18] + [10] * len(REPAIR_TYPES) + [7]))
    for _, _, label in FAN_OUT_BINS:
        types = by_fan_out.get(label, collections.Counter())
        values = "".join(f" {types[repair_type]:>10}" for repair_type in REPAIR_TYPES)
        lines.append(f"{label:<18}{values} {sum(types.values()):>7}")

    lines.append("")
    lines.append(f"{'instances named':<18}" + "".join(f" {kind:>10}" for kind in ["hold"] + REPAIR_TYPES))
    lines.append(f"{'':<18}" + "".join(f" {counts[kind]:>10}" for kind in ["hold"] + REPAIR_TYPES))
    return lines


def write_csv(path, netlist, holds, sources, by_root, roots, by_fan_out):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "table", "group", "item", "value"])
        for group, entry in holds.items():
            writer.writerow([netlist.name, "hold", group, "cells", entry["cells"]])
            writer.writerow([netlist.name, "hold", group, "chains", entry["chains"]])
            for master, count in entry["masters"].most_common():
                writer.writerow([netlist.name, "hold", group, master, count])
        for (group, label), count in sorted(sources.items()):
            writer.writerow([netlist.name, "hold source", group, label, count])
        for (kind, detail), types in sorted(by_root.items()):
            writer.writerow([netlist.name, "root driver", f"{kind}: {detail}", "roots", len(roots[(kind, detail)])])
            for repair_type in REPAIR_TYPES:
                if types[repair_type]:
                    writer.writerow([netlist.name, "root driver", f"{kind}: {detail}", repair_type, types[repair_type]])
        for _, _, label in FAN_OUT_BINS:
            for repair_type in REPAIR_TYPES:
                writer.writerow([netlist.name, "root sinks", label, repair_type, by_fan_out[label][repair_type]])


def main():
    parser = argparse.ArgumentParser(description="Group a final netlist's hold and repair cells by cause.")
    parser.add_argument("--netlist", required=True, help="final netlist of one level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the partition and the SRAMs")
    parser.add_argument("--table", help="text table to write")
    parser.add_argument("--csv", help="CSV to write")
    options = parser.parse_args()

    try:
        masters = verilog_netlist.read_lef(options.lef)
        modules = verilog_netlist.read_verilog([options.netlist])
        if len(modules) != 1:
            raise PlaceError(f"{options.netlist}: {len(modules)} modules, a flat netlist has one")
        netlist = Netlist(next(iter(modules.values())), masters)
    except (PlaceError, verilog_netlist.NetlistError, OSError) as error:
        print(f"FAIL repair_cells: {error}")
        sys.exit(1)

    failures = list(netlist.errors)
    holds, sources = hold_cells(netlist, failures)
    by_root, roots, by_fan_out = repair_cells(netlist, failures)

    # Totals against a plain count of the names
    counts = collections.Counter()
    for name in netlist.names:
        if HOLD.match(name):
            counts["hold"] += 1
        match = REPAIR.match(name)
        if match:
            counts[match.group(1)] += 1
    grouped = collections.Counter({"hold": sum(entry["cells"] for entry in holds.values())})
    for types in by_root.values():
        grouped.update(types)
    for kind in ["hold"] + REPAIR_TYPES:
        if grouped[kind] != counts[kind]:
            failures.append(f"{grouped[kind]} {kind} cells grouped, {counts[kind]} instances so named")

    lines = table_lines(netlist, options.netlist, holds, sources, by_root, roots, by_fan_out, counts)
    print("\n".join(lines))
    if options.table:
        with open(options.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if options.csv:
        write_csv(options.csv, netlist, holds, sources, by_root, roots, by_fan_out)

    if failures:
        for failure in failures:
            print(f"FAIL repair_cells: {netlist.name}: {failure}")
        sys.exit(1)
    print(f"PASS repair_cells: {netlist.name}: {counts['hold']} hold and "
          f"{sum(counts[kind] for kind in REPAIR_TYPES)} other repair cells grouped")


if __name__ == "__main__":
    main()
