#!/usr/bin/env python3
# ============================================================================
# equiv.py : eqcheck of a level's last layout netlist
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# ---------------------------------------------------------------- stages
# Latest first: the netlist of the last stage that the flow wrote is proved.
STAGES = ["final", "finish", "route", "cts", "place", "scan", "pdn", "floorplan"]

LIBRARY_GROUPS = [
    ("SEQ", "220123", ""),
    ("INVBUF", "220122", ".gz"),
    ("SIMPLE", "211120", ".gz"),
    ("AO", "211120", ".gz"),
    ("OA", "211120", ".gz"),
]
FLAVOURS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram_256x128", "fakeram7_256x256", "fakeram7_64x256"]

# Findings of the reference after which an x of the RTL may take any value.
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


class EquivError(Exception):
    pass


def run(command, log, cwd=None, environment=None):
    shown = [str(word) for word in command if not str(word).endswith(".lib") and word != "--lib"]
    libraries = sum(1 for word in command if word == "--lib")
    print("equiv: " + " ".join(shlex.quote(word) for word in shown)
          + (f" (and {libraries} libraries)" if libraries else ""), flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=environment)
    return result.returncode


def tail(path, count=20):
    lines = Path(path).read_text(errors="replace").splitlines()
    return "\n".join(lines[-count:])


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# ---------------------------------------------------------------- netlist choice
def last_stage_def(build, synth):
    found = [(stage, build / f"{stage}.def") for stage in STAGES if (build / f"{stage}.def").exists()]
    if not found:
        return None, None
    stage, chosen = found[0]
    if chosen.stat().st_mtime < synth.stat().st_mtime:
        raise EquivError(f"{chosen} is older than {synth}; the flow has not run on this netlist")
    for _, path in found[1:]:
        if path.stat().st_mtime > chosen.stat().st_mtime:
            raise EquivError(f"{chosen} is older than {path}; the {stage} stage is stale")
    return stage, chosen


