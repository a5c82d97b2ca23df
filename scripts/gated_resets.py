#!/usr/bin/env python3
# Reset flops behind clock gates

import argparse
import collections
import gzip
import os
import pathlib
import re
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PASS, FAIL, BROKEN = 0, 1, 2
LIBRARY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
BRACE = re.compile(r"[{}]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
CONSTANT = re.compile(r"^\d+'[bhd][0-9a-fA-FxXzZ]+$")


def say(message):
    print(f"gated resets: {message}", flush=True)


def stop(message):
    say(message)
    print("GATED RESETS FAIL (the check did not run to its end)")
    sys.exit(BROKEN)


def group_body(text, start):
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.end()]
    return text[start:]


# Liberty boolean functions, with None for an unknown input
def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


def evaluate(text, values):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            value = not unary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = value != unary()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() or value
        return value

    return either()


def evaluate_unknown(text, values):
    unknown = [name for name in set(tokenize(text)) if name in values and values[name] is None]
    results = set()
    for choice in range(1 << len(unknown)):
        trial = dict(values)
        for index, name in enumerate(unknown):
            trial[name] = bool(choice >> index & 1)
        results.add(evaluate(text, trial))
        if len(results) > 1:
            return None
    return results.pop()


# Read pin directions and the kind of each cell the netlist uses
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted:
                continue
            body = group_body(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else ""
                if function:
                    functions[pin.group(1)] = function.group(1)
            cell = {"inputs": [name for name, way in pins.items() if way == "input"],
                    "outputs": [name for name, way in pins.items() if way == "output"], "kind": "logic",
                    "functions": functions}
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            elif flop:
                state, complement, flop_body = flop.groups()
                cell["kind"] = "flop"
                cell["state"] = (state, complement)
                cell["clock"] = re.search(r"clocked_on\s*:\s*\"!?\(?(\w+)", flop_body).group(1)
                cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell["data"] = sorted(set(re.findall(r"[A-Za-z_]\w*", cell["next_state"])))
                cell["clear"] = re.search(r"\bclear\s*:\s*\"([^\"]*)\"", flop_body)
                cell["preset"] = re.search(r"\bpreset\s*:\s*\"([^\"]*)\"", flop_body)
                cell["clear"] = cell["clear"].group(1) if cell["clear"] else None
                cell["preset"] = cell["preset"].group(1) if cell["preset"] else None
                cell["asynchronous"] = sorted(set(re.findall(r"[A-Za-z_]\w*", " ".join(
                    text for text in (cell["clear"], cell["preset"]) if text))))
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            cells[match.group(1)] = cell
    return cells


# Read the instances and ports of a flat netlist
def read_netlist(path):
    instances = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                port = PORT.match(line)
                if port:
                    direction, high, low, name = port.groups()
                    name = name.rstrip()
                    if high is None:
                        ports[name] = direction
                    else:
                        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{index}]"] = direction
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in ("module", "wire", "input", "output", "assign"):
                    current = (instance.group(1), instance.group(2).strip())
                    instances[current[1]] = {"type": current[0], "pins": {}}
                continue
            if line.strip().startswith(");"):
                current = None
                continue
            connection = CONNECTION.match(line)
            if connection:
                instances[current[1]]["pins"][connection.group(1)] = connection.group(2).strip()
    return instances, ports


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


parser = argparse.ArgumentParser(description="List the flops with a synchronous reset that sit behind a clock "
                                             "gate, and check that each gate is forced open by that reset")
parser.add_argument("--netlist", required=True, help="flat synthesized netlist of one level")
parser.add_argument("--reset", action="append", required=True, help="reset input port of the level")
parser.add_argument("--corner", default="SS", help="Liberty corner read for the pin directions")
parser.add_argument("--list", action="store_true", help="print every flop, not only each register")
args = parser.parse_args()
started = time.time()

# Find the kit's Liberty
if "FLOW_HOME" not in os.environ:
    stop("FLOW_HOME is not set")
library_dir = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
libraries = []
for group in LIBRARY_GROUPS:
    for threshold in THRESHOLDS:
        found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{threshold}_{args.corner}_nldm_*.lib*"))
        if not found:
            stop(f"no {group} {threshold} {args.corner} Liberty in {library_dir}")
        libraries.append(found[-1])

# Read the netlist and the cells it uses
netlist = (ROOT / args.netlist).resolve()
if not netlist.exists():
    stop(f"missing netlist {args.netlist}")
