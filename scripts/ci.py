#!/usr/bin/env python3
# Continuous integration steps

import subprocess
import sys
import time

LEVELS = ["sf_bank", "sf_frontend", "sf_slice"]
JOBS = "8"

steps = []

# Check function on every revision A level
for level in LEVELS:
    steps.append((f"function {level}",
                  ["signoff", "run", f"signoff/{level}.toml", "-j", JOBS,
                   "--only", "lock,design,bench,mutants", "--out", f"build/signoff/ci_{level}"]))

# Place the main partition and hold it to the floorplan
steps.append(("flow sf_bank to global placement", ["make", "place-sf_bank"]))
steps.append(("floorplan sf_bank", ["make", "check-floorplan-sf_bank"]))

# Hold every level's constraints to the specification
for level in LEVELS:
    steps.append((f"early {level}", ["make", f"early-{level}"]))

passed = 0
failed = []
for name, command in steps:
    start = time.time()
    print(f"ci: {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed += 1
        print(f"ci: {name}: passed in {minutes:.1f} min", flush=True)
    else:
        failed.append(name)
        print(f"ci: {name}: FAILED (exit {result.returncode}) in {minutes:.1f} min", flush=True)

for name in failed:
    print(f"ci: failed step: {name}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
