#!/usr/bin/env python3
# Sign-off record rows

import argparse
import csv
import json
import pathlib
import sys

FIGURES = [
    "bench_cycles", "bench_hint_per_kcycle", "bench_latency_cycles", "bench_pt_latency_cycles",
    "bench_req_per_kcycle", "bench_req_per_kcycle_random", "cell_area_um2", "core_area_um2",
    "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]

parser = argparse.ArgumentParser(description="Write a level's rows of runs/signoff.csv from a sign-off report")
parser.add_argument("report", help="report.json of a full signoff run")
parser.add_argument("--table", default="runs/signoff.csv")
args = parser.parse_args()

# Read the run's figures
report = json.loads(pathlib.Path(args.report).read_text())
level = report["name"]
figures = report["figures"]
missing = [name for name in FIGURES if name not in figures]
if missing:
    sys.exit(f"record_signoff: {args.report} has no figure {', '.join(missing)}")
if report.get("not_run"):
    sys.exit(f"record_signoff: {args.report} is not a full run (not run: {', '.join(report['not_run'])})")

# Replace the level's rows and keep the others
table = pathlib.Path(args.table)
with table.open() as handle:
    rows = [row for row in csv.DictReader(handle) if row["name"] != level]
for name in FIGURES:
    value = float(figures[name])
    text = str(int(value)) if value.is_integer() else f"{value:.6g}"
    rows.append({"name": level, "figure": name, "value": text})
rows.sort(key=lambda row: row["name"])
with table.open("w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"record_signoff: wrote {len(FIGURES)} rows of {level} to {table}")
