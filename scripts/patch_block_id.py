#!/usr/bin/env python3
"""Revision B's ID code in revision A's synthesized top netlist.

Revision B's top is revision A's routed top with a functional ECO on the ID register's bits
(flow/scripts/top_b_block_id.tcl, whose header gives the logic). This script makes the same change
in revision A's synthesized netlist (Yosys's 1_2_yosys.v), which sign-off reads as revision B's
synthesized netlist: each register u_csr.read_data_q[BIT] whose ID bit B sets and A clears takes
    D_B = D_A | (pending_q & ~access_write_q & access_word_q == 0)
from the registers' QN outputs, with the same cells as the routed patch.

It stops, and writes nothing, on a bit that B clears, equal ID codes, a WORD_ID other than 0, or a
register or pin that it cannot find exactly once.
"""

import argparse
import re
import sys


def read_hex(path, pattern):
    with open(path) as source:
        match = re.search(pattern, source.read())
    if not match:
        sys.exit(f"patch_block_id: no match for {pattern} in {path}")
    return int(match.group(1).replace("_", ""), 16)


ID_PATTERN = r"BLOCK_ID\s*=\s*32'h([0-9A-Fa-f_]+)\s*;"
WORD_ID_PATTERN = r"WORD_ID\s*=\s*10'h([0-9A-Fa-f]+)\s*;"
# One cell instance: master, escaped or plain name, and its connections up to ');'
INSTANCE = re.compile(r"^(\s*)([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def register_name(instance_name):
    name = instance_name.lstrip("\\")
    return name.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="revision A's synthesized top netlist")
    parser.add_argument("--rtl-a", required=True, help="revision A's RTL folder (sf_pkg.sv)")
    parser.add_argument("--rtl-b", required=True, help="revision B's RTL folder (sf_pkg.sv, sf_csr.sv)")
    parser.add_argument("--out", required=True, help="revision B's synthesized top netlist")
    args = parser.parse_args()

    id_a = read_hex(f"{args.rtl_a}/sf_pkg.sv", ID_PATTERN)
    id_b = read_hex(f"{args.rtl_b}/sf_pkg.sv", ID_PATTERN)
    if read_hex(f"{args.rtl_b}/sf_csr.sv", WORD_ID_PATTERN) != 0:
        sys.exit("patch_block_id: WORD_ID is not 0, and this patch decodes word 0 only")
    if id_a & ~id_b & 0xFFFFFFFF:
        sys.exit(f"patch_block_id: revision B clears ID bits {id_a & ~id_b:#x}, which this patch does not make")
    set_bits = [bit for bit in range(32) if (id_b >> bit) & 1 and not (id_a >> bit) & 1]
    if not set_bits:
        sys.exit("patch_block_id: the two revisions' ID codes are equal")

    with open(args.netlist) as source:
        text = source.read()
    module = re.search(r"^module sf_slice\s*\(.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit("patch_block_id: no module sf_slice")
    body = module.group(0)

    # Every register instance by its RTL name, with its connections
    registers = {}
    for match in INSTANCE.finditer(body):
        name = register_name(match.group(3))
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(4))}
        registers.setdefault(name, []).append((match, pins))

    def pin_net(name, pin):
        found = registers.get(name, [])
        if len(found) != 1:
            sys.exit(f"patch_block_id: register {name} found {len(found)} times")
        net = found[0][1].get(pin)
        if net is None:
            sys.exit(f"patch_block_id: register {name} has no {pin} connection")
        return net

    pending_qn = pin_net("u_csr.pending_q", "QN")
    write_qn = pin_net("u_csr.access_write_q", "QN")
    word_qn = [pin_net(f"u_csr.access_word_q[{bit}]", "QN") for bit in range(10)]

    def net_ref(net):
        return net + " " if net.startswith("\\") else net

    wires = ["eco_id_word_lo_y", "eco_id_word_mid_y", "eco_id_word_hi_y", "eco_id_read0_y", "eco_id_pending_y"]
    cells = [
        ("AND4x1_ASAP7_75t_L", "eco_id_word_lo", [("A", word_qn[0]), ("B", word_qn[1]), ("C", word_qn[2]),
                                                  ("D", word_qn[3]), ("Y", "eco_id_word_lo_y")]),
        ("AND4x1_ASAP7_75t_L", "eco_id_word_mid", [("A", word_qn[4]), ("B", word_qn[5]), ("C", word_qn[6]),
                                                   ("D", word_qn[7]), ("Y", "eco_id_word_mid_y")]),
        ("AND3x1_ASAP7_75t_L", "eco_id_word_hi", [("A", word_qn[8]), ("B", word_qn[9]), ("C", write_qn),
                                                  ("Y", "eco_id_word_hi_y")]),
        ("AND3x1_ASAP7_75t_L", "eco_id_read0", [("A", "eco_id_word_lo_y"), ("B", "eco_id_word_mid_y"),
                                                ("C", "eco_id_word_hi_y"), ("Y", "eco_id_read0_y")]),
        ("INVx1_ASAP7_75t_L", "eco_id_pending", [("A", pending_qn), ("Y", "eco_id_pending_y")]),
    ]

    # Each bit's register takes its D from the new OR
    edits = []
    for bit in set_bits:
        name = f"u_csr.read_data_q[{bit}]"
        old_d = pin_net(name, "D")
        match = registers[name][0][0]
        new_d = f"eco_id_bit{bit}_y"
        connections = match.group(4)
        replaced, count = re.subn(r"\.D\s*\(\s*" + re.escape(old_d) + r"\s*\)", f".D({new_d})", connections)
        if count != 1:
            sys.exit(f"patch_block_id: {name}'s D connection found {count} times")
        edits.append((match.start(4), match.end(4), replaced))
        wires.append(new_d)
        cells.append(("AO21x1_ASAP7_75t_L", f"eco_id_bit{bit}", [("A1", "eco_id_read0_y"), ("A2", "eco_id_pending_y"),
                                                                ("B", old_d), ("Y", new_d)]))
        print(f"patch_block_id: {name}: D from {old_d} through eco_id_bit{bit}")

    for start, end, replaced in sorted(edits, reverse=True):
        body = body[:start] + replaced + body[end:]

    # Wires ahead of the netlist's first wire declaration, cells ahead of endmodule
    first_wire = re.search(r"^\s*wire\s", body, re.M)
    if not first_wire:
        sys.exit("patch_block_id: no wire declaration in sf_slice")
    header = "  // Revision B's ID code (scripts/patch_block_id.py)\n" + "".join(f"  wire {wire};\n" for wire in wires)
    body = body[:first_wire.start()] + "\n" + header + body[first_wire.start():].lstrip("\n")
    instances = "".join(
        f"  {master} {name} (\n" + ",\n".join(f"    .{pin}({net_ref(net)})" for pin, net in pins) + "\n  );\n"
        for master, name, pins in cells)
    body = body[:-len("endmodule")] + instances + "endmodule"

    with open(args.out, "w") as target:
        target.write(text[:module.start()] + body + text[module.end():])
    print(f"patch_block_id: ID 0x{id_a:08X} to 0x{id_b:08X}, {len(cells)} cells added, written to {args.out}")


if __name__ == "__main__":
    main()
