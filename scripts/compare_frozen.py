#!/usr/bin/env python3
"""Frozen macro and power-grid compare of two bank databases."""

import argparse
import collections
import os
import subprocess
import sys
import tempfile

DUMP_TCL = r"""
proc dump {block name} {
  set out [open $name w]
  puts $out "units [$block getDbUnitsPerMicron]"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} continue
    puts $out "net [$net getName] [$net getSigType]"
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          set layer "via:[$via getName]"
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        puts $out "wire [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  close $out
}

# Read the revision under test, with its planted fault if one is given
read_db $::env(FROZEN_ODB)
if {$::env(FROZEN_EDIT) ne ""} {
  puts "compare_frozen: applying $::env(FROZEN_EDIT)"
  source $::env(FROZEN_EDIT)
}
dump [ord::get_db_block] $::env(FROZEN_OURS)

# Read the reference in a database of its own
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(FROZEN_REFERENCE)
dump [[$reference getChip] getBlock] $::env(FROZEN_THEIRS)
"""


def read_dump(path):
    """Return the units, macros by name and wire shapes by net of one dump."""
    units = None
    macros = {}
    nets = {}
    wires = collections.defaultdict(collections.Counter)
    for line in open(path):
        fields = line.split()
        if fields[0] == "units":
            units = int(fields[1])
        elif fields[0] == "macro":
            name, master, x, y, orient = fields[1:]
            macros[name] = (master, int(x), int(y), orient)
        elif fields[0] == "net":
            nets[fields[1]] = fields[2]
        elif fields[0] == "wire":
            net, layer = fields[1:3]
            wires[net][(layer, *map(int, fields[3:7]))] += 1
    return units, macros, nets, wires


def dump(odb, reference, edit):
    """Dump both databases through OpenROAD, or stop with exit code 2."""
    with tempfile.TemporaryDirectory() as work:
        env = dict(os.environ)
        env["FROZEN_ODB"] = odb
        env["FROZEN_REFERENCE"] = reference
        env["FROZEN_EDIT"] = edit or ""
        env["FROZEN_OURS"] = os.path.join(work, "ours.txt")
        env["FROZEN_THEIRS"] = os.path.join(work, "theirs.txt")
        script = os.path.join(work, "dump.tcl")
        open(script, "w").write(DUMP_TCL)
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=env,
                                    capture_output=True, text=True, timeout=900)
        except subprocess.TimeoutExpired:
            print("compare_frozen: FAIL, OpenROAD timed out")
            sys.exit(2)
        for line in result.stdout.splitlines():
            if line.startswith("compare_frozen:"):
                print(line)
        if result.returncode != 0 or not all(os.path.exists(env[k]) for k in ("FROZEN_OURS", "FROZEN_THEIRS")):
            print(f"compare_frozen: FAIL, OpenROAD could not dump the databases\n"
                  f"{result.stdout[-2000:]}{result.stderr[-2000:]}")
            sys.exit(2)
        return read_dump(env["FROZEN_OURS"]), read_dump(env["FROZEN_THEIRS"])


def microns(value, units):
    return f"{value / units:.3f}"


def compare_macros(ours, theirs, units):
    differences = []
    for name in sorted(set(ours) | set(theirs)):
        if name not in ours:
            differences.append(f"macro {name}: missing (reference {theirs[name][0]})")
            continue
        if name not in theirs:
            differences.append(f"macro {name}: not in the reference")
            continue
        master, x, y, orient = ours[name]
        ref_master, ref_x, ref_y, ref_orient = theirs[name]
        if master != ref_master:
            differences.append(f"macro {name}: master {master}, reference {ref_master}")
        if (x, y) != (ref_x, ref_y):
            differences.append(f"macro {name}: at ({microns(x, units)} {microns(y, units)}), "
                               f"reference ({microns(ref_x, units)} {microns(ref_y, units)})")
        if orient != ref_orient:
            differences.append(f"macro {name}: orientation {orient}, reference {ref_orient}")
    return differences


def compare_grid(ours, theirs, our_types, their_types, units):
    differences = []
    for net in sorted(set(our_types) | set(their_types)):
        if net not in our_types:
            differences.append(f"grid {net}: net missing")
            continue
        if net not in their_types:
            differences.append(f"grid {net}: net not in the reference")
            continue
        if our_types[net] != their_types[net]:
            differences.append(f"grid {net}: type {our_types[net]}, reference {their_types[net]}")
        missing = theirs[net] - ours[net]
        extra = ours[net] - theirs[net]
        for label, shapes in (("missing", missing), ("extra", extra)):
            for (layer, *box), count in sorted(shapes.items()):
                text = " ".join(microns(value, units) for value in box)
                differences.append(f"grid {net}: {label} {layer} ({text})" + (f" x{count}" if count > 1 else ""))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database under test")
    parser.add_argument("--reference", required=True, help="frozen database")
    parser.add_argument("--edit", help="Tcl applied to the database under test before the compare")
    args = parser.parse_args()
    for path in (args.odb, args.reference) + ((args.edit,) if args.edit else ()):
        if not os.path.exists(path):
            print(f"compare_frozen: FAIL, {path} does not exist")
            sys.exit(2)
    print(f"compare_frozen: {args.odb} against {args.reference}")
    (units, macros, types, wires), (ref_units, ref_macros, ref_types, ref_wires) = dump(
        os.path.abspath(args.odb), os.path.abspath(args.reference), args.edit and os.path.abspath(args.edit))
    if units != ref_units:
        print(f"compare_frozen: FAIL, {units} database units a micron against {ref_units}")
        sys.exit(2)
    if not ref_macros or not ref_wires:
        print("compare_frozen: FAIL, the reference has no macros or no grid")
        sys.exit(2)

    # Compare the macros
    differences = compare_macros(macros, ref_macros, units)
    print(f"compare_frozen: {len(ref_macros)} macros in the reference, {len(differences)} differences")

    # Compare the grid's shapes net by net
    grid = compare_grid(wires, ref_wires, types, ref_types, units)
    counts = ", ".join(f"{net} {sum(ref_wires[net].values())}" for net in sorted(ref_wires))
    print(f"compare_frozen: grid shapes in the reference: {counts}; {len(grid)} differences")
    differences += grid

    for difference in differences:
        print(f"DIFF {difference}")
    print(f"compare_frozen: {'FAIL' if differences else 'PASS'} ({len(differences)} differences)")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
