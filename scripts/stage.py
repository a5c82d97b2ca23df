#!/usr/bin/env python3
"""Run one stage of the full build, or skip it when it has run to completion on the same sources.

    stage.py NAME -- COMMAND [ARG ...]

A full build from a clean checkout (make signoff) takes longer than one working session on this
machine, and a later session gets the build folder back with the checkout laid anew, so every file has
a new date. The stage's key is therefore taken from content: a SHA-256 over the stage's name, its
command and every tracked file of the checkout that the build reads (all but the README, doc/, runs/,
.ci/, signoff/pending and the top's generated power-source list, which the build writes itself). A stage
whose command exits 0 writes build/stamps/NAME.stamp with its key; the next call with the same key
prints the stamp and skips the command. A stage that fails, or is stopped, writes no stamp and runs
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
EXCLUDED_PREFIXES = ("README", "doc/", "runs/", ".ci/")
EXCLUDED_FILES = {"signoff/pending", "signoff/sf_slice_power.toml"}


def source_files():
    listing = subprocess.run(["git", "-C", ROOT, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, check=True).stdout.decode()
    names = sorted(set(name for name in listing.split("\0") if name))
    return [name for name in names
            if not name.startswith(EXCLUDED_PREFIXES) and name not in EXCLUDED_FILES and not name.startswith("build/")]


def stage_key(name, command):
    digest = hashlib.sha256()
    digest.update(f"stage {name}\n".encode())
    digest.update(("command " + "\0".join(command) + "\n").encode())
    for path in source_files():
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


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: stage.py NAME -- COMMAND [ARG ...]")
    name, command = sys.argv[1], sys.argv[3:]
    stamp = os.path.join(STAMPS, f"{name}.stamp")
    try:
        key = stage_key(name, command)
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
