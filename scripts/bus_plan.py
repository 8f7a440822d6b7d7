#!/usr/bin/env python3
# ============================================================================
# bus_plan.py : long-bus plan from the routed layout
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time
from collections import defaultdict

import broadcast_depth
import verilog_netlist

PARTITION_CELL = "lpi_part"
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
SCRIPT_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
TIMING_SCRIPT = os.path.join(SCRIPT_DIRECTORY, "bus_timing.tcl")
DEFAULT_COMMAND = "sta -no_splash -threads 2 -exit"
SPEF_NAMES = {"slow": "SS", "fast": "FF"}
MAXIMUM_DEPTH = 16

# Output pins of the ASAP7 cells and SRAM views that the netlists use
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_PREFIXES = ("rd_out",)
COPY_CELL = re.compile(r"^(BUF|INV|HB)")
REGISTER_CELL = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BIT_INDEX = re.compile(r"\[\d+\]")
LOG_FAULT = re.compile(r"\berror\b|not found|black box", re.I)
PHYSICAL_ONLY = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")


class Failure(Exception):
    pass


# ---------------------------------------------------------------- netlist
def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def bits(declaration, name):
    match = re.match(r"\[(\d+):(\d+)\]", declaration.strip())
    if not match:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, module_ports=None):
        self.path = path
        self.ports = {}
        self.port_bits = defaultdict(list)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        module_ports = module_ports or {}
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if len(words) < 2:
                continue
            kind, rest = words
            if kind in ("input", "output"):
                match = re.match(r"(\[\d+:\d+\])?\s*(\S+)", rest.strip())
                name = match.group(2)
                for bit in bits(match.group(1) or "", name):
                    self.ports[bit] = kind
                    self.port_bits[name].append(bit)
                    if kind == "input":
                        self.driver[bit] = ("port", bit, None)
                    else:
                        self.loads[bit].append(("port", bit, None))
                continue
            if kind in ("wire", "module", "endmodule", "inout", "assign") or "(" not in rest:
                continue
            self.instance(kind, rest, module_ports)
        if not self.cells:
            raise Failure(f"no cell instances read from {path}")

    def instance(self, cell, rest, module_ports):
        match = re.match(r"(\\\S+\s|\S+)\s*\((.*)\)\s*$", rest, re.S)
        if not match:
            return
        name = identifier(match.group(1))
        self.cells[name] = cell
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(2)):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                nets = [identifier(part) for part in value.strip("{}").split(",")]
            else:
                nets = [identifier(value)]
            if cell in module_ports:
                pin_bits = module_ports[cell][pin]
                for bit, net in zip(pin_bits, nets):
                    connections[bit] = net
            else:
                connections[pin] = nets[0]
        self.pins[name] = connections
        for pin, net in connections.items():
            if cell in module_ports:
                output = module_ports[cell].direction[pin.split("[")[0]] == "output"
            else:
                output = pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES)
            if output:
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads[net].append(("cell", name, pin))

    def is_copy(self, name):
        return bool(COPY_CELL.match(self.cells[name]))

    def is_register(self, name):
        return bool(REGISTER_CELL.match(self.cells[name]))

    def input_net(self, name):
        return self.pins[name].get("A")

    def output_net(self, name):
        for pin, net in self.pins[name].items():
            if pin in OUTPUT_PINS:
                return net
        return None

    def backward(self, net):
        # Back through buffers and inverters to what drives the bit
        nets = [net]
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None, nets
            kind, name, pin = driver
            if kind == "port":
                return ("port", name), nets
            if self.is_copy(name):
                net = self.input_net(name)
                nets.append(net)
                continue
            if self.is_register(name):
                return ("register", name), nets
            if self.cells[name] == PARTITION_CELL:
                return ("partition", f"{name}/{pin}"), nets
            return ("logic", name), nets

    def forward(self, net, gates=0):
        # On through buffers and inverters, and at most the given number of
        # other gates, to every register and pin it feeds
        nets, ends, queue, seen = [], [], [(net, 0)], set()
        while queue:
            net, passed = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            nets.append(net)
            for kind, name, pin in self.loads.get(net, []):
                if kind == "port":
                    ends.append(("port", name))
                elif self.is_copy(name):
                    queue.append((self.output_net(name), passed))
                elif self.is_register(name):
                    if pin == "D":
                        ends.append(("register", name))
                elif self.cells[name] == PARTITION_CELL:
                    ends.append(("partition", f"{name}/{pin}"))
                elif passed < gates and self.output_net(name):
                    queue.append((self.output_net(name), passed + 1))
        return ends, nets

    def holds_state(self, name, levels=4):
        # A register whose own output comes back to its input within a few
        # gates keeps state, as a configuration or status register does.
        own = self.output_net(name)
        frontier = [self.register_input(name)]
        seen = set()
        for _ in range(levels + 1):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                if net == own:
                    return True
                driver = self.driver.get(net)
                if driver is None or driver[0] != "cell":
                    continue
                cell = self.cells[driver[1]]
                if self.is_register(driver[1]) or cell == PARTITION_CELL:
                    continue
                following += [value for pin, value in self.pins[driver[1]].items()
                              if pin not in OUTPUT_PINS]
            frontier = following
        return False

    def synchronizer(self, name):
        return "RESETN" in self.pins[name] or "SETN" in self.pins[name]

    def register_output(self, name):
        return self.output_net(name)

    def register_input(self, name):
        return self.pins[name].get("D")


