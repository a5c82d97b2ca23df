#!/usr/bin/env python3
"""Register census of a synthesized level."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = ["asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "fakeram_256x128.lib", "fakeram7_256x32.lib"]
MACROS = ["fakeram_256x128", "fakeram7_256x32"]

FF_TYPE = re.compile(r"^\\?\$_?(a|al|s)?(dff|sdff|dlatch|ff|sr)", re.IGNORECASE)
FLOP_CELL = re.compile(r"^\\?(DFF|SDF|ASYNC_DFF|DHL|DLL|\$_(AL)?S?DFF|\$_DLATCH)", re.IGNORECASE)
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BUFFER_CELL = re.compile(r"^\\?(BUF|HB\d|INV|\$_BUF_|\$_NOT_)")
TIE_CELL = re.compile(r"^\\?TIE(HI|LO)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

PRE_MERGE = "proc\nflatten\nmemory_collect\n"
REPLAY = """synth -flatten -top {top} -run :fine {args}
synth -top {top} -run fine: {args}
chformal -remove
delete t:$print
rename -wire
opt
"""


class CensusError(Exception):
    pass


def bit_labels(name, net):
    width = len(net["bits"])
    if width == 1:
        return [name]
    offset = int(net.get("offset", 0))
    if net.get("upto"):
        return [f"{name}[{offset + width - 1 - i}]" for i in range(width)]
    return [f"{name}[{offset + i}]" for i in range(width)]


def as_int(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def flop_label(instance):
    return FLOP_SUFFIX.sub("", instance.lstrip("\\"))


def masked(label):
    return re.sub(r"\d+", "N", label)


# Yosys runs

def run_yosys(options, out):
    if options.rtlil:
        read = f"read_rtlil {options.rtlil}\n"
    else:
        platform = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
        libs = [os.path.join(platform, name) for name in LIBERTY]
        missing = [lib for lib in libs if not os.path.exists(lib)]
        if missing:
            raise CensusError(f"missing Liberty {', '.join(missing)}")
        blackboxes = " ".join(f"--blackboxed-module {m}" for m in MACROS + options.blackbox)
        read = (f"read_liberty -lib {' '.join(libs)}\n"
                f"read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions "
                f"--top {options.level} {blackboxes} {' '.join(options.rtl)}\n"
                "setattr -unset init\n")
    extra_map = os.path.join(FLOW_HOME, "platforms", "common", "lcu_kogge_stone.v")
    args = options.synth_args + (f" -extra-map {extra_map}" if os.path.exists(extra_map) else "")
    if options.rtlil and options.blackbox:
        read += "".join(f"blackbox {m}\n" for m in options.blackbox)
    script = (read + f"hierarchy -check -top {options.level}\n"
              "design -save census_read\n" + PRE_MERGE + f"write_json {out}/pre_merge.json\n"
              "design -load census_read\n" + REPLAY.format(top=options.level, args=args)
              + f"write_json {out}/replay.json\n")
    with open(f"{out}/census.ys", "w") as handle:
        handle.write(script)
    print(f"census: running Yosys on {options.level} (pre-merge registers and synthesis replay)", flush=True)
    result = subprocess.run([options.yosys, "-q", "-l", f"{out}/yosys.log", f"{out}/census.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=1800)
    if result.returncode != 0:
        raise CensusError(f"Yosys failed, see {out}/yosys.log: {result.stderr.strip()[-300:]}")


def load_module(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise CensusError(f"{path} has no module {top}")
    return design["modules"][top]


def alias_map(module):
    # Join the two sides of each buffer cell, which the frontend and flatten leave on assigns
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for cell in module["cells"].values():
        if cell["type"] in ("$buf", "$pos"):
            for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                if not isinstance(a, str) and not isinstance(y, str):
                    parent[find(y)] = find(a)
    labels = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit, label in zip(net["bits"], bit_labels(name, net)):
            labels[find(bit) if not isinstance(bit, str) else bit].append(label)
    aliases = defaultdict(list)
    for bit in set(parent) | set(labels):
        if not isinstance(bit, str):
            aliases[bit] = labels[find(bit)]
    return aliases


# Registers before any merge

def rtl_registers(module):
    aliases = alias_map(module)
    nets = module["netnames"]
    registers = defaultdict(list)
    memories = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "$mem_v2":
            memid = cell["parameters"]["MEMID"].lstrip("\\")
            memories[memid] = as_int(cell["parameters"]["WIDTH"]) * as_int(cell["parameters"]["SIZE"])
            continue
        if not FF_TYPE.match(cell["type"]) or "Q" not in cell["connections"]:
            continue
        # Take the register name from the frontend's driver cell, else from the best alias
        plain = cell_name.replace("$flatten\\", "").replace("\\", "")
        register = None
        if "$driver$" in plain:
            scope, _, local = plain.partition("$driver$")
            register = scope + re.sub(r"(\[\d+:\d+\])?(\$\d+)?$", "", local)
            # Name a struct field by its register
            while register not in nets and "." in register[len(scope):]:
                register = register.rsplit(".", 1)[0]
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, str):
                continue
            label = None
            if register in nets and bit in nets[register]["bits"]:
                label = bit_labels(register, nets[register])[nets[register]["bits"].index(bit)]
            elif aliases[bit]:
                label = max(aliases[bit], key=lambda text: (text.count("."), -len(text)))
            else:
                label = f"{cell_name}#{bit}"
            registers[register or re.sub(r"\[\d+\]$", "", label)].append((bit, label))
    for bits in registers.values():
        bits.sort(key=lambda item: natural(item[1]))
    return registers, memories, aliases


# Synthesized netlist

def read_netlist(path, top):
    if not os.path.exists(path):
        raise CensusError(f"no netlist at {path}")
    text = open(path).read()
    match = re.search(rf"^module\s+\\?{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CensusError(f"{path} has no module {top}")
    body = match.group(1)
    flops = {}
    drivers = {}
    cells = {}
    for cell_type, instance, pins in re.findall(r"^\s*(\\?\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        if cell_type in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: normal_net(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)}
        cells[instance] = (cell_type, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = instance
        if FLOP_CELL.match(cell_type):
            flops[flop_label(instance)] = instance
    ranges = {}
    for high, low, names in re.findall(r"^\s*(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?);",
                                       body, re.M):
        for name in names.split(","):
            ranges[normal_net(name)] = (int(high), int(low)) if high else None
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        for target, source in zip(expand(left, ranges), expand(right, ranges)):
            drivers[target] = ("assign", source)
    if not flops:
        raise CensusError(f"{path} has no flops in {top}")
    return flops, drivers, cells


def expand(expression, ranges):
    # Split an assign side into single bits, most significant first
    bits = []
    for item in re.findall(r"\d+'[bh][0-9a-fA-FxXzZ]+|\\\S+\s*(?:\[[\d:]+\])?|[\w$.]+\s*(?:\[[\d:]+\])?",
                           expression.strip("{} ")):
        item = normal_net(item)
        constant = re.match(r"(\d+)'([bh])(\w+)", item)
        if constant:
            value = bin(int(constant.group(3), 2 if constant.group(2) == "b" else 16))[2:]
            bits += [f"1'b{b}" for b in value.zfill(int(constant.group(1)))[-int(constant.group(1)):]]
            continue
        match = re.match(r"^(.*?)\[(\d+)(?::(\d+))?\]$", item)
        name, high, low = (match.group(1), int(match.group(2)), match.group(3)) if match else (item, None, None)
        if high is None and ranges.get(name):
            high, low = ranges[name]
        if high is None:
            bits.append(name)
            continue
        low = high if low is None else int(low)
        step = -1 if high >= low else 1
        bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
    return bits


def normal_net(net):
    return re.sub(r"\s+\[", "[", net.strip()).lstrip("\\")


def trace_port(net, drivers, cells):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return ("const", net) if re.match(r"^\d+'[bh]", net) else ("none", net)
        if isinstance(driver, tuple):
            net = driver[1]
            continue
        cell_type, connections = cells[driver]
        if FLOP_CELL.match(cell_type):
            return ("flop", flop_label(driver))
        if TIE_CELL.match(cell_type):
            return ("const", cell_type)
        if BUFFER_CELL.match(cell_type) and "A" in connections:
            net = connections["A"]
            continue
        return ("logic", driver)
    return ("logic", net)


# Census

def census(options):
    out = options.out
    os.makedirs(out, exist_ok=True)
    run_yosys(options, out)
    pre = load_module(f"{out}/pre_merge.json", options.level)
    replay = load_module(f"{out}/replay.json", options.level)
    registers, memories, aliases = rtl_registers(pre)
    expected = sum(len(bits) for bits in registers.values()) + sum(memories.values())
    print(f"census: {len(registers)} registers and {len(memories)} memories, {expected} bits before any merge",
          flush=True)

    flops, drivers, cells = read_netlist(options.netlist, options.level)
    print(f"census: {len(flops)} flops in {options.netlist}", flush=True)

    # Match the netlist flops to register bits through every alias of the bit
    owner = {}
    for name, bits in registers.items():
        for bit, label in bits:
            for alias in aliases[bit] + [label]:
                owner[alias] = (name, label)
    found = defaultdict(set)
    memory_found = defaultdict(int)
    unnamed = []
    unmatched = []
    for label in flops:
        memory = next((m for m in memories if label.startswith(m + "[")), None)
        if label in owner:
            found[owner[label][0]].add(owner[label][1])
        elif memory:
            memory_found[memory] += 1
        elif re.match(r"^_\d+_$", label):
            unnamed.append(label)
        else:
            unmatched.append(label)
    found_labels = set().union(*found.values()) if found else set()

    # Find what drives each name in the replay
    replay_bits = {}
    replay_aliases = defaultdict(list)
    for name, net in replay["netnames"].items():
        if not net.get("hide_name"):
            for bit, label in zip(net["bits"], bit_labels(name, net)):
                replay_bits[label] = bit
                replay_aliases[bit].append(label)
    replay_ff = {}
    read_registers = 0
    driven = set()
    for cell_name, cell in replay["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                driven.update(bits)
        if FF_TYPE.match(cell["type"]):
            for bit in cell["connections"].get("Q", []):
                names = replay_aliases[bit] + [flop_label(cell_name)]
                replay_ff[bit] = {owner[name][1] for name in names if name in owner}
            read_registers += not replay_aliases[cell["connections"]["Q"][0]]
    driven.update(bit for port in replay["ports"].values() if port["direction"] == "input" for bit in port["bits"])
    port_labels = {label for name, port in pre["ports"].items() if port["direction"] == "output"
                   for label in bit_labels(name, pre["netnames"][name])}

    # Classify each missing bit by its replay driver, and check merges on the netlist's ports
    classes = {kind: defaultdict(list) for kind in ("merged", "constant", "unused", "other")}
    merged = defaultdict(list)
    port_checks = [0, 0]
    for name, bits in registers.items():
        for bit, label in bits:
            if label in found[name]:
                continue
            value = next((replay_bits[a] for a in [label] + aliases[bit] if a in replay_bits), None)
            survivors = sorted((replay_ff.get(value, set()) & found_labels) - {label}, key=natural)
            traced = [trace_port(port, drivers, cells) for port in aliases[bit] if port in port_labels]
            if not survivors:
                # Take a merge made after the replay's passes from the netlist's ports
                survivors = [owner[source][1] for kind, source in traced if kind == "flop" and source in owner]
            if isinstance(value, str) or (traced and all(kind == "const" for kind, _ in traced)):
                kind = "constant"
            elif survivors:
                survivor = survivors[0]
                kind = "merged"
                merged[survivor].append(label)
                for source in traced:
                    agrees = source[0] == "flop" and owner.get(source[1], (None, None))[1] == survivor
                    port_checks[0 if agrees else 1] += 1
            elif value is None or value not in driven:
                kind = "unused"
            else:
                kind = "other"
            classes[kind][name].append(label)

    # Group the merged sets and find lane merges
    register_of = {label: name for name, bits in registers.items() for _, label in bits}
    lanes = dict(parse_lane(text) for text in options.lane)
    sets = []
    for survivor, members in sorted(merged.items(), key=lambda item: natural(item[0])):
        group = [survivor] + sorted(members, key=natural)
        sets.append((group, joins_lanes(group, register_of, registers, lanes)))
    lane_sets = [group for group, lane in sets if lane]
    uneven = []
    for name, count in lanes.items():
        if name not in registers:
            raise CensusError(f"lane register {name} is not a register of {options.level}")
        width = len(registers[name]) // count
        kept = [sum(1 for _, label in registers[name][lane * width:(lane + 1) * width] if label in found[name])
                for lane in range(count)]
        print(f"census: lanes of {name}: {' '.join(map(str, kept))} of {width} flops", flush=True)
        if len(set(kept)) > 1:
            uneven.append(f"{name} keeps {'/'.join(map(str, kept))} flops in its {count} lanes")

    # Write the tables
    rows = []
    for name in sorted(set(registers) | set(memories), key=natural):
        width = len(registers[name]) if name in registers else memories[name]
        count = len(found[name]) if name in registers else memory_found[name]
        counts = [len(classes[kind].get(name, [])) for kind in classes]
        if name in memories:
            counts[2] = width - count
        rows.append((name, width, count, *counts))
    short = [row for row in rows if row[2] < row[1]]
    totals = [sum(row[i] for row in rows) for i in range(1, 7)]
    summary = (f"{options.level}: {len(rows)} registers, {totals[0]} bits expected, {totals[1]} flops found, "
               f"{len(sets)} merged sets ({len(lane_sets)} across lanes) of {totals[2]} bits, "
               f"{totals[3]} constant bits removed, {totals[4]} unused bits removed, {totals[5]} other bits missing, "
               f"{len(unnamed)} unnamed flops ({read_registers} unnamed in the replay), "
               f"{len(unmatched)} flops matching no register")
    lines = [summary, "", "Registers short of their width", "",
             f"{'register':56s} {'bits':>5s} {'flops':>5s} {'merged':>6s} {'const':>5s} {'unused':>6s} "
             f"{'other':>5s}"]
    lines += [f"{r[0]:56s} {r[1]:5d} {r[2]:5d} {r[3]:6d} {r[4]:5d} {r[5]:6d} {r[6]:5d}" for r in short] or ["none"]
    lines += ["", "Merged sets (survivor first)", ""]
    lines += summarize_sets(sets) or ["none"]
    port_line = (f"Port check of merged bits: {port_checks[0]} ports driven by the survivor, "
                 f"{port_checks[1]} not")
    lines += ["", port_line]
    for kind, title in (("constant", "Removed constant bits"), ("unused", "Removed unused bits"),
                        ("other", "Bits missing from the netlist but kept by the replay")):
        lines += ["", title, ""]
        lines += [f"{name}: {compress(bits)}" for name, bits in sorted(classes[kind].items())] or ["none"]
    if unnamed or unmatched:
        lines += ["", "Netlist flops matching no register", ""] + sorted(unnamed + unmatched, key=natural)
    with open(f"{out}/census.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(f"{out}/registers.tsv", "w") as handle:
        handle.write("register\tbits\tflops\tmerged\tconstant\tunused\tother\n")
        handle.writelines("\t".join(map(str, row)) + "\n" for row in rows)
    with open(f"{out}/merged_sets.txt", "w") as handle:
        handle.writelines(("lanes " if lane else "other ") + " ".join(group) + "\n" for group, lane in sets)
    print("\n".join(lines[:lines.index(port_line) + 1]), flush=True)
    print(f"census: wrote {out}/census.txt, registers.tsv, merged_sets.txt", flush=True)

    # Judge
    failures = []
    if port_checks[1]:
        failures.append(f"{port_checks[1]} ports of merged bits are not driven by their survivor")
    if lane_sets:
        failures.append(f"{len(lane_sets)} merged sets join lanes, first {' '.join(lane_sets[0])}")
    failures += uneven
    # A flop that matches no register of the RTL read means that the census read other RTL than the
    # netlist's (revision B's bank against revision A's RTL left 438 such flops and passed)
    if unmatched:
        failures.append(f"{len(unmatched)} netlist flops match no register of the RTL read, "
                        f"first {sorted(unmatched, key=natural)[0]}")
    for failure in failures:
        print(f"census: FAIL {failure}")
    if not failures:
        print(f"census: PASS {options.level}")
    return 1 if failures else 0


def parse_lane(text):
    name, _, count = text.rpartition(":")
    if not name or not count.isdigit():
        raise CensusError(f"lane register {text} is not NAME:COUNT")
    return name, int(count)


def joins_lanes(group, register_of, registers, lanes):
    # Registers that differ only by an index, or two lanes of one listed register
    names = {register_of[label] for label in group}
    if len({masked(name) for name in names}) < len(names):
        return True
    for name in names & set(lanes):
        width = len(registers[name]) // lanes[name]
        order = [label for _, label in registers[name]]
        if len({order.index(label) // width for label in group if register_of[label] == name}) > 1:
            return True
    return False


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def compress(labels):
    indices = sorted(int(m.group(1)) for m in (re.search(r"\[(\d+)\]$", l) for l in labels) if m)
    if len(indices) != len(labels):
        return " ".join(sorted(labels, key=natural))
    spans = []
    for index in indices:
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return " ".join(f"[{a}]" if a == b else f"[{a}:{b}]" for a, b in spans)


def summarize_sets(sets):
    shapes = defaultdict(list)
    for group, lane in sets:
        key = (tuple(re.sub(r"\[\d+\]$", "", label) for label in group), lane)
        shapes[key].append(group)
    lines = []
    for (names, lane), groups in sorted(shapes.items()):
        kind = "lanes" if lane else "other"
        lines.append(f"{kind}: {len(groups)} sets of {len(names)} bits in {', '.join(sorted(set(names)))}, "
                     f"e.g. {' '.join(groups[0])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count each RTL register's flops in a synthesized netlist")
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--rtl", nargs="+", help="RTL sources, the package first (default rtl/)")
    parser.add_argument("--rtlil", help="read the run's canonical RTLIL instead of the RTL")
    parser.add_argument("--blackbox", nargs="*", default=[], help="modules kept as black boxes")
    parser.add_argument("--lane", action="append", default=[], help="NAME:COUNT of a register packed from lanes")
    parser.add_argument("--synth-args", default="-noabc", help="SYNTH_ARGS of the flow")
    parser.add_argument("--yosys", default="yosys")
    options = parser.parse_args()
    if not options.rtl and not options.rtlil:
        package = os.path.join(ROOT, "rtl", "sf_pkg.sv")
        options.rtl = [package] + sorted(os.path.join(ROOT, "rtl", f) for f in os.listdir(os.path.join(ROOT, "rtl"))
                                         if f.endswith(".sv") and f != "sf_pkg.sv")
    try:
        return census(options)
    except (CensusError, OSError, json.JSONDecodeError, subprocess.TimeoutExpired) as error:
        print(f"census: FAIL {options.level}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
