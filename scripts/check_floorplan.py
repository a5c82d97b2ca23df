#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Floorplan and scan targets per level
TARGETS = {
    "sf_bank": {
        "utilization": (0.45, 0.56),
        "pin_sides": [
            ("south", ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*", "req_*", "hint_*", "rsp_*", "snp_*"]),
            ("north", ["cfg_*", "init_done", "event_pulse*"]),
        ],
        "macros": [
            # instance pattern, orientation, edge that the macro must touch
            ("*u_tag_low*", "MY", "north"),
            ("*u_tag_high*", "R0", "north"),
            ("*u_presence_low*", "MY", "north"),
            ("*u_presence_high*", "R0", "north"),
            ("*u_recency*", "MY", "west"),
        ],
        "channels": [("*u_tag_low*", "*u_tag_high*"), ("*u_presence_low*", "*u_presence_high*")],
        "channel_um": 10.0,
    },
    "sf_frontend": {
        "utilization": (0.50, 0.62),
        "pin_sides": [
            ("south", ["clk", "scan_en", "scan_in*", "scan_out*", "mesh_*"]),
            ("west", ["bank_*\\[0\\]", "bank_req_data\\[*\\]", "bank_hint_data\\[*\\]",
                      "bank_rsp_data\\[*\\]", "bank_snp_data\\[*\\]"]),
            ("north", ["rst_n", "banks_ready", "event_pulse*"]),
        ],
        "lane_sides": ["west", "north", "north", "east"],
        "macros": [],
        "channels": [],
    },
}
SCAN_CHAINS = 2
ROUTING_LAYERS = ("M2", "M6")
SUPPLY_PIN_LAYER = "M6"
MACRO_KEEPOUT_UM = 2.0
LANE_WIDTHS = {"bank_req_data": 62, "bank_hint_data": 49, "bank_rsp_data": 32, "bank_snp_data": 94}

DUMP_TCL = r"""
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_db $::env(CHECK_ODB)
if {$::env(CHECK_EDIT) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set out [open $::env(CHECK_JSON) w]
proc um {value} { return [format %.4f [ord::dbu_to_microns $value]] }
proc box {rect} { return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]" }
puts $out "{\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
puts $out "\"ports\": \["
set first 1
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {!$first} { puts $out "," }
      set first 0
      puts -nonewline $out "{\"name\": \"[$bterm getName]\", \"type\": \"[$bterm getSigType]\", \"layer\": \"[[$shape getTechLayer] getName]\", \"box\": [box $shape], \"status\": \"[$bpin getPlacementStatus]\"}"
    }
  }
}
puts $out "\], \"insts\": \["
set first 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$first} { puts $out "," }
  set first 0
  set si ""
  set qn ""
  set clk ""
  foreach {pin var} {SI si QN qn CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set $var [[$iterm getNet] getName] }
  }
  puts -nonewline $out "{\"name\": \"[string map {\\ \\\\ \" \\\"} [$inst getName]]\", \"master\": \"[$master getName]\", \"block\": [expr {[$master isBlock]}], \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]], \"si\": \"[string map {\\ \\\\ \" \\\"} $si]\", \"qn\": \"[string map {\\ \\\\ \" \\\"} $qn]\", \"clk\": \"[string map {\\ \\\\ \" \\\"} $clk]\"}"
}
puts $out "\], \"port_nets\": {"
set first 1
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {!$first} { puts $out "," }
  set first 0
  puts -nonewline $out "\"[$bterm getName]\": \"[string map {\\ \\\\ \" \\\"} [$net getName]]\""
}
puts $out "}, \"buffers\": {"
set first 1
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set in [[$inst findITerm A] getNet]
  set outnet [[$inst findITerm Y] getNet]
  if {$in eq "NULL" || $outnet eq "NULL"} continue
  if {!$first} { puts $out "," }
  set first 0
  puts -nonewline $out "\"[string map {\\ \\\\ \" \\\"} [$in getName]]\": \"[string map {\\ \\\\ \" \\\"} [$outnet getName]]\""
}
puts $out "}}"
close $out
"""


def read_settings(config):
    """Read the exported make variables of a level's config and the files it includes."""
    settings = {}
    pending = [config]
    while pending:
        path = pending.pop(0)
        text = open(path).read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            match = re.match(r"include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)", line)
            if match:
                pending.append(os.path.normpath(os.path.join(os.path.dirname(config), match.group(1))))
                continue
            match = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def dump(odb, edit):
    """Write the database's floorplan facts to JSON through OpenROAD."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    env = dict(os.environ)
    env["TECH_LEF"] = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    env["SC_LEFS"] = " ".join(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL"))
    env["MACRO_LEFS"] = " ".join(os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef"))
    env["CHECK_ODB"] = odb
    env["CHECK_EDIT"] = edit or ""
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        env["CHECK_JSON"] = os.path.join(work, "floorplan.json")
        open(script, "w").write(DUMP_TCL)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=env,
                                capture_output=True, text=True, timeout=600)
        for line in result.stdout.splitlines():
            if line.startswith("check_floorplan:"):
                print(line)
        if result.returncode != 0 or not os.path.exists(env["CHECK_JSON"]):
            sys.exit(f"FAIL: OpenROAD could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return json.load(open(env["CHECK_JSON"]))


def edge_of(box, die, tolerance=0.5):
    """Return the die edge that a pin shape touches."""
    x0, y0, x1, y1 = box
    if y0 <= die[1] + tolerance:
        return "south"
    if y1 >= die[3] - tolerance:
        return "north"
    if x0 <= die[0] + tolerance:
        return "west"
    if x1 >= die[2] - tolerance:
        return "east"
    return "inside"


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check(level, facts, settings):
    failures = []
    target = TARGETS[level]
    die, core = facts["die"], facts["core"]
    insts = facts["insts"]
    macros = [inst for inst in insts if inst["block"]]
    cells = [inst for inst in insts if not inst["block"]]

    # Check utilization
    free = area(core) - sum(area(macro["box"]) for macro in macros)
    logic = [cell for cell in cells if not re.match(r"(TAPCELL|FILLER|DECAP)", cell["master"])]
    utilization = sum(area(cell["box"]) for cell in logic) / free
    low, high = target["utilization"]
    print(f"utilization {utilization:.3f} ({len(logic)} cells, {free:.0f} um2 free of macros)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.3f} outside {low} to {high}")

    # Check that every cell is placed and clear of the macros' keep-outs
    for cell in cells:
        if cell["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            failures.append(f"cell {cell['name']} is {cell['status']}")
            break
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        keepout = (x0 - MACRO_KEEPOUT_UM + 0.01, y0 - MACRO_KEEPOUT_UM + 0.01,
                   x1 + MACRO_KEEPOUT_UM - 0.01, y1 + MACRO_KEEPOUT_UM - 0.01)
        intruders = [cell["name"] for cell in logic
                     if cell["box"][0] < keepout[2] and cell["box"][2] > keepout[0]
                     and cell["box"][1] < keepout[3] and cell["box"][3] > keepout[1]]
        if intruders:
            failures.append(f"{len(intruders)} cells inside the keep-out of {macro['name']}, first {intruders[0]}")

    # Check macro orientation and edges
    for pattern, orient, edge in target["macros"]:
        found = [macro for macro in macros if fnmatch.fnmatchcase(macro["name"], pattern)]
        if len(found) != 1:
            failures.append(f"{len(found)} macros match {pattern}, expected one")
            continue
        macro = found[0]
        if macro["orient"] != orient:
            failures.append(f"macro {macro['name']} is {macro['orient']}, expected {orient}")
        if macro["status"] not in ("FIRM", "LOCKED", "FIXED"):
            failures.append(f"macro {macro['name']} is {macro['status']}, not fixed")
        side = {"north": abs(macro["box"][3] - core[3]), "west": abs(macro["box"][0] - core[0])}[edge]
        if side > 0.5:
            failures.append(f"macro {macro['name']} is {side:.2f} um from the core's {edge} edge")
    if len(macros) != len(target["macros"]):
        failures.append(f"{len(macros)} macros, expected {len(target['macros'])}")
    for left, right in target["channels"]:
        pair = [next((m for m in macros if fnmatch.fnmatchcase(m["name"], p)), None) for p in (left, right)]
        if None in pair:
            continue
        gap = pair[1]["box"][0] - pair[0]["box"][2]
        if gap < target["channel_um"] - 0.1:
            failures.append(f"pin channel between {pair[0]['name']} and {pair[1]['name']} is {gap:.2f} um")

    # Check pin sides and layers
    signal_ports = [port for port in facts["ports"] if port["type"] not in ("POWER", "GROUND")]
    for port in signal_ports:
        edge = edge_of(port["box"], die)
        if port["layer"] not in ("M4", "M5"):
            failures.append(f"port {port['name']} is on {port['layer']}")
        expected = None
        for side, patterns in target["pin_sides"]:
            if any(fnmatch.fnmatchcase(port["name"], pattern) for pattern in patterns):
                expected = side
                break
        match = re.match(r"(bank_\w+_data)\[(\d+)\]$", port["name"]) or re.match(r"(bank_\w+)\[(\d+)\]$", port["name"])
        if "lane_sides" in target and match:
            width = LANE_WIDTHS.get(match.group(1), 1)
            expected = target["lane_sides"][int(match.group(2)) // width]
        if expected and edge != expected:
            failures.append(f"port {port['name']} is on the {edge} edge, expected {expected}")
    supply = [port for port in facts["ports"] if port["type"] in ("POWER", "GROUND")]
    if not supply or any(port["layer"] != SUPPLY_PIN_LAYER for port in supply):
        failures.append(f"supply pins must all be on {SUPPLY_PIN_LAYER}")

    # Check the flow's routing layers
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        failures.append(f"routing layers {layers[0]} to {layers[1]}, expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")

    # Trace the scan chains from scan_in to scan_out, through port buffers
    plain = [cell["name"] for cell in cells if re.match(r"DFFH(QN|Q)x", cell["master"])]
    if plain:
        failures.append(f"{len(plain)} flops not swapped for scan flops, first {plain[0]}")
    scan = {cell["name"]: cell for cell in cells if cell["master"].startswith("SDFH")}
    by_si = {}
    for cell in scan.values():
        by_si.setdefault(cell["si"], []).append(cell)
    buffers = facts["buffers"]
    on_chain = set()
    for index in range(SCAN_CHAINS):
        net = facts["port_nets"].get(f"scan_in[{index}]")
        out_net = facts["port_nets"].get(f"scan_out[{index}]")
        if net is None or out_net is None:
            failures.append(f"scan_in[{index}] or scan_out[{index}] is not connected")
            continue
        if net in buffers and net not in by_si:
            net = buffers[net]
        ends = {out_net} | {source for source, sink in buffers.items() if sink == out_net}
        chain = []
        while net in by_si and net not in ends:
            if len(by_si[net]) != 1:
                failures.append(f"chain {index} forks at net {net}")
                break
            cell = by_si[net][0]
            if cell["name"] in on_chain:
                failures.append(f"chain {index} loops at {cell['name']}")
                break
            chain.append(cell)
            on_chain.add(cell["name"])
            net = cell["qn"]
        if net in by_si and net in ends:
            # The last flop also feeds the scan_out buffer
            cell = by_si[net][0] if len(by_si[net]) == 1 and by_si[net][0]["name"] not in on_chain else None
            if cell:
                chain.append(cell)
                on_chain.add(cell["name"])
                net = cell["qn"]
        if not chain or chain[-1]["qn"] not in ends:
            failures.append(f"chain {index} does not end at scan_out[{index}] ({len(chain)} flops traced)")
            continue
        if "stage1_q" in chain[-1]["name"]:
            failures.append(f"chain {index} ends on a synchronizer's first stage {chain[-1]['name']}")
        print(f"chain {index}: {len(chain)} flops, {chain[0]['name']} to {chain[-1]['name']}")
    missing = len(scan) - len(on_chain)
    if missing:
        failures.append(f"{missing} scan flops on no chain")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--edit", help="Tcl applied to the database before the check")
    args = parser.parse_args()
    config = args.config or os.path.join(ROOT, "flow", args.level, "config.mk")
    for path in (args.odb, config):
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} does not exist")
    print(f"check_floorplan: {args.level} from {args.odb}")
    settings = read_settings(config)
    facts = dump(os.path.abspath(args.odb), args.edit and os.path.abspath(args.edit))
    failures = check(args.level, facts, settings)
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {args.level} {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
