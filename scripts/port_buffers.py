#!/usr/bin/env python3
# ============================================================================
# port_buffers.py : port buffers of a level by port group and place
# ============================================================================

import argparse
import collections
import re
import sys

GROUPS = [
    ("desc_", r"^desc_"), ("cpl_", r"^cpl_"), ("m_axi_", r"^m_axi_"), ("reg_", r"^reg_"),
    ("pass_in_", r"^pass_in_"), ("pass_out_", r"^pass_out_"), ("core_ writes", r"^core_w"),
    ("core_credit", r"^core_credit"), ("scan_", r"^scan_"), ("rst_n", r"^rst_n$"),
]
BUFFER = re.compile(r"^(input|output)\d+$")


def fail(message):
    print(f"FAIL port_buffers: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M):
        name, master, x, y = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        head = re.match(r"\s*- (\S+)", block)
        if head:
            nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block)
    return die, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top level")
    parser.add_argument("--region-east", type=float, required=True, help="east edge of the top region, um")
    parser.add_argument("--band-north", type=float, required=True, help="north edge of the south band, um")
    parser.add_argument("--partitions-north", type=float, required=True, help="north edge of the partitions, um")
    parser.add_argument("--partitions-east", type=float, required=True, help="east edge of the last partition, um")
    arguments = parser.parse_args()

    die, components, nets = read_def(arguments.def_file)
    net_of = {}
    for net, terms in nets.items():
        for owner, pin in terms:
            net_of[(owner.replace("\\", ""), pin)] = net

    # A buffer may stand behind hold cells on its port's side.
    def port_of(buffer):
        cell, pin = (buffer, "A") if buffer.startswith("input") else (buffer, "Y")
        for _ in range(16):
            terms = nets.get(net_of.get((cell, pin)), [])
            ports = [name for owner, name in terms if owner == "PIN"]
            if ports:
                return ports[0]
            step = [owner.replace("\\", "") for owner, name in terms
                    if owner.replace("\\", "").startswith("hold") and name == ("Y" if pin == "A" else "A")]
            if not step:
                return None
            cell = step[0]
        return None

    def place(x, y):
        if x < arguments.region_east:
            return "top region"
        if y < arguments.band_north:
            return "south band"
        if y >= arguments.partitions_north:
            return "north rows"
        if x >= arguments.partitions_east:
            return "east rows"
        return "channels"

    table = collections.Counter()
    unplaced = []
    for name, (master, x, y) in components.items():
        if not BUFFER.match(name):
            continue
        port = port_of(name)
        group = next((label for label, pattern in GROUPS if port and re.search(pattern, port)), None)
        if group is None:
            unplaced.append(name)
            continue
        table[(group, name.startswith("input") and "input" or "output", place(x, y))] += 1
    if unplaced:
        fail(f"{len(unplaced)} port buffers without a port group, such as {', '.join(sorted(unplaced)[:4])}")
    if not table:
        fail("no port buffer in the DEF")

    print(f"Port buffers of {arguments.def_file} by port group and place, by scripts/port_buffers.py")
    print()
    print(f"{'group':<14}{'kind':<8}{'place':<12}{'buffers':>8}")
    print("-" * 42)
    for (group, kind, where), count in sorted(table.items(), key=lambda item: ([label for label, _ in GROUPS].index(item[0][0]), item[0][1:])):
        print(f"{group:<14}{kind:<8}{where:<12}{count:>8}")
    print("-" * 42)
    print(f"{'total':<34}{sum(table.values()):>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
