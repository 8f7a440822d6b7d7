#!/usr/bin/env python3
# ============================================================================
# survivor_probe.py : bench runs with counters for surviving mutants' states
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
MIRROR_COUNTERS = ["idle_cycles", "idle_reads", "idle_word_bank3"]
SCHED_COUNTERS = ["replay_starts", "replay_starts_lag_empty", "station_at_pointer", "caught_up_differs",
                  "block_ends", "moves_to_broadcast", "moves_to_broadcast_other_half", "moves_to_owed",
                  "moves_to_owed_differs", "moves_keeping_old_extent", "moves_to_end_zero"]

# States that the design cannot reach from the top's pins, by the arguments
# of the run record. A count above zero disproves one of them.
NEVER = {
    "idle_word_bank3": "idle station word in bank 3",
    "replay_starts_lag_empty": "replay started with an empty lag buffer",
    "station_at_pointer": "station held the word a port in replay wanted",
    "caught_up_differs": "rejoin test differs without its lag and station terms",
}

PROBE_LINE = re.compile(r"^PROBE lpi_tb\.dut\.(u_part\d)\.(u_mirror|u_sched)\.u_survivor_probe (\w+) (\d+)\s*$")


class ProbeError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Bench runs with counters bound into the mirror and the scheduler.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--probe", default="tests/survivors/survivor_probe.sv")
    parser.add_argument("--cells", default="tests/survivors/kit_cells.sv")
    parser.add_argument("--simulator", required=True,
                        help="command of one run, with {list} for the file list and {top} for the bench's top")
    parser.add_argument("--runs", nargs="*", help="plusargs entries to run, default every run of the bench")
    parser.add_argument("--replace", nargs=3, action="append", default=[], metavar=("FILE", "OLD", "NEW"),
                        help="simulate a copy of FILE with OLD replaced by NEW (bad-input cases)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    parser.add_argument("--out", default="build/survivors")
    return parser.parse_args()


# ---------------------------------------------------------------- sources
def source_list(options, design):
    files = [options.cells]
    files += design["files"]
    for macro in design["macros"]:
        files += macro.get("model", [])
    files += design["bench"]["files"]
    files.append(options.probe)
    replaced = {}
    for path, old, new in options.replace:
        if path not in files:
            raise ProbeError(f"--replace names {path}, which is not a source of the bench")
        text = open(path).read()
        if old not in text:
            raise ProbeError(f"--replace: {path} holds no '{old}'")
        copy = os.path.join(options.out, "replaced", os.path.basename(path))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(text.replace(old, new))
        replaced[path] = copy
    for path in files:
        if not os.path.isfile(path):
            raise ProbeError(f"source {path} is missing")
    return [os.path.abspath(replaced.get(path, path)) for path in files]


# ---------------------------------------------------------------- runs
def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def simulate(options, design, list_path, plusargs):
    name = run_name(plusargs)
    log_path = os.path.join(options.out, f"{name}.log")
    command = [word.format(list=list_path, top=design["bench"]["top"]) for word in shlex.split(options.simulator)]
    command += shlex.split(plusargs) + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {options.timeout} s, see {log_path}"
    except OSError as error:
        return name, None, f"did not start: {error}"
    lines = open(log_path, errors="replace").read().splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if finished.returncode != 0:
        return name, None, f"simulator exited {finished.returncode}, see {log_path}"
    if not verdicts or verdicts[-1] != "BENCH PASS":
        return name, None, f"no BENCH PASS, see {log_path}"
    counts = {}
    for line in lines:
        if line.startswith("PROBE"):
            found = PROBE_LINE.match(line)
            if not found:
                return name, None, f"unparsed probe line '{line}'"
            counts[(found.group(1), found.group(3))] = int(found.group(4))
    return name, counts, None


def main():
    options = arguments()
    os.makedirs(options.out, exist_ok=True)
    failures = []
    try:
        design = json.load(open(options.design))
        sources = source_list(options, design)
    except (OSError, ValueError, KeyError, ProbeError) as error:
        print(f"FAIL survivor_probe: {error}")
        return 1
    list_path = os.path.abspath(os.path.join(options.out, "sources.f"))
    with open(list_path, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    runs = options.runs or design["bench"]["plusargs"]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for result in pool.map(lambda plusargs: simulate(options, design, list_path, plusargs), runs):
            results.append(result)

    # every counter of every instance in every run
    totals = {}
    for name, counts, error in results:
        if error:
            failures.append(f"run {name}: {error}")
            continue
        for instance in INSTANCES:
            for counter in MIRROR_COUNTERS + SCHED_COUNTERS:
                if (instance, counter) not in counts:
                    failures.append(f"run {name}: no count of {counter} in {instance}")
                    continue
                totals[(instance, counter)] = totals.get((instance, counter), 0) + counts[(instance, counter)]

    lines = ["Survivor probe over the bench's runs (written by scripts/survivor_probe.py)",
             f"runs       {', '.join(run_name(plusargs) for plusargs in runs)}"]
    for path, old, new in options.replace:
        lines.append(f"replaced   in {path}: '{old}' by '{new}'")
    lines += ["", f"{'counter':<32} " + " ".join(f"{instance:>9}" for instance in INSTANCES) + f" {'total':>9}"]
    for counter in MIRROR_COUNTERS + SCHED_COUNTERS:
        values = [totals.get((instance, counter)) for instance in INSTANCES]
        text = " ".join(f"{value:>9}" if value is not None else f"{'-':>9}" for value in values)
        total = sum(value for value in values if value is not None)
        lines.append(f"{counter:<32} {text} {total:>9}")
        if counter in NEVER and total > 0:
            failures.append(f"{counter} {total}: {NEVER[counter]}")
    lines.append("")
    lines += [f"FAIL survivor_probe: {failure}" for failure in failures]
    lines.append("PASS survivor_probe" if not failures else f"FAIL survivor_probe: {len(failures)} faults")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "survivor_probe.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
