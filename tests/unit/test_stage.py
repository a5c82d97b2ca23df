#!/usr/bin/env python3
"""Test of scripts/stage.py, the content-keyed step runner of make signoff.

A step that exits 0 leaves a stamp and is skipped on the next call with the same command; a changed
command runs again; a failing step leaves no stamp, removes an old one and passes its exit status on.
The keys, taken in a scratch git checkout: a common file's change reaches every key, a scoped file's
(flow/rounds/, a level's flow folder, a sign-off configuration, the testbench) only the keys that name it
with --input, a note and the key of
a followed step (--after) reach the key, and an --input that names no file is refused.
Each case must come out as stated, or the test fails.
"""

import os
import pathlib
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import stage  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
STAGE = [sys.executable, str(ROOT / "scripts" / "stage.py")]


def run(stamps, name, command):
    env = dict(os.environ, SF_STAGE_DIR=str(stamps))
    result = subprocess.run(STAGE + [name, "--"] + command, capture_output=True, text=True, env=env)
    return result.returncode, result.stdout


def key_cases(checkout):
    """Keys in a scratch checkout: which changes reach which keys"""
    failures = []
    files = {"common.txt": "a", "flow/rounds/level.mk": "r", "signoff/level.toml": "t",
             "signoff/level.limits.toml": "l", "flow/sf_bank/config.mk": "c", "tb/bench.sv": "b",
             "eco/rev_b_tb.patch": "p", "eco/rev_b_rtl.patch": "q", "designs/level.json": "d",
             "scripts/ci.py": "i"}
    for name, text in files.items():
        (checkout / name).parent.mkdir(parents=True, exist_ok=True)
        (checkout / name).write_text(text)
    subprocess.run(["git", "init", "-q", str(checkout)], check=True)
    subprocess.run(["git", "-C", str(checkout), "add", "."], check=True)
    stage.ROOT = str(checkout)
    # Stamps outside the checkout, where they would count as new files of it
    stage.STAMPS = str(checkout.parent / "key_stamps")
    command = ["true"]

    def key(**options):
        return stage.stage_key("step", command, **options)

    def changed(name, text, **options):
        before = key(**options)
        old = (checkout / name).read_text()
        (checkout / name).write_text(text)
        after = key(**options)
        (checkout / name).write_text(old)
        return before != after

    if not changed("common.txt", "b"):
        failures.append("a common file's change left the key as it was")
    if changed("flow/rounds/level.mk", "r2"):
        failures.append("a scoped rounds file's change reached a key that does not name it")
    if not changed("flow/rounds/level.mk", "r2", inputs=["flow/rounds/level.mk"]):
        failures.append("a rounds file named with --input did not reach the key")
    if changed("flow/sf_bank/config.mk", "c2"):
        failures.append("a level's flow setting reached a key that does not name its folder")
    if not changed("flow/sf_bank/config.mk", "c2", inputs=["flow/sf_bank"]):
        failures.append("a level's flow setting did not reach a key that names its folder with --input")
    if changed("tb/bench.sv", "b2") or changed("eco/rev_b_tb.patch", "p2") or changed("designs/level.json", "d2"):
        failures.append("a testbench change reached a key that does not name the testbench")
    if not changed("tb/bench.sv", "b2", inputs=["tb"]):
        failures.append("a testbench change did not reach a key that names tb with --input")
    if changed("scripts/ci.py", "i2"):
        failures.append("a change of the CI driver, which no step runs, reached a key")
    if not changed("eco/rev_b_rtl.patch", "q2"):
        failures.append("a change of revision B's RTL patch left the key as it was")
    if changed("signoff/level.toml", "t2"):
        failures.append("a sign-off configuration's change reached a key that does not name it")
    if not changed("signoff/level.limits.toml", "l2"):
        failures.append("a locked limits file's change left the key as it was")
    if key(note="kind=vt") == key(note="kind=route"):
        failures.append("a changed note left the key as it was")
    alone = key(after=["upstream"])
    os.makedirs(stage.STAMPS, exist_ok=True)
    with open(os.path.join(stage.STAMPS, "upstream.stamp"), "w") as target:
        target.write("key 1111\n")
    first = key(after=["upstream"])
    with open(os.path.join(stage.STAMPS, "upstream.stamp"), "w") as target:
        target.write("key 2222\n")
    second = key(after=["upstream"])
    if len({alone, first, second}) != 3:
        failures.append("the key of a followed step (or its absence) did not reach the key")
    try:
        key(inputs=["flow/rounds/nothing.mk"])
        failures.append("an --input that names no file was taken")
    except ValueError:
        pass
    return failures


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
        failures += key_cases(pathlib.Path(folder) / "checkout")
        status_option = subprocess.run(STAGE + ["bad", "--bogus", "x", "--", "true"], capture_output=True).returncode
        if status_option == 0:
            failures.append("an unknown option did not fail")
        status, output = run(stamps, "chained", ["true"])
        status_after = subprocess.run(STAGE + ["chained2", "--after", "chained", "--note", "a b", "--", "true"],
                                      capture_output=True, text=True, env=dict(os.environ, SF_STAGE_DIR=str(stamps)))
        if status_after.returncode != 0 or not (stamps / "chained2.stamp").is_file():
            failures.append("a step with --after and --note did not run and leave its stamp")
    for failure in failures:
        print(f"test_stage: FAIL: {failure}")
    if failures:
        return 1
    print("test_stage: PASS (23 checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