class Ports(dict):
    def __init__(self, netlist):
        super().__init__(netlist.port_bits)
        self.direction = {name: netlist.ports[bits[0]] for name, bits in netlist.port_bits.items()}


# ---------------------------------------------------------------- tracing
def chain_back(netlist, net, nets):
    # Registers that pass the bit on, nearest the pin first. The chain ends at
    # a synchronizer, at a register that holds state, or after the first
    # register whose input is logic.
    stations = []
    end, visited = netlist.backward(net)
    nets.update(visited)
    while end and end[0] == "register" and not netlist.synchronizer(end[1]):
        upstream, visited = netlist.backward(netlist.register_input(end[1]))
        if not upstream or upstream[0] == "logic":
            if not netlist.holds_state(end[1]):
                stations.append(end[1])
            break
        stations.append(end[1])
        if len(stations) > MAXIMUM_DEPTH:
            raise Failure(f"more than {MAXIMUM_DEPTH} registers in a row before {net}")
        nets.update(visited)
        end = upstream
    return stations, end


def chain_forward(netlist, net, nets, reached=None):
    # Registers in a row behind a pin, each row counted once in the depth
    stations = []
    depth = 0
    ends, visited = netlist.forward(net)
    nets.update(visited)
    while True:
        if reached is not None:
            reached.update(name for kind, name in ends if kind == "port")
        registers = [name for kind, name in ends if kind == "register" and not netlist.synchronizer(name)]
        if not registers:
            return stations, ends, depth
        depth += 1
        if depth > MAXIMUM_DEPTH:
            raise Failure(f"more than {MAXIMUM_DEPTH} registers in a row behind {net}")
        stations.extend(registers)
        following = []
        for name in registers:
            more, visited = netlist.forward(netlist.register_output(name))
            nets.update(visited)
            following.extend(more)
        ends = following


def register_group(name):
    return BIT_INDEX.sub("[*]", name.split("$")[0])


def summary(registers):
    counts = defaultdict(int)
    for name in set(registers):
        counts[register_group(name)] += 1
    return [f"{group} ({count})" for group, count in sorted(counts.items())]


def common_pattern(names):
    # Shared prefix and suffix cut back to whole words
    prefix = os.path.commonprefix(names)
    prefix = prefix[:prefix.rfind("_") + 1]
    suffix = os.path.commonprefix([name[len(prefix):][::-1] for name in names])[::-1]
    suffix = suffix[suffix.find("_"):] if "_" in suffix else ""
    return f"{prefix}*{suffix}"


def short_summary(groups):
    # One entry per module and leading word of the register names
    modules = defaultdict(lambda: defaultdict(list))
    for entry in groups:
        name, count = entry.rsplit(" (", 1)
        path, _, field = name.rpartition(".")
        field = field.replace("[*]", "")
        modules[path][field.split("_")[0]].append((field, int(count.rstrip(")"))))
    parts = []
    for path, words in sorted(modules.items()):
        clusters = list(words.values()) if len(words) <= 2 else [sum(words.values(), [])]
        entries = []
        for fields in clusters:
            names = [field for field, _ in fields]
            pattern = names[0] if len(names) == 1 else common_pattern(names)
            entries.append(f"``{(path + '.' if path else '') + pattern}`` ({sum(count for _, count in fields)})")
        parts.append(", ".join(entries))
    return ", ".join(parts)


def partition_pins(ports, prefixes):
    return [bit for name, bit_list in ports.items() for bit in bit_list if name.startswith(prefixes)]


