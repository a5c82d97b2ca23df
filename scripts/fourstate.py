#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import re
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PASS, FAIL, BROKEN = 0, 1, 2


def stop(message):
    print(f"fourstate: {message}")
    print("FOURSTATE FAIL (the simulation did not run to its checks)")
    sys.exit(BROKEN)


def run(command, log, timeout):
    print(f"fourstate: {' '.join(str(part) for part in command[:4])} ... (log {log})", flush=True)
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {timeout} s")


parser = argparse.ArgumentParser(description="Four-state reset simulation of sf_slice in Icarus")
parser.add_argument("--build", default="build/own_sim/fourstate", help="work folder")
parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for the simulation")
args = parser.parse_args()

build = (ROOT / args.build).resolve()
if build.exists():
    shutil.rmtree(build)
build.mkdir(parents=True)
started = time.time()

# Check the tools
for tool in ("yosys", "iverilog", "vvp", "patch"):
    if shutil.which(tool) is None:
        stop(f"{tool} not found")

# Take the RTL files in the order that the design description gives
design = json.loads((ROOT / "designs/sf_slice.json").read_text())
source_root = ROOT
if args.patch:
    source_root = build / "source"
    shutil.copytree(ROOT / "rtl", source_root / "rtl")
    patch = (ROOT / args.patch).resolve()
    print(f"fourstate: applying {args.patch} to a copy of the RTL")
    if subprocess.run(["patch", "-p1", "-d", str(source_root), "-i", str(patch)]).returncode != 0:
        stop(f"{args.patch} does not apply")
rtl = []
for pattern in design["files"]:
    matches = sorted(glob.glob(str(source_root / pattern)))
    if not matches:
        stop(f"no file matches {pattern}")
    rtl += [match for match in matches if match not in rtl]

# Convert the RTL for Icarus. The flops go to a model that turns unknown clock edges into unknown data;
# multiplexers stay ternary, so an unknown select gives an unknown result wherever the inputs differ.
macros = [str(ROOT / f"tb/macros/{name}.v") for name in ("fakeram_256x128", "fakeram7_256x32")]
cells = [str(ROOT / "tests/own/icg_cell_model.v")] + macros
converted = build / "sf_slice_fourstate.v"
script = "\n".join([
    f"read_verilog -lib {' '.join(cells)}",
    f"read_slang --ignore-assertions --top sf_slice {' '.join(rtl)}",
    "hierarchy -check -top sf_slice",
    "proc",
    "memory_collect",
    "memory_map",
    "pmuxtree",
    "bmuxmap",
    f"techmap -map {ROOT / 'tests/own/sf_fourstate_map.v'}",
    "opt_clean",
    "select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$dffsr t:$dlatch t:$sr",
    "select -assert-none t:$pmux t:$bmux t:$demux t:$mem_v2",
    "stat",
    f"write_verilog -noattr {converted}",
])
(build / "convert.ys").write_text(script + "\n")
if run(["yosys", "-q", "-l", build / "convert.log", "-s", build / "convert.ys"], build / "yosys.out", 600) != 0:
    stop(f"the conversion failed, see {build / 'convert.log'}")
if "initial" in converted.read_text():
    stop("the converted netlist sets initial values")
print(f"fourstate: converted in {time.time() - started:.0f} s")

# Compile the bench, which expects the ID code of the RTL under test (revision B's patch changes it)
package = source_root / "rtl/sf_pkg.sv"
found = re.findall(r"localparam\s+logic\s*\[31:0\]\s*BLOCK_ID\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", package.read_text())
if len(found) != 1:
    stop(f"no single BLOCK_ID in {package}")
block_id = found[0].replace("_", "")
print(f"fourstate: the RTL's ID code is 0x{block_id}")
simulation = build / "sf_fourstate.vvp"
sources = [ROOT / "tests/own/sf_fourstate_tb.sv", converted, ROOT / "tests/own/sf_fourstate_flop.v"] + cells
command = ["iverilog", "-g2012", "-s", "sf_fourstate_tb", f"-Psf_fourstate_tb.BLOCK_ID=32'h{block_id}", "-o", simulation] + sources
if run(command, build / "compile.log", 600) != 0:
    stop(f"the bench does not compile, see {build / 'compile.log'}")

# Run it and take the bench's verdict
print("fourstate: simulating", flush=True)
try:
    result = subprocess.run(["vvp", "-n", simulation], cwd=build, capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    stop(f"the simulation timed out after {args.timeout} s")
(build / "simulation.log").write_text(result.stdout + result.stderr)
lines = [line for line in result.stdout.splitlines() if line.strip() and "$finish" not in line]
for line in lines:
    if not line.startswith("FOURSTATE "):
        print(line)
print(f"fourstate: finished in {time.time() - started:.0f} s")

verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
if result.returncode != 0 or not verdicts:
    stop(f"vvp exited with {result.returncode} without a verdict")
if verdicts[-1] == "FOURSTATE PASS" and not any("FAIL" in line for line in lines):
    print("FOURSTATE PASS")
    sys.exit(PASS)
print(verdicts[-1] if verdicts[-1] != "FOURSTATE PASS" else "FOURSTATE FAIL")
sys.exit(FAIL)
