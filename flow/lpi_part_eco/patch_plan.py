# ============================================================================
# patch_plan.py : gate list of the credit ECO for each core port
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import verilog_netlist as netlist  # noqa: E402

PORTS = 16
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
RESET_REGISTER = "reset$_DFF_P_"
RESET_BUFFER = "BUFx2_ASAP7_75t_R"


class PlanError(Exception):
    pass


# ---------------------------------------------------------------- connectivity
class Graph:
    def __init__(self, module, masters):
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance in module.instances:
            self.instances[instance.name] = instance
            master = masters.get(instance.master)
            if master is None:
                raise PlanError(f"{instance.name}: no LEF for {instance.master}")
            for pin, bits in instance.pins.items():
                for net in bits:
                    if master.pins.get(pin, "INPUT") == "OUTPUT":
                        self.driver[net] = (instance.name, pin)
                    else:
                        self.loads[net].append((instance.name, pin))

    def master(self, name):
        return self.instances[name].master

    def pin_net(self, name, pin):
        if name not in self.instances:
            raise PlanError(f"no instance {name}")
        bits = self.instances[name].pins.get(pin)
        if not bits or len(bits) != 1:
            raise PlanError(f"{name}/{pin} is not connected to one net")
        return bits[0]

    def cone(self, start_nets):
        """Gates between the given nets and the registers, ports and macros."""
        gates = set()
        leaves = set()
        stack = list(start_nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or REGISTER.match(self.master(source[0])) or \
                    not self.master(source[0]).endswith(("_R", "_L", "_SL")):
                leaves.add(net)
                continue
            gates.add(source[0])
            for pin, bits in self.instances[source[0]].pins.items():
                if pin != source[1]:
                    stack.extend(bits)
        return gates, leaves, seen

    def tree(self, register):
        """Nets behind a register's output through buffers and inverters, with their parity."""
        found = []
        stack = [(self.pin_net(register, "QN"), 0)]
        while stack:
            net, parity = stack.pop()
            found.append((net, parity))
            for name, pin in self.loads[net]:
                master = self.master(name)
                if BUFFER.match(master) or INVERTER.match(master):
                    stack.append((self.pin_net(name, "Y"), parity ^ (1 if INVERTER.match(master) else 0)))
        return found

    def through_buffers(self, net):
        """The register or gate behind a chain of buffers and inverters, with the chain's parity."""
        parity = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, net, parity
            master = self.master(source[0])
            if BUFFER.match(master) or INVERTER.match(master):
                parity ^= 1 if INVERTER.match(master) else 0
                net = self.pin_net(source[0], "A")
                continue
            return source[0], net, parity
        raise PlanError(f"buffer chain behind {net} too long")


# ---------------------------------------------------------------- placement
def read_places(path):
    """Origins of the placed components of a DEF, in DEF units."""
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise PlanError(f"{path}: no placed components")
    return places


# ---------------------------------------------------------------- patch
def read_patch(path, masters):
    modules = netlist.read_verilog([path])
    if "credit_patch" not in modules:
        raise PlanError(f"{path}: no module credit_patch")
    module = modules["credit_patch"]
    if module.assigns:
        raise PlanError(f"{path}: assigns in the patch netlist")
    gates = []
    for instance in module.instances:
        master = masters.get(instance.master)
        if master is None:
            raise PlanError(f"{path}: no LEF for {instance.master}")
        pins = []
        for pin, bits in sorted(instance.pins.items()):
            if len(bits) != 1:
                raise PlanError(f"{path}: {instance.name}/{pin} has {len(bits)} bits")
            pins.append((pin, bits[0], master.pins.get(pin, "INPUT")))
        gates.append((instance.name, instance.master, pins))
    return module, gates


def local_name(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# ---------------------------------------------------------------- plan
def plan_port(graph, places, port, gates, patch_module):
    prefix = f"g_port[{port}].u_port."
    pulse = f"{prefix}credit_pulse$_DFF_P_"
    wvalid = f"{prefix}core_wvalid$_DFF_P_"
    counts = [f"{prefix}credit_count[{bit}]$_DFF_P_" for bit in range(4)]
    levels = [f"{prefix}credit_level[{bit}]$_DFF_P_" for bit in range(4)]
    error = f"u_regs.stat_credit_err[{port}]$_DFF_P_"
    targets = counts + levels + [error]

    # write select: the logic net behind the D pin of core_wvalid
    gate, write_net, parity = graph.through_buffers(graph.pin_net(wvalid, "D"))
    if gate is None or parity:
        raise PlanError(f"port {port}: the D pin of core_wvalid is not driven by a gate")

    # old cones
    old_d_nets = [graph.pin_net(target, "D") for target in targets]
    old_gates, _, _ = graph.cone(old_d_nets)

    # The reset is taken from the net of the reset's buffer tree, with the
    # register's polarity, whose driver stands nearest the port's counter.
    centre = [sum(places[target][axis] for target in targets) / len(targets) for axis in (0, 1)]
    reset_taps = [net for net, parity in graph.tree(RESET_REGISTER) if parity == 0]
    if not reset_taps:
        raise PlanError(f"port {port}: no net of the reset's tree with the register's polarity")

    def distance(net):
        x, y = places[graph.driver[net][0]]
        return (abs(x - centre[0]) + abs(y - centre[1]), len(graph.loads[net]), net)

    reset_tap = min(reset_taps, key=distance)

    inputs = {
        "credit_pulse_n": graph.pin_net(pulse, "QN"),
        "core_wvalid_n": graph.pin_net(wvalid, "QN"),
        "write_next": write_net,
        "reset_n": reset_tap,
    }
    for bit in range(4):
        inputs[f"credit_count_n[{bit}]"] = graph.pin_net(counts[bit], "QN")

    outputs = {}
    for bit in range(4):
        outputs[f"credit_count_d[{bit}]"] = counts[bit]
        outputs[f"credit_level_d[{bit}]"] = levels[bit]
    outputs["credit_error_d"] = error

    for name in patch_module.ports:
        for bit in patch_module.bits(name):
            if bit not in inputs and bit not in outputs:
                raise PlanError(f"patch port {bit} has no place in the layout")

    # The reset reaches about ten gates of each patch, so each port takes it
    # through a buffer of its own rather than loading the tree's net.
    tag = f"eco_credit_{port}"
    new_net = {}
    lines = [f"# port {port}: write select {write_net}, reset tap {reset_tap}"]
    lines.append(f"eco_cell {tag}_reset {RESET_BUFFER}")
    lines.append(f"eco_connect {tag}_reset A {{{reset_tap}}}")
    lines.append(f"eco_connect {tag}_reset Y {{{tag}_reset_n}}")
    inputs["reset_n"] = f"{tag}_reset_n"
    for name, master, _ in gates:
        lines.append(f"eco_cell {tag}_{local_name(name)} {master}")
    for name, _, pins in gates:
        for pin, net, _ in pins:
            if net in inputs:
                target = inputs[net]
            else:
                target = new_net.setdefault(net, f"{tag}_{local_name(net)}")
            lines.append(f"eco_connect {tag}_{local_name(name)} {pin} {{{target}}}")
    for patch_port, register in outputs.items():
        if patch_port not in new_net:
            raise PlanError(f"patch output {patch_port} is not driven by a gate")
        lines.append(f"eco_target {{{register}}} {new_net[patch_port]}")
    for gate in sorted(old_gates):
        lines.append(f"eco_candidate {{{gate}}}")
    return lines, len(old_gates)


def main():
    parser = argparse.ArgumentParser(description="gate list of the credit ECO")
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--patch", required=True, help="synthesized credit_patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = netlist.read_lef(netlist.platform_lefs())
        design = netlist.read_verilog([args.netlist])
        if "lpi_part" not in design:
            raise PlanError(f"{args.netlist}: no module lpi_part")
        graph = Graph(design["lpi_part"], masters)
        places = read_places(args.def_file)
        patch_module, gates = read_patch(args.patch, masters)
        lines = [f"# generated by flow/lpi_part_eco/patch_plan.py from {args.netlist} and {args.patch}"]
        candidates = 0
        for port in range(PORTS):
            port_lines, count = plan_port(graph, places, port, gates, patch_module)
            lines += port_lines
            candidates += count
    except (PlanError, netlist.NetlistError) as error:
        print(f"patch_plan: FAIL {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch_plan: {PORTS} ports, {len(gates)} gates a port, {candidates} old cone gates to sweep if unloaded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
