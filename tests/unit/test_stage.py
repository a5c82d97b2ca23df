#!/usr/bin/env python3
"""Test of scripts/stage.py, the content-keyed step runner of make signoff.

A step that exits 0 leaves a stamp and is skipped on the next call with the same command; a changed
command runs again; a failing step leaves no stamp, removes an old one and passes its exit status on.
Each case must come out as stated, or the test fails.
"""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
STAGE = [sys.executable, str(ROOT / "scripts" / "stage.py")]


def run(stamps, name, command):
    env = dict(os.environ, SF_STAGE_DIR=str(stamps))
    result = subprocess.run(STAGE + [name, "--"] + command, capture_output=True, text=True, env=env)
    return result.returncode, result.stdout


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        stamps = pathlib.Path(folder) / "stamps"
        marker = pathlib.Path(folder) / "ran"
        touch = ["sh", "-c", f"echo x >> {marker}"]

        status, _ = run(stamps, "step", touch)
        if status != 0 or not (stamps / "step.stamp").is_file() or marker.read_text().count("x") != 1:
            failures.append("a first run did not run once and leave its stamp")
        status, output = run(stamps, "step", touch)
        if status != 0 or "skipped" not in output or marker.read_text().count("x") != 1:
            failures.append("a second run on the same sources and command was not skipped")
        status, output = run(stamps, "step", touch + ["changed"])
        if status != 0 or "skipped" in output or marker.read_text().count("x") != 2:
            failures.append("a changed command was skipped")
        status, _ = run(stamps, "step", ["sh", "-c", "exit 3"])
        if status != 3:
            failures.append(f"a failing step gave exit status {status}, not 3")
        if (stamps / "step.stamp").exists():
            failures.append("a failing step left a stamp")
        status, output = run(stamps, "step", ["sh", "-c", "exit 3"])
        if status != 3 or "skipped" in output:
            failures.append("a failed step was skipped on its next call")
        status, _ = run(stamps, "bad", ["true"])
        status_usage = subprocess.run(STAGE + ["bad", "true"], capture_output=True).returncode
        if status_usage == 0:
            failures.append("a call without -- did not fail")
    for failure in failures:
        print(f"test_stage: FAIL: {failure}")
    if failures:
        return 1
    print("test_stage: PASS (6 cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
