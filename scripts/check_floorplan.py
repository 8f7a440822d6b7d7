#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

# ---------------------------------------------------------------- targets
UTILIZATION_TARGET = 56.0
UTILIZATION_WINDOW = 1.0
MAX_CHANNEL = 12.0
SCAN_CHAINS = 16
CLOCK_WINDOW = 0.10
CORES_PER_PARTITION = 16
PARTITIONS = 4

LEVELS = {
    "lpi_part": {
        "signal_top": "M6",
        "supply_top": "M6",
        "cores": CORES_PER_PARTITION,
        "sides": [
            ("pass_in_*", "west"), ("bc_in_*", "west"),
            ("pass_out_*", "east"), ("bc_out_*", "east"),
            ("clk", "south"), ("rst_n", "south"), ("scan_*", "south"),
            ("cfg_*", "south"), ("stat_*", "south"),
        ],
    },
    "socorro_lpi": {
        "signal_top": "M7",
        "supply_top": "M9",
        "cores": CORES_PER_PARTITION * PARTITIONS,
        "sides": [
            ("desc_*", "west"), ("cpl_*", "west"), ("m_axi_*", "west"),
            ("reg_*", "west"), ("scan_*", "west"), ("rst_n", "west"),
            ("pass_in_*", "west"), ("pass_out_*", "east"), ("clk", "south"),
        ],
    },
}

ORIENTATIONS = {
    "N": "R0", "W": "R90", "S": "R180", "E": "R270",
    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90",
}

TURNS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}

REPEATERS = re.compile(r"^(BUF|INV|CKINV|HB|DLL|DHL)")

CHECKS = ["pin_sides", "layers", "floorplan", "scan_chains"]


class InputError(Exception):
    pass


# ---------------------------------------------------------------- LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def is_logic(self):
        return self.kind == "CORE" or self.kind.startswith("CORE TIE")


def read_lef(path, macros, sites):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    macro = None
    pin = None
    layer = None
    site = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SITE" and macro is None:
            site = words[1]
        elif keyword == "SIZE" and site is not None:
            sites[site] = (float(words[1]), float(words[3]))
            site = None
        elif keyword == "MACRO":
            macro = Macro(words[1])
            macros[macro.name] = macro
        elif macro is None:
            continue
        elif keyword == "CLASS" and pin is None:
            macro.kind = " ".join(words[1:])
        elif keyword == "SIZE" and pin is None:
            macro.width = float(words[1])
            macro.height = float(words[3])
        elif keyword == "PIN":
            pin = {"direction": "", "layer": None, "rect": None}
            macro.pins[words[1]] = pin
            pin_name = words[1]
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT" and pin["rect"] is None:
            pin["layer"] = layer
            pin["rect"] = tuple(float(word) for word in words[1:5])
        elif keyword == "END" and len(words) > 1:
            if pin is not None and words[1] == pin_name:
                pin = None
            elif words[1] == macro.name:
                macro = None


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.name = ""
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_of = {}
        self.supply_layers = set()


