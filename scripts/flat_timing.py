#!/usr/bin/env python3
# Flat timing and clock arrival across the levels

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
CLOCK_SCRIPT = ROOT / "scripts" / "clock_report.tcl"
CORNER_LISTS = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
TIMING_CORNERS = ("SS", "FF")
CLOCK_CORNERS = ("SS", "TT", "FF")

PRINTING = threading.Lock()

# Setup is judged at SS, hold at SS and FF
JUDGED = {"SS": ("setup", "hold"), "FF": ("hold",)}


def platform_liberty(flow_home, flow_config, corner):
    """Cell Liberty of a corner, as the platform configuration lists it for the flow's threshold voltages."""
    variable = CORNER_LISTS[corner]
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(
        ["make", "--no-print-directory", "-C", flow_home, f"DESIGN_CONFIG={flow_config}", f"SF_ROOT={ROOT}",
         f"print-{variable}"],
        capture_output=True, text=True, env=environment)
    for line in result.stdout.splitlines():
        if line.startswith(variable + ":"):
            files = line.split(":", 1)[1].split()
            if files:
                return files
    raise SystemExit(f"FAIL no {variable} from {flow_config}: {result.stderr.strip()}")


# The kit's clock gates carry a condition on their falling CLK to GCLK arc. With scan_en held high, OpenSTA then
# stops the clock at every gate, and the gated registers lose their clock. A run-time copy without it is read.
GATE_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def runtime_liberty(path, directory):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text, count = GATE_CONDITION.subn(r"\1", text)
    if not count:
        return path
    copy = directory / Path(path).name.removesuffix(".gz")
    if not copy.is_file() or copy.stat().st_mtime < Path(path).stat().st_mtime:
        directory.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        print(f"wrote {copy} without the condition on {count} clock gate arcs", flush=True)
    return str(copy)


