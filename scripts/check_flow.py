#!/usr/bin/env python3
# ============================================================================
# check_flow.py : layout stage logs against the flow's pass rules
# ============================================================================

import argparse
import fnmatch
import glob
import math
import os
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- stages
# CI takes each level through detailed routing; a level that stops short is
# a miss of its own (item reach).
STAGES = ["floorplan", "pdn", "scan", "place", "cts", "route"]
TIMED_STAGES = {"place", "cts", "route", "finish"}
HOLD_STAGES = {"cts", "route", "finish"}
ROUTED_STAGES = {"route", "finish"}
SUPPLY_NETS = ["VDD", "VSS"]

ITEMS = ["logs", "reach", "sdc", "unconstrained", "macros", "supply", "unrouted", "drc", "setup", "hold"]

# ---------------------------------------------------------------- log patterns
# Figures come from build/LEVEL/STAGE.metrics (lines "key value") when the
# stage writes one, otherwise from the "STAGE: key value" lines of its log.
FIGURE_LINE = re.compile(r"^(\w+)\s+(\S+)\s*$")
SDC_EMPTY = re.compile(r"^\[WARNING STA-(?:\d+\] \w+ '.*' not found\.|047\d\])")
UNCONSTRAINED = re.compile(r"There are (\d+) unconstrained endpoints\.")
GRID_PASS = re.compile(r"^\[INFO PSM-0040\] All shapes on net (\S+) are connected\.")
GRID_FAIL = re.compile(r"^\[ERROR PSM-0069\] Check connectivity failed on (\S+)\.")
GRID_INSTANCE = re.compile(r"^\[WARNING PSM-0039\] Unconnected instance")
PLACEMENT_FAULT = re.compile(r"^\[(?:WARNING|ERROR) DPL-\d+\] .*(?:check failed|checks failed)")
DRC_COUNT = re.compile(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
ERROR_LINE = re.compile(r"^(\[ERROR [A-Z]+-\d+\].*|Error: .*)$")

ROTATED = {"W", "E", "FW", "FE"}
PLACED = {"PLACED", "FIXED", "COVER", "FIRM"}


class InputError(Exception):
    pass


# ---------------------------------------------------------------- pending list
def read_pending(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.partition(" ")
        if key.startswith("flow-"):
            rows.append((key, reason.strip()))
    return rows


# ---------------------------------------------------------------- verdicts
class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.judged = set()
        self.failed = set()
        self.open = set()

    def key(self, item):
        return f"flow-{self.level}-{item}"

    def listed(self, item):
        for key, reason in self.pending:
            if fnmatch.fnmatchcase(self.key(item), key):
                return key, reason
        return None

    def result(self, item, passed, detail):
        self.judged.add(item)
        if passed:
            print(f"PASS    {self.key(item)}: {detail}")
            return
        row = self.listed(item)
        if row:
            self.open.add(item)
            print(f"PENDING {self.key(item)}: {detail} (listed: {row[1] or 'no reason given'})")
        else:
            self.failed.add(item)
            print(f"FAIL    {self.key(item)}: {detail}")

    def note(self, text):
        print(f"note: {text}")

    def finish(self):
        # A row for an item that was judged and passed must go.
        for key, reason in self.pending:
            covered = [item for item in ITEMS if fnmatch.fnmatchcase(self.key(item), key)]
            if not covered or "*" in key:
                continue
            if all(item in self.judged and item not in self.failed and item not in self.open for item in covered):
                self.failed.add("pending")
                print(f"FAIL    {key}: listed in the pending list, but the item passes; remove the row")
        if self.failed:
            verdict = "FAIL"
        elif self.open:
            verdict = "OPEN"
        else:
            verdict = "PASS"
        print(f"FLOW CHECK {verdict} {self.level}")
        return 1 if self.failed else 0


# ---------------------------------------------------------------- stage files
class Stage:
    def __init__(self, name, build):
        self.name = name
        self.log_path = build / f"{name}.log"
        self.report_path = build / f"{name}_report.txt"
        self.metrics_path = build / f"{name}.metrics"
        self.def_path = build / f"{name}.def"
        self.lines = self.log_path.read_text(errors="replace").splitlines() if self.log_path.exists() else None
        self.report = self.report_path.read_text(errors="replace").splitlines() if self.report_path.exists() else []
        self.figures = {}
        self.figures_from = self.log_path

    def exists(self):
        return self.lines is not None

    # The flow removes a stage's DEF before the stage runs and writes it last,
    # so a stage that stopped has a log and no DEF.
    def reached(self):
        return self.exists() and self.def_path.exists()

    def last_error(self):
        errors = [line for line in self.lines if ERROR_LINE.match(line)]
        if errors:
            return errors[-1].strip()
        return self.lines[-1].strip() if self.lines else "nothing"

    def read_figures(self):
        if self.metrics_path.exists():
            source = self.metrics_path.read_text().splitlines()
            self.figures_from = self.metrics_path
        else:
            prefix = f"{self.name}: "
            source = [line[len(prefix):] for line in self.lines if line.startswith(prefix)]
            self.figures_from = self.log_path
        for line in source:
            match = FIGURE_LINE.match(line.strip())
            if match:
                self.figures[match.group(1)] = match.group(2)

    def figure(self, key, fallback=None):
        if key not in self.figures:
            return fallback(self) if fallback else None
        try:
            value = float(self.figures[key])
        except ValueError:
            value = math.nan
        if math.isnan(value):
            raise InputError(f"{self.figures_from}: figure {key} is not a number: {self.figures[key]!r}")
        return value


def unconstrained_from_logs(stage):
    counts = [float(match.group(1)) for match in map(UNCONSTRAINED.search, stage.lines + stage.report) if match]
    return counts[-1] if counts else None


def grid_faults_from_log(stage):
    passed = set()
    failed = set()
    for line in stage.lines:
        match = GRID_PASS.match(line)
        if match:
            passed.add(match.group(1))
        match = GRID_FAIL.match(line)
        if match:
            failed.add(match.group(1))
    if not all(net in passed | failed for net in SUPPLY_NETS):
        return None
    return float(len(failed))


def drc_from_log(stage):
    counts = [int(match.group(1)) for match in map(DRC_COUNT.match, stage.lines) if match]
    return float(counts[-1]) if counts else None


# ---------------------------------------------------------------- macros
def read_lef_macros(paths):
    masters = set()
    blocks = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"name": words[1], "block": False}
            elif macro and words[0] == "CLASS" and len(words) > 1:
                macro["block"] = macro["block"] or words[1] == "BLOCK"
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                masters.add(macro["name"])
                if macro["block"]:
                    if "size" not in macro:
                        raise InputError(f"{path}: macro {macro['name']} has no SIZE")
                    blocks[macro["name"]] = macro["size"]
                macro = None
    return masters, blocks


def read_def_macros(path, masters, blocks):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW, so the core is unknown")
    core = None
    for x, y, orient, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        width = max(int(count_x) * int(step_x), int(step_x))
        height = max(int(count_y) * int(step_y), int(step_y))
        box = (x, y, x + width, y + height) if int(count_y) > 1 else (x, y, x + width, y)
        if core is None:
            core = list(box)
        else:
            core = [min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3])]

    # Rows give the site width but not the row height; the top row's height
    # is that of the lowest row above it, or of the row pitch.
    heights = sorted({int(y) for _, y, *_ in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    core[3] += pitch
    core = [value / scale for value in core]

    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    macros = []
    unknown = set()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if words[2] not in masters:
            unknown.add(words[2])
        if words[2] not in blocks:
            continue
        name, master = words[1], words[2]
        status = None
        location = None
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in PLACED | {"UNPLACED"}:
                status = words[index + 1]
                if status != "UNPLACED":
                    location = (int(words[index + 3]) / scale, int(words[index + 4]) / scale, words[index + 6])
        macros.append({"name": name, "master": master, "status": status, "location": location})
    if unknown:
        raise InputError(f"{path}: no LEF for {', '.join(sorted(unknown)[:5])}")
    return core, macros


def check_macros(stage, patterns, report):
    lefs = []
    for pattern in patterns:
        paths = sorted(glob.glob(os.path.expandvars(pattern)))
        if not paths:
            raise InputError(f"no LEF matches {pattern}")
        lefs += paths
    if not stage.def_path.exists():
        raise InputError(f"no {stage.def_path}")
    masters, blocks = read_lef_macros(lefs)
    core, macros = read_def_macros(stage.def_path, masters, blocks)
    faults = []
    boxes = []
    for macro in macros:
        if macro["status"] not in PLACED:
            faults.append(f"{macro['name']} is not placed")
            continue
        x, y, orient = macro["location"]
        width, height = blocks[macro["master"]]
        if orient in ROTATED:
            width, height = height, width
        box = (x, y, x + width, y + height)
        tolerance = 1e-4
        if box[0] < core[0] - tolerance or box[1] < core[1] - tolerance or \
           box[2] > core[2] + tolerance or box[3] > core[3] + tolerance:
            faults.append(f"{macro['name']} at ({x:.3f}, {y:.3f}) lies outside the core "
                          f"({core[0]:.3f}, {core[1]:.3f}) - ({core[2]:.3f}, {core[3]:.3f})")
        for other_name, other in boxes:
            if box[0] < other[2] - tolerance and other[0] < box[2] - tolerance and \
               box[1] < other[3] - tolerance and other[1] < box[3] - tolerance:
                faults.append(f"{macro['name']} overlaps {other_name}")
        boxes.append((macro["name"], box))

    placement = [line for line in stage.lines if PLACEMENT_FAULT.match(line)]
    faults += [f"{stage.log_path.name}: {line}" for line in placement]
    if faults:
        report.result("macros", False, f"{stage.name}: {len(faults)} faults, such as {'; '.join(faults[:3])}")
    else:
        report.result("macros", True, f"{stage.name}: {len(macros)} macros placed inside the core, no overlap, "
                                      f"no placement fault in the log")


# ---------------------------------------------------------------- checks
def check_sdc(stages, report):
    found = []
    for stage in stages:
        found += [f"{stage.name}: {line}" for line in stage.lines if SDC_EMPTY.match(line)]
    if found:
        report.result("sdc", False, f"{len(found)} constraints or queries match nothing, such as {found[0]}")
    else:
        names = ", ".join(stage.name for stage in stages)
        report.result("sdc", True, f"no query of an empty object list in {names}")


def check_unconstrained(stages, report):
    timed = [stage for stage in stages if stage.name in TIMED_STAGES]
    if not timed:
        report.note("no timed stage reached, so unconstrained endpoints are not judged")
        return
    missing = []
    counts = []
    for stage in timed:
        count = stage.figure("unconstrained_endpoints", unconstrained_from_logs)
        if count is None:
            missing.append(stage.name)
        else:
            counts.append((stage.name, int(count)))
    bad = [f"{name}: {count}" for name, count in counts if count > 0]
    if missing:
        report.result("unconstrained", False,
                      f"no unconstrained_endpoints figure for {', '.join(missing)} "
                      f"(metrics file or 'STAGE: unconstrained_endpoints N' in the log)"
                      + (f"; unconstrained endpoints {', '.join(bad)}" if bad else ""))
    elif bad:
        report.result("unconstrained", False, f"unconstrained endpoints {', '.join(bad)}")
    else:
        report.result("unconstrained", True, ", ".join(f"{name}: 0" for name, _ in counts) + " unconstrained endpoints")


def check_supply(stages, report):
    judged = [stage for stage in stages if stage.name == "pdn"]
    if stages and stages[-1].name not in {"floorplan", "pdn"}:
        judged.append(stages[-1])
    if not judged:
        report.note("the power grid stage was not reached, so supplies are not judged")
        return
    problems = []
    figures = []
    for stage in judged:
        grid = stage.figure("supply_grid_faults", grid_faults_from_log)
        if grid is None:
            problems.append(f"{stage.name}: no power grid check of {' and '.join(SUPPLY_NETS)} "
                            f"(supply_grid_faults or check_power_grid in the log)")
        elif grid > 0:
            problems.append(f"{stage.name}: {int(grid)} supply nets fail check_power_grid")
        else:
            figures.append(f"{stage.name}: grid connected")
        off_grid = sum(1 for line in stage.lines if GRID_INSTANCE.match(line))
        if off_grid:
            problems.append(f"{stage.name}: {off_grid} cell supply pins off the grid")

    # Cells added after the grid must be joined to the supply nets too, so the
    # last stage reached counts the supply pins that are on no net.
    last = stages[-1]
    pins = last.figure("supply_unconnected_pins")
    if pins is None:
        problems.append(f"{last.name}: no supply_unconnected_pins figure")
    elif pins > 0:
        problems.append(f"{last.name}: {int(pins)} cell supply pins on no net")
    else:
        figures.append(f"{last.name}: every cell supply pin on its net")
    if problems:
        report.result("supply", False, "; ".join(problems))
    else:
        report.result("supply", True, "; ".join(figures))


def check_routing(stages, report):
    routed = [stage for stage in stages if stage.name in ROUTED_STAGES]
    if not routed:
        report.note("detailed routing not reached, so unrouted nets and router DRC are not judged")
        return
    stage = routed[-1]
    unrouted = stage.figure("route_unrouted_nets")
    if unrouted is None:
        report.result("unrouted", False, f"{stage.name}: no route_unrouted_nets figure")
    else:
        report.result("unrouted", unrouted == 0, f"{stage.name}: {int(unrouted)} unrouted nets")
    drc = stage.figure("route_drc_violations", drc_from_log)
    if drc is None:
        report.result("drc", False, f"{stage.name}: no route_drc_violations figure and no violation count in the log")
    else:
        report.result("drc", drc == 0, f"{stage.name}: {int(drc)} router DRC violations")


def check_slack(stages, report):
    timed = [stage for stage in stages if stage.name in TIMED_STAGES]
    if not timed:
        report.note("no timed stage reached, so slack is not judged")
        return
    stage = timed[-1]
    setup = stage.figure("setup_wns_ps")
    if setup is None:
        report.result("setup", False, f"{stage.name}: no setup_wns_ps figure")
    else:
        failing = stage.figure("setup_failing_ends")
        ends = f", {int(failing)} failing endpoints" if failing is not None else ""
        report.result("setup", setup >= 0 and not failing, f"{stage.name}: worst setup slack {setup:.2f} ps{ends}")
    if stage.name not in HOLD_STAGES:
        report.note(f"hold is judged from the clock tree on, and {stage.name} comes before it")
        return
    hold = stage.figure("hold_wns_ps")
    if hold is None:
        report.result("hold", False, f"{stage.name}: no hold_wns_ps figure")
    else:
        failing = stage.figure("hold_failing_ends")
        ends = f", {int(failing)} failing endpoints" if failing is not None else ""
        report.result("hold", hold >= 0 and not failing, f"{stage.name}: worst hold slack {hold:.2f} ps{ends}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Judge a level's layout stage logs.")
    parser.add_argument("level")
    parser.add_argument("--build", help="folder of the level's stage outputs (default build/LEVEL)")
    parser.add_argument("--pending", default="signoff/pending", help="the project's pending list")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or pattern; repeat")
    arguments = parser.parse_args()

    build = Path(arguments.build or f"build/{arguments.level}")
    report = Report(arguments.level, read_pending(Path(arguments.pending)))

    stages = [Stage(name, build) for name in STAGES]
    reached = []
    for stage in stages:
        if not stage.reached():
            break
        reached.append(stage)

    if len(reached) == len(STAGES):
        report.result("reach", True, f"every stage ran, through {STAGES[-1]}")
    elif stages[len(reached)].exists():
        stopped = stages[len(reached)]
        report.result("reach", False, f"{stopped.name} wrote no DEF; its log ends with: {stopped.last_error()}")
    else:
        last = reached[-1].name if reached else "none"
        report.result("reach", False, f"last stage reached: {last}, of {', '.join(STAGES)}")
    if not reached:
        report.note(f"no stage log in {build}, so nothing else is judged")
        return report.finish()

    for stage in reached:
        stage.read_figures()
    stale = [stage.name for stage in stages[len(reached) + 1:] if stage.exists()]
    if stale:
        report.result("logs", False, f"logs of {', '.join(stale)} stand behind a stage that was not reached")
    else:
        report.result("logs", True, f"{len(reached)} stage logs read from {build}")

    checks = [
        ("sdc", lambda: check_sdc(reached, report)),
        ("unconstrained", lambda: check_unconstrained(reached, report)),
        ("macros", lambda: check_macros(reached[-1], arguments.lef, report)),
        ("supply", lambda: check_supply(reached, report)),
        ("unrouted", lambda: check_routing(reached, report)),
        ("setup", lambda: check_slack(reached, report)),
    ]
    for item, check in checks:
        try:
            check()
        except InputError as error:
            report.result(item, False, str(error))
        except (KeyError, ValueError, IndexError) as error:
            report.result(item, False, f"unreadable input ({type(error).__name__}: {error})")

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
