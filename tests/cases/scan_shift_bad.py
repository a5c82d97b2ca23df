#!/usr/bin/env python3
# Scan chain faults in a netlist copy

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with one scan fault planted")
parser.add_argument("--fault", choices=["si", "gate"], required=True,
                    help="si: one scan flop takes SI from its own D net; gate: one clock gate loses its test enable")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

if args.source.endswith(".odb"):
    sys.exit("scan fault: give a Verilog netlist, not a database")
text = open(args.source).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)

# Take the hundredth scan flop or the first clock gate, so that the fault sits inside a chain
count = 0
for match in instance.finditer(text):
    master, name, pins = match.groups()
    if args.fault == "si" and master.startswith("SDFH"):
        count += 1
        if count < 100:
            continue
        data = re.search(r"\.D\(([^()]*)\)", pins).group(1)
        changed = re.sub(r"\.SI\([^()]*\)", f".SI({data})", pins)
        note = f"SI of {name} now on its D net {data}"
    elif args.fault == "gate" and master.startswith("ICG"):
        changed = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", pins)
        note = f"SE of clock gate {name} tied low"
    else:
        continue
    text = text[:match.start(3)] + changed + text[match.end(3):]
    break
else:
    sys.exit(f"scan fault: no place for the {args.fault} fault in {args.source}")

open(args.target, "w").write(text)
print(f"scan fault: {note}, written to {args.target}")
