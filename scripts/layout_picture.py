#!/usr/bin/env python3
# Layout picture of a placed level, drawn from its instance boxes

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--inlay", nargs="*", default=[], help="MASTER=BOXES: draw a partition's own boxes inside each of its instances")
args = parser.parse_args()

# Colour each group of instances
colours = {
    "block": 0xe4e7ee,
    "logic": 0x9fb7d6,
    "flop": 0x2e6fbf,
    "passthrough": 0xd9822b,
    "retiming": 0x3aa35b,
    "csr": 0xc23b3b,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(number, 0) for number, group in enumerate(colours, start=1)}

# Read a boxes file as (die, units, [(group, box, master, orient)])
def read_boxes(path):
    print(f"layout_picture: reading {path}")
    die, units, shapes = None, 1000, []
    with open(path) as boxes:
        for line in boxes:
            fields = line.split()
            values = [int(value) for value in fields[1:5]]
            if fields[0] == "die":
                units = int(fields[5])
                die = db.Box(*values)
            else:
                master = fields[6] if len(fields) > 6 else ""
                orient = fields[7] if len(fields) > 7 else "R0"
                shapes.append((fields[0], db.Box(*values), master, orient))
    return die, units, shapes


die, units, shapes = read_boxes(args.boxes)
scale = db.DCplxTrans(1000.0 / units)
inlays = {}
for entry in args.inlay:
    master, path = entry.split("=", 1)
    inlays[master] = read_boxes(path)

# Draw every box, and each partition's own cells inside its instances
count = 0
for group, box, master, orient in shapes:
    target = scale * db.DBox(box)
    top.shapes(layers[group]).insert(target)
    count += 1
    if group == "block" and master in inlays:
        inner_die, inner_units, inner_shapes = inlays[master]
        if orient != "R0":
            print(f"layout_picture: {master} is {orient}, drawn as its outline only")
            continue
        offset = db.DCplxTrans(1.0, 0, False, target.left, target.bottom) * db.DCplxTrans(1000.0 / inner_units)
        for inner_group, inner_box, _, _ in inner_shapes:
            top.shapes(layers[inner_group]).insert(offset * db.DBox(inner_box))
            count += 1
die = (scale * db.DBox(die)).to_itype(1.0)
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2, db.Point(die.right, die.bottom), die.p1], 400))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for group, colour in list(colours.items()) + [("outline", 0x000000)]:
    properties = lay.LayerPropertiesNode()
    number = list(colours).index(group) + 1 if group in colours else 100
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = 0x202020 if group == "block" else colour
    properties.dither_pattern = 0
    if group == "block":
        properties.fill_color = 0xe4e7ee
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

height = max(120, int(args.width * die.height() / die.width()))
view.save_image(args.png, args.width, height)
print(f"layout_picture: {count} instances, wrote {args.png} ({args.width} x {height})")
