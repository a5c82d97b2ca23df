#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PASS, FAIL, BROKEN = 0, 1, 2
LIBRARY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram_256x128", "fakeram7_256x32"]
PERIOD_NS = 10
BRACE = re.compile(r"[{}]")

# Leave out taps, fillers and other cells without signal pins
WRITE_NETLIST = """read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] in {{SIGNAL CLOCK}}}} {{ incr signals }}
    }}
    if {{$signals == 0}} {{ lappend physical [$master getName] }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def say(message):
    print(f"scan shift: {message}", flush=True)


def stop(message):
    say(message)
    print("SCAN SHIFT FAIL (the check did not run to its end)")
    sys.exit(BROKEN)


def run(command, log, timeout, cwd=None):
    say(f"running {pathlib.Path(str(command[0])).name} (log {log})")
    try:
        with open(log, "w") as output:
            return subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {timeout} s")


# Liberty boolean functions

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def evaluate(text, values):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = not unary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = value != unary()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    return either()


def group_body(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.end()]
    return text[start:]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted:
                continue
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "",
                    "function": function.group(1) if function else None,
                    "gate": [name for name in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                               "clock_gate_test_pin", "clock_gate_out_pin")
                             if re.search(rf"\b{name}\s*:\s*true", pin_body)],
                }
            cell = {"pins": pins, "kind": "logic"}
            inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
            outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)

            # Sort the cell: clock gate, flop, buffer or inverter
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
                for name, pin in pins.items():
                    for role in pin["gate"]:
                        cell[role] = name
            elif flop:
                state, complement, flop_body = flop.groups()
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["kind"] = "flop"
                cell["clock"] = re.search(r"[A-Za-z_]\w*", clocked_on).group()
                cell["output"] = outputs[0] if len(outputs) == 1 else None
                if {"SE", "SI"} <= set(inputs) and cell["output"]:
                    # Find what the output shows of SI after one edge with SE high, whatever D is
                    shown = set()
                    for data in (False, True):
                        for shift in (False, True):
                            values = {name: False for name in inputs}
                            values.update({"SE": True, "SI": shift, "D": data})
                            after = evaluate(next_state, values)
                            shown.add((shift, evaluate(pins[cell["output"]]["function"],
                                                       {state: after, complement: not after})))
                    if shown == {(False, True), (True, False)}:
                        cell["kind"] = "scan"
                        cell["inverts"] = 1
                    elif shown == {(False, False), (True, True)}:
                        cell["kind"] = "scan"
                        cell["inverts"] = 0
            elif len(inputs) == 1 and len(outputs) == 1 and pins[outputs[0]]["function"]:
                function = pins[outputs[0]]["function"]
                low = evaluate(function, {inputs[0]: False})
                high = evaluate(function, {inputs[0]: True})
                if (low, high) in ((False, True), (True, False)):
                    cell["kind"] = "buffer"
                    cell["input"] = inputs[0]
                    cell["output"] = outputs[0]
                    cell["inverts"] = 1 if low else 0
            cells[match.group(1)] = cell
    return cells


# Command line

parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a gate-level netlist")
parser.add_argument("--level", required=True, help="top module of the netlist")
parser.add_argument("--netlist", required=True, help="netlist of the level (.v, or .odb to write one)")
parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                    help="netlist of a hardened partition that the level instantiates")
parser.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=PORT",
                    help="clock port of a chain (default clk)")
parser.add_argument("--corner", default="SS", help="Liberty corner for the cell functions")
parser.add_argument("--build", help="work folder (default build/own_sim/scan_LEVEL)")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=2, help="Verilator threads")
parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed for each tool")
args = parser.parse_args()

started = time.time()
build = (ROOT / (args.build or f"build/own_sim/scan_{args.level}")).resolve()
if build.exists():
    shutil.rmtree(build)
build.mkdir(parents=True)

# Check the tools and the kit
tools = ["yosys", "verilator"]
sources = [(args.level, args.netlist)] + [tuple(item.split("=", 1)) for item in args.partition]
if any(path.endswith(".odb") for _, path in sources):
    tools.append("openroad")
for tool in tools:
    if shutil.which(tool) is None:
        stop(f"{tool} not found")
if "FLOW_HOME" not in os.environ:
    stop("FLOW_HOME is not set")
library_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
libraries = []
for group in LIBRARY_GROUPS:
    for threshold in THRESHOLDS:
        found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{threshold}_{args.corner}_nldm_*.lib*"))
        if not found:
            stop(f"no {group} {threshold} {args.corner} Liberty in {library_dir}")
        libraries.append(found[-1])
macro_libraries = [library_dir / f"{name}.lib" for name in MACROS]
macro_models = [ROOT / f"tb/macros/{name}.v" for name in MACROS]
gate_model = ROOT / "tests/own/icg_cell_model.v"
for path in macro_libraries + macro_models + [gate_model]:
    if not path.exists():
        stop(f"missing {path}")

# Gather the netlists, writing one from a database where needed
netlists = {}
for module, path in sources:
    path = (ROOT / path).resolve()
    if not path.exists():
        stop(f"missing netlist {path}")
    if path.suffix == ".odb":
        written = build / f"{module}_{path.stem}.v"
        script = build / f"write_{module}.tcl"
        script.write_text(WRITE_NETLIST.format(database=path, netlist=written))
        if run(["openroad", "-no_init", "-exit", script], build / f"write_{module}.log", 600) != 0 or not written.exists():
            stop(f"openroad could not write a netlist from {path}")
        path = written
    netlists[module] = path
    say(f"{module} netlist {path}")
ordered = [netlists[module] for module in netlists if module != args.level] + [netlists[args.level]]

# Flatten the design over black-box cells for the trace, and write the functions of the cells it uses
structure = build / "structure.json"
cell_models = build / "cells.v"
read_cells = " ".join(f"read_liberty -lib {path};" for path in libraries + macro_libraries)
yosys_structure = (f"{read_cells} read_verilog -defer {' '.join(str(path) for path in ordered)}; "
                   f"hierarchy -check -top {args.level}; flatten; write_json {structure}")
read_functions = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
yosys_models = (f"{read_functions} read_verilog -lib {gate_model} {' '.join(str(path) for path in macro_models)}; "
                f"read_verilog -defer {' '.join(str(path) for path in ordered)}; hierarchy -check -top {args.level}; "
                f"delete {' '.join(netlists)}; write_verilog -noattr {cell_models}")
os.environ.setdefault("TMPDIR", "/tmp")
if run(["yosys", "-q", "-p", yosys_structure], build / "structure.log", args.timeout) != 0:
    stop(f"yosys could not read the netlists, see {build / 'structure.log'}")
if run(["yosys", "-q", "-p", yosys_models], build / "cells.log", args.timeout) != 0:
    stop(f"a cell has no function model, see {build / 'cells.log'}")

design = json.loads(structure.read_text())["modules"][args.level]
library = read_liberty(libraries, {cell["type"] for cell in design["cells"].values()})
say(f"read {len(design['cells'])} cells in {time.time() - started:.0f} s")

# Index the drivers of every net bit
driver = {}
for name, port in design["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            driver[bit] = ("port", f"{name}[{index}]" if len(port["bits"]) > 1 else name)
for name, cell in design["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                driver[bit] = ("cell", name, pin)


# Follow a net back through buffers and inverters to the flop, port or other cell that drives it
def trace(bit, through_gates=False):
    inversions = 0
    for _ in range(256):
        if isinstance(bit, str):
            return ("constant", bit, inversions)
        source = driver.get(bit)
        if source is None:
            return ("undriven", None, inversions)
        if source[0] == "port":
            return ("port", source[1], inversions)
        name, pin = source[1], source[2]
        kind = library.get(design["cells"][name]["type"], {})
        if kind.get("kind") == "buffer":
            inversions += kind["inverts"]
            bit = design["cells"][name]["connections"][kind["input"]][0]
        elif kind.get("kind") == "gate" and through_gates and pin == kind.get("clock_gate_out_pin"):
            bit = design["cells"][name]["connections"][kind["clock_gate_clock_pin"]][0]
        elif kind.get("kind") in ("scan", "flop") and pin == kind.get("output"):
            return ("flop", name, inversions + kind.get("inverts", 0))
        else:
            return ("cell", f"{name} ({design['cells'][name]['type']})", inversions)
    return ("loop", None, inversions)


failures = []


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


# Sort the sequential cells
scan_flops = [name for name, cell in design["cells"].items() if library.get(cell["type"], {}).get("kind") == "scan"]
plain_flops = [name for name, cell in design["cells"].items() if library.get(cell["type"], {}).get("kind") == "flop"]
gates = [name for name, cell in design["cells"].items() if library.get(cell["type"], {}).get("kind") == "gate"]
say(f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without scan, {len(gates)} clock gates")
if plain_flops:
    say(f"off every chain by cell type: {', '.join(sorted(plain_flops)[:6])}{' ...' if len(plain_flops) > 6 else ''}")

# Check the scan enables of the flops and the test enables of the clock gates
for name in scan_flops + gates:
    kind = library[design["cells"][name]["type"]]
    pin = "SE" if kind["kind"] == "scan" else kind.get("clock_gate_test_pin")
    source = trace(design["cells"][name]["connections"][pin][0])
    if source[0] != "port" or source[1] != "scan_en" or source[2] % 2:
        fail(f"{pin} of {name} comes from {source[0]} {source[1]}, not from scan_en")

# Link each scan flop to what drives its SI
successors = {}
for name in scan_flops:
    source = trace(design["cells"][name]["connections"]["SI"][0])
    if source[0] in ("flop", "port"):
        successors.setdefault(source[1], []).append((name, source[2]))
    else:
        fail(f"SI of {name} comes from {source[0]} {source[1]}")

# Walk each chain from scan_in to scan_out
scan_in = design["ports"].get("scan_in")
scan_out = design["ports"].get("scan_out")
if not scan_in or not scan_out or len(scan_in["bits"]) != len(scan_out["bits"]):
    stop("the netlist has no matching scan_in and scan_out ports")
chain_count = len(scan_in["bits"])
expected_clock = {index: "clk" for index in range(chain_count)}
for item in args.chain_clock:
    index, port = item.split("=", 1)
    expected_clock[int(index)] = port
chains = []
on_chain = {}
for index in range(chain_count):
    name = f"scan_in[{index}]" if chain_count > 1 else "scan_in"
    flops, inversions, current = [], 0, name
    while True:
        following = successors.get(current, [])
        if len(following) > 1:
            fail(f"chain {index} forks after {current} into {', '.join(flop for flop, _ in following[:4])}")
        if not following:
            break
        current, link = following[0]
        if current in on_chain:
            fail(f"chain {index} runs into {current}, already on chain {on_chain[current]}")
            break
        on_chain[current] = index
        flops.append(current)
        inversions += link
    end = trace(scan_out["bits"][index])
    complete = end[0] == "flop" and flops and end[1] == flops[-1]
    if not complete:
        fail(f"scan_out[{index}] comes from {end[0]} {end[1]}, not from the end of chain {index}"
             f" ({flops[-1] if flops else 'no flop'})")
    inversions += end[2]

    # Find the clock port of every flop on the chain
    clocks = {}
    for flop in flops:
        clock_pin = library[design["cells"][flop]["type"]]["clock"]
        source = trace(design["cells"][flop]["connections"][clock_pin][0], through_gates=True)
        clocks.setdefault(source[1] if source[0] == "port" else f"{source[0]} {source[1]}", []).append(flop)
    if set(clocks) - {expected_clock[index]}:
        fail(f"chain {index} has flops on {', '.join(sorted(clocks))}, expected only {expected_clock[index]}")
    chains.append({"index": index, "flops": flops, "inverts": inversions % 2, "complete": bool(complete),
                   "clocks": sorted(clocks)})
    say(f"chain {index}: {len(flops)} flops, {inversions} inversions "
        f"({'inverted' if inversions % 2 else 'true'}), clock {', '.join(sorted(clocks)) or 'none'}")

off_chain = [name for name in scan_flops if name not in on_chain]
if off_chain:
    fail(f"{len(off_chain)} scan flops are on no chain, first {', '.join(sorted(off_chain)[:4])}")
else:
    say(f"every one of the {len(scan_flops)} scan flops is on exactly one chain")
if not all(chain["complete"] for chain in chains):
    say("not simulating, because a chain does not reach its scan_out")
    print(f"SCAN SHIFT FAIL ({len(failures)} failures)")
    sys.exit(FAIL)

# Write the pattern and the bench. The tester runs every clock in phase.
generator = random.Random(args.seed)
longest = max(len(chain["flops"]) for chain in chains)
cycles = 3 * longest + 8
with open(build / "pattern.txt", "w") as handle:
    pattern = []
    for _ in range(cycles):
        word = [generator.randint(0, 1) for _ in range(chain_count)]
        pattern.append(word)
        handle.write("".join(str(bit) for bit in reversed(word)) + "\n")
clock_ports = sorted({clock for chain in chains for clock in chain["clocks"]})
connections = []
for name, port in design["ports"].items():
    width = len(port["bits"])
    if name in clock_ports:
        value = "clock"
    elif name == "scan_in":
        value = "scan_in"
    elif name == "scan_out":
        value = "scan_out"
    elif port["direction"] == "output":
        value = ""
    elif name in ("scan_en", "test_mode") or re.fullmatch(r"rst\w*_n", name):
        value = f"{width}'h{(1 << width) - 1:x}"
    else:
        value = f"{width}'h0"
    connections.append(f"    .{name}({value})")
port_list = ",\n".join(connections)
bench = build / "scan_shift_tb.sv"
bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [{cycles}];
  int file;

  {args.level} dut (
{port_list}
  );

  initial begin
    $readmemb("pattern.txt", pattern);
    file = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS / 2} clock = 1'b1;
      #{PERIOD_NS / 2} clock = 1'b0;
      $fdisplay(file, "%b", scan_out);
      if (cycle % 1000 == 999) $display("scan shift: %0d of {cycles} cycles", cycle + 1);
    end
    $fclose(file);
    $finish;
  end
endmodule
""")

