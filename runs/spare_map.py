#!/usr/bin/env python3
"""Picture of the spare groups over the core, the macros and the design's flops."""
import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF")
parser.add_argument("--spares", required=True, help="the spare table")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the sizes")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1920)
arguments = parser.parse_args()

# Sizes of every master, in um
sizes = {}
for path in arguments.lef:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components)
if not placed:
    sys.exit(f"FAIL no placed components in {arguments.def_file}")

with open(arguments.spares) as file:
    rows = list(csv.DictReader(line for line in file if not line.startswith("#")))
if not rows:
    sys.exit(f"FAIL no spares in {arguments.spares}")
spare_names = {row["name"] for row in rows}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "flop", "spare"], 1)}


def box(x0, y0, x1, y1):
    return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


top.shapes(layers["die"]).insert(box(*die))
flops = 0
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    if master.startswith("fakeregfile"):
        top.shapes(layers["macro"]).insert(box(x0, y0, x0 + width, y0 + height))
    elif name not in spare_names and re.match(r"(SDFH|DFF|ASYNC_DFF|DFFASRHQN)", master):
        top.shapes(layers["flop"]).insert(box(x0, y0, x0 + width, y0 + height))
        flops += 1

# Each group drawn as the box around its cells, widened to show at full size
groups = {}
for row in rows:
    x0, y0 = float(row["x_um"]), float(row["y_um"])
    width, height = sizes[row["master"]]
    left, bottom, right, upper = groups.get(row["group"], (x0, y0, x0 + width, y0 + height))
    groups[row["group"]] = (min(left, x0), min(bottom, y0), max(right, x0 + width), max(upper, y0 + height))
for left, bottom, right, upper in groups.values():
    top.shapes(layers["spare"]).insert(box(left - 0.6, bottom - 0.6, right + 0.6, upper + 0.6))

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
for name, color, pattern in [("die", 0xffffff, 0), ("macro", 0x5050c0, 0), ("flop", 0x9a9a9a, 0), ("spare", 0xe02020, 0)]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = 0x606060 if name == "die" else color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = round(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(arguments.out, arguments.width, height)
print(f"spare map: {len(groups)} groups, {len(rows)} spares, {flops} design flops, written to {arguments.out}")