def through_bus(part, ports, inputs, outputs, label):
    # Station registers: fed from the west pins and driving the east pins
    nets = set()
    fed = defaultdict(set)
    for bit in partition_pins(ports, inputs):
        ends, _ = part.forward(bit)
        for kind, name in ends:
            if kind == "register":
                fed[name].add(bit)
    stations = set()
    for bit in partition_pins(ports, outputs):
        end, visited = part.backward(bit)
        if not end or end[0] != "register" or end[1] not in fed:
            raise Failure(f"{label}: no station register drives {bit} in {part.path}")
        stations.add(end[1])
        nets.update(visited)
        nets.update(part.backward(part.register_input(end[1]))[1])
    covered = set().union(*(fed[name] for name in stations))
    missing = sorted(set(partition_pins(ports, inputs)) - covered)
    if missing:
        raise Failure(f"{label}: no station register takes {missing[0]} and {len(missing) - 1} more in {part.path}")
    return stations, nets


def edge_registers(part, ports, inputs, outputs, label):
    nets, registers = set(), set()
    for bit in partition_pins(ports, outputs):
        end, visited = part.backward(bit)
        if not end or end[0] != "register":
            raise Failure(f"{label}: {bit} is not driven by a register in {part.path}")
        registers.add(end[1])
        nets.update(visited)
    # The reset of an input register puts one gate before it.
    for bit in partition_pins(ports, inputs):
        ends, visited = part.forward(bit, gates=1)
        found = [name for kind, name in ends if kind == "register"]
        if not found:
            raise Failure(f"{label}: {bit} reaches no register in {part.path}")
        registers.update(found)
        nets.update(visited)
    return registers, nets


def top_links(top, ports, instance, prefixes, first_register=False, reach=None):
    # Top nets and registers between the pins of one partition and what drives
    # or takes them at the top. With first_register, only the register nearest
    # the pin counts, as the root word register of the broadcast does. A reach
    # dictionary collects the top ports met and the register depth of each bit.
    nets, registers, without = set(), [], []
    reached, depths = set(), []
    for bit in partition_pins(ports, prefixes):
        net = top.pins[instance].get(bit)
        if net is None:
            without.append(bit)
            continue
        if ports.direction[bit.split("[")[0]] == "output":
            found, _, depth = chain_forward(top, net, nets, reached)
            depths.append(depth)
        elif first_register:
            end, visited = top.backward(net)
            nets.update(visited)
            found = [end[1]] if end and end[0] == "register" else []
            depths.append(len(found))
        else:
            found, end = chain_back(top, net, nets)
            depths.append(len(found))
            if end and end[0] == "port":
                reached.add(end[1])
        if not found:
            without.append(bit)
        registers.extend(found)
    if reach is not None:
        reach["ports"] = reach.get("ports", set()) | reached
        reach["depths"] = reach.get("depths", []) + depths
    return registers, nets, without


