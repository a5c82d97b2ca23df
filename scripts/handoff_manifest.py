#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import datetime
import hashlib
import os
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
COLUMNS = ("level", "file", "kind", "corner", "mode", "bytes", "sha256", "source", "source_modified", "commit",
           "tree", "run")


def expected_views(level, design):
    """Each view of a level: file name, kind, corner, mode, and a line that the file must contain."""
    yield f"{level}.gds", "gds", "", "", None
    yield f"{level}.lef", "lef", "", "", f"MACRO {design}"
    for corner in CORNERS:
        yield f"{level}_{corner}.lib", "liberty", corner, "", f'cell ("{design}")'
    yield f"{level}.v", "netlist", "", "", f"module {design}"
    yield f"{level}_power.v", "netlist_power", "", "", f"module {design}"
    # One extraction serves every corner, since the platform's rules hold one process model
    yield f"{level}.spef", "spef", "all", "", f'*DESIGN "{design}"'
    for mode in MODES:
        yield f"{level}_{mode}.sdc", "sdc", "", mode, "create_clock"


def contains(path, text):
    with open(path, "rb") as handle:
        for line in handle:
            if text.encode() in line:
                return True
    return False


def is_gds(path):
    with open(path, "rb") as handle:
        return handle.read(4) == b"\x00\x06\x00\x02"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def modified(path):
    stamp = datetime.datetime.fromtimestamp(os.stat(path).st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%dT%H:%M:%SZ")


def repository_state(root):
    commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True, capture_output=True,
                            text=True).stdout.strip()
    changes = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"], check=True,
                             capture_output=True, text=True).stdout.strip()
    return commit, "modified" if changes else "clean"


def relative(path, root):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def write_level(arguments):
    root = os.path.abspath(arguments.root)
    folder = os.path.join(arguments.dir, arguments.level)
    commit, tree = repository_state(root)
    print(f"Checking the hand-off views of {arguments.level} in {folder}")

    # Check every view, then list it
    rows = []
    faults = []
    for name, kind, corner, mode, marker in expected_views(arguments.level, arguments.design):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            faults.append(f"{name}: missing")
            continue
        if os.path.getsize(path) == 0:
            faults.append(f"{name}: empty")
            continue
        if kind == "gds" and not is_gds(path):
            faults.append(f"{name}: no GDS header")
            continue
        if marker and not contains(path, marker):
            faults.append(f"{name}: no line with '{marker}'")
            continue
        source = arguments.gds if kind == "gds" else arguments.database
        rows.append({
            "level": arguments.level,
            "file": os.path.relpath(path, arguments.dir),
            "kind": kind,
            "corner": corner,
            "mode": mode,
            "bytes": os.path.getsize(path),
            "sha256": sha256(path),
            "source": relative(source, root),
            "source_modified": modified(source),
            "commit": commit,
            "tree": tree,
            "run": arguments.run,
        })
        print(f"  {name}: {kind} {corner or mode or ''} {os.path.getsize(path)} bytes")

    if faults:
        for fault in faults:
            print(f"  FAULT {fault}")
        print(f"{arguments.level}: {len(faults)} of the hand-off views are faulty")
        return 1

    # Write the level's part of the manifest
    with open(os.path.join(folder, "files.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"{arguments.level}: {len(rows)} views listed")
    return 0


def join(arguments):
    rows = []
    for part in arguments.parts:
        if not os.path.isfile(part):
            print(f"no level list {part}")
            return 1
        with open(part, newline="") as handle:
            rows.extend(csv.DictReader(handle))
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"Wrote {arguments.out}: {len(rows)} views of {len(arguments.parts)} levels")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="check one level's views and list them")
    level.add_argument("--dir", required=True, help="hand-off folder")
    level.add_argument("--level", required=True)
    level.add_argument("--design", required=True, help="module name of the level")
    level.add_argument("--database", required=True)
    level.add_argument("--gds", required=True, help="GDS that was copied")
    level.add_argument("--run", default="", help="record number in runs/")
    level.add_argument("--root", default=".", help="repository")
    combined = commands.add_parser("join", help="join the levels' lists into the manifest")
    combined.add_argument("--out", required=True)
    combined.add_argument("parts", nargs="+")
    arguments = parser.parse_args()
    return write_level(arguments) if arguments.command == "level" else join(arguments)


if __name__ == "__main__":
    sys.exit(main())
