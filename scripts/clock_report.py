#!/usr/bin/env python3
# ============================================================================
# clock_report.py : clock tree and port register table of both levels
# ============================================================================
"""Clock tree, insertion delay, port register offsets and hold budgets of
both levels at SS and FF, in one table."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = "scripts/clock_report.tcl"
LEVELS = ("lpi_part", "socorro_lpi")
CORNERS = ("ss", "ff")
HOLD_FLOOR = 8.0
HOLD_SHARE = 0.05

# name, direction, port patterns
DEFAULT_GROUPS = {
    "lpi_part": [
        ("bc_in", "in", ["bc_in_*"]),
        ("bc_out", "out", ["bc_out_*"]),
        ("pass_in", "in", ["pass_in_*"]),
        ("pass_out", "out", ["pass_out_*"]),
        ("core_write", "out", ["core_w*"]),
        ("core_credit", "in", ["core_credit*"]),
        ("cfg_stat", "both", ["cfg_*", "stat_*"]),
        ("scan", "both", ["scan_*"]),
    ],
    "socorro_lpi": [
        ("desc", "both", ["desc_*"]),
        ("cpl", "both", ["cpl_*"]),
        ("m_axi", "both", ["m_axi_*"]),
        ("reg", "both", ["reg_*"]),
        ("pass_in", "in", ["pass_in_*"]),
        ("pass_out", "out", ["pass_out_*"]),
        ("core_in", "in", ["core_*"]),
        ("core_out", "out", ["core_*"]),
        ("scan", "both", ["scan_*"]),
    ],
}

KIND_NAMES = {
    "register": "registers",
    "gate": "clock gates",
    "sram": "SRAMs",
    "partition": "partition view",
}


class SessionError(Exception):
    pass


# ---------------------------------------------------------------- groups
def read_groups(path):
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[1] not in ("in", "out", "both"):
            raise SessionError(f"{path}:{number}: cannot read group line '{line}'")
        groups.append((fields[0], fields[1], fields[2:]))
    if not groups:
        raise SessionError(f"{path} names no group")
    return groups


def write_groups(path, groups):
    lines = [f"{name:<12} {direction:<5} {' '.join(patterns)}" for name, direction, patterns in groups]
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- sessions
def session_error(log_path, code):
    """The session's own message, or the tool's last error line."""
    lines = Path(log_path).read_text(errors="replace").splitlines() if Path(log_path).exists() else []
    for line in reversed(lines):
        found = re.search(r"clock_report: (.+)$", line)
        if found and ("Error" in line or "ERROR" in line):
            return found.group(1)
    for line in reversed(lines):
        if line.startswith(("Error", "[ERROR")):
            return line.strip()
    return f"session exited with {code}, see {log_path}"


def run_session(command, level, corner, inputs, out, threads):
    result = out / f"{level}_{corner}.txt"
    log = out / f"{level}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    environment.update({
        "CLOCK_LEVEL": level,
        "CLOCK_CORNER": corner,
        "CLOCK_DB": inputs["database"],
        "CLOCK_SPEF": inputs["parasitics"],
        "CLOCK_GROUPS": str(out / f"{level}_groups.txt"),
        "CLOCK_RESULT": str(result),
        "CLOCK_VIEWS": inputs.get("views", ""),
        "CLOCK_THREADS": str(threads),
    })
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(shlex.split(command) + [SESSION_SCRIPT], cwd=ROOT, env=environment,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if code != 0:
        raise SessionError(session_error(log, code))
    return seconds


def read_result(path, level, corner):
    if not path.exists():
        raise SessionError(f"no result {path}")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not rows or rows[-1] != ["end"]:
        raise SessionError(f"{path} ends before its last line")
    if rows[0][0] != "session" or rows[0][1:3] != [level, corner]:
        raise SessionError(f"{path} is not the result of {level} at {corner}")
    result = {"session": rows[0][1:], "cells": {}, "sinks": {}, "srams": [], "partitions": [], "groups": []}
    try:
        for row in rows[1:-1]:
            kind, fields = row[0], row[1:]
            if kind == "cell":
                result["cells"][(fields[0], int(fields[1]))] = int(fields[2])
            elif kind == "sink":
                result["sinks"][(fields[0], int(fields[1]))] = int(fields[2])
            elif kind == "gates":
                result["gates"] = int(fields[0])
            elif kind == "unreached":
                result["unreached"] = (int(fields[0]), int(fields[1]))
            elif kind == "insertion":
                result["insertion"] = [int(fields[0])] + [float(value) for value in fields[1:]]
            elif kind == "sram":
                result["srams"].append((fields[0], float(fields[1])))
            elif kind == "partition":
                view = [None if value == "none" else float(value) for value in fields[4:6]]
                result["partitions"].append([fields[0]] + [float(value) for value in fields[1:4]] + view)
            elif kind == "group":
                result["groups"].append({
                    "name": fields[0], "kind": fields[1], "ports": int(fields[2]), "count": int(fields[3]),
                    "min": float(fields[4]), "mean": float(fields[5]), "max": float(fields[6]),
                    "through": int(fields[7]), "note": fields[8],
                })
            else:
                raise SessionError(f"{path}: unknown line '{kind}'")
    except (IndexError, ValueError) as error:
        raise SessionError(f"{path}: cannot read line '{' '.join(row)}': {error}") from error
    for key in ("gates", "unreached", "insertion"):
        if key not in result:
            raise SessionError(f"{path} has no {key} line")
    return result


# ---------------------------------------------------------------- table
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header, None] + rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def level_report(level, groups, results):
    first = results[CORNERS[0]]
    _, _, database, parasitics, missing, views = (first["session"] + [""] * 6)[:6]
    for corner in CORNERS[1:]:
        if results[corner]["session"][2:4] != [database, parasitics]:
            raise SessionError(f"{level}: the sessions at {CORNERS[0]} and {corner} read different layouts")
    lines = [f"{level}", "=" * len(level), ""]
    lines.append(f"Layout {database}, parasitics {parasitics}.")
    if views:
        lines.append(f"Partition views {views}.")
    lines.append(f"Drivers without parasitics in the SPEF: {missing}, none of them on the clock tree.")
    lines.append("")

    # tree
    lines += ["1. Clock tree from clk", "", "Tree cells by master and level (level 1 is driven by the clk port):", ""]
    depths = sorted({depth for _, depth in first["cells"]})
    masters = sorted({master for master, _ in first["cells"]})
    rows = []
    for master in masters:
        counts = [first["cells"].get((master, depth), 0) for depth in depths]
        rows.append([master] + [count or "." for count in counts] + [sum(counts)])
    totals = [sum(first["cells"].get((master, depth), 0) for master in masters) for depth in depths]
    rows.append(["all"] + totals + [sum(totals)])
    lines += table(["master"] + [str(depth) for depth in depths] + ["total"], rows)

    kinds = [kind for kind in ("register", "gate", "sram", "partition") if any(key[0] == kind for key in first["sinks"])]
    sink_depths = sorted({depth for _, depth in first["sinks"]})
    lines += ["", "Clock pins by depth (tree cells between the clk port and the pin):", ""]
    rows = [[depth] + [first["sinks"].get((kind, depth), ".") for kind in kinds] for depth in sink_depths]
    lines += table(["depth"] + [KIND_NAMES[kind] for kind in kinds], rows)
    register_depths = [depth for kind, depth in first["sinks"] if kind == "register"]
    sram_pins = sum(count for (kind, _), count in first["sinks"].items() if kind == "sram")
    lines += ["", f"Register depth {min(register_depths)} to {max(register_depths)}, "
              f"{first['gates']} clock gates, {sram_pins} SRAM clock pins, "
              f"{first['unreached'][0]} register clock pins off the tree."]
    for corner in CORNERS:
        if results[corner]["unreached"][1]:
            lines.append(f"At {corner.upper()}, {results[corner]['unreached'][1]} clock pins of the tree have no "
                         "clock arrival and are left out below.")
    for corner in CORNERS[1:]:
        if results[corner]["cells"] != first["cells"] or results[corner]["sinks"] != first["sinks"]:
            raise SessionError(f"{level}: the tree read at {corner} differs from that at {CORNERS[0]}")

    # insertion
    lines += ["", "2. Insertion delay", "",
              "Late clock arrival at the register clock pins, derates included, and the mean of the",
              "midpoints of early and late arrival, which is how sign-off takes the mean (ps):", ""]
    rows = []
    for corner in CORNERS:
        count, low, mean, high, middle = results[corner]["insertion"]
        srams = [arrival for _, arrival in results[corner]["srams"]]
        sram_span = f"{min(srams):.1f} to {max(srams):.1f}" if srams else "-"
        rows.append([corner.upper(), count, ps(low), ps(mean), ps(high), ps(middle), sram_span])
    lines += table(["corner", "registers", "min", "mean", "max", "midpoint mean", "SRAM clock pins"], rows)

    if level == "socorro_lpi":
        lines += ["", "Partition clock pins: late arrival at the pin, and the partition's own insertion as its",
                  "view gives it (min_ and max_clock_tree_path at the pin's slew) (ps):", ""]
        rows = []
        exposed = True
        for corner in CORNERS:
            for pin, late, middle, slew, view_min, view_max in results[corner]["partitions"]:
                exposed = exposed and view_max is not None
                total = None if view_max is None else late + view_max
                rows.append([corner.upper(), pin, ps(late), ps(slew), ps(view_min), ps(view_max), ps(total)])
        lines += table(["corner", "pin", "late arrival", "slew", "view min", "view max", "pin + view max"], rows)
        if not exposed:
            lines += ["", "The partition view has no clock tree path on clk, so its own insertion is not known",
                      "here and the partition pins below count from the clock pin alone."]

    # port registers
    lines += ["", "3. Port registers", "",
              "Registers on port paths (first register after an input, last before an output) and their",
              "late clock arrival minus the mean late arrival of all registers (ps). Clock gates whose",
              "enable a port reaches are listed apart."]
    if level == "socorro_lpi":
        lines += ["A partition pin that a port reaches counts as the partition view, at its clock pin's",
                  "arrival plus the view's max_clock_tree_path, which is the latest of the partition's own",
                  "registers, not the one behind that pin."]
    lines.append("")
    rows = []
    worst = {}
    for name, direction, patterns in groups:
        kinds = []
        for corner in CORNERS:
            for entry in results[corner]["groups"]:
                if entry["name"] == name and entry["kind"] not in kinds:
                    kinds.append(entry["kind"])
        ports = next(entry["ports"] for corner in CORNERS for entry in results[corner]["groups"] if entry["name"] == name)
        for kind in kinds:
            row = [name, direction, " ".join(patterns), ports, KIND_NAMES[kind]]
            for corner in CORNERS:
                entry = next((entry for entry in results[corner]["groups"]
                              if entry["name"] == name and entry["kind"] == kind), None)
                if entry is None:
                    row += [0, "-", "-", "-"]
                    continue
                row += [entry["count"], ps(entry["min"]), ps(entry["mean"]), ps(entry["max"])]
                if entry["max"] > worst.get(name, (float("-inf"), ""))[0]:
                    worst[name] = (entry["max"], corner)
            rows.append(row)
    header = ["group", "dir", "patterns", "ports", "kind"]
    for corner in CORNERS:
        header += [f"{corner.upper()} count", "min", "mean", "max"]
    lines += table(header, rows)
    through = sorted({(entry["name"], entry["through"]) for corner in CORNERS
                      for entry in results[corner]["groups"] if entry["through"]})
    for name, count in through:
        lines.append(f"Group {name} also reaches {count} ports of other groups through logic alone.")

    # hold budget
    insertion_fast = results["ff"]["insertion"][2]
    lines += ["", "4. Hold budget", "",
              f"Each group's hold budget is {HOLD_FLOOR:.0f} ps, plus {HOLD_SHARE:.0%} of the mean late insertion "
              f"at FF ({insertion_fast:.1f} ps),",
              "plus the group's worst offset after the mean at either corner where positive (ps):", ""]
    rows = []
    for name, direction, patterns in groups:
        offset, corner = worst[name]
        budget = HOLD_FLOOR + HOLD_SHARE * insertion_fast + max(0.0, offset)
        rows.append([name, ps(offset), corner.upper(), ps(budget)])
    lines += table(["group", "worst offset", "corner", "budget"], rows)
    lines.append("")
    return lines


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--command", help="router command that runs a Tcl session; without it, earlier results are read")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--part-db", default="build/lpi_part/final.odb")
    parser.add_argument("--part-spef", default="build/lpi_part/final.spef")
    parser.add_argument("--top-db", default="build/socorro_lpi/final.odb")
    parser.add_argument("--top-spef", default="build/socorro_lpi/final.spef")
    parser.add_argument("--views", default="build/lpi_part/views", help="folder of the partition's LEF and Liberty views")
    parser.add_argument("--groups", action="append", default=[], metavar="LEVEL=FILE",
                        help="port groups of a level in place of the built-in ones")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/clock_report")
    parser.add_argument("--table", help="default OUT/clock_report.txt")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if not out.is_absolute():
        out = ROOT / out
    out.mkdir(parents=True, exist_ok=True)
    inputs = {
        "lpi_part": {"database": arguments.part_db, "parasitics": arguments.part_spef},
        "socorro_lpi": {"database": arguments.top_db, "parasitics": arguments.top_spef, "views": arguments.views},
    }
    failures = []

    groups = {}
    given = {}
    for entry in arguments.groups:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--groups wants LEVEL=FILE, not {entry}")
        given[level] = path
    for level in arguments.levels:
        try:
            if level in given:
                groups[level] = read_groups(given[level])
            elif arguments.command:
                groups[level] = DEFAULT_GROUPS[level]
            else:
                groups[level] = read_groups(out / f"{level}_groups.txt")
            if arguments.command:
                write_groups(out / f"{level}_groups.txt", groups[level])
        except (OSError, SessionError) as error:
            failures.append(f"{level}: {error}")

    sessions = [(level, corner) for level in arguments.levels if level in groups for corner in CORNERS]
    if arguments.command and not failures:
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            running = {pool.submit(run_session, arguments.command, level, corner, inputs[level], out,
                                   arguments.threads): (level, corner) for level, corner in sessions}
            for future in concurrent.futures.as_completed(running):
                level, corner = running[future]
                try:
                    print(f"clock_report: {level}/{corner} took {future.result():.0f} s")
                except SessionError as error:
                    failures.append(f"{level}/{corner}: {error}")

    results = {}
    if not failures:
        for level, corner in sessions:
            try:
                results.setdefault(level, {})[corner] = read_result(out / f"{level}_{corner}.txt", level, corner)
            except SessionError as error:
                failures.append(f"{level}/{corner}: {error}")

    lines = []
    if not failures:
        for level in arguments.levels:
            try:
                lines += level_report(level, groups[level], results[level])
            except SessionError as error:
                failures.append(str(error))

    if failures:
        for failure in sorted(failures):
            print(f"FAIL clock_report: {failure}")
        return 1

    heading = "Clock report"
    text = [heading, "=" * len(heading), "",
            "Written by scripts/clock_report.py from sessions of scripts/clock_report.tcl, one level and",
            "corner each, on extracted parasitics with the clock propagated.", ""] + lines
    table_path = Path(arguments.table) if arguments.table else out / "clock_report.txt"
    table_path.write_text("\n".join(text))
    print("\n".join(text))
    print(f"clock_report: table in {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