def section(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise InputError(f"{name} section has no end")
    return [item.split() for item in text[start.end():end].split(";") if item.strip()]


def read_def(path, sites):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise InputError(f"{path} ends before END DESIGN")
    design = Design()
    found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not found:
        raise InputError(f"{path} has no DESIGN statement")
    design.name = found.group(1)
    found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    scale = float(found.group(1)) if found else 1000.0
    found = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not found:
        raise InputError(f"{path} has no DIEAREA")
    points = [int(value) / scale for value in re.findall(r"-?\d+", found.group(1))]
    design.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    rows = re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                       r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)
    for row in rows:
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF")
        site_width, site_height = sites[site]
        width = int(count_x) * (int(step_x) / scale if step_x and int(step_x) else site_width)
        height = int(count_y) * (int(step_y) / scale if step_y and int(step_y) else site_height)
        design.rows.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))

    for words in section(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        component = {"master": words[2], "location": None, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design.components[words[1]] = component

    for words in section(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"direction": "", "use": "", "layer": None, "rect": None, "location": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
                numbers = [int(value) / scale for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                pin["rect"] = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design.pins[words[1]] = pin

    for words in section(text, "SPECIALNETS"):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON"):
                design.supply_layers.add(words[index + 1])

    for words in section(text, "NETS"):
        if words[0] != "-":
            continue
        name = words[1]
        connections = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
            elif word == "+":
                break
        design.nets[name] = connections
        for connection in connections:
            design.net_of[connection] = name
    return design


# ---------------------------------------------------------------- geometry
def footprint(component, macro):
    x, y = component["location"]
    if ORIENTATIONS.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        return (x, y, x + macro.height, y + macro.width)
    return (x, y, x + macro.width, y + macro.height)


def pin_centre(component, macro, pin_name):
    turn = TURNS[ORIENTATIONS[component["orient"]]]
    corners = [turn(x, y) for x in (0, macro.width) for y in (0, macro.height)]
    x0, y0, x1, y1 = macro.pins[pin_name]["rect"]
    x, y = turn((x0 + x1) / 2, (y0 + y1) / 2)
    return (component["location"][0] + x - min(cx for cx, _ in corners),
            component["location"][1] + y - min(cy for _, cy in corners))


def port_centre(pin):
    x0, y0, x1, y1 = pin["rect"]
    return (pin["location"][0] + (x0 + x1) / 2, pin["location"][1] + (y0 + y1) / 2)


def side_of(point, box):
    x, y = point
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=lambda side: abs(distances[side]))


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlap(box, other):
    tolerance = 1e-4
    return (box[0] < other[2] - tolerance and other[0] < box[2] - tolerance
            and box[1] < other[3] - tolerance and other[1] < box[3] - tolerance)


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


def bus_bit(name):
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# ---------------------------------------------------------------- settings
# The settings are Tcl; tclsh sources them with BUILD_DIR set if the caller
# has none, and prints every scalar variable.
def read_settings(path):
    script = (
        "if {![info exists env(BUILD_DIR)]} {set env(BUILD_DIR) build}\n"
        "set before [info globals]\n"
        "source [lindex $argv 0]\n"
        "foreach name [info globals] {\n"
        "  if {$name ni $before && ![array exists $name]} {puts [list $name [set $name]]}\n"
        "}\n"
    )
    if not Path(path).is_file():
        raise InputError(f"cannot read settings {path}")
    try:
        result = subprocess.run(["tclsh"], input=script.replace("[lindex $argv 0]", "{" + str(path) + "}"),
                                text=True, capture_output=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot read settings {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"cannot read settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value[1:-1] if value.startswith("{") and value.endswith("}") else value
    return settings


def setting(settings, name):
    if name not in settings:
        raise InputError(f"the settings define no {name}")
    return settings[name]


# ---------------------------------------------------------------- report
class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, passed, item, detail):
        print(f"{'PASS' if passed else 'FAIL'} {self.level}:{item}: {detail}")
        if not passed:
            self.failures += 1

    def figure(self, name, value):
        print(f"FIGURE {self.level}_{name} {value}")


def listed(problems, limit=6):
    more = f" and {len(problems) - limit} more" if len(problems) > limit else ""
    return "; ".join(problems[:limit]) + more


# ---------------------------------------------------------------- pins
def check_pin_sides(design, level, report):
    misplaced = []
    checked = 0
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None or pin["rect"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        side = side_of(port_centre(pin), design.die)
        for pattern, wanted in LEVELS[level]["sides"]:
            if fnmatch.fnmatchcase(name, pattern):
                checked += 1
                if side != wanted:
                    misplaced.append(f"{name} on the {side} edge, wanted {wanted}")
                break
    report.result(checked > 0 and not misplaced, "pin_sides",
                  f"{checked} pins on their interface's edge" if not misplaced else listed(misplaced))


def check_core_sides(design, level, report):
    """Cores 0 to 7 of each partition on the north edge, 8 to 15 on the south."""
    cores = LEVELS[level]["cores"]
    widths = {}
    for name in design.pins:
        base, bit = bus_bit(name)
        if base.startswith("core_") and bit is not None:
            widths[base] = max(widths.get(base, 0), bit + 1)
    if not widths:
        report.result(False, "core_sides", "no core_ ports")
        return
    misplaced = []
    for name, pin in sorted(design.pins.items()):
        base, bit = bus_bit(name)
        if base not in widths or pin["location"] is None:
            continue
        core = bit // (widths[base] // cores)
        wanted = "north" if core % CORES_PER_PARTITION < CORES_PER_PARTITION // 2 else "south"
        side = side_of(port_centre(pin), design.die)
        if side != wanted:
            misplaced.append(f"{name} of core {core} on the {side} edge")
    report.result(not misplaced, "core_sides",
                  f"{sum(widths.values())} core port bits, cores {cores}" if not misplaced else listed(misplaced))


# ---------------------------------------------------------------- layers
def check_layers(design, level, settings, report):
    wanted = LEVELS[level]["signal_top"]
    layers = setting(settings, "signal_layers")
    low, _, high = layers.partition("-")
    report.result(layer_number(low) == 2 and high == wanted, "signal_layers",
                  f"settings route signals on {layers}, target M2-{wanted}")
    planned = LEVELS[level]["supply_top"]
    metals = sorted((name for name in design.supply_layers if layer_number(name)), key=layer_number)
    report.result(bool(metals) and metals[-1] == planned, "supply_layers",
                  f"grid on {' '.join(metals) or 'nothing'}, planned up to {planned}")


# ---------------------------------------------------------------- macros
def blocks_of(design, macros, masters=None):
    found = {}
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if macro.kind.startswith("BLOCK") and (masters is None or component["master"] in masters):
            found[name] = component
    return found


def check_keepouts(design, macros, blocks, halo, item, report):
    zones = {name: grown(footprint(component, macros[component["master"]]), halo)
             for name, component in blocks.items()}
    intruders = []
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if not macro.kind.startswith("CORE") or component["location"] is None:
            continue
        box = footprint(component, macro)
        intruders += [f"{name} within {halo} um of {block}" for block, zone in zones.items() if overlap(box, zone)]
    for row in design.rows:
        intruders += [f"row at {row[0]:.3f} {row[1]:.3f} within {halo} um of {block}"
                      for block, zone in zones.items() if overlap(row, zone)]
    report.result(not intruders, item,
                  f"{len(zones)} blocks keep {halo} um free of cells and rows" if not intruders else listed(intruders))


def pin_faces(component, macro):
    box = footprint(component, macro)
    signals = [name for name, pin in macro.pins.items()
               if pin["direction"] in ("INPUT", "OUTPUT") and pin["rect"] is not None]
    return {side_of(pin_centre(component, macro, name), box) for name in signals}


def check_orientation(name, component, macro, wanted, face, report):
    orient = ORIENTATIONS.get(component["orient"], component["orient"])
    faces = pin_faces(component, macro)
    detail = f"{orient}, settings {wanted}"
    passed = orient == wanted
    if face:
        detail += f", pins face {'/'.join(sorted(faces))}"
        passed = passed and faces == {face}
    report.result(passed, f"orientation:{name}", detail)


def check_facing_pairs(design, macros, srams, report):
    """Mirror SRAMs stand as pairs whose pins face each other across a channel."""
    placed = sorted(srams.items(), key=lambda item: item[1]["location"][0])
    problems = []
    if len(placed) % 2:
        problems.append(f"{len(placed)} SRAMs do not pair up")
    for (west, west_component), (east, east_component) in zip(placed[0::2], placed[1::2]):
        west_faces = pin_faces(west_component, macros[west_component["master"]])
        east_faces = pin_faces(east_component, macros[east_component["master"]])
        if west_faces != {"east"} or east_faces != {"west"}:
            problems.append(f"{west} faces {'/'.join(sorted(west_faces))}, {east} faces {'/'.join(sorted(east_faces))}")
    report.result(not problems and bool(placed), "sram_pairs",
                  f"{len(placed)} SRAMs in facing pairs" if not problems else listed(problems))


# ---------------------------------------------------------------- area
def logic_area(design, macros):
    return sum(macros[component["master"]].width * macros[component["master"]].height
               for component in design.components.values() if macros[component["master"]].is_logic())


def core_box(design):
    if not design.rows:
        raise InputError("the DEF has no rows")
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


# ---------------------------------------------------------------- scan chains
def chain_successor(design, macros, net, scan_flops, partitions):
    """The next chain element on a net, looking through repeaters and lockup latches."""
    frontier = [net]
    seen = {net}
    for _ in range(16):
        following = []
        for current in frontier:
            for instance, terminal in design.nets.get(current, []):
                if instance == "PIN":
                    if bus_bit(terminal)[0] == "scan_out":
                        return ("end", terminal)
                    continue
                master = macros[design.components[instance]["master"]]
                if master.pins.get(terminal, {}).get("direction") != "INPUT":
                    continue
                if instance in scan_flops and terminal == "SI":
                    return ("flop", instance)
                if instance in partitions and bus_bit(terminal)[0] == "scan_in":
                    return ("partition", instance, bus_bit(terminal)[1])
                if REPEATERS.match(master.name):
                    outputs = [pin for pin, data in master.pins.items() if data["direction"] == "OUTPUT"]
                    after = design.net_of.get((instance, outputs[0])) if len(outputs) == 1 else None
                    if after is not None and after not in seen:
                        seen.add(after)
                        following.append(after)
        frontier = following
    return None


def check_scan_chains(design, macros, report):
    scan_flops = {name for name, component in design.components.items()
                  if {"SI", "SE"} <= set(macros[component["master"]].pins)}
    if not scan_flops:
        report.result(False, "scan_chains", "no scan flops, so the scan stage has not run")
        return
    partitions = {name for name, component in design.components.items()
                  if macros[component["master"]].kind.startswith("BLOCK") and "scan_in[0]" in macros[component["master"]].pins}
    west_to_east = sorted(partitions, key=lambda name: design.components[name]["location"][0])
    chains = 0
    ends = set()
    problems = []
    starts = sorted((name for name in design.pins if bus_bit(name)[0] == "scan_in"), key=lambda name: bus_bit(name)[1])
    for start in starts:
        net = design.net_of.get(("PIN", start))
        flops = 0
        crossed = []
        end = None
        while net is not None and end is None:
            step = chain_successor(design, macros, net, scan_flops, partitions)
            if step is None:
                break
            if step[0] == "end":
                end = step[1]
            elif step[0] == "flop":
                flops += 1
                if flops > len(scan_flops):
                    break
                outputs = [pin for pin, data in macros[design.components[step[1]]["master"]].pins.items()
                           if data["direction"] == "OUTPUT"]
                net = design.net_of.get((step[1], outputs[0]))
            else:
                crossed.append(step[1])
                net = design.net_of.get((step[1], f"scan_out[{step[2]}]"))
        if end is None:
            problems.append(f"{start} ends after {flops} flops")
        elif crossed != west_to_east:
            problems.append(f"{start} crosses {', '.join(crossed) or 'no partition'}")
        elif flops == 0:
            problems.append(f"{start} reaches {end} through no flop of this level")
        elif end in ends:
            problems.append(f"{start} shares {end} with another chain")
        else:
            ends.add(end)
            chains += 1
    report.figure("scan_chains", chains)
    report.figure("scan_flops", len(scan_flops))
    report.result(chains == SCAN_CHAINS and not problems, "scan_chains",
                  f"{chains} chains from scan_in to scan_out, target {SCAN_CHAINS}"
                  + (f"; {listed(problems, 4)}" if problems else ""))


# ---------------------------------------------------------------- partition
def check_partition(design, macros, settings, report):
    srams = blocks_of(design, macros)
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    sram_area = sum(macros[component["master"]].width * macros[component["master"]].height
                    for component in srams.values())
    cells = logic_area(design, macros)
    utilization = 100.0 * cells / (core_area - sram_area)
    report.figure("utilization_pct", f"{utilization:.1f}")
    report.result(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_WINDOW, "utilization",
                  f"{cells:.1f} um2 of cells over {core_area - sram_area:.1f} um2 (core less {len(srams)} SRAMs)"
                  f" is {utilization:.1f}%, target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_WINDOW:.0f}")

    uneven = []
    for name, pin in sorted(design.pins.items()):
        for west, east in (("pass_in_", "pass_out_"), ("bc_in_", "bc_out_")):
            if not name.startswith(west):
                continue
            partner = design.pins.get(east + name[len(west):])
            if (partner is None or partner["location"] is None or pin["location"] is None
                    or abs(port_centre(partner)[1] - port_centre(pin)[1]) > 1e-3 or partner["layer"] != pin["layer"]):
                uneven.append(name)
    report.result(not uneven, "bus_heights",
                  "host and broadcast bus pins at equal heights west and east" if not uneven
                  else f"{len(uneven)} bits unmatched, such as {', '.join(uneven[:4])}")

    check_keepouts(design, macros, srams, float(setting(settings, "macro_halo")), "sram_keepouts", report)
    check_facing_pairs(design, macros, srams, report)


# ---------------------------------------------------------------- top
def check_top(design, macros, settings, report):
    partition_master = setting(settings, "partition_master")
    partitions = sorted(blocks_of(design, macros, {partition_master}).items(),
                        key=lambda item: item[1]["location"][0])
    srams = blocks_of(design, macros, {setting(settings, "descriptor_master"), setting(settings, "staging_master")})
    if len(partitions) != PARTITIONS:
        report.result(False, "partitions", f"{len(partitions)} instances of {partition_master}, wanted {PARTITIONS}")
        return

    # channels, including the one between the staging column and u_part0
    outlines = [footprint(component, macros[partition_master]) for _, component in partitions]
    widths = [later[0] - earlier[2] for earlier, later in zip(outlines, outlines[1:])]
    column = [footprint(component, macros[component["master"]]) for component in srams.values()]
    column = [box for box in column if box[2] <= outlines[0][0]
              and overlap((box[0], outlines[0][1], outlines[0][0], outlines[0][3]), box)]
    if column:
        widths.insert(0, outlines[0][0] - max(box[2] for box in column))
    report.figure("channel_max_um", f"{max(widths):.3f}")
    report.result(all(0 < width <= MAX_CHANNEL for width in widths), "channels",
                  "widths " + " ".join(f"{width:.3f}" for width in widths) + f" um, limit {MAX_CHANNEL:.0f}")
    bottoms = {round(box[1], 3) for box in outlines}
    orients = {component["orient"] for _, component in partitions}
    report.result(len(bottoms) == 1 and len(orients) == 1, "partition_row",
                  f"partitions at y {' '.join(f'{value:.3f}' for value in sorted(bottoms))}, "
                  f"oriented {' '.join(sorted(orients))}")
    report.figure("band_um", f"{outlines[0][1] - design.die[1]:.2f}")

    # orientations, pin faces and keep-outs
    for name, component in partitions:
        check_orientation(name, component, macros[partition_master], setting(settings, "partition_orient"), None, report)
    groups = (("descriptor_master", "descriptor_orient", None), ("staging_master", "staging_orient", "west"))
    for master_key, orient_key, face in groups:
        master = setting(settings, master_key)
        members = sorted((name, component) for name, component in srams.items() if component["master"] == master)
        if not members:
            report.result(False, f"orientation:{master}", "no instance placed")
        for name, component in members:
            check_orientation(name, component, macros[master], setting(settings, orient_key), face, report)
    check_keepouts(design, macros, srams, float(setting(settings, "macro_halo")), "sram_keepouts", report)
    check_keepouts(design, macros, dict(partitions), float(setting(settings, "partition_halo")),
                   "partition_keepouts", report)

    # ports in line with the partition pins that they serve
    misaligned = []
    aligned = 0
    for name, pin in sorted(design.pins.items()):
        if not re.match(r"(core_|pass_in_|pass_out_)", name):
            continue
        ends = [end for end in design.nets.get(design.net_of.get(("PIN", name)), []) if end[0] != "PIN"]
        # Every switching port has a buffer of its own, and repairs may add
        # buffers or inverters between the port and the partition pin.
        passed = set()
        while len(ends) == 1 and re.match(r"(BUF|INV|CKINV|HB)", design.components[ends[0][0]]["master"]):
            buffer, entered = ends[0]
            passed.add(buffer)
            other = design.net_of.get((buffer, "Y" if entered == "A" else "A"))
            ends = [end for end in design.nets.get(other, []) if end[0] != "PIN" and end[0] not in passed]
        if len(ends) != 1 or design.components[ends[0][0]]["master"] != partition_master:
            misaligned.append(f"{name} does not lead straight to a partition pin")
            continue
        instance, terminal = ends[0]
        inner = pin_centre(design.components[instance], macros[partition_master], terminal)
        outer = port_centre(pin)
        along = 0 if side_of(outer, design.die) in ("north", "south") else 1
        if abs(inner[along] - outer[along]) > 2e-3:
            misaligned.append(f"{name} at {outer[along]:.3f}, {instance}/{terminal} at {inner[along]:.3f}")
        else:
            aligned += 1
    report.result(not misaligned, "feedthrough_pins",
                  f"{aligned} core and host bus ports in line with their partition pins" if not misaligned
                  else listed(misaligned))

    clock = design.pins.get(setting(settings, "clock_port"))
    if clock is None or clock["location"] is None:
        report.result(False, "clock_pin", "clock port missing or unplaced")
    else:
        x = port_centre(clock)[0]
        middle = (design.die[0] + design.die[2]) / 2
        window = CLOCK_WINDOW * (design.die[2] - design.die[0])
        report.result(abs(x - middle) <= window, "clock_pin",
                      f"x {x:.2f} um, {x - middle:+.2f} from the middle, window {window:.1f}")

    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in design.rows)
    report.figure("row_utilization_pct", f"{100.0 * logic_area(design, macros) / row_area:.1f}" if row_area else "none")
    report.figure("cells", sum(1 for component in design.components.values() if macros[component["master"]].is_logic()))
    report.figure("die_um", f"{design.die[2] - design.die[0]:.3f}x{design.die[3] - design.die[1]:.3f}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--settings", required=True, help="the level's config.tcl")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or pattern; repeat")
    parser.add_argument("--only", action="append", choices=CHECKS, help="run this group of checks alone; repeat")
    arguments = parser.parse_args()
    chosen = arguments.only or CHECKS

    report = Report(arguments.level)
    try:
        macros = {}
        sites = {}
        for pattern in arguments.lef:
            paths = sorted(glob.glob(os.path.expandvars(pattern)))
            if not paths:
                raise InputError(f"no LEF matches {pattern}")
            for path in paths:
                read_lef(path, macros, sites)
        settings = read_settings(arguments.settings)
        design = read_def(arguments.def_file, sites)
        if design.name != arguments.level:
            raise InputError(f"{arguments.def_file} holds {design.name}, not {arguments.level}")
        missing = sorted({component["master"] for component in design.components.values()} - set(macros))
        if missing:
            raise InputError(f"no LEF for {', '.join(missing[:6])}")

        if "pin_sides" in chosen:
            check_pin_sides(design, arguments.level, report)
            check_core_sides(design, arguments.level, report)
        if "layers" in chosen:
            check_layers(design, arguments.level, settings, report)
        if "floorplan" in chosen and arguments.level == "lpi_part":
            check_partition(design, macros, settings, report)
        if "floorplan" in chosen and arguments.level == "socorro_lpi":
            check_top(design, macros, settings, report)
        if "scan_chains" in chosen:
            check_scan_chains(design, macros, report)
    except InputError as error:
        report.result(False, "input", str(error))
    except (KeyError, ValueError, IndexError, TypeError) as error:
        report.result(False, "input", f"unreadable input ({type(error).__name__}: {error})")

    print(f"FLOORPLAN {'PASS' if report.failures == 0 else 'FAIL'} {arguments.level}")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
