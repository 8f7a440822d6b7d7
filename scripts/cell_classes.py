#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : finished layout cells by class against synthesis
# ============================================================================

import argparse
import collections
import csv
import os
import re
import sys

import verilog_netlist

FILLERS = "fillers and decaps"
TAPS = "tap and boundary cells"
BLOCKS = "macros and blocks"
SYNTHESIZED = "synthesized logic"
HOLD = "hold buffers"
PORT = "port buffers"
CLOCK = "clock tree"
SCAN = "scan"
REPAIR = "other timing repair"
UNCLASSIFIED = "unclassified"

CLASS_ORDER = [SYNTHESIZED, HOLD, PORT, CLOCK, SCAN, REPAIR, TAPS, FILLERS, BLOCKS, UNCLASSIFIED]

# Cells that the flow adds, by instance name
NAMED_RULES = [
    (HOLD,   "hold buffer (hold*)",                 re.compile(r"^hold\d+$")),
    (PORT,   "input buffer (input*)",               re.compile(r"^input\d+$")),
    (PORT,   "output buffer (output*)",             re.compile(r"^output\d+$")),
    (CLOCK,  "tree buffer (clkbuf*, clknet*)",      re.compile(r"^clk(buf|net)_")),
    (CLOCK,  "SRAM clock buffer (clock_sram*)",     re.compile(r"^clock_sram_")),
    (CLOCK,  "trunk, tap and pad (clock_*)",        re.compile(r"^clock_")),
    (SCAN,   "lockup latch (scan_lockup*)",         re.compile(r"^scan_lockup_\d+$")),
    (SCAN,   "chain end buffer (scan_*end*)",       re.compile(r"^scan_(top_)?end_\d+$")),
    (SCAN,   "scan enable buffer (scan_enable*)",   re.compile(r"^scan_enable_buffer_\d+$")),
    (REPAIR, "rebuffer (rebuffer*)",                re.compile(r"^rebuffer\d+$")),
    (REPAIR, "split (split*)",                      re.compile(r"^split\d+$")),
    (REPAIR, "slew buffer (load_slew*)",            re.compile(r"^load_slew\d+$")),
    (REPAIR, "wire length buffer (max_length*)",    re.compile(r"^max_length\d+$")),
    (REPAIR, "routed wire buffer (wire*)",          re.compile(r"^wire\d+$")),
    (REPAIR, "remapped logic (remap*)",             re.compile(r"^remap\d+$")),
    (REPAIR, "clone (clone*)",                      re.compile(r"^clone\d+$")),
]

PHYSICAL_RULES = [
    (FILLERS, "filler (FILLER*)",          re.compile(r"^FILLER_"),    ("CORE SPACER",)),
    (FILLERS, "decap (DECAP*)",            re.compile(r"^DECAP_"),     ("CORE SPACER",)),
    (TAPS,    "well tap (TAP*)",           re.compile(r"^TAP_"),       ("CORE WELLTAP",)),
    (TAPS,    "boundary cell (PHY_EDGE*)", re.compile(r"^PHY_EDGE_"),  ("CORE WELLTAP", "ENDCAP")),
]

TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
CLOCK_GATE = re.compile(r"^ICG")
FUNCTION = re.compile(r"^(.*?)x(p?\d+\w*)?_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")


class InputError(Exception):
    pass


