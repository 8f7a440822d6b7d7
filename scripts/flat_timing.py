#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing sessions by mode and corner
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
SPEF_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
DEFAULT_COMMAND = "sta -no_splash -threads 1 -exit"
SCRIPT_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(SCRIPT_DIRECTORY, "bus_timing.tcl")
SESSION_SCRIPTS = [SCRIPT, os.path.join(SCRIPT_DIRECTORY, "flat_timing.tcl")]

# ---------------------------------------------------------------- buses
# Pins of the partition instances that each bus passes
BUSES = {
    "host":      ["u_part*/pass_in_*", "u_part*/pass_out_*"],
    "broadcast": ["u_part*/bc_in*", "u_part*/bc_out*"],
    "core":      ["u_part*/core_*"],
    "band":      ["u_part*/cfg_enable*", "u_part*/stat_*", "u_part*/rst_n"],
    "scan":      ["u_part*/scan_in*", "u_part*/scan_out*"],
}

# ---------------------------------------------------------------- log faults
# A port, cell or object that the link or the SDC misses leaves paths untimed.
# Tap, fill and decap cells have no timing view and stand as black boxes.
LOG_FAULT = re.compile(r"^\s*\[?error\b|\bnot found\b|black box", re.I)
PHYSICAL_ONLY = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")
ANNOTATION_COUNT = re.compile(r"^Found (\d+) unannotated drivers", re.M)
PARTIAL_COUNT = re.compile(r"^Found (\d+) partially unannotated drivers", re.M)
PART_CASE = re.compile(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*(\w+)\s*\}?\s*\]")


class SessionFault(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions, every mode and corner.")
    parser.add_argument("--top", default="build/signoff/socorro_lpi/layout/final.v")
    parser.add_argument("--partition", default="build/signoff/lpi_part/layout/final.v")
    parser.add_argument("--top-parasitics", default="build/signoff/socorro_lpi/parasitics",
                        help="folder of SS.spef, TT.spef and FF.spef, or one SPEF for every corner")
    parser.add_argument("--partition-parasitics", default="build/signoff/lpi_part/parasitics",
                        help="folder of SS.spef, TT.spef and FF.spef, or one SPEF for every corner")
    parser.add_argument("--no-spef", action="store_true",
                        help="time without parasitics and with ideal clocks, to try the sessions on early netlists")
    parser.add_argument("--constraints", default="constraints/socorro_lpi_{mode}.sdc", help="top SDC of each {mode}")
    parser.add_argument("--partition-constraints", default="constraints/lpi_part_{mode}.sdc",
                        help="partition SDC of each {mode}, whose port constants must reach every instance")
    parser.add_argument("--buses", default=",".join(BUSES), help="buses to report, from " + ", ".join(BUSES))
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    options = parser.parse_args()
    options.buses = [bus for bus in options.buses.split(",") if bus]
    unknown = [bus for bus in options.buses if bus not in BUSES]
    if unknown:
        parser.error(f"unknown bus {unknown[0]}")
    return options


def tcl_words(text):
    # Words of a Tcl list as the sessions write it: braced or bare, no spaces inside names
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise ValueError(f"unbalanced braces in '{text}'")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end].replace("\\", ""))
            position = end
    return words


def spef_path(location, corner):
    # A folder holds one SPEF a corner; a single file serves every corner.
    if os.path.isfile(location):
        return location
    return os.path.join(location, SPEF_NAMES[corner] + ".spef")


def partition_case(path):
    with open(path) as handle:
        return [(port, value) for value, port in PART_CASE.findall(handle.read())]


# ---------------------------------------------------------------- session
def session(options, command, mode, corner):
    stem = os.path.join(options.out, f"{mode}_{corner}")
    paths = {suffix: stem + suffix for suffix in (".row", ".bus", ".parasitics", ".groups")}
    for path in paths.values():
        if os.path.exists(path):
            os.remove(path)
    with open(paths[".groups"], "w") as handle:
        for bus in options.buses:
            handle.write(" ".join([bus] + BUSES[bus]) + "\n")
    case = partition_case(options.partition_constraints.format(mode=mode))
    environment = dict(os.environ,
                       FLAT_TOP_NETLIST=options.top,
                       FLAT_PART_NETLIST=options.partition,
                       FLAT_SDC=options.constraints.format(mode=mode),
                       FLAT_CORNER=corner,
                       FLAT_RESULT=paths[".row"],
                       FLAT_ANNOTATION=paths[".parasitics"],
                       FLAT_PART_CASE=" ".join(f"{port} {value}" for port, value in case),
                       FLAT_TOP_SPEF="",
                       FLAT_PART_SPEF="",
                       BUS_GROUPS=paths[".groups"],
                       BUS_RESULT=paths[".bus"])
    if not options.no_spef:
        environment["FLAT_TOP_SPEF"] = spef_path(options.top_parasitics, corner)
        environment["FLAT_PART_SPEF"] = spef_path(options.partition_parasitics, corner)

    start = time.monotonic()
    try:
        with open(stem + ".log", "w") as log:
            finished = subprocess.run(command + [SCRIPT], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                      timeout=options.timeout)
        code = finished.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = f"not started ({error})"
    seconds = time.monotonic() - start
    try:
        return mode, corner, read_session(options, stem, paths, code), None, seconds
    except SessionFault as fault:
        return mode, corner, None, str(fault), seconds


