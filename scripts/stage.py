#!/usr/bin/env python3
"""Run one stage of the full build, or skip it when it has run to completion on the same sources.

    stage.py NAME [--after STEP]... [--input PATH]... [--note TEXT] -- COMMAND [ARG ...]

A full build from a clean checkout (make signoff) takes longer than one working session on this
machine, and a later session gets the build folder back with the checkout laid anew, so every file has
a new date. The stage's key is therefore taken from content: a SHA-256 over

- the stage's name, its command and its note (TEXT: the settings that the command reads from make
  variables, such as an ECO round's kind and settings),
- every tracked file of the checkout that the build reads (all but the README, doc/, runs/, .ci/,
  signoff/pending, the top's generated power-source list, which the build writes itself, and the CI,
  depth-study and unit-test drivers, which no step runs), except the scoped files below,
- the scoped files given with --input (a file, or a folder for every tracked file under it),
- the key in the stamp of each step given with --after (or "none" where that step has no stamp).

Scoped files are those that name one level's ECO rounds and final variant (flow/rounds/), each level's
flow configuration and pin plan (flow/LEVEL/), the sign-off configurations (signoff/*.toml but the
locked limits), and the testbench (tb/, revision B's patch of it, and the design descriptions in
designs/ that list its runs), which only the sign-off and own-check steps read. What a step reads from
them reaches its key through its note, its --input files and the keys of the steps it follows. So a round added to one level, or a change to its flow settings,
leaves the keys of every step that does not follow it as they were, a new test reruns only the checks,
and each step is keyed by the steps it starts from, not by the date of their outputs.

A stage whose command exits 0 writes build/stamps/NAME.stamp with its key; the next call with the same
key prints the stamp and skips the command. A stage that fails, or is stopped, writes no stamp and runs
again. Outside a git checkout, or with the key unreadable, the stage always runs.
"""

import datetime
import hashlib
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
STAMPS = os.environ.get("SF_STAGE_DIR", os.path.join(ROOT, "build", "stamps"))
# Files that no stage reads: the records and documents, and the power sources that the top's build writes
EXCLUDED_PREFIXES = ("README", "doc/", "runs/", ".ci/", "tests/unit/")
EXCLUDED_FILES = {"signoff/pending", "signoff/sf_slice_power.toml", "scripts/ci.py", "scripts/bench_depth.py"}
# Files that reach a key only through --input, a note or a followed step
SCOPED_PREFIXES = ("flow/rounds/", "flow/sf_bank/", "flow/sf_bank_b/", "flow/sf_frontend/", "flow/sf_slice/",
                   "flow/sf_slice_b/", "tb/", "eco/rev_b_tb.patch", "designs/")


def scoped(name):
    if name.startswith(SCOPED_PREFIXES):
        return True
    return name.startswith("signoff/") and name.endswith(".toml") and not name.endswith(".limits.toml")


def source_files():
    listing = subprocess.run(["git", "-C", ROOT, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, check=True).stdout.decode()
    names = sorted(set(name for name in listing.split("\0") if name))
    return [name for name in names
            if not name.startswith(EXCLUDED_PREFIXES) and name not in EXCLUDED_FILES and not name.startswith("build/")]


def read_stamp_key(step):
    stamp = os.path.join(STAMPS, f"{step}.stamp")
    if not os.path.isfile(stamp):
        return "none"
    with open(stamp) as source:
        first = source.readline().split()
    if len(first) != 2 or first[0] != "key":
        raise ValueError(f"stamp {stamp} has no key line")
    return first[1]


def stage_key(name, command, after=(), inputs=(), note=""):
    digest = hashlib.sha256()
    digest.update(f"stage {name}\n".encode())
    digest.update(("command " + "\0".join(command) + "\n").encode())
    if note:
        digest.update(f"note {note}\n".encode())
    for step in after:
        digest.update(f"after {step} {read_stamp_key(step)}\n".encode())
    files = source_files()
    chosen = [path for path in files if not scoped(path)]
    for given in inputs:
        given = given.rstrip("/")
        matched = [path for path in files if path == given or path.startswith(given + "/")]
        if not matched:
            # An input that names no tracked file is an error in the caller, not an empty input
            raise ValueError(f"--input {given} names no tracked file")
        chosen.extend(path for path in matched if path not in chosen)
    for path in chosen:
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            # A tracked file deleted in the working tree counts as a change of content
            digest.update(f"missing {path}\n".encode())
            continue
        with open(full, "rb") as source:
            digest.update(f"file {path} {hashlib.sha256(source.read()).hexdigest()}\n".encode())
    return digest.hexdigest()


def commit():
    result = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def make_dry_run():
    """True under make -n, which still runs recipe lines that call make: such a step must leave no stamp."""
    words = os.environ.get("MAKEFLAGS", "").split()
    if words and not words[0].startswith("-") and "n" in words[0]:
        return True
    return any(word in ("-n", "--dry-run", "--just-print", "--recon") for word in words)


USAGE = "usage: stage.py NAME [--after STEP]... [--input PATH]... [--note TEXT] -- COMMAND [ARG ...]"


def parse(arguments):
    if len(arguments) < 3 or "--" not in arguments[1:]:
        sys.exit(USAGE)
    name = arguments[0]
    split = arguments.index("--", 1)
    options, command = arguments[1:split], arguments[split + 1:]
    if not command:
        sys.exit(USAGE)
    after, inputs, note = [], [], ""
    while options:
        option = options.pop(0)
        if option not in ("--after", "--input", "--note") or not options:
            sys.exit(USAGE)
        value = options.pop(0)
        if option == "--after":
            after.append(value)
        elif option == "--input":
            inputs.append(value)
        else:
            note = value
    return name, after, inputs, note, command


def main():
    name, after, inputs, note, command = parse(sys.argv[1:])
    stamp = os.path.join(STAMPS, f"{name}.stamp")
    try:
        key = stage_key(name, command, after, inputs, note)
    except ValueError as error:
        print(f"stage {name}: {error}", flush=True)
        return 2
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"stage {name}: no content key ({error}); running it", flush=True)
        key = None
    if key is not None and os.path.isfile(stamp):
        with open(stamp) as source:
            lines = source.read().splitlines()
        if lines and lines[0] == f"key {key}":
            print(f"stage {name}: skipped, done on the same sources ({'; '.join(lines[1:])})", flush=True)
            return 0
        print(f"stage {name}: its sources or command changed since its stamp; running it again", flush=True)
    if make_dry_run():
        print(f"stage {name}: make -n, so its stamp is left as it is", flush=True)
        return subprocess.call(command)
    if os.path.exists(stamp):
        os.remove(stamp)
    started = datetime.datetime.now(datetime.timezone.utc)
    print(f"stage {name}: started {started:%Y-%m-%d %H:%M:%S} UTC", flush=True)
    status = subprocess.call(command)
    ended = datetime.datetime.now(datetime.timezone.utc)
    minutes = (ended - started).total_seconds() / 60
    if status != 0:
        print(f"stage {name}: FAILED with exit status {status} after {minutes:.1f} min; no stamp written", flush=True)
        return status
    if key is not None:
        os.makedirs(STAMPS, exist_ok=True)
        with open(stamp, "w") as target:
            target.write(f"key {key}\ncommit {commit()}\nstarted {started:%Y-%m-%d %H:%M:%S} UTC\n"
                         f"minutes {minutes:.1f}\n")
    print(f"stage {name}: done in {minutes:.1f} min", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