# ---------------------------------------------------------------- layout
def def_layers(path, wanted):
    # Wire length of the wanted nets by layer, in um; vias and patches are
    # left out.
    wanted = {name.replace("\\", "") for name in wanted}
    lengths = defaultdict(lambda: defaultdict(float))
    point = r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)"
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+" + point + r"\s*" + point)
    units = None
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped[2:].split(None, 1)[0].replace("\\", "")
                current = name if name in wanted else None
            if current is None:
                continue
            for layer, x1, y1, x2, y2 in segment.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[current][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    if not inside or not units:
        raise Failure(f"no NETS section or distance units in {path}")
    return {net: {layer: value / units for layer, value in layers.items()} for net, layers in lengths.items()}


def def_pin_layers(path):
    # Layers of each pin's shapes in the PINS section
    layers = defaultdict(set)
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped[2:].split(None, 1)[0].replace("\\", "")
            for layer in re.findall(r"\+ LAYER (\w+)", stripped):
                layers[name].add(layer)
    if not inside:
        raise Failure(f"no PINS section in {path}")
    return layers


def pin_layers(layers, pins, label, path):
    found, missing = set(), []
    for pin in pins:
        if pin in layers:
            found |= layers[pin]
        else:
            missing.append(pin)
    if missing:
        raise Failure(f"{label}: {missing[0]} and {len(missing) - 1} more have no pin shape in {path}")
    return sorted(found, key=lambda layer: (len(layer), layer))


def layer_use(lengths, nets, label, path):
    total = defaultdict(float)
    routed = 0
    for net in nets:
        layers = lengths.get(net.replace("\\", ""))
        if layers:
            routed += 1
            for layer, value in layers.items():
                total[layer] += value
    if not total:
        raise Failure(f"{label}: no routed wire of its nets in {path}")
    return {layer: round(value, 1) for layer, value in sorted(total.items(), key=lambda item: -item[1])}, routed


def layer_text(use):
    whole = sum(use.values())
    shares = [100 * value / whole for value in use.values()]
    return ", ".join(f"{layer} {share:.0f}%" if share >= 0.5 else f"{layer} <1%"
                     for layer, share in zip(use, shares))


# ---------------------------------------------------------------- timing
def run_timing(options, groups_path):
    command = shlex.split(os.environ.get("FLAT_STA_COMMAND") or DEFAULT_COMMAND)
    sessions = []
    for corner in ("slow", "fast"):
        stem = os.path.join(options.timing, f"func_{corner}")
        environment = dict(os.environ,
                           FLAT_TOP_NETLIST=options.top,
                           FLAT_PART_NETLIST=options.partition,
                           FLAT_SDC=options.constraints,
                           FLAT_CORNER=corner,
                           FLAT_RESULT=stem + ".row",
                           FLAT_TOP_SPEF=os.path.join(options.top_parasitics, SPEF_NAMES[corner] + ".spef"),
                           FLAT_PART_SPEF=os.path.join(options.partition_parasitics, SPEF_NAMES[corner] + ".spef"),
                           BUS_GROUPS=groups_path,
                           BUS_RESULT=stem + ".bus")
        for suffix in (".row", ".bus"):
            if os.path.exists(stem + suffix):
                os.remove(stem + suffix)
        log = open(stem + ".log", "w")
        sessions.append((subprocess.Popen(command + [TIMING_SCRIPT], env=environment, stdout=log,
                                          stderr=subprocess.STDOUT), log))
    for process, log in sessions:
        try:
            process.wait(timeout=options.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failure(f"flat timing session {process.pid} ran past {options.timeout} s")
        finally:
            log.close()
        if process.returncode != 0:
            raise Failure(f"flat timing session exited with {process.returncode}, see {log.name}")


def read_timing(options, buses):
    figures = {}
    for corner, delay in (("slow", "max"), ("fast", "min")):
        stem = os.path.join(options.timing, f"func_{corner}")
        for path in (stem + ".log", stem + ".bus", stem + ".row"):
            if not os.path.isfile(path):
                raise Failure(f"flat timing: missing {path}")
        with open(stem + ".log", errors="replace") as log:
            faults = [line.strip() for line in log if LOG_FAULT.search(line) and not PHYSICAL_ONLY.search(line)]
        if faults:
            raise Failure(f"flat timing: {len(faults)} faults in {stem}.log, first: {faults[0]}")
        with open(stem + ".log", errors="replace") as log:
            counts = re.findall(r"Found (\d+) unannotated drivers", log.read())
        if not counts:
            raise Failure(f"flat timing: no parasitic annotation count in {stem}.log")
        figures["unannotated"] = max(int(counts[0]), figures.get("unannotated", 0))
        with open(stem + ".row") as handle:
            if "extracted" not in handle.read().split():
                raise Failure(f"flat timing: {stem}.row was not timed with parasitics")
        with open(stem + ".bus") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 3 and words[1] == delay:
                    figures[(words[0], delay)] = (words[2], [word.strip("{}") for word in words[4:6]])
        for bus in buses:
            value = figures.get((bus["group"], delay), ("missing", None))[0]
            try:
                float(value)
            except ValueError:
                raise Failure(f"flat timing: {delay} slack of {bus['group']} is '{value}' in {stem}.bus")
    return figures


# ---------------------------------------------------------------- cycles
def host_cycles(top, part, ports):
    # Each bit from the west pins to the east pins, one cycle for each
    # register at the top and for each partition station that it passes
    onward = {}
    for bit in partition_pins(ports, ("pass_in_",)):
        outputs = set()
        for kind, name in part.forward(bit)[0]:
            if kind == "register":
                outputs.update(pin for end, pin in part.forward(part.register_output(name))[0] if end == "port")
        onward[bit] = outputs
    counts, stranded = [], []
    for bit in [bit for name, bits in top.port_bits.items() if name.startswith("pass_in_") for bit in bits]:
        arrivals, frontier = [], [(bit, 0)]
        while frontier:
            net, depth = frontier.pop()
            if depth > MAXIMUM_DEPTH:
                raise Failure(f"host bus: {bit} passes more than {MAXIMUM_DEPTH} registers")
            for kind, name in top.forward(net)[0]:
                if kind == "port" and name.startswith("pass_out_"):
                    arrivals.append(depth)
                elif kind == "register":
                    frontier.append((top.register_output(name), depth + 1))
                elif kind == "partition":
                    instance, pin = name.split("/", 1)
                    frontier += [(top.pins[instance][output], depth + 1) for output in onward.get(pin, ())
                                 if top.pins[instance].get(output)]
        if not arrivals:
            stranded.append(bit)
        counts += arrivals
    if stranded:
        raise Failure(f"host bus: {stranded[0]} and {len(stranded) - 1} more reach no pass_out_ pin")
    if not counts:
        raise Failure("host bus: no pass_in_ port at the top")
    return dict(least=min(counts), most=max(counts), span="pass_in_ to pass_out_")


def link_cycles(depths, label):
    # The partition's own register on the pin and the top's registers in a row
    if not depths:
        raise Failure(f"{label}: no bit traced at the top")
    return dict(least=min(depths) + 1, most=max(depths) + 1, span="partition register and top registers")


def broadcast_cycles(options, core_ports):
    # Shortest register count from the staging SRAM outputs to the core data
    # pins of the last partition, counted as the broadcast depth check does
    try:
        modules = verilog_netlist.read_verilog([options.top, options.partition])
        masters = verilog_netlist.read_lef(verilog_netlist.platform_lefs())
        flat = verilog_netlist.flatten(modules, "socorro_lpi", masters)
    except verilog_netlist.NetlistError as error:
        raise Failure(f"broadcast bus: {error}")
    loads, sources = broadcast_depth.build_loads(flat, masters)
    if not sources:
        raise Failure(f"broadcast bus: no {broadcast_depth.STAGING_MASTER} in {options.top}")
    distance, _ = broadcast_depth.shortest_stages(flat, masters, loads, sources)
    data = sorted(name for name in core_ports if name.startswith(broadcast_depth.DATA_PORT + "["))
    if not data:
        raise Failure(f"broadcast bus: no {broadcast_depth.DATA_PORT} pin of {PARTITIONS[-1]} at the top")
    stages = [distance.get(flat.find(name)) for name in data]
    if None in stages:
        raise Failure(f"broadcast bus: {data[stages.index(None)]} has no register path from the staging SRAMs")
    return dict(least=min(stages) + 1, most=max(stages) + 1,
                span=f"staging SRAM read to the cores of {PARTITIONS[-1]}")


# ---------------------------------------------------------------- plan
def plan(options):
    part = Netlist(options.partition)
    ports = Ports(part)
    top = Netlist(options.top, {PARTITION_CELL: ports})
    instances = sorted(name for name, cell in top.cells.items() if cell == PARTITION_CELL)
    if instances != PARTITIONS:
        raise Failure(f"partition instances {instances} in {options.top}, expected {PARTITIONS}")
    buses = []

    def width(prefixes):
        return len(partition_pins(ports, prefixes))

    def connected(instance, prefixes):
        return any(top.loads.get(top.pins[instance].get(bit)) for bit in partition_pins(ports, prefixes)
                   if top.pins[instance].get(bit))

    # host bus
    stations, part_nets = through_bus(part, ports, ("pass_in_",), ("pass_out_",), "host bus")
    top_registers, top_nets, reach = [], set(), {}
    for instance in PARTITIONS:
        found, nets, _ = top_links(top, ports, instance, ("pass_",), reach=reach)
        top_registers += found
        top_nets |= nets
    buses.append(dict(bus="host bus", group="host", pins="pass_in_*, pass_out_*", width=width(("pass_in_",)),
                      top_stations=summary(top_registers), partition_stations=summary(stations),
                      stations_per_partition=len(stations), top_nets=top_nets, part_nets=part_nets,
                      feedthroughs=[name for name in PARTITIONS if connected(name, ("pass_out_",))],
                      top_ports=reach["ports"], partition_pins=partition_pins(ports, ("pass_in_", "pass_out_")),
                      cycles=host_cycles(top, part, ports)))

    # broadcast bus
    stations, part_nets = through_bus(part, ports, ("bc_in_",), ("bc_out_",), "broadcast bus")
    reach = {}
    root, top_nets, without = top_links(top, ports, "u_part0", ("bc_in_",), first_register=True, reach=reach)
    if without:
        raise Failure(f"broadcast bus: no root register drives u_part0/{without[0]} and {len(without) - 1} more")
    for instance in PARTITIONS:
        top_nets |= top_links(top, ports, instance, ("bc_in_", "bc_out_"), reach=reach)[1]
    buses.append(dict(bus="broadcast bus", group="broadcast", pins="bc_in_*, bc_out_*", width=width(("bc_in_",)),
                      top_stations=summary(root), partition_stations=summary(stations),
                      stations_per_partition=len(stations), top_nets=top_nets, part_nets=part_nets,
                      feedthroughs=[name for name in PARTITIONS if connected(name, ("bc_out_",))],
                      top_ports=reach["ports"], partition_pins=partition_pins(ports, ("bc_in_", "bc_out_"))))

    # core ports
    registers, part_nets = edge_registers(part, ports, ("core_credit",), ("core_w",), "core ports")
    for instance in PARTITIONS:
        reach = {}
        found, top_nets, _ = top_links(top, ports, instance, ("core_",), reach=reach)
        buses.append(dict(bus=f"core ports of {instance}", group=f"core_{instance}", pins="core_*",
                          width=width(("core_",)), top_stations=summary(found),
                          partition_stations=summary(registers), stations_per_partition=len(registers),
                          top_nets=top_nets, part_nets=part_nets, feedthroughs=[],
                          top_ports=reach["ports"], partition_pins=partition_pins(ports, ("core_",)),
                          cycles=link_cycles(reach["depths"], f"core ports of {instance}")))

    # south band
    band = ("cfg_enable", "stat_", "rst_n")
    registers, part_nets = edge_registers(part, ports, ("cfg_enable", "rst_n"), ("stat_",), "south band")
    for instance in PARTITIONS:
        reach = {}
        found, top_nets, without = top_links(top, ports, instance, band, reach=reach)
        if without:
            raise Failure(f"south band of {instance}: no top station on {without[0]} and {len(without) - 1} more")
        buses.append(dict(bus=f"south band of {instance}", group=f"band_{instance}",
                          pins="cfg_enable, stat_*, rst_n", width=width(band), top_stations=summary(found),
                          partition_stations=summary(registers), stations_per_partition=len(registers),
                          top_nets=top_nets, part_nets=part_nets, feedthroughs=[],
                          top_ports=reach["ports"], partition_pins=partition_pins(ports, band),
                          cycles=link_cycles(reach["depths"], f"south band of {instance}")))

    for bus in buses:
        if bus["group"] in ("host", "broadcast") and not bus["partition_stations"]:
            raise Failure(f"{bus['bus']}: no station found")
    last = next(bus for bus in buses if bus["group"] == "core_" + PARTITIONS[-1])
    broadcast = next(bus for bus in buses if bus["group"] == "broadcast")
    broadcast["cycles"] = broadcast_cycles(options, last["top_ports"])
    return buses


def write_groups(buses, path):
    lines = []
    for bus in buses:
        if bus["group"] == "host":
            patterns = ["u_part*/pass_in_*", "u_part*/pass_out_*"]
        elif bus["group"] == "broadcast":
            patterns = ["u_part*/bc_in_*", "u_part*/bc_out_*"]
        elif bus["group"].startswith("core_"):
            patterns = [bus["group"][5:] + "/core_*"]
        else:
            instance = bus["group"][5:]
            patterns = [f"{instance}/cfg_enable*", f"{instance}/stat_*", f"{instance}/rst_n"]
        lines.append(" ".join([bus["group"]] + patterns))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def layout_source(def_path):
    # The sign-off export names the DEF that it read in its log.
    log = os.path.join(os.path.dirname(def_path), "export.log")
    if not os.path.isfile(log):
        return None
    with open(log, errors="replace") as handle:
        match = re.search(r"Reading DEF file: (\S+)", handle.read())
    if not match:
        return None
    source = match.group(1)
    return os.path.relpath(source) if source.startswith(os.getcwd() + os.sep) else source


def signoff_state(report):
    if not os.path.isfile(report):
        return "no report yet"
    try:
        with open(report) as handle:
            data = json.load(handle)
    except (OSError, ValueError):
        return "report unreadable"
    for key in ("result", "status", "verdict"):
        if isinstance(data, dict) and isinstance(data.get(key), str):
            return data[key]
    return "report without a result"


# ---------------------------------------------------------------- document
def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def document(buses, sources, timing_note, unannotated):
    title = "Socorro-LPI bus plan"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    section = "1. Long buses"
    lines += [section, "=" * len(section), ""]
    lines.append(
        "Four kinds of long bus run along the strip. The host bus enters on the west pins and passes one "
        "station in each partition to the east pins. The broadcast bus leaves the root word register at the "
        "top and passes the station of each partition in turn. Each partition drives its core ports and takes "
        "their credits, and each has its south-band links to the top (``cfg_enable``, ``stat_`` and the "
        "partition reset).")
    lines.append("")
    lines.append(
        "Stations are the registers on a bus path, found in the final netlists by following buffers and "
        "inverters from the pins. A partition station is instantiated once in each partition, so its count "
        "is per partition. At the top a south-band chain ends at the register that holds the configuration or "
        "status. Pin layers are those of the bus's pins on the die edge at the top and on the partition's "
        "edge. Layers are given as the share of routed wire length of the bus nets on each layer, "
        "at the top between the partition pins and their drivers or loads, and inside the partition between "
        "its pins and its registers. Cycles count the registers that a bit passes at both levels, and for the "
        "broadcast bus the edges from the staging SRAM read to the cores of ``u_part3``, as the broadcast "
        "depth check counts them.")
    lines.append("")
    lines.append(f"The figures come from {sources}. {timing_note}")
    lines.append("")
    lines.append("The long buses are listed below, with slack in ps.")
    lines.append("")
    headers = ["Bus", "Width", "Stations", "Pin layers", "Layers top", "Layers partition", "Feedthroughs",
               "Cycles", "Setup slack", "Hold slack"]
    rows = []
    for bus in buses:
        stations = (f"{short_summary(bus['top_stations']) or 'none'} at the top, "
                    f"{short_summary(bus['partition_stations'])} in each partition")
        pins = (f"{', '.join(bus['pin_layers_top']) or 'none'} at the top, "
                f"{', '.join(bus['pin_layers_partition'])} in the partition")
        cycles = bus["cycles"]
        count = (str(cycles["least"]) if cycles["least"] == cycles["most"]
                 else f"{cycles['least']} to {cycles['most']}")
        rows.append([re.sub(r"(u_part\d)", r"``\1``", bus["bus"]), bus["width"], stations, pins,
                     layer_text(bus["wire_um_top"]), layer_text(bus["wire_um_partition"]),
                     ", ".join(f"``{name}``" for name in bus["feedthroughs"]) or "none", count,
                     bus["setup_slack"], bus["hold_slack"]])
    lines += list_table(headers, rows)
    lines.append("")
    misses = [bus for bus in buses for kind in ("setup", "hold") if float(bus[kind + "_slack"]) < 0]
    for bus in buses:
        for kind, corner in (("setup", "slow"), ("hold", "fast")):
            if float(bus[kind + "_slack"]) < 0:
                start, end = bus[kind + "_path"]
                lines.append(f"The {bus['bus']} misses {kind} by {-float(bus[kind + '_slack']):.2f} ps at the "
                             f"{corner} corner, worst from ``{start}`` to ``{end}``.")
    if misses:
        lines.append("")
    section = "2. Not measured"
    lines += [section, "=" * len(section), ""]
    lines.append(
        "Only func mode was timed for this plan, and only setup at the slow corner and hold at the fast "
        "corner here; the flat timing check (make flat-timing) times both modes at the slow, typical and fast "
        f"corners by bus. The flat sessions found {unannotated} drivers without parasitics, which "
        "the flat timing check lists with their loads and fails on if one has a load. Paths that start or end at an SRAM rest on its typical-only view and are estimates. The layer "
        "shares leave out vias and pin access patches. A register that is reached from a pin only through "
        "logic other than buffers and inverters is not listed as a station, except the input registers of the "
        "partition, which sit behind one gate for their reset.")
    lines.append("")
    lines.append("This document is generated by scripts/bus_plan.py (make bus-plan) and is not edited by hand.")
    lines.append("")
    wrapped = []
    for line in lines:
        if len(line) > 100 and not line.startswith(" "):
            wrapped += textwrap.wrap(line, 100, break_long_words=False, break_on_hyphens=False)
        else:
            wrapped.append(line)
    return "\n".join(wrapped)


def arguments():
    parser = argparse.ArgumentParser(description="Bus plan of the routed layout.")
    parser.add_argument("--top", default="build/signoff/socorro_lpi/layout/final.v")
    parser.add_argument("--partition", default="build/signoff/lpi_part/layout/final.v")
    parser.add_argument("--top-def", default="build/signoff/socorro_lpi/layout/final.def")
    parser.add_argument("--partition-def", default="build/signoff/lpi_part/layout/final.def")
    parser.add_argument("--top-parasitics", default="build/signoff/socorro_lpi/parasitics")
    parser.add_argument("--partition-parasitics", default="build/signoff/lpi_part/parasitics")
    parser.add_argument("--top-report", default="build/signoff/socorro_lpi/report.json")
    parser.add_argument("--partition-report", default="build/signoff/lpi_part/report.json")
    parser.add_argument("--constraints", default="constraints/socorro_lpi_func.sdc")
    parser.add_argument("--timing", default="build/busplan/timing", help="folder of the flat timing sessions")
    parser.add_argument("--run-timing", action="store_true", help="run the two flat sessions first")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--json", default="build/busplan/bus_plan.json")
    parser.add_argument("--doc", default="doc/bus_plan.rst")
    parser.add_argument("--run", required=True, help="run number of the layouts, as in runs/ (006)")
    parser.add_argument("--commit", required=True, help="commit that the layouts were built from")
    return parser.parse_args()


def check_source(options):
    # The document names the run and the commit of its layouts, so both must
    # be real: a run record in runs/ and a commit of this repository.
    if not re.fullmatch(r"\d{3}", options.run):
        raise Failure(f"run '{options.run}' is not a three-digit run number")
    if not any(name.startswith(options.run + "_") for name in os.listdir("runs")):
        raise Failure(f"no record of run {options.run} in runs/")
    if not re.fullmatch(r"[0-9a-f]{7,40}", options.commit):
        raise Failure(f"commit '{options.commit}' is not a hexadecimal commit name")
    found = subprocess.run(["git", "rev-parse", "--verify", "--quiet", options.commit + "^{commit}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        raise Failure(f"commit {options.commit} is not in this repository")
    return found.stdout.strip()


def main():
    options = arguments()
    try:
        commit = check_source(options)
        for path in (options.top, options.partition):
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        buses = plan(options)
        for path in (options.top_def, options.partition_def):
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")

        os.makedirs(options.timing, exist_ok=True)
        groups_path = os.path.join(options.timing, "groups.txt")
        write_groups(buses, groups_path)
        if options.run_timing:
            run_timing(options, groups_path)
        figures = read_timing(options, buses)

        top_layers = def_layers(options.top_def, set().union(*(bus["top_nets"] for bus in buses)))
        part_layers = def_layers(options.partition_def, set().union(*(bus["part_nets"] for bus in buses)))
        top_pins = def_pin_layers(options.top_def)
        part_pins = def_pin_layers(options.partition_def)
        for bus in buses:
            bus["pin_layers_top"] = pin_layers(top_pins, sorted(bus.pop("top_ports")), bus["bus"], options.top_def)
            bus["pin_layers_partition"] = pin_layers(part_pins, bus.pop("partition_pins"), bus["bus"],
                                                     options.partition_def)
            bus["wire_um_top"], bus["routed_top_nets"] = layer_use(top_layers, bus.pop("top_nets"), bus["bus"],
                                                                   options.top_def)
            bus["wire_um_partition"], bus["routed_partition_nets"] = layer_use(
                part_layers, bus.pop("part_nets"), bus["bus"], options.partition_def)
            bus["setup_slack"], bus["setup_path"] = figures[(bus["group"], "max")]
            bus["hold_slack"], bus["hold_path"] = figures[(bus["group"], "min")]
    except (Failure, OSError, ValueError, KeyError) as failure:
        print(f"FAIL bus_plan: {failure}")
        sys.exit(1)

    paths = [options.top, options.partition, options.top_def, options.partition_def]
    for folder in (options.top_parasitics, options.partition_parasitics):
        paths += [os.path.join(folder, corner + ".spef") for corner in SPEF_NAMES.values()]
    inputs = {path: dict(bytes=os.path.getsize(path),
                         modified=time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path))))
              for path in paths if os.path.isfile(path)}
    states = {"socorro_lpi": signoff_state(options.top_report), "lpi_part": signoff_state(options.partition_report)}
    result = dict(generator="scripts/bus_plan.py", run=options.run, commit=commit,
                  layouts=[layout_source(options.top_def), layout_source(options.partition_def)],
                  inputs=inputs, signoff=states, mode="func",
                  unannotated_drivers=figures["unannotated"],
                  setup_corner="slow (SS cells, SS.spef)", hold_corner="fast (FF cells, FF.spef)", buses=buses)
    os.makedirs(os.path.dirname(options.json) or ".", exist_ok=True)
    with open(options.json, "w") as handle:
        json.dump(result, handle, indent=2)

    sources = (f"the layouts of run {options.run}, built from commit {options.commit}, as their sign-off runs "
               f"exported them: the final netlist, the DEF and the SS and FF parasitics of each level")
    unannotated = figures["unannotated"]
    timing_note = ("Slack is the worst of all func-mode paths through the bus pins of the partition instances, "
                   "from flat sessions of both levels with those parasitics and propagated clocks, setup at the "
                   "slow corner (SS cells) and hold at the fast corner (FF cells).")
    if all(state == "no report yet" for state in states.values()):
        timing_note += (" Neither level had a sign-off report when this document was generated, so the figures "
                        "are not yet those of a signed-off layout.")
    else:
        timing_note += (f" The sign-off reports gave {states['socorro_lpi']} for socorro_lpi and "
                        f"{states['lpi_part']} for lpi_part when this document was generated.")
    with open(options.doc, "w") as handle:
        handle.write(document(buses, sources, timing_note, unannotated))
    for bus in buses:
        print(f"{bus['bus']:<26} {bus['width']:>5}  setup {bus['setup_slack']:>8}  hold {bus['hold_slack']:>8}  "
              f"cycles {bus['cycles']['most']:>2}  pins {'/'.join(bus['pin_layers_top']) or '-'} "
              f"{'/'.join(bus['pin_layers_partition'])}  "
              f"top {layer_text(bus['wire_um_top'])}  partition {layer_text(bus['wire_um_partition'])}")
    print("PASS bus_plan")


if __name__ == "__main__":
    main()
