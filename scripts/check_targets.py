#!/usr/bin/env python3
"""Target checks that sign-off leaves to the project."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib

SCRIPT = os.path.abspath(__file__)

# Bounds. Revision A's bank is aimed at 54% x 20,000 / 21,600 = 50.0%, so that revision B's extra
# cells bring it to its own 54% in the same outline, and both partitions get two points either way.
UTILIZATION = {"sf_bank": (0.48, 0.52), "sf_frontend": (0.54, 0.58)}
# Revision B's bank keeps A's outline and is aimed at the specification's 54%, with the same two points
UTILIZATION_B_BANK = (0.52, 0.56)
CHANNEL_MAX_UM = 12.0
SLVT_MAX = 0.35
IR_TOTAL_PCT = 3.0
# The drops of a partition and the top add, so each gets half of the 3% of a rail
IR_SHARE_PCT = {"sf_bank": 1.5, "sf_frontend": 1.5, "sf_slice": 1.5}
RAILS = ("VDD", "VSS")

# Cell classes
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
SLVT = re.compile(r"_SL$")

DATABASES = [
    ("bank-place", "sf_bank", "place"),
    ("bank-cts", "sf_bank", "cts"),
    ("bank-final", "sf_bank", "final"),
    ("frontend-place", "sf_frontend", "place"),
    ("frontend-cts", "sf_frontend", "cts"),
    ("frontend-final", "sf_frontend", "final"),
    ("top", "sf_slice", "top"),
]
REQUIRED = {"bank-place", "frontend-place", "top"}
CHECKS = ("utilization", "channels", "slvt", "ir")


class CheckError(Exception):
    pass


# Database facts, run inside openroad -python

def dump(odb, out, edit):
    from openroad import Design, Tech

    # Keep the Tech object referenced, or OpenROAD crashes when it is collected
    tech = Tech()
    design = Design(tech)
    design.readDb(odb)
    if edit:
        print(f"check_targets: applying {edit} to {odb}")
        design.evalTclString(f"source {{{edit}}}")
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]

    cells = {kind: {"count": 0, "area": 0.0, "slvt": 0} for kind in ("logic", "physical")}
    blocks = []
    registers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks.append({"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox())})
            continue
        kind = "physical" if master.getType() in PHYSICAL_ONLY else "logic"
        cells[kind]["count"] += 1
        cells[kind]["area"] += master.getWidth() * master.getHeight() / scale / scale
        if SLVT.search(master.getName()):
            cells[kind]["slvt"] += 1
        if REGISTER.match(master.getName()):
            bbox = inst.getBBox()
            registers.append([(bbox.xMin() + bbox.xMax()) / 2 / scale, (bbox.yMin() + bbox.yMax()) / 2 / scale])
    facts = {"design": block.getName(), "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "blocks": blocks, "cells": cells, "registers": registers}
    with open(out, "w") as handle:
        json.dump(facts, handle)


def read_database(key, path, edit, out_dir):
    out = os.path.join(out_dir, f"{key}.json")
    if os.path.exists(out):
        os.remove(out)
    command = ["openroad", "-python", "-no_splash", "-exit", SCRIPT, "--dump", os.path.abspath(path),
               "--json", out]
    if edit:
        command += ["--edit", os.path.abspath(edit)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"OpenROAD could not read {path}: {error}")
    for line in result.stdout.splitlines():
        if line.startswith("check_targets:"):
            print(line)
    if result.returncode != 0 or not os.path.exists(out):
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise CheckError(f"OpenROAD could not read {path}: {' / '.join(tail)}")
    with open(out) as handle:
        return json.load(handle)


# Results

class Results:
    def __init__(self):
        self.lines = []
        self.judged = 0
        self.failed = []

    def say(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def judge(self, check, item, figure, bound, passed):
        self.judged += 1
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failed.append(f"{check} {item}")
        self.say(f"{check:<12} {item:<34} {figure:<28} {bound:<24} {verdict}")

    def cannot(self, check, item, reason):
        self.judge(check, item, "-", reason, False)

    def info(self, check, item, text):
        self.say(f"{check:<12} {item:<34} {text}")


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# Utilization of each partition

def check_utilization(results, facts, errors, windows=UTILIZATION):
    for level, (low, high) in windows.items():
        for key, key_level, stage in DATABASES:
            if key_level != level:
                continue
            item = f"{level} {stage}"
            if key in errors:
                if stage == "place":
                    results.cannot("utilization", item, errors[key])
                else:
                    results.info("utilization", item, f"not read: {errors[key]}")
                continue
            data = facts[key]
            logic = data["cells"]["logic"]
            free = area(data["core"]) - sum(area(block["box"]) for block in data["blocks"])
            if logic["count"] == 0 or free <= 0:
                results.cannot("utilization", item, f"{logic['count']} cells, {free:.0f} um2 free")
                continue
            figure = logic["area"] / free
            text = f"{100 * figure:.1f}% ({logic['area']:.0f} of {free:.0f} um2)"
            if stage == "place":
                results.judge("utilization", item, text, f"{100 * low:.0f}% to {100 * high:.0f}%",
                              low <= figure <= high)
            else:
                results.info("utilization", item, f"{text}, information only")


# Plain channels at the top

def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def free_of(rect, partitions, skip):
    for other in partitions:
        if other["name"] in skip:
            continue
        box = other["box"]
        if overlap(rect[0], rect[2], box[0], box[2]) > 1e-6 and overlap(rect[1], rect[3], box[1], box[3]) > 1e-6:
            return False
    return True


def registers_in(rect, registers):
    return sum(1 for x, y in registers if rect[0] < x < rect[2] and rect[1] < y < rect[3])


def find_gaps(data):
    partitions = sorted(data["blocks"], key=lambda block: (block["box"][1], block["box"][0]))
    die = data["die"]
    between = []

    # Find facing pairs of partitions with nothing between them
    for first in partitions:
        for second in partitions:
            a, b = first["box"], second["box"]
            if b[0] >= a[2] - 1e-6 and overlap(a[1], a[3], b[1], b[3]) > 1e-6:
                rect = [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]
                width = rect[2] - rect[0]
            elif b[1] >= a[3] - 1e-6 and overlap(a[0], a[2], b[0], b[2]) > 1e-6:
                rect = [max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]]
                width = rect[3] - rect[1]
            else:
                continue
            if free_of(rect, partitions, {first["name"], second["name"]}):
                between.append({"name": f"{first['name']} to {second['name']}", "rect": rect, "width": width})

    # Find partition sides that face a die edge over their whole length
    sides = {"west": [], "east": [], "south": [], "north": []}
    for part in partitions:
        box = part["box"]
        faces = {
            "west": [die[0], box[1], box[0], box[3]],
            "east": [box[2], box[1], die[2], box[3]],
            "south": [box[0], die[1], box[2], box[1]],
            "north": [box[0], box[3], box[2], die[3]],
        }
        for side, rect in faces.items():
            if free_of(rect, partitions, {part["name"]}):
                sides[side].append({"names": [part["name"]], "rect": rect})

    # Merge neighbours on one die edge at equal depth into one strip, when nothing stands between them
    edge_gaps = []
    for side, found in sides.items():
        along = (1, 3) if side in ("west", "east") else (0, 2)
        found.sort(key=lambda gap: gap["rect"][along[0]])
        merged = []
        for gap in found:
            if merged:
                last = merged[-1]
                same_depth = all(abs(last["rect"][i] - gap["rect"][i]) < 1e-3 for i in (set(range(4)) - set(along)))
                bridge = list(last["rect"])
                bridge[along[0]] = last["rect"][along[1]]
                bridge[along[1]] = gap["rect"][along[0]]
                if same_depth and free_of(bridge, partitions, set()):
                    last["rect"][along[1]] = gap["rect"][along[1]]
                    last["names"] += gap["names"]
                    continue
            merged.append({"names": list(gap["names"]), "rect": list(gap["rect"])})
        for gap in merged:
            rect = gap["rect"]
            width = rect[2] - rect[0] if side in ("west", "east") else rect[3] - rect[1]
            names = gap["names"][0] if len(gap["names"]) == 1 else f"{gap['names'][0]}..{gap['names'][-1]}"
            edge_gaps.append({"name": f"{names} to {side} edge", "rect": rect, "width": width})
    return between, edge_gaps


def check_channels(results, facts, errors):
    if "top" in errors:
        results.cannot("channels", "sf_slice", errors["top"])
        return
    data = facts["top"]
    if len(data["blocks"]) < 2:
        results.cannot("channels", "sf_slice", f"{len(data['blocks'])} partition instances found")
        return
    between, edge_gaps = find_gaps(data)
    bound = f"at most {CHANNEL_MAX_UM:g} um"

    # Judge every gap between two partitions, whatever it holds
    for gap in between:
        held = registers_in(gap["rect"], data["registers"])
        note = f" ({held} top registers)" if held else ""
        results.judge("channels", gap["name"], f"{gap['width']:.3f} um{note}", bound,
                      gap["width"] <= CHANNEL_MAX_UM + 1e-6)

    # A gap to the die edge that holds top registers is one of the top's own areas
    for gap in edge_gaps:
        held = registers_in(gap["rect"], data["registers"])
        if held:
            results.info("channels", gap["name"], f"{gap['width']:.3f} um, top area with {held} registers, not a channel")
        else:
            results.judge("channels", gap["name"], f"{gap['width']:.3f} um", bound,
                          gap["width"] <= CHANNEL_MAX_UM + 1e-6)
    if not between:
        results.cannot("channels", "sf_slice", "no gap between partitions found")


# SLVT share of each level

def check_slvt(results, facts, errors):
    latest = {}
    for key, level, stage in DATABASES:
        item = f"{level} {stage}" if stage != "top" else level
        if key in errors:
            if key in REQUIRED:
                results.cannot("slvt", item, errors[key])
            else:
                results.info("slvt", item, f"not read: {errors[key]}")
            continue
        cells = facts[key]["cells"]
        logic = cells["logic"]
        if logic["count"] == 0:
            results.cannot("slvt", item, "no logic cells found")
            continue
        share = logic["slvt"] / logic["count"]
        every = logic["count"] + cells["physical"]["count"]
        results.judge("slvt", item, f"{100 * share:.1f}% of {logic['count']} cells", f"at most {100 * SLVT_MAX:.0f}%",
                      share <= SLVT_MAX)
        slvt_all = logic["slvt"] + cells["physical"]["slvt"]
        results.info("slvt", item, f"{100 * slvt_all / every:.1f}% of {every} cells with taps, fill and decap, information only")
        latest[level] = logic

    # Add up the whole slice from the latest database of each level
    if set(latest) == {"sf_bank", "sf_frontend", "sf_slice"}:
        copies = {"sf_slice": 1}
        for block in facts["top"]["blocks"]:
            copies[block["master"]] = copies.get(block["master"], 0) + 1
        slvt = sum(copies.get(level, 0) * latest[level]["slvt"] for level in latest)
        count = sum(copies.get(level, 0) * latest[level]["count"] for level in latest)
        if count:
            results.info("slvt", "slice, all levels", f"{100 * slvt / count:.1f}% of {count} cells "
                         f"({copies.get('sf_bank', 0)} banks), information only")


# IR drop shared between the levels

def read_drops(path, level):
    if not path or not os.path.exists(path):
        raise CheckError(f"no sign-off report at {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"unreadable {path}: {error}")
    if report.get("top") != level:
        raise CheckError(f"{path} is a report of {report.get('top')}, not {level}")
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise CheckError(f"{path} has no IR drop figures (check not run)")
    drops = {}
    for item in ir["items"]:
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), item.get("status", "?"))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{path} has no drop figure for {', '.join(missing)}")
    return drops


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no ir_drop_pct in {path}: {error}")


def check_ir(results, reports, limits):
    drops = {}
    for level in ("sf_bank", "sf_frontend", "sf_slice"):
        try:
            drops[level] = read_drops(reports[level], level)
        except CheckError as error:
            results.cannot("ir", f"{level} drop", str(error))
            continue
        for rail in RAILS:
            value, status = drops[level][rail]
            results.info("ir", f"{level} {rail}", f"{value:.3f}%, share {IR_SHARE_PCT[level]:g}%, "
                         f"judged by sign-off: {status}")

    # Hold each level's sign-off limit to its share
    for level in ("sf_bank", "sf_frontend", "sf_slice"):
        try:
            limit = read_limit(limits[level])
        except CheckError as error:
            results.cannot("ir", f"{level} share", str(error))
            continue
        results.judge("ir", f"{level} share", f"sign-off limit {limit:g}%", f"at most {IR_SHARE_PCT[level]:g}%",
                      limit <= IR_SHARE_PCT[level] + 1e-9)

    # Add each partition's drop to the top's, rail by rail
    for level in ("sf_bank", "sf_frontend"):
        for rail in RAILS:
            item = f"{level} + sf_slice {rail}"
            if level not in drops or "sf_slice" not in drops:
                absent = " and ".join(name for name in (level, "sf_slice") if name not in drops)
                results.cannot("ir", item, f"no figure for {absent}")
                continue
            part, top = drops[level][rail][0], drops["sf_slice"][rail][0]
            results.judge("ir", item, f"{part:.3f}% + {top:.3f}% = {part + top:.3f}%", f"at most {IR_TOTAL_PCT:g}%",
                          part + top <= IR_TOTAL_PCT + 1e-9)


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    for key, level, stage in DATABASES:
        parser.add_argument(f"--{key}", default="", help=f"{level} database ({stage})")
    for name in ("bank", "frontend", "top"):
        parser.add_argument(f"--{name}-report", default="", help=f"sign-off report.json of the {name}")
        parser.add_argument(f"--{name}-limits", default="", help=f"limits file of the {name}")
    parser.add_argument("--edit", action="append", default=[], metavar="DATABASE=TCL",
                        help="Tcl applied in memory to one database before it is measured")
    parser.add_argument("--only", default=",".join(CHECKS), help="comma-separated checks to run")
    parser.add_argument("--out", default="build/own_targets", help="folder for the report")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--revision", choices=("a", "b"), default="a",
                        help="revision of the bank databases given, which sets the bank's utilization window")
    args = parser.parse_args()

    if args.dump:
        dump(args.dump, args.json, args.edit[0] if args.edit else "")
        return

    only = [name for name in args.only.split(",") if name]
    unknown = set(only) - set(CHECKS)
    if unknown:
        sys.exit(f"check_targets: unknown checks {sorted(unknown)}")
    edits = {}
    for entry in args.edit:
        key, _, path = entry.partition("=")
        if key not in {k for k, _, _ in DATABASES} or not os.path.exists(path):
            sys.exit(f"check_targets: bad --edit {entry}")
        edits[key] = path
    os.makedirs(args.out, exist_ok=True)
    results = Results()

    # Read the databases that the chosen checks need
    needed = set()
    if {"utilization", "slvt"} & set(only):
        needed |= {key for key, level, _ in DATABASES if level != "sf_slice" or "slvt" in only}
    if {"channels", "slvt"} & set(only):
        needed.add("top")
    facts, errors = {}, {}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for key in sorted(needed):
            path = getattr(args, key.replace("-", "_"))
            if not path:
                errors[key] = "no database given"
            elif not os.path.exists(path):
                errors[key] = f"not built yet ({path})" if key not in REQUIRED else f"missing {path}"
            else:
                results.say(f"check_targets: reading {key} from {path}")
                jobs[key] = pool.submit(read_database, key, path, edits.get(key), args.out)
        for key, job in jobs.items():
            try:
                facts[key] = job.result()
            except CheckError as error:
                errors[key] = str(error)

    if "utilization" in only:
        windows = dict(UTILIZATION)
        if args.revision == "b":
            windows["sf_bank"] = UTILIZATION_B_BANK
        check_utilization(results, facts, errors, windows)
    if "channels" in only:
        check_channels(results, facts, errors)
    if "slvt" in only:
        check_slvt(results, facts, errors)
    if "ir" in only:
        reports = {"sf_bank": args.bank_report, "sf_frontend": args.frontend_report, "sf_slice": args.top_report}
        limits = {"sf_bank": args.bank_limits, "sf_frontend": args.frontend_limits, "sf_slice": args.top_limits}
        check_ir(results, reports, limits)

    if results.failed:
        results.say(f"check_targets: FAIL ({len(results.failed)} of {results.judged} checks failed: "
                    f"{', '.join(results.failed)})")
    elif results.judged == 0:
        results.say("check_targets: FAIL (nothing was judged)")
    else:
        results.say(f"check_targets: PASS ({results.judged} checks)")
    with open(os.path.join(args.out, "targets.txt"), "w") as handle:
        handle.write("\n".join(results.lines) + "\n")
    sys.exit(1 if results.failed or results.judged == 0 else 0)


if __name__ == "__main__":
    main()