def parse_summary(path):
    figures = {"clocks": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            clock = figures["clocks"].setdefault(words[1], {"levels": []})
            if words[2] == "level":
                level, kind, count = words[3], words[4], int(words[5])
                values = [None if word == "none" else float(word) for word in words[6:11]]
                clock["levels"].append({"level": level, "kind": kind, "count": count, "min": values[0],
                                        "mean": values[1], "max": values[2], "spread": values[3],
                                        "offset": values[4]})
            else:
                clock[words[2]] = float(words[3])
        elif len(words) == 3:
            figures[(words[0], words[1])] = words[2]
        else:
            figures[words[0]] = words[1]
    return figures


def number(text):
    return float("inf") if text in ("inf", "none") else float(text)


class Session:
    def __init__(self, options, mode, corner, liberty):
        self.mode = mode
        self.corner = corner
        self.name = f"{mode}_{corner}"
        self.directory = Path(options.out) / self.name
        self.environment = {
            "FLAT_MODE": mode,
            "FLAT_CORNER": corner,
            "FLAT_TOP": options.top,
            "FLAT_OUT": str(self.directory),
            "FLAT_LIBERTY": " ".join(liberty),
            "FLAT_NETLISTS": " ".join(options.netlist),
            "FLAT_TOP_SPEF": options.spef,
            "FLAT_PARTITIONS": " ".join(f"{instance} {spef}" for instance, spef in options.partition),
            "FLAT_SDC": " ".join(options.sdc[mode]),
        }
        inputs = liberty + options.netlist + [options.spef] + [spef for _, spef in options.partition] \
            + options.sdc[mode] + [str(SESSION_SCRIPT), str(CLOCK_SCRIPT)]
        self.missing = [path for path in inputs if not Path(path).is_file()]
        stamps = [(path, Path(path).stat().st_mtime) for path in inputs if Path(path).is_file()]
        self.key = hashlib.sha256(json.dumps([self.environment, stamps]).encode()).hexdigest()
        self.summary = None
        self.failure = None

    def reusable(self):
        key_file = self.directory / "inputs.key"
        summary = self.directory / "summary.txt"
        return key_file.is_file() and key_file.read_text().strip() == self.key and summary.is_file() \
            and "complete 1" in summary.read_text()

    def run(self, options):
        if self.missing:
            self.failure = "missing file " + ", ".join(self.missing)
            return
        if self.reusable():
            print(f"[{self.name}] reusing the session of {self.directory / 'summary.txt'}", flush=True)
        else:
            self.execute(options)
            if self.failure:
                return
        try:
            self.summary = parse_summary(self.directory / "summary.txt")
        except (OSError, ValueError, IndexError) as error:
            self.failure = f"unparsed summary: {error}"

    def execute(self, options):
        self.directory.mkdir(parents=True, exist_ok=True)
        for stale in ("summary.txt", "inputs.key"):
            (self.directory / stale).unlink(missing_ok=True)
        environment = dict(os.environ, **self.environment)
        command = [options.sta, "-no_splash", "-threads", str(options.threads), "-exit", str(SESSION_SCRIPT)]
        log_path = self.directory / "session.log"
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
            expired = threading.Event()
            timer = threading.Timer(options.timeout, lambda: (expired.set(), process.kill()))
            timer.start()
            for line in process.stdout:
                log.write(line)
                if line.startswith("flat_timing:") or line.startswith("Error"):
                    with PRINTING:
                        print(f"[{self.name}] {line.rstrip()}", flush=True)
            process.wait()
            timer.cancel()
        if expired.is_set():
            self.failure = f"timed out after {options.timeout} s, see {log_path}"
        elif process.returncode != 0:
            self.failure = f"sta exited with {process.returncode}, see {log_path}"
        elif not (self.directory / "summary.txt").is_file():
            self.failure = f"no summary written, see {log_path}"
        else:
            (self.directory / "inputs.key").write_text(self.key + "\n")


def judge_timing(session, problems):
    figures = session.summary
    where = f"{session.mode} {session.corner}"
    for check in JUDGED.get(session.corner, ()):
        wns = number(figures[f"{check}_wns_ps"])
        if wns < 0:
            problems.append(f"{check} {where}: WNS {wns:.2f} ps, TNS {float(figures[f'{check}_tns_ps']):.2f} ps, "
                            f"{figures[f'{check}_violations']} endpoints")
    for name, text in (("unannotated_nets", "loaded nets without parasitics"),
                       ("partially_annotated_nets", "nets with parasitics missing at some loads"),
                       ("unconstrained_endpoints", "unconstrained endpoints")):
        if int(figures[name]) != 0:
            problems.append(f"{where}: {figures[name]} {text}, see {session.directory / 'timing.rpt'}")


def judge_clocks(session, options, problems):
    figures = session.summary
    where = f"{session.mode} {session.corner}"
    if int(figures["unclocked_register_pins"]) != 0:
        problems.append(f"clock {where}: {figures['unclocked_register_pins']} register clock pins without a clock "
                        f"arrival, see {session.directory / 'clocks.rpt'}")
    if not figures["clocks"]:
        problems.append(f"clock {where}: no clock found")
    for clock, values in sorted(figures["clocks"].items()):
        overall = [row for row in values["levels"] if row["level"] == "all"]
        if not overall or overall[0]["count"] == 0:
            problems.append(f"clock {where}: {clock} reaches no register")
            continue
        limit = values["period_ps"] * options.skew_percent / 100
        if values["deviation_ps"] > limit:
            problems.append(f"clock {where}: a register of {clock} lies {values['deviation_ps']:.2f} ps from the "
                            f"mean arrival, over the {limit:.2f} ps bound")


def timing_table(sessions, partitions):
    lines = ["Mode   Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS  Crossing setup  Crossing hold  "
             "Unannotated  Partial  Unconstrained  Seconds"]
    for session in sessions:
        figures = session.summary
        lines.append(f"{session.mode:6} {session.corner:6} {figures['setup_wns_ps']:>10} {figures['setup_tns_ps']:>10} "
                     f"{figures['hold_wns_ps']:>10} {figures['hold_tns_ps']:>10} "
                     f"{figures['boundary_setup_wns_ps']:>15} {figures['boundary_hold_wns_ps']:>14} "
                     f"{figures['unannotated_nets']:>12} {figures['partially_annotated_nets']:>8} "
                     f"{figures['unconstrained_endpoints']:>14} {figures['seconds']:>8}")
    if partitions and sessions:
        lines.append("")
        lines.append("Worst slack through each partition's pins (ps)")
        lines.append("Mode   Corner  Instance         Setup       Hold")
        for session in sessions:
            for instance, _ in partitions:
                figures = session.summary
                lines.append(f"{session.mode:6} {session.corner:6}  {instance:12} "
                             f"{figures[('boundary_setup_wns_ps', instance)]:>9} "
                             f"{figures[('boundary_hold_wns_ps', instance)]:>10}")
    return lines


def clock_table(sessions):
    lines = ["Mode   Corner  Clock     Level        Kind       Count      Min     Mean      Max   Spread   Offset"]
    for session in sessions:
        for clock, values in sorted(session.summary["clocks"].items()):
            for row in values["levels"]:
                cells = ["" if row[name] is None else f"{row[name]:.2f}"
                         for name in ("min", "mean", "max", "spread", "offset")]
                lines.append(f"{session.mode:6} {session.corner:6}  {clock:9} {row['level']:12} {row['kind']:10} "
                             f"{row['count']:5} " + " ".join(f"{cell:>8}" for cell in cells))
            lines.append(f"{session.mode:6} {session.corner:6}  {clock:9} largest distance from the mean "
                         f"{values.get('deviation_ps', float('nan')):.2f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Time every level's final netlist and parasitics in one session "
                                                 "a mode and corner.")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist of a level")
    parser.add_argument("--spef", required=True, help="parasitics of the top")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("INSTANCE", "SPEF"),
                        help="a partition instance and its parasitics")
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "FILES"),
                        help="constraint files of a mode, read in order")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of the macros, read at every corner")
    parser.add_argument("--flow-config", default=str(ROOT / "flow" / "sf_bank" / "config.mk"),
                        help="flow configuration whose platform lists the cell Liberty")
    parser.add_argument("--check", nargs="+", choices=("timing", "clock"), required=True)
    parser.add_argument("--corners", nargs="+", choices=CLOCK_CORNERS, default=list(CLOCK_CORNERS))
    parser.add_argument("--skew-percent", type=float, default=5.0,
                        help="largest distance of a register from its clock's mean arrival, in percent of the period")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default="sta")
    options = parser.parse_args()
    options.sdc = {mode: files.split() for mode, files in options.sdc}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    # Sessions that the checks need
    wanted = []
    for mode in options.sdc:
        corners = set()
        if "timing" in options.check:
            corners.update(TIMING_CORNERS)
        if "clock" in options.check:
            corners.update(CLOCK_CORNERS)
        wanted += [(mode, corner) for corner in CLOCK_CORNERS if corner in corners and corner in options.corners]
    liberty = {}
    for corner in sorted({corner for _, corner in wanted}):
        files = platform_liberty(flow_home, options.flow_config, corner) + options.macro_liberty
        missing = [path for path in files if not Path(path).is_file()]
        if missing:
            print(f"FAIL missing Liberty {', '.join(missing)}")
            return 1
        liberty[corner] = [runtime_liberty(path, Path(options.out).parent / "liberty") for path in files]
    sessions = [Session(options, mode, corner, liberty[corner]) for mode, corner in wanted]
    title = " and ".join({"timing": "timing", "clock": "clock arrival"}[check] for check in options.check)
    print(f"flat {title} of {options.top}: {len(sessions)} sessions ({', '.join(s.name for s in sessions)}), "
          f"{options.jobs} at a time", flush=True)

    started = time.time()
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = [(session, pool.submit(session.run, options)) for session in sessions]
        for session, future in running:
            try:
                future.result()
            except Exception as error:
                session.failure = f"session stopped: {error}"

    # Judge the sessions
    problems = []
    for session in sessions:
        if session.failure:
            problems.append(f"{session.name}: {session.failure}")
            continue
        try:
            if session.summary.get("complete") != "1":
                raise KeyError("complete")
            if "timing" in options.check:
                judge_timing(session, problems)
            if "clock" in options.check:
                judge_clocks(session, options, problems)
        except (KeyError, ValueError) as error:
            problems.append(f"{session.name}: unparsed summary, no figure {error}")
            session.failure = "unparsed"
    finished = [session for session in sessions if not session.failure]

    lines = [f"Flat {title} check of {options.top}",
             f"Netlists: {', '.join(options.netlist)}",
             f"Parasitics: {', '.join([options.spef] + [f'{spef} at {name}' for name, spef in options.partition])}",
             ""]
    try:
        if "timing" in options.check:
            lines += timing_table(finished, options.partition) + [""]
        if "clock" in options.check:
            lines += [f"Clock arrival (ps); every register must lie within {options.skew_percent:g}% of its clock's "
                      f"period of the mean"] + clock_table(finished) + [""]
    except (KeyError, TypeError, ValueError) as error:
        problems.append(f"unparsed summary, no figure {error}")
    lines += [f"FAIL {problem}" for problem in problems]
    verdict = "FAIL" if problems else "PASS"
    lines.append(f"{verdict} flat {title} of {options.top}: {len(sessions)} sessions, "
                 f"{len(problems)} problems, {time.time() - started:.0f} s")
    name = "_".join(options.check)
    Path(options.out).mkdir(parents=True, exist_ok=True)
    (Path(options.out) / f"{name}.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
