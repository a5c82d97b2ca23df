#!/usr/bin/env python3
"""Sustained request and hint rates of both revisions at several bank request queue depths."""

import argparse
import hashlib
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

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

# Runs of each build and the figures that each must print
RUNS = {"workload": ["req_per_kcycle", "hint_per_kcycle"], "random": ["req_per_kcycle_random"]}
LIMITS = {"A": "signoff/sf_slice.limits.toml", "B": "signoff/sf_slice_b.limits.toml"}
SOURCES = ["rtl", "tb", "tests", "constraints", "eco"]


def say(text):
    print(f"bench_depth: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT)] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(folder):
    hasher = hashlib.sha256()
    for path in sorted(p for p in folder.rglob("*") if p.is_file()):
        hasher.update(str(path.relative_to(folder)).encode() + b"\0" + path.read_bytes())
    return hasher.hexdigest()[:12]


# Minimum rates of each revision, the specification's limits as signoff/ holds them
def read_minimums(revision):
    path = ROOT / LIMITS[revision]
    try:
        goals = tomllib.loads(path.read_text()).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    minimums = {}
    for name in ["req_per_kcycle", "hint_per_kcycle"]:
        found = [goal["min"] for goal in goals if goal.get("figure") == f"bench_{name}" and "min" in goal]
        if len(found) != 1:
            fail(f"{path} has no single minimum for bench_{name}")
        minimums[name] = found[0]
    return minimums


# Copy the sources once, so that every depth reads the same files
def prepare_sources(work, revisions):
    snapshot = work / "snapshot"
    for folder in SOURCES:
        shutil.copytree(ROOT / folder, snapshot / folder)
    if "B" not in revisions:
        return {"A": snapshot}
    if not sorted(snapshot.glob("eco/rev_b_*.patch")):
        fail("no eco/rev_b_*.patch to build revision B from")

    # Build B's copy with the rev-b rule itself, on the snapshot
    revision_b = work / "rev_b"
    command = ["make", "--no-print-directory", "-C", str(snapshot), "-f", "eco/rev_b.mk", "rev-b",
               f"REV_B={revision_b}"]
    say("applying the revision B patches with the rev-b rule of eco/rev_b.mk")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "rev_b.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        print(f"  {line}", flush=True)
    if result.returncode != 0:
        fail(f"rev-b did not build revision B's sources, see {work / 'rev_b.log'}")
    return {"A": snapshot, "B": revision_b}


def build(sources, depth, work, jobs):
    rtl = work / "rtl"
    shutil.copytree(sources / "rtl", rtl)

    # Set the depth in the copy of the package
    package = rtl / "sf_pkg.sv"
    text, count = re.subn(r"(localparam int BANK_QUEUE_DEPTH\s*=\s*)\d+", rf"\g<1>{depth}",
                          package.read_text())
    if count != 1:
        return None, "BANK_QUEUE_DEPTH is not set exactly once in rtl/sf_pkg.sv"
    package.write_text(text)

    icg = work / "icg_model.sv"
    icg.write_text(ICG_MODEL)
    files = [str(package)] + sorted(str(p) for p in rtl.glob("*.sv") if p.name != "sf_pkg.sv")
    files += sorted(str(p) for p in (sources / "tb" / "macros").glob("*.v"))
    files += [str(icg)] + sorted(str(p) for p in (sources / "tb").glob("*.sv"))

    # Compile the model without optimization. The testbench's root file takes over ten minutes at the
    # default -Os, and a run takes seconds either way.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--build-jobs", str(jobs), "-Wno-fatal",
               "-MAKEFLAGS", "OPT_FAST=-O0", "--top-module", "sf_slice_tb", "-Mdir", str(work / "obj")] + files
    log_path = work / "build.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"build did not finish: {error}"
    if result.returncode != 0:
        return None, f"build failed, see {log_path}"
    return work / "obj" / "Vsf_slice_tb", None


