#!/usr/bin/env python3
"""Sustained request and hint rates of the slice at several bank request queue depths."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Latch model of the kit clock gate, written into the build folder for Verilator
ICG_MODEL = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

RUNS = ["+test=workload", "+test=random"]


def fail(text):
    print(f"bench_depth: FAIL {text}", flush=True)
    sys.exit(1)


def build(depth, work, jobs):
    rtl = work / "rtl"
    if work.exists():
        shutil.rmtree(work)
    shutil.copytree(ROOT / "rtl", rtl)

    # Set the depth in the copy of the package
    package = rtl / "sf_pkg.sv"
    text, count = re.subn(r"(localparam int BANK_QUEUE_DEPTH\s*=\s*)\d+", rf"\g<1>{depth}",
                          package.read_text())
    if count != 1:
        fail("BANK_QUEUE_DEPTH not found once in rtl/sf_pkg.sv")
    package.write_text(text)

    icg = work / "icg_model.sv"
    icg.write_text(ICG_MODEL)
    sources = [str(package)] + sorted(str(p) for p in rtl.glob("*.sv") if p.name != "sf_pkg.sv")
    sources += sorted(str(p) for p in (ROOT / "tb" / "macros").glob("*.v"))
    sources += [str(icg), str(ROOT / "tb" / "sf_ref_model.sv"), str(ROOT / "tb" / "sf_slice_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs), "-Wno-fatal",
               "--top-module", "sf_slice_tb", "-Mdir", str(work / "obj")] + sources
    print(f"bench_depth: building depth {depth}", flush=True)
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        fail(f"build at depth {depth} failed, see {work / 'build.log'}")
    return work / "obj" / "Vsf_slice_tb"


def run(binary, plusargs, log_path):
    command = [str(binary)] + plusargs.split() + ["+period_ns=0.909"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"{plusargs} timed out")
    log_path.write_text(result.stdout + result.stderr)
    # Skip the simulator's own closing report
    lines = [line for line in result.stdout.strip().splitlines() if not line.startswith("- ")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
        fail(f"{plusargs} did not pass, see {log_path}")
    return dict(re.findall(r"^FIGURE (\S+) (\d+)$", result.stdout, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=[4, 8, 12])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build", default=str(ROOT / "build" / "tb" / "depth"))
    args = parser.parse_args()

    results = {}
    for depth in args.depths:
        if not 4 <= depth <= 12:
            fail(f"depth {depth} is outside 4 to 12")
        work = pathlib.Path(args.build) / f"depth_{depth}"
        binary = build(depth, work, args.jobs)
        figures = {}
        for plusargs in RUNS:
            print(f"bench_depth: depth {depth}, run {plusargs}", flush=True)
            figures.update(run(binary, plusargs, work / f"{plusargs.strip('+').replace('=', '_')}.log"))
        results[depth] = figures
        print(f"bench_depth: depth {depth}: requests {figures.get('req_per_kcycle')}, hints "
              f"{figures.get('hint_per_kcycle')}, random requests {figures.get('req_per_kcycle_random')} "
              f"per 1000 cycles", flush=True)

    # Print the table
    print("depth  req_per_kcycle  hint_per_kcycle  req_per_kcycle_random")
    for depth, figures in results.items():
        print(f"{depth:5d}  {figures.get('req_per_kcycle', '-'):>14}  {figures.get('hint_per_kcycle', '-'):>15}  "
              f"{figures.get('req_per_kcycle_random', '-'):>21}")
    for depth, figures in results.items():
        if "req_per_kcycle" not in figures or "req_per_kcycle_random" not in figures:
            fail(f"figures missing at depth {depth}")


if __name__ == "__main__":
    main()