# ---------------------------------------------------------------- DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_components(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such DEF")
    design = None
    declared = None
    components = []
    statement = []
    start = 0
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
                break
            if not words:
                continue
            if not statement:
                start = number
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if len(statement) < 4 or statement[0] != "-":
                raise InputError(f"{path}:{start}: unparsed component line: {' '.join(statement)[:100]}")
            components.append((unescape(statement[1]), statement[2], start))
            statement = []
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if inside or statement:
        raise InputError(f"{path}: COMPONENTS section does not end")
    if declared != len(components):
        raise InputError(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


# ---------------------------------------------------------------- netlist
def synthesized_instances(path):
    modules = verilog_netlist.read_verilog([path])
    used = {instance.master for module in modules.values() for instance in module.instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise InputError(f"{path}: {len(roots)} top modules ({' '.join(roots)})")
    instances = {}

    def walk(module, prefix, depth):
        if depth > 32:
            raise InputError(f"{path}: hierarchy too deep in {module.name}")
        for instance in module.instances:
            name = prefix + instance.name
            if instance.master in modules:
                walk(modules[instance.master], name + "/", depth + 1)
            else:
                instances[name] = instance.master

    walk(modules[roots[0]], "", 0)
    return roots[0], instances


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


# ---------------------------------------------------------------- classes
def class_of(name, master, kind, synthesized):
    """Returns (class, rule), or (None, reason) for a cell that no rule takes."""
    for cell_class, rule, pattern, kinds in PHYSICAL_RULES:
        if pattern.match(name):
            if kind is None or not kind.startswith(kinds):
                return None, f"{rule} on a master of class {kind}"
            return cell_class, rule

    synthesized_master = synthesized.get(name)
    if synthesized_master is not None:
        if kind is None:
            if master == synthesized_master and not verilog_netlist.STANDARD_CELL.match(master):
                return BLOCKS, "block without LEF (black box of synthesis)"
            return None, "master in no LEF"
        if kind.startswith("BLOCK"):
            return BLOCKS, "macro or block (LEF class BLOCK)"
        if CLOCK_GATE.match(master):
            return CLOCK, "clock gate (synthesized)"
        if master == synthesized_master:
            return SYNTHESIZED, "master as synthesized"
        if PLAIN_FLOP.match(synthesized_master) and SCAN_FLOP.match(master):
            return SYNTHESIZED, "flop replaced by scan flop"
        if function_of(master) == function_of(synthesized_master):
            return SYNTHESIZED, "resized or threshold swapped"
        return SYNTHESIZED, "other master change"

    if kind is None:
        return None, "master in no LEF"
    for cell_class, rule, pattern in NAMED_RULES:
        if pattern.match(name):
            return cell_class, rule

    # Tie cells copied for fanout are named after their load.
    base = re.sub(r"_\d+$", "", name)
    if kind.startswith(TIE_CLASSES) and base != name and base in synthesized:
        return REPAIR, "tie cell copy (load name + number)"
    return None, "unknown name prefix"


def classify(components, synthesized, masters):
    counts = collections.Counter()
    unclassified = []
    for name, master, line in components:
        kind = masters[master].kind if master in masters else None
        cell_class, rule = class_of(name, master, kind, synthesized)
        if cell_class is None:
            unclassified.append((line, name, master, rule))
        else:
            counts[(cell_class, rule)] += 1
    return counts, unclassified


# ---------------------------------------------------------------- report
def finish_report_cells(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such report")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["cells"] and len(words) == 2 and words[1].isdigit():
                return int(words[1])
    raise InputError(f"{path}: no cells line")


def table_lines(level, def_path, netlist_path, counts, totals, unclassified):
    lines = [f"Cell classes of {level}: {def_path} against {netlist_path}", ""]
    lines.append(f"{'class':<24} {'rule':<46} {'cells':>8}")
    lines.append(f"{'-' * 24} {'-' * 46} {'-' * 8}")
    for cell_class in CLASS_ORDER:
        rules = sorted(((rule, count) for (owner, rule), count in counts.items() if owner == cell_class),
                       key=lambda item: -item[1])
        if cell_class == UNCLASSIFIED:
            rules = [("name or master not recognized", len(unclassified))]
        if not rules:
            rules = [("none", 0)]
        for rule, count in rules:
            lines.append(f"{cell_class:<24} {rule:<46} {count:>8}")
        if len(rules) > 1:
            lines.append(f"{'':<24} {'class total':<46} {sum(count for _, count in rules):>8}")
    lines.append("")
    for _, label, value in totals:
        lines.append(f"{label:<71} {value:>8}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count a finished layout's cells by class against synthesis.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--lef", nargs="*", help="LEF files for master classes (default: the platform's)")
    parser.add_argument("--report", help="stage report whose cells line must equal the finished cells")
    parser.add_argument("--table", help="text table to write")
    parser.add_argument("--csv", help="CSV of the class totals to write")
    options = parser.parse_args()

    try:
        masters = verilog_netlist.read_lef(options.lef or verilog_netlist.platform_lefs())
        if not masters:
            raise InputError("no LEF macros read")
        level, components = read_components(options.def_path)
        top, synthesized = synthesized_instances(options.netlist)
        expected = finish_report_cells(options.report) if options.report else None
    except (InputError, verilog_netlist.NetlistError, OSError) as error:
        print(f"FAIL cell_classes: {error}")
        sys.exit(1)

    failures = []
    if level != top:
        failures.append(f"DEF design {level} but netlist top {top}")

    counts, unclassified = classify(components, synthesized, masters)
    by_class = collections.Counter()
    for (cell_class, _), count in counts.items():
        by_class[cell_class] += count
    by_class[UNCLASSIFIED] = len(unclassified)

    placed = {name for name, _, _ in components}
    removed = sum(1 for name in synthesized if name not in placed)
    finished = sum(by_class.values()) - by_class[FILLERS] - by_class[BLOCKS]
    totals = [
        ("components", "components in the DEF", len(components)),
        ("finished cells", "finished cells (all but fillers, decaps, macros and blocks)", finished),
        ("placed cells", "finished cells less tap and boundary cells", finished - by_class[TAPS]),
        ("synthesized instances", "synthesized instances", len(synthesized)),
        ("synthesized instances removed", "synthesized instances not in the layout", removed),
    ]
    lines = table_lines(level, options.def_path, options.netlist, counts, totals, unclassified)
    for line, name, master, reason in unclassified:
        lines.append(f"unclassified: {options.def_path}:{line}: {name} ({master}): {reason}")
    print("\n".join(lines))

    if options.table:
        with open(options.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if options.csv:
        with open(options.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "class", "cells"])
            for cell_class in CLASS_ORDER:
                writer.writerow([level, cell_class, by_class[cell_class]])
            for key, _, value in totals:
                writer.writerow([level, key, value])

    if unclassified:
        failures.append(f"{len(unclassified)} unclassified cells")
    if expected is not None and expected != finished:
        failures.append(f"{finished} finished cells, report {options.report} gives {expected}")
    if failures:
        for failure in failures:
            print(f"FAIL cell_classes: {level}: {failure}")
        sys.exit(1)
    check = f", as in {options.report}" if expected is not None else ""
    print(f"PASS cell_classes: {level}: {finished} finished cells, none unclassified{check}")


if __name__ == "__main__":
    main()
