#!/usr/bin/env python3
"""Picture of the ECO: the die, the macros, the spares that it connected, the
wires of every changed net after the ECO and, faint, the wires that it took
out."""
import argparse
import json
import re
import subprocess

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
parser.add_argument("--diff", required=True, help="JSON of the DEF comparison")
parser.add_argument("--changed", required=True, help="the changed nets, one a line")
parser.add_argument("--spares", required=True, help="the spares that the ECO connected, one a line")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

with open(arguments.diff) as file:
    diff = json.load(file)
with open(arguments.changed) as file:
    changed = {line.split("\t")[0].strip() for line in file if line.strip()}
with open(arguments.spares) as file:
    used = {line.split("\t")[0].strip() for line in file if line.strip()}
units = diff["units"]

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(text):
    """(layer, x1, y1, x2, y2) of each wire in a net's routing text, in DEF units."""
    found = []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b", text)[1:]:
        words = part.split()
        if not words:
            continue
        layer, points, last = words[0], [], None
        for x, y in POINT.findall(part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        found += [(layer, *a, *b) for a, b in zip(points, points[1:])]
    return found


# Wires of the changed nets and the macros, from the final DEF
new_wires, macros, spares, section, entry = [], [], [], None, []
with open(arguments.def_file) as file:
    for line in file:
        text = line.strip()
        if text.startswith("COMPONENTS ") or text.startswith("NETS "):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS" and text.startswith("- ") and text.split()[1] in used:
            match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
            spares.append((int(match.group(1)) / units, int(match.group(2)) / units))
        if section == "COMPONENTS" and "fakeregfile" in text:
            match = re.search(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", text)
            macros.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
        if section == "NETS":
            entry.append(text)
            if text.endswith(";"):
                joined = " ".join(entry)
                name = joined.split()[1]
                if name in changed:
                    new_wires += segments(joined)
                entry = []

# Macro sizes from their LEFs, as the flow settings name them
lefs = subprocess.run(["tclsh"], input="source flow/settings.tcl; puts [join $macro_lefs]", capture_output=True,
                      text=True, check=True).stdout.split()
SIZES = {}
for path in lefs:
    with open(path) as file:
        text = file.read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        SIZES[name] = (float(width), float(height))
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
outline, macro_layer, old_layer, new_layer, cell_layer = (layout.layer(number, 0) for number in range(1, 6))
left, bottom, right, upper = diff["die_um"]
top.shapes(outline).insert(db.DBox(left, bottom, right, upper))
for master, x, y, orient in macros:
    width, height = SIZES[master]
    top.shapes(macro_layer).insert(db.DBox(x / units, y / units, x / units + width, y / units + height))
for net in diff["nets"]["rerouted"]:
    for wire in segments(" ".join("+ ROUTED " + segment.split(None, 1)[1] for segment in net["segments_removed"])):
        layer, x1, y1, x2, y2 = wire
        if (x1, y1) != (x2, y2):
            top.shapes(old_layer).insert(db.DPath([db.DPoint(x1 / units, y1 / units), db.DPoint(x2 / units, y2 / units)], 0.15))
for layer, x1, y1, x2, y2 in new_wires:
    if (x1, y1) != (x2, y2):
        top.shapes(new_layer).insert(db.DPath([db.DPoint(x1 / units, y1 / units), db.DPoint(x2 / units, y2 / units)], 0.25))
if len(spares) != len(used):
    raise SystemExit(f"{len(used)} spares listed, {len(spares)} found in {arguments.def_file}")
for x, y in spares:
    top.shapes(cell_layer).insert(db.DBox(x - 0.9, y - 0.9, x + 0.9, y + 0.9))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "eco"
styles = [(outline, "#000000", 1, False), (macro_layer, "#c0c0c0", 1, True), (old_layer, "#9fb4d8", 1, True),
          (new_layer, "#d02020", 1, True), (cell_layer, "#000000", 1, True)]
for layer_index, colour, width, filled in styles:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(left - 2, bottom - 2, right + 2, upper + 2))
height = int(arguments.width * (upper - bottom + 4) / (right - left + 4))
view.save_image(arguments.out, arguments.width, height)
print(f"{arguments.out}: {len(spares)} spares connected, {len(new_wires)} new wire segments, {len(macros)} macros")
