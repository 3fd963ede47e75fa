#!/usr/bin/env python3
"""Read, write and idle clock energy and leakage of each register-file macro from its Liberty."""
import argparse
import json
import os
import re
import sys

MASTERS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]
CLOCK_PINS = ["rclk", "wclk"]
READ_PINS = ["ren_in", "raddr_in"]
WRITE_PINS = ["wen_in", "waddr_in", "wdata_in", "wmask_in"]


def fail(message):
    sys.exit(f"FAIL {message}")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]', text):
        yield match.group(0)


def parse(text):
    """Nested groups as (name, arguments, attributes, children)."""
    stack = [("root", [], {}, [])]
    words = list(tokens(text))
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            if len(stack) == 1:
                fail("unbalanced braces")
            group = stack.pop()
            stack[-1][3].append(group)
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else None
        if following == ":":
            end = words.index(";", position)
            stack[-1][2][word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = words.index(")", position)
            arguments = [w.strip('"') for w in words[position + 2:end] if w != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                stack.append((word, arguments, {}, []))
                position = end + 2
            else:
                stack[-1][2].setdefault(word, []).append(arguments)
                position = end + 1
        else:
            fail(f"unparsed word {word!r} at token {position}")
    if len(stack) != 1:
        fail("unclosed group at end of file")
    return stack[0]


def children(group, name):
    return [child for child in group[3] if child[0] == name]


def table_energy(power_group, kind):
    tables = children(power_group, kind)
    if len(tables) != 1:
        fail(f"{kind} missing in an internal_power group")
    values = [float(v) for row in tables[0][2]["values"] for cell in row for v in cell.split(",")]
    if max(values) - min(values) > 1e-9:
        fail(f"{kind} depends on the slew ({min(values)} to {max(values)}), a single figure would mislead")
    return values[0]


def pin_energy(cell, name):
    pins = [g for g in cell[3] if g[0] in ("pin", "bus") and g[1] == [name]]
    if len(pins) != 1:
        fail(f"{cell[1][0]}: pin {name} not found")
    groups = children(pins[0], "internal_power")
    if not groups:
        fail(f"{cell[1][0]}: pin {name} has no internal_power")
    rises = {table_energy(g, "rise_power") for g in groups}
    falls = {table_energy(g, "fall_power") for g in groups}
    if len(rises) != 1 or len(falls) != 1:
        fail(f"{cell[1][0]}: pin {name} has state-dependent energies {rises} {falls}")
    width = 1
    if pins[0][0] == "bus":
        width = None
    return rises.pop(), falls.pop(), width


def read_master(lib_dir, master):
    path = os.path.join(lib_dir, f"{master}.lib")
    if not os.path.isfile(path):
        fail(f"{path} missing")
    library = parse(open(path).read())
    libraries = children(library, "library")
    if len(libraries) != 1:
        fail(f"{path}: no library group")
    library = libraries[0]
    units = library[2]
    if units.get("voltage_unit") != "1V" or library[2].get("capacitive_load_unit") != [["1", "pf"]]:
        fail(f"{path}: units are not V and pF, so energies would not be pJ")
    if units.get("leakage_power_unit") != "1uW":
        fail(f"{path}: leakage unit is not uW")
    cells = [g for g in library[3] if g[0] == "cell" and g[1] == [master]]
    if len(cells) != 1:
        fail(f"{path}: cell {master} not found")
    cell = cells[0]
    widths = {}
    for type_group in children(library, "type"):
        widths[type_group[1][0]] = int(type_group[2]["bit_width"])
    figures = {"leakage_uw": float(cell[2]["cell_leakage_power"]), "pins": {}}
    for name in CLOCK_PINS + READ_PINS + WRITE_PINS:
        rise, fall, width = pin_energy(cell, name)
        if width is None:
            bus = [g for g in cell[3] if g[0] == "bus" and g[1] == [name]][0]
            width = widths[bus[2]["bus_type"]]
        figures["pins"][name] = {"rise_pj": rise, "fall_pj": fall, "bits": width}
    pins = figures["pins"]
    figures["read_pj"] = pins["rclk"]["rise_pj"] + pins["rclk"]["fall_pj"]
    figures["write_pj"] = pins["wclk"]["rise_pj"] + pins["wclk"]["fall_pj"]
    figures["idle_edge_pj"] = pins["rclk"]["rise_pj"]
    figures["input_toggle_pj"] = {name: (pins[name]["rise_pj"] + pins[name]["fall_pj"]) / 2
                                  for name in READ_PINS + WRITE_PINS}
    return figures


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lib/NLDM"))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

result = {master: read_master(arguments.lib_dir, master) for master in MASTERS}
result["lib_dir"] = arguments.lib_dir
with open(arguments.out, "w") as handle:
    json.dump(result, handle, indent=1)
for master in MASTERS:
    figures = result[master]
    print(f"{master}: read {figures['read_pj']:.3f} pJ, write {figures['write_pj']:.3f} pJ, "
          f"idle clock edge {figures['idle_edge_pj']:.3f} pJ, leakage {figures['leakage_uw']:.1f} uW")