# Start both runs of one binary side by side
def run_all(binary, work):
    started = {}
    for test in RUNS:
        command = [str(binary), f"+test={test}", "+period_ns=0.909"]
        log = open(work / f"{test}.log", "w")
        try:
            started[test] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=work), log)
        except OSError as error:
            log.close()
            started[test] = (None, f"{error}")

    figures = {}
    problems = []
    for test, (process, log) in started.items():
        if process is None:
            problems.append(f"+test={test} did not start: {log}")
            continue
        try:
            process.wait(timeout=300)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"+test={test} timed out after 300 s")
        log.close()
        output = (work / f"{test}.log").read_text()

        # Skip the simulator's own closing report
        lines = [line for line in output.strip().splitlines() if not line.startswith("- ")]
        if process.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in output:
            failures = [line for line in lines if line.startswith("BENCH FAIL")]
            first = failures[0] if failures else f"exit code {process.returncode}"
            problems.append(f"+test={test} did not pass ({first}), see {work / f'{test}.log'}")

        # Take the run's own figures, each printed once as a whole number
        printed = re.findall(r"^FIGURE (\S+) (.*)$", output, re.MULTILINE)
        for name in RUNS[test]:
            values = [value.strip() for figure, value in printed if figure == name]
            if len(values) != 1 or not values[0].isdigit():
                problems.append(f"+test={test} printed {name} as {values or 'nothing'}")
            else:
                figures[name] = int(values[0])
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depths", type=int, nargs="+", default=[4, 8, 12])
    parser.add_argument("--revisions", nargs="+", choices=["A", "B"], default=["A", "B"])
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--build", default=str(ROOT / "build" / "tb" / "depth"))
    args = parser.parse_args()
    for depth in args.depths:
        if not 4 <= depth <= 12:
            fail(f"depth {depth} is outside 4 to 12")

    # Record where the sources come from
    commit = git("rev-parse", "--short=12", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--", *SOURCES).splitlines()]
    if changed:
        say(f"commit {commit}, with uncommitted changes in {', '.join(changed)}")
        commit += "-dirty"
    else:
        say(f"commit {commit}, sources as committed")

    # Name the simulator, since more than one can be on the path
    try:
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"verilator does not start: {error}")
    say(f"{shutil.which('verilator')}: {version.stdout.strip()}")

    work = pathlib.Path(args.build).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = prepare_sources(work, args.revisions)
    minimums = {revision: read_minimums(revision) for revision in args.revisions}

    rows = []
    problems = []
    for revision in args.revisions:
        source_digest = digest(sources[revision] / "rtl") + "/" + digest(sources[revision] / "tb")
        say(f"revision {revision}: rtl/tb digest {source_digest}, minimum "
            f"{minimums[revision]['req_per_kcycle']} requests and {minimums[revision]['hint_per_kcycle']} "
            f"hints per 1000 cycles")
        for depth in args.depths:
            place = f"revision {revision}, depth {depth}"
            depth_work = work / f"rev_{revision.lower()}_depth_{depth}"
            depth_work.mkdir()

            say(f"{place}: building")
            binary, problem = build(sources[revision], depth, depth_work, args.jobs)
            figures = {}
            found = [problem] if problem else []
            if binary:
                say(f"{place}: running +test={' and +test='.join(RUNS)}")
                figures, run_problems = run_all(binary, depth_work)
                found += run_problems

            # Hold the spread-address rates to the specification's minimums
            for name, minimum in minimums[revision].items():
                if name in figures and figures[name] < minimum:
                    found.append(f"{name} {figures[name]} is below {minimum}")
            say(f"{place}: requests {figures.get('req_per_kcycle', '-')}, hints "
                f"{figures.get('hint_per_kcycle', '-')}, random requests "
                f"{figures.get('req_per_kcycle_random', '-')} per 1000 cycles")
            for text in found:
                say(f"{place}: {text}")
            problems += [f"{place}: {text}" for text in found]
            rows.append((revision, depth, source_digest, figures, "FAIL" if found else "pass"))

    # Print the table
    print(f"{'commit':<18}  revision  depth  {'rtl/tb digest':<25}  req_per_kcycle  hint_per_kcycle  "
          f"req_per_kcycle_random  result")
    for revision, depth, source_digest, figures, result in rows:
        print(f"{commit:<18}  {revision:<8}  {depth:5d}  {source_digest:<25}  "
              f"{figures.get('req_per_kcycle', '-'):>14}  {figures.get('hint_per_kcycle', '-'):>15}  "
              f"{figures.get('req_per_kcycle_random', '-'):>21}  {result}", flush=True)

    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    say(f"PASS, {len(rows)} builds and {2 * len(rows)} runs at or above the minimums")


if __name__ == "__main__":
    main()