# Build and run the simulation
say(f"shifting {cycles} cycles, {cycles - longest + 1} or more bits through every chain")
model = build / "obj"
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", args.jobs,
           "--build-jobs", args.jobs, "--top-module", "scan_shift_tb", "-Mdir", model, "-o", "scan_shift",
           bench, cell_models, gate_model] + macro_models + ordered
compile_started = time.time()
if run(command, build / "verilator.log", args.timeout) != 0:
    stop(f"verilator failed, see {build / 'verilator.log'}")
say(f"built in {time.time() - compile_started:.0f} s")
if run([model / "scan_shift"], build / "simulation.log", args.timeout, cwd=build) != 0:
    stop(f"the simulation failed, see {build / 'simulation.log'}")
observed = (build / "scan_out.txt").read_text().split()
if len(observed) != cycles:
    stop(f"the simulation wrote {len(observed)} of {cycles} cycles")

# Compare each scan_out with its scan_in delayed by the chain length
for chain in chains:
    index, length = chain["index"], len(chain["flops"])
    column = chain_count - 1 - index
    wrong = [cycle for cycle in range(length - 1, cycles)
             if observed[cycle][column] != str(pattern[cycle - length + 1][index] ^ chain["inverts"])]
    compared = cycles - length + 1
    if wrong:
        fail(f"chain {index}: {len(wrong)} of {compared} bits differ, first in cycle {wrong[0]}")
    else:
        say(f"chain {index}: {compared} bits out as shifted in, {length} cycles later"
            f"{', inverted' if chain['inverts'] else ''}")

say(f"finished in {time.time() - started:.0f} s")
if failures:
    print(f"SCAN SHIFT FAIL ({len(failures)} failures)")
    sys.exit(FAIL)
print("SCAN SHIFT PASS")
sys.exit(PASS)
