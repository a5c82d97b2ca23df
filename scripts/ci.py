#!/usr/bin/env python3
# Continuous integration steps

import pathlib
import subprocess
import sys
import threading
import time

LOGS = pathlib.Path("build/ci")
LEVELS = ["sf_bank", "sf_frontend", "sf_slice"]

# Function checks of every level, on six cores
function_steps = [
    (f"function {level}",
     ["signoff", "run", f"signoff/{level}.toml", "-j", "6",
      "--only", "lock,design,bench,coverage,mutants", "--out", f"build/signoff/ci_{level}"])
    for level in LEVELS
]
function_steps.append(("unit tests (bank parity, stage stamps)", ["make", "unit"]))

# Revision B's bank on its synthesized netlist, in this lane because it ends first
function_steps.append(("early sf_bank_b", ["make", "early-sf_bank_b", "JOBS=4"], "revision B sources"))

# Function checks of revision B on its patched copy, in a lane of their own
revision_b_steps = [("revision B sources", ["make", "rev-b"])]
revision_b_steps += [
    (f"function {level}",
     ["signoff", "run", f"signoff/{level}.toml", "-j", "4",
      "--only", "lock,design,bench,coverage,mutants", "--out", f"build/rev_b_signoff/ci_{level}"])
    for level in ["sf_bank_b", "sf_slice_b"]
]

# B's top netlist is made from revision A's, so its early sign-off waits for that step of the flow lane
revision_b_steps.append(("early sf_slice_b", ["make", "early-sf_slice_b", "JOBS=4"], "early sf_slice"))

# Flow of the partitions through placement, their checks, and early sign-off of revision A
flow_steps = [
    ("sf_bank through placement", ["make", "place-sf_bank"]),
    ("sf_bank placement gate", ["make", "gate-sf_bank"]),
    ("placement gate fails on planted faults", ["make", "gate-sf_bank-bad"]),
    ("sf_bank floorplan and scan targets", ["make", "check-sf_bank"]),
    ("floorplan check fails on planted faults", ["make", "check-sf_bank-bad"]),
    ("early sf_bank", ["make", "early-sf_bank"]),
    ("early sf_frontend", ["make", "early-sf_frontend"]),
    ("sf_frontend floorplan and scan targets", ["make", "check-sf_frontend"]),
    ("sf_frontend floorplan check fails on planted faults", ["make", "check-sf_frontend-planted"]),
    ("early sf_slice", ["make", "early-sf_slice"]),
]

results = []
lock = threading.Lock()
finished = {name: threading.Event()
            for steps in (function_steps, revision_b_steps, flow_steps) for name, *_ in steps}


def run_lane(steps):
    for name, command, *after in steps:
        for other in after:
            with lock:
                print(f"ci: {name} waits for {other}", flush=True)
            finished[other].wait()
        try:
            run_step(name, command)
        finally:
            finished[name].set()


def run_step(name, command):
    log = LOGS / (name.replace(" ", "_") + ".log")
    start = time.time()
    with lock:
        print(f"ci: start {name}: {' '.join(command)}", flush=True)
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    minutes = (time.time() - start) / 60
    with lock:
        results.append((name, code, log))
        verdict = "passed" if code == 0 else f"FAILED (exit {code})"
        print(f"ci: {name}: {verdict} in {minutes:.1f} min", flush=True)
        if code != 0:
            lines = log.read_text(errors="replace").splitlines()
            print("\n".join(f"    {line}" for line in lines[-40:]), flush=True)


LOGS.mkdir(parents=True, exist_ok=True)
lanes = [threading.Thread(target=run_lane, args=(steps,)) for steps in (function_steps, revision_b_steps, flow_steps)]
for lane in lanes:
    lane.start()
for lane in lanes:
    lane.join()

failed = [name for name, code, _ in results if code != 0]
expected = len(function_steps) + len(revision_b_steps) + len(flow_steps)
if len(results) != expected:
    failed.append(f"{expected - len(results)} steps did not run")
for name in failed:
    print(f"ci: failed: {name}")
print(f"{len(results) - len([1 for _, code, _ in results if code != 0])} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