instances, ports = read_netlist(netlist)
if not instances:
    stop(f"no instances read from {args.netlist}")
for reset in args.reset:
    if ports.get(reset) != "input":
        stop(f"{reset} is not an input port of the netlist")
library = read_liberty(libraries, {instance["type"] for instance in instances.values()})
others = sorted({instance["type"] for instance in instances.values()} - set(library))
say(f"read {len(instances)} instances of {args.netlist} in {time.time() - started:.0f} s")
if others:
    say(f"cells without a Liberty model, taken as cone boundaries: {', '.join(others)}")

# Index the driver of every net
driver = {}
for name, instance in instances.items():
    cell = library.get(instance["type"])
    if cell is None:
        continue
    for pin in cell["outputs"]:
        if pin in instance["pins"]:
            driver[net_name(instance["pins"][pin])] = name


# Leaves of a net's cone through combinational cells: flops, gates, ports, constants and unknown cells
cone_cache = {}


def cone(net):
    if net in cone_cache:
        return cone_cache[net]
    leaves = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in cone_cache:
            leaves |= cone_cache[current]
            continue
        source = driver.get(current)
        if source is None or CONSTANT.match(current):
            leaves.add(("net", current))
            continue
        instance = instances[source]
        cell = library[instance["type"]]
        if cell["kind"] != "logic":
            leaves.add(("cell", source))
            continue
        pending += [net_name(instance["pins"][pin]) for pin in cell["inputs"] if pin in instance["pins"]]
    cone_cache[net] = frozenset(leaves)
    return cone_cache[net]


# Follow a clock pin back through buffers and inverters to its gate or port
def clock_source(net):
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return ("net", net)
        instance = instances[source]
        cell = library[instance["type"]]
        if cell["kind"] != "logic" or len(cell["inputs"]) != 1:
            return ("cell", source)
        net = net_name(instance["pins"][cell["inputs"][0]])
    return ("net", net)


flops = {name: instance for name, instance in instances.items()
         if library.get(instance["type"], {}).get("kind") == "flop"}
gates = {name for name, instance in instances.items() if library.get(instance["type"], {}).get("kind") == "gate"}
say(f"{len(flops)} flops, {len(gates)} clock gates")
if not flops:
    stop("the netlist has no flops")


def data_leaves(name):
    instance = flops[name]
    cell = library[instance["type"]]
    leaves = set()
    for pin in cell["data"]:
        if pin in instance["pins"]:
            leaves |= cone(net_name(instance["pins"][pin]))
    return leaves


# Find the reset registers: flops reset through an asynchronous pin from a reset port, or whose data comes from
# reset ports and reset registers alone
reset_leaves = {("net", reset) for reset in args.reset}
for name, instance in flops.items():
    cell = library[instance["type"]]
    if any(net_name(instance["pins"].get(pin, "")) in args.reset for pin in cell["asynchronous"]):
        reset_leaves.add(("cell", name))
changed = True
while changed:
    changed = False
    for name in flops:
        if ("cell", name) in reset_leaves:
            continue
        leaves = data_leaves(name)
        real = {leaf for leaf in leaves if not (leaf[0] == "net" and CONSTANT.match(leaf[1]))}
        if real and real <= reset_leaves:
            reset_leaves.add(("cell", name))
            changed = True
reset_registers = sorted(leaf[1] for leaf in reset_leaves if leaf[0] == "cell")
say(f"reset registers: {', '.join(name.lstrip(chr(92)) for name in reset_registers) or 'none'}")

# Evaluate nets with every reset port low, the reset registers in their reset state and all else unknown
reset_state = {}
value_cache = {}


def output_value(name, pin):
    instance = instances[name]
    cell = library[instance["type"]]
    if cell["kind"] == "flop":
        if name not in reset_state or pin not in cell["functions"]:
            return None
        state = reset_state[name]
        complement = None if state is None else not state
        return evaluate_unknown(cell["functions"][pin], {cell["state"][0]: state, cell["state"][1]: complement})
    if cell["kind"] != "logic" or pin not in cell["functions"]:
        return None
    values = {input_pin: net_value(net_name(instance["pins"][input_pin]))
              for input_pin in cell["inputs"] if input_pin in instance["pins"]}
    return evaluate_unknown(cell["functions"][pin], values)