# ---------------------------------------------------------------- inputs
def copy_libraries(platform, folder):
    folder.mkdir(parents=True)
    library_dir = Path(platform) / "lib" / "NLDM"
    sources = []
    for flavour in FLAVOURS:
        for group, date, suffix in LIBRARY_GROUPS:
            sources.append(library_dir / f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib{suffix}")
    sources += [library_dir / f"{macro}.lib" for macro in MACROS]
    names = []
    for source in sources:
        if not source.exists():
            raise EquivError(f"no library {source}")
        target = folder / source.name.removesuffix(".gz")
        if source.suffix == ".gz":
            with open(target, "wb") as stream:
                subprocess.run(["gzip", "-dc", str(source)], stdout=stream, check=True)
        else:
            shutil.copyfile(source, target)
        names.append(target)
    return names


def drop_ports(source, target, patterns):
    # The ports leave the header and become plain wires, so that the cells
    # that drove them stay connected.
    text = source.read_text()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise EquivError(f"{source}: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    dropped = [port for port in ports if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in patterns)]
    kept = [port for port in ports if port not in dropped]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in dropped:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            raise EquivError(f"{source}: no output declaration of {port}")
    target.write_text(text)
    return dropped


def box_pin_width(boxes, box, pin):
    text = boxes.read_text()
    module = re.search(rf"module\s+{re.escape(box)}\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not module:
        raise EquivError(f"{boxes}: no box {box}")
    declaration = re.search(rf"input\s+(?:\[(\d+):(\d+)\]\s*)?{re.escape(pin)}\s*;", module.group(1))
    if not declaration:
        raise EquivError(f"{boxes}: box {box} has no input {pin}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def tie_box_pins(path, box, pin, width):
    # Every instance of the box gets the pin tied low; the connection text
    # holds no parentheses, so a plain match finds its end.
    text = path.read_text()
    instance = re.compile(rf"^\s*{re.escape(box)}\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(rf"\.{re.escape(pin)}\s*\([^()]*\)")
    count = 0
    pieces = []
    last = 0
    for match in instance.finditer(text):
        body, found = connection.subn(f".{pin}({{{width}{{1'b0}}}})", match.group(2))
        if found != 1:
            raise EquivError(f"{path}: {box} {match.group(1)} has no connection of {pin}")
        pieces += [text[last:match.start(2)], body]
        last = match.end(2)
        count += 1
    if count == 0:
        raise EquivError(f"{path}: no instance of {box}")
    path.write_text("".join(pieces) + text[last:])
    return count


def read_findings(path):
    kinds = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if words:
            kinds.setdefault(words[0], []).append(words[1] if len(words) > 1 else "")
    return kinds


# ---------------------------------------------------------------- proofs
def prove(name, job, out, command):
    # Only exit 0 is a pass: 2 (no answer) can hide a real difference.
    (out / f"job_{name}.yaml").write_text("\n".join(job) + "\n")
    status = run(shlex.split(command) + [f"job_{name}.yaml"], out / f"run_{name}.log", cwd=out)
    verdicts = [line for line in (out / f"run_{name}.log").read_text(errors="replace").splitlines() if "Verdict:" in line]
    print(f"equiv: {name}: {verdicts[-1].split('Verdict:', 1)[1].strip() if verdicts else tail(out / f'run_{name}.log', 8)}")
    return status


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Prove a level's last layout netlist equal to its RTL.")
    parser.add_argument("level")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the level, package first")
    parser.add_argument("--build", help="the level's build folder (default build/LEVEL)")
    parser.add_argument("--synth", help="synthesized netlist (default BUILD/synth.v)")
    parser.add_argument("--def", dest="def_file", help="DEF to prove, in place of the last stage's")
    parser.add_argument("--hints", help="synthesis stages that guide the RTL proof")
    parser.add_argument("--out", required=True, help="working folder, emptied first")
    parser.add_argument("--blackbox", action="append", default=[], help="module compared at its pins; repeat")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a black box; repeat")
    parser.add_argument("--tie-box-pin", action="append", default=[],
                        help="BOX/PIN input of a black box tied low in every design; repeat")
    parser.add_argument("--const", action="append", default=[], help="input held at a value, NAME=0|1; repeat")
    parser.add_argument("--drop-port", action="append", default=[], help="output left out of every design; repeat")
    parser.add_argument("--bypass-cell", action="append", default=[],
                        help="latch instances whose loads take their D net in the layout; repeat")
    parser.add_argument("--clock", action="append", default=[], help="clock input; repeat")
    parser.add_argument("--budget", type=int, default=1800, help="wall time of each proof in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--command", default="eqcheck --config", help="equivalence command, the job file follows")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    build = Path(arguments.build or f"build/{arguments.level}")
    synth = Path(arguments.synth) if arguments.synth else build / "synth.v"

    # The checker refuses paths through links and inputs in its own folder,
    # so it runs in the real folder with every input one folder below.
    out = Path(os.path.realpath(arguments.out))
    inputs = out / "in"
    try:
        if not platform:
            raise EquivError("PLATFORM_DIR is not set")
        if not synth.exists():
            raise EquivError(f"no {synth}")
        if arguments.def_file:
            stage, def_file = "given", Path(arguments.def_file)
            if not def_file.exists():
                raise EquivError(f"no {def_file}")
        else:
            stage, def_file = last_stage_def(build, synth)
        if def_file:
            print(f"equiv: {arguments.level}: layout netlist of stage {stage}, {def_file}", flush=True)
            for lef in arguments.lef:
                if not Path(lef).exists():
                    raise EquivError(f"no LEF {lef}")
        else:
            print(f"equiv: {arguments.level}: no layout stage in {build}, so the synthesized netlist is the last")
        if arguments.hints and not Path(arguments.hints).is_dir():
            raise EquivError(f"no synthesis stages in {arguments.hints}")

        if out.exists():
            shutil.rmtree(out)
        inputs.mkdir(parents=True)
        libraries = copy_libraries(platform, inputs / "lib")
        if arguments.hints:
            shutil.copytree(arguments.hints, inputs / "stages")

        # ------------------------------------------------------------ reference
        command = ["gatesyn", "ref", "--top", arguments.level, "--threads", str(arguments.threads),
                   "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.findings")]
        for library in libraries:
            command += ["--lib", str(library)]
        for box in arguments.blackbox:
            command += ["--blackbox", box]
        for port in arguments.drop_port:
            command += ["--remove-port", port.rstrip("*")]
        command += arguments.rtl
        if run(command, out / "ref.log") != 0 or not (inputs / "ref.v").exists():
            raise EquivError(f"the reference was not written:\n{tail(out / 'ref.log')}")
        findings = read_findings(inputs / "ref.findings")
        if "stop" in findings:
            raise EquivError(f"the reference stopped: {findings['stop']}")
        loose = sorted(LOOSE_FINDINGS & set(findings))
        for kind in loose:
            print(f"equiv: reference finding {kind}: {'; '.join(findings[kind][:4])}")

        # ------------------------------------------------------------ netlists
        dropped = drop_ports(synth, inputs / "synth.v", arguments.drop_port)
        print(f"equiv: ports left out of the netlists: {', '.join(dropped) or 'none'}")
        designs = [inputs / "ref.v", inputs / "synth.v"]
        if def_file:
            environment = dict(os.environ,
                               EQUIV_DEF=str(def_file),
                               EQUIV_LEFS=" ".join(arguments.lef),
                               EQUIV_BYPASS_CELLS=" ".join(arguments.bypass_cell),
                               EQUIV_NETLIST=str(out / "layout.v"))
            command = ["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads), "tools/equiv_netlist.tcl"]
            if run(command, out / "netlist.log", environment=environment) != 0 or not (out / "layout.v").exists():
                raise EquivError(f"the layout netlist was not written:\n{tail(out / 'netlist.log')}")
            drop_ports(out / "layout.v", inputs / "layout.v", arguments.drop_port)
            designs.append(inputs / "layout.v")
        for item in arguments.tie_box_pin:
            box, _, pin = item.partition("/")
            width = box_pin_width(inputs / "ref.v.boxes", box, pin)
            for design in designs:
                count = tie_box_pins(design, box, pin, width)
                print(f"equiv: {pin} of {count} instances of {box} tied low in {design.name}")

        constants = {}
        for item in arguments.const:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise EquivError(f"--const {item}: the value must be 0 or 1")
            constants[name] = value
        common = [
            f"verilog_design1_top: '{arguments.level}'",
            f"verilog_design2_top: '{arguments.level}'",
            "liberty_files: " + quoted(f"in/lib/{library.name}" for library in libraries),
            "clock: " + quoted(arguments.clock or ["clk"]),
            f"budget_wall_s: {arguments.budget}",
            f"threads: {arguments.threads}",
        ]
        if constants:
            common.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")

        # ------------------------------------------------------------ synthesized netlist against the RTL
        job = [
            "input_paths:",
            "  - ['in/ref.v', 'in/ref.v.boxes']",
            "  - ['in/synth.v', 'in/ref.v.boxes']",
            *common,
            "mode: replace",
            f"golden_x: {'dont_care' if loose else 'free'}",
            "coarse_cells: true",
            "report_json: 'report_rtl.json'",
            "log_file: 'eqcheck_rtl.log'",
        ]
        if arguments.hints:
            job.append("hints: ['in/stages']")
        failed = []
        if prove("rtl", job, out, arguments.command) != 0:
            failed.append("rtl")

        # ------------------------------------------------------------ layout against the synthesized netlist
        # Layout keeps every register under its name, so the two netlists pair
        # register by register. The rule against pulses on controls is off:
        # the scan links feed scan inputs that the netlist from synthesis
        # lacks, and the held scan_en keeps them out of the function.
        if def_file:
            job = [
                "input_paths:",
                "  - ['in/synth.v', 'in/ref.v.boxes']",
                "  - ['in/layout.v', 'in/ref.v.boxes']",
                *common,
                "registers: paired",
                "control_rule: off",
                "report_json: 'report_layout.json'",
                "log_file: 'eqcheck_layout.log'",
            ]
            if prove("layout", job, out, arguments.command) != 0:
                failed.append("layout")
        if failed:
            raise EquivError(f"{' and '.join(failed)} proof failed: see {out}/run_*.log and eqcheck_*.log")
    except EquivError as error:
        print(f"EQUIV FAIL {arguments.level}: {error}")
        return 1
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"EQUIV FAIL {arguments.level}: {error}")
        return 1

    proved = f"layout of stage {stage}" if def_file else "synthesized netlist"
    print(f"EQUIV PASS {arguments.level}: {proved} equal to the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