def read_session(options, stem, paths, code):
    with open(stem + ".log", errors="replace") as log:
        text = log.read()
    faults = [line.strip() for line in text.splitlines() if LOG_FAULT.search(line) and not PHYSICAL_ONLY.search(line)]
    if faults:
        raise SessionFault(f"{len(faults)} link or constraint faults in {stem}.log, first: {faults[0]}")
    if code != 0:
        raise SessionFault(f"session exit {code}, see {stem}.log")
    for path in (paths[".row"], paths[".bus"]):
        if not os.path.exists(path):
            raise SessionFault(f"no result {path}, see {stem}.log")

    try:
        with open(paths[".row"]) as handle:
            lines = [tcl_words(line) for line in handle.read().splitlines()]
        words = lines[0]
        if len(lines) != 3 or len(words) != 6 or lines[1][:1] != ["case"] or lines[2][:1] != ["reference"]:
            raise ValueError("lines")
        figures = dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), map(float, words[:4])))
        figures["case"] = [tcl_words(entry) for entry in lines[1][1:]]
        figures["reference"] = [tcl_words(entry) for entry in lines[2][1:]]
        if any(len(entry) != 3 for entry in figures["case"] + figures["reference"]):
            raise ValueError("entries")
    except (ValueError, IndexError):
        raise SessionFault(f"unreadable result {paths['.row']}")
    figures["parasitics"] = words[4]
    figures["blocks"] = words[5]
    if (words[4] == "extracted") == options.no_spef:
        raise SessionFault(f"session read parasitics '{words[4]}'")

    # Drivers that the SPEF files left without a parasitic network
    figures["drivers"] = []
    if not options.no_spef:
        counts = ANNOTATION_COUNT.findall(text)
        partial = PARTIAL_COUNT.findall(text)
        if len(counts) != 1 or len(partial) != 1 or not os.path.exists(paths[".parasitics"]):
            raise SessionFault(f"no parasitic annotation report in {stem}.log")
        with open(paths[".parasitics"]) as handle:
            rows = [tcl_words(line) for line in handle if line.strip()]
        if any(len(row) != 7 for row in rows) or len(rows) != int(counts[0]) + int(partial[0]):
            raise SessionFault(f"unreadable driver list {paths['.parasitics']}")
        figures["drivers"] = rows

    figures["buses"] = {}
    with open(paths[".bus"]) as handle:
        for line in handle:
            words = tcl_words(line)
            if len(words) == 6:
                figures["buses"][(words[0], words[1])] = (words[2], words[3], f"{words[4]} to {words[5]}")
    return figures


# ---------------------------------------------------------------- verdicts
def driver_verdict(kind, loads, missing):
    if kind == "unannotated" and loads == "0":
        return True, "no load pin, so no wire and no path"
    if kind == "partial":
        return False, f"the SPEF misses {missing[0]} of its {loads} loads, first {missing[1]}"
    if loads == "unresolved":
        return False, "the name in the annotation report matches no pin or port"
    return False, f"{loads} loads timed without wire parasitics"


def slack_text(value):
    try:
        return f"{float(value):.2f}"
    except ValueError:
        return value


