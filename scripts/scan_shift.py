#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import collections
import glob
import os
import random
import re
import shlex
import subprocess
import sys

import verilog_netlist

CHAINS = 16
PARTITION = "lpi_part"
TOP = "socorro_lpi"
PARTITION_INSTANCES = 4
HALF_PERIOD_NS = 2.5
MARGIN = 64
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Register and latch models with nonblocking updates. With the kit's sequential
# models in Verilator a flop could take its neighbour's new value in the same
# edge, and the partition's chains came out about half their length.
SEQUENTIAL = [
    (r"DFFHQNx\d", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQNx\d", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQx\d", "always @(negedge CLK) Q <= D;"),
    (r"SDFHx\d", "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DLLx\d", "always_latch if (!CLK) Q <= D;"),
    (r"DHLx\d", "always_latch if (CLK) Q <= D;"),
    (r"DFFASRHQNx\d", "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                      "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;"),
    (r"ICGx\w+", "reg enabled;\n  always_latch if (!CLK) enabled <= ENA | SE;\n  assign GCLK = CLK & enabled;"),
]
MACRO_MODELS = "sim/macros/*.sv"
SCAN_NETLIST_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_netlist.tcl")
STORAGE = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
HELD = {"scan_en": 1, "scan_mode": 1, "rst_n": 1}


class ScanError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--partition", required=True, help="partition netlist (.v) or scan-stage DEF (.def)")
    parser.add_argument("--top", help="top netlist or DEF; the chains are then simulated flat through the top")
    parser.add_argument("--partition-chains", help="chain report of the partition (lengths to compare)")
    parser.add_argument("--top-chains", help="chain report of the top's own segments")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    return parser.parse_args()


def run(command, log_path, timeout, environment=None, cwd=None):
    try:
        with open(log_path, "w") as log:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                      env=environment, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    except OSError as error:
        raise ScanError(f"{command[0]} did not start: {error}")
    if finished.returncode != 0:
        with open(log_path, errors="replace") as log:
            tail = log.read().strip().splitlines()[-5:]
        raise ScanError(f"{' '.join(command[:2])} exited {finished.returncode}, see {log_path}: " + " | ".join(tail))


# ---------------------------------------------------------------- netlists
def netlist_of(path, out, name, timeout, block_lef=None, abstract=None):
    if not os.path.isfile(path):
        raise ScanError(f"missing {path}")
    if not path.endswith(".def"):
        return path
    netlist = os.path.join(out, f"{name}.v")
    command = shlex.split(os.environ.get("SCAN_OPENROAD_COMMAND") or "openroad -no_splash -threads 1 -exit")
    environment = dict(os.environ, SCAN_DEF=path, SCAN_NETLIST=netlist,
                       SCAN_ABSTRACT=abstract or "", SCAN_BLOCK_LEF=block_lef or "")
    run(command + [SCAN_NETLIST_SCRIPT], os.path.join(out, f"{name}_netlist.log"), timeout, environment)
    if not os.path.isfile(netlist):
        raise ScanError(f"no netlist written from {path}")
    return netlist


def chain_lengths(path):
    if not os.path.isfile(path):
        raise ScanError(f"missing chain report {path}")
    positions = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "stored"]:
            raise ScanError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or not words[0].isdigit() or not words[1].isdigit() \
                    or words[2] not in ("same", "inverted"):
                raise ScanError(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
            positions[int(words[0])].append(int(words[1]))
    lengths = {}
    for chain in range(CHAINS):
        found = positions.get(chain)
        if not found or sorted(found) != list(range(len(found))):
            raise ScanError(f"{path}: chain {chain} has no unbroken list of positions")
        lengths[chain] = len(found)
    return lengths


# ---------------------------------------------------------------- cell models
def kit_models():
    folder = os.path.join(os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"), "verilog", "stdcell")
    paths = [os.path.join(folder, name) for name in KIT_MODELS]
    missing = [path for path in paths + [os.path.join(folder, KIT_SEQUENTIAL)] if not os.path.isfile(path)]
    if missing:
        raise ScanError(f"missing cell models {' '.join(missing)}")
    return paths


def kit_ports(paths):
    ports = {}
    module = None
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\b", line)
                if match:
                    module = match.group(1)
                    ports[module] = []
                    continue
                match = re.match(r"\s*(input|output)\s+([^;]+);", line)
                if match and module is not None:
                    for name in match.group(2).split(","):
                        ports[module].append((match.group(1), name.strip()))
                elif re.match(r"\s*endmodule", line):
                    module = None
    return ports


def sequential_models(masters, ports):
    lines = []
    bases = {match.group(1) for match in map(verilog_netlist.STANDARD_CELL.match, masters) if match}
    for base in sorted(bases):
        body = next((text for pattern, text in SEQUENTIAL if re.fullmatch(pattern, base)), None)
        if body is None:
            continue
        if base not in ports:
            raise ScanError(f"no kit ports for {base}")
        pins = ports[base]
        lines.append(f"module {base}_ASAP7_75t_R ({', '.join(name for _, name in pins)});")
        for direction, name in pins:
            kind = "output reg" if direction == "output" and "assign" not in body else direction
            lines.append(f"  {kind} {name};")
        lines.append(f"  {body}")
        lines.append("endmodule")
        lines.append("")
    return lines


def flavour_aliases(masters, ports, path):
    # The kit's models are RVT only; the other flavours have the same function.
    lines = ["// written by scripts/scan_shift.py: sequential cells and LVT and SLVT names", ""]
    lines += sequential_models(masters, ports)
    missing = []
    for master in sorted(masters):
        match = verilog_netlist.STANDARD_CELL.match(master)
        if match is None:
            continue
        base, flavour = match.groups()
        if base not in ports:
            missing.append(master)
            continue
        if flavour == "R":
            continue
        pins = ports[base]
        lines.append(f"module {master} ({', '.join(name for _, name in pins)});")
        for direction, name in pins:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for _, name in pins)
        lines.append(f"  {base}_ASAP7_75t_R base ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise ScanError(f"no model for {len(missing)} cells, first {missing[0]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------- testbench
def testbench(module, cycles, path):
    ports = module.port_bits()
    for needed in ("clk", "scan_in", "scan_out", "scan_en"):
        if needed not in ports:
            raise ScanError(f"{module.name} has no port {needed}")
    for needed in ("scan_in", "scan_out"):
        if len(ports[needed]) != CHAINS:
            raise ScanError(f"{module.name}.{needed} has {len(ports[needed])} bits, not {CHAINS}")
    connections = []
    for port in module.ports:
        width = len(ports[port])
        direction = module.directions.get(port)
        if port == "clk":
            connections.append(".clk(clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "output":
            connections.append(f".{port}()")
        elif port in HELD:
            connections.append(f".{port}({width}'d{HELD[port]})")
        else:
            connections.append(f".{port}({width}'d0)")
    body = ",\n    ".join(connections)
    text = f"""// written by scripts/scan_shift.py
`timescale 1ns/10ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{CHAINS - 1}:0] scan_in = '0;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {module.name} dut (
    {body});

  // Input changes while clk is low, output is read just before the rising edge.
  initial begin
    $readmemh("stimulus.hex", stimulus);
    trace = $fopen("trace.hex", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #({HALF_PERIOD_NS} - 0.5);
      $fwrite(trace, "%h\\n", scan_out);
      #0.5 clk = 1'b1;
      #{HALF_PERIOD_NS} clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# ---------------------------------------------------------------- analysis
def analyse(stimulus, trace, flush, expected):
    results = {}
    for chain in range(CHAINS):
        inputs = [(word >> chain) & 1 for word in stimulus]
        outputs = [(word >> chain) & 1 for word in trace]
        polarity = outputs[flush - 1]
        first_one = inputs.index(1, flush)
        changed = next((cycle for cycle in range(flush, len(outputs)) if outputs[cycle] != polarity), None)
        if changed is None:
            results[chain] = (None, polarity, "scan_out never follows scan_in")
            continue
        delay = changed - first_one
        if delay <= 0:
            results[chain] = (None, polarity, f"scan_out changed {-delay} cycles before the data could arrive")
            continue
        wrong = next((cycle for cycle in range(delay, len(outputs))
                      if outputs[cycle] != inputs[cycle - delay] ^ polarity), None)
        if wrong is not None:
            results[chain] = (delay, polarity, f"bit shifted in at cycle {wrong - delay} is wrong at cycle {wrong}")
        elif expected and delay != expected[chain]:
            results[chain] = (delay, polarity, f"length {delay}, chain reports give {expected[chain]}")
        else:
            results[chain] = (delay, polarity, None)
    return results


def main():
    options = arguments()
    out = options.out
    os.makedirs(out, exist_ok=True)
    try:
        abstract = os.path.join(out, f"{PARTITION}.lef") if options.top and options.top.endswith(".def") else None
        partition = netlist_of(options.partition, out, PARTITION, options.timeout, abstract=abstract)
        netlists = [partition]
        top_name = PARTITION
        if options.top:
            netlists.append(netlist_of(options.top, out, TOP, options.timeout, block_lef=abstract))
            top_name = TOP

        modules = verilog_netlist.read_verilog(netlists)
        if top_name not in modules:
            raise ScanError(f"no module {top_name} in {' '.join(netlists)}")
        masters = {instance.master for module in modules.values() for instance in module.instances} - set(modules)
        storage = 0
        for module in modules.values():
            count = sum(1 for instance in module.instances if STORAGE.match(instance.master))
            instances = sum(1 for instance in modules[top_name].instances if instance.master == module.name)
            storage += count * (instances if module.name != top_name else 1)
        if top_name == TOP:
            blocks = sum(1 for instance in modules[TOP].instances if instance.master == PARTITION)
            if blocks != PARTITION_INSTANCES:
                raise ScanError(f"{TOP} holds {blocks} instances of {PARTITION}, not {PARTITION_INSTANCES}")

        expected = None
        if options.top_chains and not options.partition_chains:
            raise ScanError("--top-chains needs --partition-chains")
        if options.partition_chains:
            part_lengths = chain_lengths(options.partition_chains)
            if options.top:
                if not options.top_chains:
                    raise ScanError("the flat run needs --top-chains with --partition-chains")
                top_lengths = chain_lengths(options.top_chains)
                expected = {chain: top_lengths[chain] + PARTITION_INSTANCES * part_lengths[chain]
                            for chain in range(CHAINS)}
            else:
                expected = part_lengths

        # Every chain is no longer than the flops of the design.
        bound = max(storage, max(expected.values()) if expected else 0) + MARGIN
        flush = bound
        cycles = flush + bound
        generator = random.Random(options.seed)
        stimulus = [0] * flush + [generator.getrandbits(CHAINS) for _ in range(cycles - flush)]
        with open(os.path.join(out, "stimulus.hex"), "w") as handle:
            handle.write("\n".join(f"{word:04x}" for word in stimulus) + "\n")

        models = kit_models()
        flavour_aliases(masters, kit_ports(models + [os.path.join(os.path.dirname(models[0]), KIT_SEQUENTIAL)]),
                        os.path.join(out, "cell_models.v"))
        macro_models = sorted(glob.glob(MACRO_MODELS))
        macros = {os.path.splitext(os.path.basename(path))[0] for path in macro_models}
        unknown = [master for master in masters
                   if verilog_netlist.STANDARD_CELL.match(master) is None and master not in macros]
        if unknown:
            raise ScanError(f"no model for {' '.join(sorted(unknown))}")
        testbench(modules[top_name], cycles, os.path.join(out, "scan_shift_tb.sv"))

        print(f"scan shift: {top_name}, {storage} flops, {cycles} cycles, netlists {' '.join(netlists)}")
        verilator = shlex.split(os.environ.get("SCAN_VERILATOR_COMMAND") or "verilator")
        objects = os.path.join(out, "obj")
        command = verilator + [
            "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Mdir", objects,
            "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
            os.path.join(out, "scan_shift_tb.sv"), *netlists, *models, os.path.join(out, "cell_models.v"),
            *macro_models]
        run(command, os.path.join(out, "build.log"), options.timeout)
        trace_path = os.path.join(out, "trace.hex")
        if os.path.exists(trace_path):
            os.remove(trace_path)
        run([os.path.abspath(os.path.join(objects, "Vscan_shift_tb")), "+verilator+rand+reset+2",
             f"+verilator+seed+{options.seed}"], os.path.join(out, "run.log"), options.timeout, cwd=out)
        if not os.path.isfile(trace_path):
            raise ScanError(f"the simulation wrote no {trace_path}")
        with open(trace_path) as handle:
            try:
                trace = [int(line, 16) for line in handle.read().split()]
            except ValueError:
                raise ScanError(f"{trace_path}: unreadable value")
        if len(trace) != cycles:
            raise ScanError(f"{trace_path}: {len(trace)} cycles, {cycles} expected")
    except (ScanError, verilog_netlist.NetlistError) as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(1)

    results = analyse(stimulus, trace, flush, expected)
    print()
    print(f"{'chain':>5} {'length':>7} {'report':>7} {'polarity':>9}  result")
    failures = 0
    for chain in range(CHAINS):
        delay, polarity, problem = results[chain]
        reported = str(expected[chain]) if expected else "-"
        shown = str(delay) if delay is not None else "-"
        print(f"{chain:>5} {shown:>7} {reported:>7} {'inverted' if polarity else 'same':>9}  {problem or 'ok'}")
        if problem:
            failures += 1
    print()
    if failures:
        print(f"FAIL scan_shift: {failures} of {CHAINS} chains")
        sys.exit(1)
    verified = min(cycles - flush - results[chain][0] for chain in range(CHAINS))
    if expected is None:
        print("note: no chain report given, so lengths were found but not compared")
    print(f"PASS scan_shift: {CHAINS} chains of {top_name} pass at least {verified} random bits after a flush of {flush}")


if __name__ == "__main__":
    main()
