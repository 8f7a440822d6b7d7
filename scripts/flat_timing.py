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
CORNERS = ["slow", "fast"]
SPEF_NAMES = {"slow": "SS", "fast": "FF"}
DEFAULT_COMMAND = "sta -no_splash -threads 1 -exit"
# A port, cell or object that the link or the SDC misses leaves paths untimed.
# Tap, fill and decap cells have no timing view and stand as black boxes.
LOG_FAULT = re.compile(r"\berror\b|not found|black box", re.I)
PHYSICAL_ONLY = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions, every mode and corner.")
    parser.add_argument("--top", default="build/signoff/socorro_lpi/layout/final.v")
    parser.add_argument("--partition", default="build/signoff/lpi_part/layout/final.v")
    parser.add_argument("--top-parasitics", default="build/signoff/socorro_lpi/parasitics")
    parser.add_argument("--partition-parasitics", default="build/signoff/lpi_part/parasitics")
    parser.add_argument("--no-spef", action="store_true",
                        help="time without parasitics and with ideal clocks, to try the sessions on early netlists")
    parser.add_argument("--constraints", default="constraints/socorro_lpi_{mode}.sdc", help="SDC of each {mode}")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    return parser.parse_args()


def session(options, command, mode, corner):
    stem = os.path.join(options.out, f"{mode}_{corner}")
    result = stem + ".row"
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ,
                       FLAT_TOP_NETLIST=options.top,
                       FLAT_PART_NETLIST=options.partition,
                       FLAT_SDC=options.constraints.format(mode=mode),
                       FLAT_CORNER=corner,
                       FLAT_RESULT=result,
                       FLAT_TOP_SPEF="",
                       FLAT_PART_SPEF="")
    if not options.no_spef:
        environment["FLAT_TOP_SPEF"] = os.path.join(options.top_parasitics, SPEF_NAMES[corner] + ".spef")
        environment["FLAT_PART_SPEF"] = os.path.join(options.partition_parasitics, SPEF_NAMES[corner] + ".spef")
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
    with open(stem + ".log", errors="replace") as log:
        faults = [line.strip() for line in log if LOG_FAULT.search(line) and not PHYSICAL_ONLY.search(line)]
    if faults:
        return mode, corner, None, f"{len(faults)} link or constraint faults in {stem}.log, first: {faults[0]}", seconds
    if not os.path.exists(result):
        return mode, corner, None, f"no result (exit {code}), see {stem}.log", seconds
    with open(result) as handle:
        words = handle.read().split()
    if len(words) != 6:
        return mode, corner, None, f"unreadable result {result}", seconds
    try:
        figures = [float(word) for word in words[:4]]
    except ValueError:
        return mode, corner, None, f"unreadable result {result}", seconds
    return mode, corner, figures + words[4:], None, seconds


def main():
    options = arguments()
    missing = [path for path in (options.top, options.partition, SCRIPT) if not os.path.isfile(path)]
    if not options.no_spef:
        for corner in CORNERS:
            for folder in (options.top_parasitics, options.partition_parasitics):
                path = os.path.join(folder, SPEF_NAMES[corner] + ".spef")
                if not os.path.isfile(path):
                    missing.append(path)
    for mode in MODES:
        if not os.path.isfile(options.constraints.format(mode=mode)):
            missing.append(options.constraints.format(mode=mode))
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
        "",
        f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  {'blocks':>6} {'time':>6}",
    ]
    failures = []
    for mode, corner, figures, error, seconds in results:
        if error:
            lines.append(f"{mode:<6} {corner:<6} {'-':>10} {'-':>11} {'-':>10} {'-':>11}  {'-':>6} {seconds:>5.0f}s")
            failures.append(f"{mode}/{corner}: {error}")
            continue
        setup_wns, setup_tns, hold_wns, hold_tns, annotated, blocks = figures
        if (annotated == "extracted") == options.no_spef:
            failures.append(f"{mode}/{corner}: session read parasitics '{annotated}'")
        lines.append(f"{mode:<6} {corner:<6} {setup_wns:>10.2f} {setup_tns:>11.2f} {hold_wns:>10.2f} {hold_tns:>11.2f}  "
                     f"{blocks:>6} {seconds:>5.0f}s")
        if setup_wns < 0:
            failures.append(f"{mode}/{corner}: setup slack {setup_wns:.2f} ps, TNS {setup_tns:.2f} ps")
        if hold_wns < 0:
            failures.append(f"{mode}/{corner}: hold slack {hold_wns:.2f} ps, TNS {hold_tns:.2f} ps")
    lines.append("")
    lines.append("Slack and TNS in ps.")
    lines += [f"FAIL flat_timing: {failure}" for failure in failures]
    lines.append("PASS flat_timing" if not failures else f"FAIL flat_timing: {len(failures)} problems")

    with open(os.path.join(options.out, "flat_timing.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