def main():
    options = arguments()
    missing = [path for path in [options.top, options.partition] + SESSION_SCRIPTS if not os.path.isfile(path)]
    if not options.no_spef:
        for corner in CORNERS:
            for location in (options.top_parasitics, options.partition_parasitics):
                path = spef_path(location, corner)
                if not os.path.isfile(path):
                    missing.append(path)
    for mode in MODES:
        for template in (options.constraints, options.partition_constraints):
            if not os.path.isfile(template.format(mode=mode)):
                missing.append(template.format(mode=mode))
    if missing:
        for path in missing:
            print(f"FAIL flat_timing: missing {path}")
        sys.exit(1)

    command = shlex.split(os.environ.get("FLAT_STA_COMMAND") or DEFAULT_COMMAND)
    os.makedirs(options.out, exist_ok=True)
    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda run: session(options, command, *run), runs))

    parasitics = "none, ideal clocks" if options.no_spef else "extracted, propagated clocks"
    lines = [
        "Flat timing of socorro_lpi with its partition instances (written by scripts/flat_timing.py)",
        f"top        {options.top}",
        f"partition  {options.partition}",
        f"parasitics {parasitics}",
    ]
    for mode in MODES:
        case = " ".join(f"{port}={value}" for port, value in partition_case(options.partition_constraints.format(mode=mode)))
        lines.append(f"{mode:<10} {options.constraints.format(mode=mode)}, partition "
                     f"{options.partition_constraints.format(mode=mode)} ({case or 'no constants'})")

    # Whole design
    lines += ["", "Worst slack of the whole design, ps", "",
              f"{'mode':<6} {'corner':<7} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  "
              f"{'blocks':>6} {'time':>6}"]
    failures = []
    timed = []
    for mode, corner, figures, error, seconds in results:
        if error:
            lines.append(f"{mode:<6} {corner:<7} {'-':>10} {'-':>11} {'-':>10} {'-':>11}  {'-':>6} {seconds:>5.0f}s")
            failures.append(f"{mode}/{corner}: {error}")
            continue
        timed.append((mode, corner, figures))
        lines.append(f"{mode:<6} {corner:<7} {figures['setup_wns']:>10.2f} {figures['setup_tns']:>11.2f} "
                     f"{figures['hold_wns']:>10.2f} {figures['hold_tns']:>11.2f}  {figures['blocks']:>6} "
                     f"{seconds:>5.0f}s")
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] < 0:
                failures.append(f"{mode}/{corner}: {check} slack {figures[check + '_wns']:.2f} ps, "
                                f"TNS {figures[check + '_tns']:.2f} ps")

    # Worst slack by bus
    lines += ["", "Worst slack of the paths through each bus, ps", "",
              f"{'bus':<10} {'pins':>5} {'mode':<6} {'corner':<7} {'setup':>9} {'hold':>9}  worst setup path"]
    for bus in options.buses:
        for mode, corner, figures in timed:
            setup = figures["buses"].get((bus, "max"), ("missing", "-", ""))
            hold = figures["buses"].get((bus, "min"), ("missing", "-", ""))
            lines.append(f"{bus:<10} {setup[1]:>5} {mode:<6} {corner:<7} {slack_text(setup[0]):>9} "
                         f"{slack_text(hold[0]):>9}  {setup[2] or '-'}")
            if setup[1] in ("0", "-"):
                failures.append(f"{mode}/{corner}: {bus} bus, no pins match {' '.join(BUSES[bus])}")
                continue
            for check, entry in (("setup", setup), ("hold", hold)):
                if entry[0] == "none":
                    failures.append(f"{mode}/{corner}: {bus} bus has no constrained {check} path")
                    continue
                try:
                    value = float(entry[0])
                except ValueError:
                    failures.append(f"{mode}/{corner}: {bus} bus {check} slack is '{entry[0]}'")
                    continue
                if value < 0:
                    failures.append(f"{mode}/{corner}: {bus} bus {check} slack {value:.2f} ps")

    # Reference of the port budgets
    lines += ["", "Clock pin that the port budgets count from, arrival early:late in ps",
              "As in the top's sign-off, the register nearest the mean clock arrival of the top's own "
              "registers, in each session.", ""]
    for mode, corner, figures in timed:
        for entry in figures["reference"] or [["none", "-", "-"]]:
            lines.append(f"{mode:<6} {corner:<7} {entry[0]:<56} {entry[1]}:{entry[2]}")

    # Partition mode constants
    for mode, corner, figures in timed:
        for entry in figures["case"]:
            if len(entry) != 3 or entry[1] != entry[2]:
                failures.append(f"{mode}/{corner}: partition pin {entry[0]} held at {entry[-1]}, "
                                f"its mode SDC holds {entry[1]}")

    # Drivers without parasitics, listed once with the sessions that found them
    if not options.no_spef:
        found = {}
        for mode, corner, figures in timed:
            for kind, name, level, net, loads, *missing in figures["drivers"]:
                found.setdefault((kind, name, level, net, loads, tuple(missing)), []).append(f"{mode}/{corner}")
        counts = ", ".join(f"{mode}/{corner} {len(figures['drivers'])}" for mode, corner, figures in timed)
        lines += ["", f"Drivers without parasitics: {counts or 'none timed'}"]
        if found:
            lines += ["A driver whose net has no load pin has no wire in the layout, and no path passes through "
                      "it, so it is accepted.", "",
                      f"{'driver':<48} {'level':<8} {'net':<16} {'loads':>5}  verdict"]
        refused = 0
        for (kind, name, level, net, loads, missing), sessions in sorted(found.items(), key=lambda item: item[0][1]):
            accepted, reason = driver_verdict(kind, loads, missing)
            lines.append(f"{name:<48} {level:<8} {net:<16} {loads:>5}  {'accepted' if accepted else 'FAIL'}: {reason}")
            if not accepted:
                refused += 1
                if len(sessions) < len(timed):
                    lines[-1] += f" in {' '.join(sessions)}"
        if refused:
            failures.append(f"drivers left without wire parasitics: {refused}")

    lines.append("")
    lines += [f"FAIL flat_timing: {failure}" for failure in failures]
    lines.append("PASS flat_timing" if not failures else f"FAIL flat_timing: {len(failures)} problems")

    with open(os.path.join(options.out, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