def net_value(net):
    if net in value_cache:
        return value_cache[net]
    if net in args.reset:
        value = False
    elif CONSTANT.match(net):
        digits = net.split("'")[1][1:]
        value = None if digits.lower() in ("x", "z") else int(digits, 16 if net.split("'")[1][0] == "h" else 2) != 0
    elif net in driver:
        source = driver[net]
        pin = next(pin for pin, text in instances[source]["pins"].items() if net_name(text) == net)
        value = output_value(source, pin)
    else:
        value = None
    value_cache[net] = value
    return value


def next_value(name):
    instance = flops[name]
    cell = library[instance["type"]]
    values = {pin: net_value(net_name(instance["pins"][pin])) for pin in cell["data"] if pin in instance["pins"]}
    return evaluate_unknown(cell["next_state"], values)


# Take the value that a flop's data input shows, which is the register's value in the RTL
def data_value(name):
    instance = flops[name]
    cell = library[instance["type"]]
    values = [net_value(net_name(instance["pins"][pin])) for pin in cell["data"] if pin in instance["pins"]]
    return values[0] if len(values) == 1 else next_value(name)


# Settle the reset registers in order: asynchronous ones first, then each one the others feed
pending = list(reset_registers)
for _ in range(len(pending) + 1):
    for name in list(pending):
        cell = library[flops[name]["type"]]
        values = {pin: net_value(net_name(flops[name]["pins"][pin])) for pin in cell["asynchronous"]}
        if cell["clear"] and evaluate_unknown(cell["clear"], values):
            reset_state[name] = False
        elif cell["preset"] and evaluate_unknown(cell["preset"], values):
            reset_state[name] = True
        else:
            reset_state[name] = next_value(name)
        if reset_state[name] is not None:
            pending.remove(name)
    value_cache.clear()
if pending:
    stop(f"reset registers without a known state in reset: {', '.join(pending)}")


def register_of(name):
    name = name.lstrip("\\")
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


# Sort every other flop by its reset and its clock: a reset flop takes a known value while reset is asserted
reset_flops = 0
held_flops = 0
gated_flops = 0
listed = collections.defaultdict(list)
held = collections.defaultdict(int)
unforced = collections.defaultdict(list)
for name, instance in sorted(flops.items()):
    if ("cell", name) in reset_leaves:
        continue
    cell = library[instance["type"]]
    depends = bool(data_leaves(name) & reset_leaves)
    value = data_value(name) if depends else None
    reset_flops += value is not None
    held_flops += depends and value is None
    source = clock_source(net_name(instance["pins"].get(cell["clock"], "")))
    if source[0] != "cell" or source[1] not in gates:
        continue
    gated_flops += 1
    gate = source[1].lstrip("\\")
    if depends and value is None:
        held[(register_of(name), gate)] += 1
    if value is None:
        continue
    enable = instances[source[1]]["pins"].get("ENA")
    forced = enable is not None and bool(cone(net_name(enable)) & reset_leaves)
    listed[(register_of(name), gate, forced)].append((name.lstrip("\\"), int(value)))
    if not forced:
        unforced[gate].append(name)

say(f"{reset_flops} flops with a synchronous reset value, {held_flops} more whose data depends on the reset, "
    f"{gated_flops} flops behind a clock gate")
count = sum(len(names) for names in listed.values())
say(f"{count} flops with a reset value behind a clock gate, in {len(listed)} registers:")
for (register, gate, forced), names in sorted(listed.items()):
    ones = sum(value for _, value in names)
    state = "forced open during reset" if forced else "NOT forced open during reset"
    say(f"  {register}: {len(names)} flops reset to {len(names) - ones} zeros and {ones} ones, behind {gate}, "
        f"{state}")
    if args.list:
        for name, value in names:
            say(f"    {name} reset to {value}")
if held:
    say(f"{sum(held.values())} flops behind a clock gate hold their data while reset is asserted, in "
        f"{len(held)} registers:")
    for (register, gate), number in sorted(held.items()):
        say(f"  {register}: {number} flops behind {gate}")
say(f"finished in {time.time() - started:.0f} s")

if unforced:
    print(f"GATED RESETS FAIL: {sum(len(names) for names in unforced.values())} reset flops behind "
          f"{len(unforced)} clock gates that their reset does not force open ({', '.join(sorted(unforced))})")
    sys.exit(FAIL)
print(f"GATED RESETS PASS: {count} reset flops behind clock gates, every gate forced open by its reset")
sys.exit(PASS)
