#!/usr/bin/env python3
"""Block abstract as OpenROAD reads it back, against the pin plan, the die, the GDS labels, the ports
and the obstructions."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_scan import WEST_PORTS, lef_sizes, tcl_list, tcl_settings  # noqa: E402

TOP = "lahr_orb"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
READBACK = os.path.join(ROOT, "signoff", "checks", "abstract_readback.tcl")
READBACK_SECONDS = 300
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
# Layers that obstructions and pins of the layer together must cover
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Offset of rst_n from clk in flow/pins.tcl, and how far both may move to a track
RESET_OFFSET = 0.96
SNAP = 0.1
SHOWN = 5

failures = {}


def fail(kind, message):
    failures[kind] = failures.get(kind, 0) + 1
    if failures[kind] <= SHOWN:
        print(f"FAIL {message}")


def plan(name):
    """Edge of a signal pin and where along it, as flow/pins.tcl places it.

    The place is None (anywhere on the edge), ("pairs", first, last) for the x
    span of those macro pairs, or ("at", offset) for an offset from the middle
    of the edge."""
    bit = re.search(r"\[(\d+)\]$", name)
    lane = int(bit.group(1)) // 64 if bit else 0
    if name == "clk":
        return "north", ("at", 0.0)
    if name == "rst_n":
        return "north", ("at", RESET_OFFSET)
    if re.match(r"mesh_io_header\[|mesh_io_valid$|mesh_io_ready\[", name):
        return "north", ("pairs", 0, 0)
    if re.match(r"mesh_cache_(req|rsp)", name):
        return "north", ("pairs", 1, 1)
    if re.match(r"mesh_cache_data_(valid|ready)$", name):
        return "north", ("pairs", 2, 2)
    if re.match(r"(mesh_io_data|mesh_cache_data)\[", name):
        return "north", ("pairs", 2 + lane, 2 + lane)
    if re.match(r"link_slot_sideband\[|link_slot_valid$|link_credit_", name):
        return "south", ("pairs", 0, 1)
    if re.match(r"link_slot_data\[", name):
        return "south", ("pairs", 2 + lane, 2 + lane)
    if name.startswith(WEST_PORTS):
        return "west", None
    return None, None


def read_back(lef, dump):
    """Runs the OpenROAD read-back of the abstract and parses its dump."""
    environment = dict(os.environ, ABSTRACT_LEF=os.path.abspath(lef), ABSTRACT_DUMP=dump)
    if os.path.exists(dump):
        os.remove(dump)
    try:
        run = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", READBACK],
                             cwd=ROOT, env=environment, capture_output=True, text=True,
                             timeout=READBACK_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("read", f"read-back: OpenROAD did not run ({error})")
        return None
    if run.returncode != 0 or not os.path.isfile(dump):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail("read", f"read-back: OpenROAD exited {run.returncode} on {lef}")
        return None

    abstract = {"pins": {}, "obstructions": [], "complete": False}
    for line in open(dump):
        words = line.split()
        if not words:
            continue
        if words[0] == "units" and len(words) == 2:
            abstract["units"] = int(words[1])
        elif words[0] == "master" and len(words) == 5:
            abstract["master"] = (words[1], words[2], int(words[3]), int(words[4]))
        elif words[0] == "pin" and len(words) == 5:
            abstract["pins"][words[1]] = {"use": words[2], "direction": words[3],
                                          "ports": int(words[4]), "shapes": []}
        elif words[0] == "shape" and len(words) == 8 and words[1] in abstract["pins"]:
            abstract["pins"][words[1]]["shapes"].append((words[3], *map(int, words[4:])))
        elif words[0] == "obs" and len(words) == 6:
            abstract["obstructions"].append((words[1], *map(int, words[2:])))
        elif words == ["end"]:
            abstract["complete"] = True
        else:
            fail("read", f"read-back: unparsed line '{line.strip()}'")
    if not abstract["complete"] or "master" not in abstract or "units" not in abstract:
        fail("read", "read-back: the dump is incomplete")
        return None
    return abstract


def read_def(path):
    """Die box and macro placements of the final DEF, in um."""
    units = None
    die = None
    macros = {}
    in_components = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and "fakeregfile_" in line:
                place = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if place:
                    macros[place.group(1)] = (place.group(2), int(place.group(3)), int(place.group(4)))
    if not units or not die or len(die) != 4:
        return None, None, {}
    return units, [value / units for value in die], {name: (master, x / units, y / units)
                                                     for name, (master, x, y) in macros.items()}


def read_def_pins(path):
    """Every pin shape of a DEF's PINS section, as {pin: {(layer, x0, y0, x1, y1)}} in nm."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        return None
    scale = 1000 / int(units.group(1))
    pins = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            fail("release", f"release pins: unparsed entry '{entry.strip()[:60]}'")
            continue
        shapes = set()
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                fail("release", f"release pins: {name.group(1)} has a port without a placement facing N")
                continue
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.add((layer, round((px + int(x0)) * scale), round((py + int(y0)) * scale),
                            round((px + int(x1)) * scale), round((py + int(y1)) * scale)))
        pins[name.group(1)] = shapes
    return pins


def read_ports(path):
    """Bits of every port of the top module, with their directions."""
    with open(path) as file:
        text = file.read()
    start = re.search(r"^module %s\b" % TOP, text, re.M)
    if not start:
        return None
    text = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M)
    for direction, high, low, name in declarations:
        if high:
            first, last = sorted((int(high), int(low)))
            for bit in range(first, last + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return ports


def read_gds(path, layer_map_path):
    """Top cell, its box and its text labels, each with its metal layer and
    whether a pin shape of that layer lies under it."""
    try:
        import klayout.db as kdb
    except ImportError:
        fail("read", "GDS: no klayout module in this Python")
        return None
    text = open(layer_map_path).read()
    entries = re.findall(r"'(\w+)(\.\w+)? : (\d+)/(\d+)'", text)
    metal_of = {}
    pin_layers = {}
    for name, purpose, layer, datatype in entries:
        if re.fullmatch(r"M\d", name):
            metal_of[int(layer)] = name
            if purpose == ".PIN":
                pin_layers[name] = (int(layer), int(datatype))
    if not metal_of or not pin_layers:
        fail("read", f"GDS: no metal or pin layers in the layer map of {layer_map_path}")
        return None

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("gds", f"GDS: {len(tops)} top cells")
        return None
    top = tops[0]
    pins = {}
    pin_shapes = {}
    for metal, (layer, datatype) in pin_layers.items():
        index = layout.find_layer(layer, datatype)
        if index is not None:
            pins[metal] = kdb.Region(top.begin_shapes_rec(index))
            pin_shapes[metal] = pins[metal].count()

    labels = {}
    unmapped = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            metal = metal_of.get(info.layer)
            if metal is None:
                unmapped += 1
                continue
            point = shape.text.trans.disp
            probe = kdb.Region(kdb.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
            on_pin = metal in pins and not probe.interacting(pins[metal]).is_empty()
            labels.setdefault(shape.text.string, []).append(
                (metal, point.x * layout.dbu, point.y * layout.dbu, on_pin))
    box = top.dbbox()
    return {"top": top.name, "box": (box.left, box.bottom, box.right, box.top), "labels": labels,
            "unmapped": unmapped, "pin_shapes": pin_shapes}


def edge_of(box, width, height):
    """The die edge a pin shape touches, or None when it touches none or two."""
    x0, y0, x1, y1 = box
    touched = [side for side, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                          ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    return touched[0] if len(touched) == 1 else None


def layer_regions(abstract):
    """Obstructions and pin shapes of each layer, as KLayout regions."""
    import klayout.db as kdb
    obstructions, pins = {}, {}
    for layer, *box in abstract["obstructions"]:
        obstructions.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))
    for entry in abstract["pins"].values():
        for layer, *box in entry["shapes"]:
            pins.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))
    for region in list(obstructions.values()) + list(pins.values()):
        region.merge()
    return obstructions, pins


def uncovered(obstructions, pins, layer, die_box):
    """Area of the die on a layer that neither an obstruction nor a pin shape
    of the layer covers, in dbu^2."""
    import klayout.db as kdb
    open_area = kdb.Region(kdb.Box(*die_box))
    for regions in (obstructions, pins):
        if layer in regions:
            open_area -= regions[layer]
    return open_area.area()


def buried_shapes(abstract, obstructions):
    """Pin shapes that share some area with an obstruction of their own layer,
    as {pin: [(layer, box), ...]}."""
    import klayout.db as kdb
    buried = {}
    for pin, entry in sorted(abstract["pins"].items()):
        for layer, *box in entry["shapes"]:
            if layer in obstructions and (obstructions[layer] & kdb.Region(kdb.Box(*box))).area() > 0:
                buried.setdefault(pin, []).append((layer, box))
    return buried


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the GDS merge")
    parser.add_argument("--dump", required=True, help="where the read-back's dump is written")
    parser.add_argument("--release-def", help="final DEF of the release whose place the block takes: every pin "
                                              "shape of the abstract, supply straps included, must be that DEF's")
    arguments = parser.parse_args()

    for path in (arguments.lef, arguments.def_path, arguments.netlist, arguments.gds, arguments.layer_map,
                 *([arguments.release_def] if arguments.release_def else [])):
        if not os.path.isfile(path):
            fail("read", f"missing input {path}")
    if failures:
        print("ABSTRACT PORTS FAIL")
        return 1

    settings = tcl_settings(os.path.join(ROOT, "flow", "settings.tcl"))
    layer_of = {"north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"],
                "west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"]}

    # Read-back, outline and size
    abstract = read_back(arguments.lef, os.path.abspath(arguments.dump))
    units, die, macros = read_def(arguments.def_path)
    ports = read_ports(arguments.netlist)
    gds = read_gds(arguments.gds, arguments.layer_map)
    if not units:
        fail("read", f"no UNITS or DIEAREA in {arguments.def_path}")
    if ports is None:
        fail("read", f"no module {TOP} in {arguments.netlist}")
    if abstract is None or not units or ports is None or gds is None:
        print("ABSTRACT PORTS FAIL")
        return 1

    scale = abstract["units"]
    name, kind, width, height = abstract["master"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if name != TOP or kind != "BLOCK":
        fail("size", f"abstract: macro {name} of class {kind}, expected {TOP} BLOCK")
    if abs(width / scale - die_width) > 1e-6 or abs(height / scale - die_height) > 1e-6 or die[:2] != [0, 0]:
        fail("size", f"abstract: {width / scale:.3f} x {height / scale:.3f} um, die "
                     f"({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f})")
    print(f"abstract: {name} {kind}, {width / scale:.3f} x {height / scale:.3f} um; "
          f"die of the final DEF {die_width:.3f} x {die_height:.3f} um")

    # Macro pairs, west to east, for the spans of the pin groups
    sizes = lef_sizes(os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7")), "lef"))
    spans = []
    for pair in tcl_list(settings["macro_pairs"]):
        parts = [(x, x + sizes[master][0]) for macro, (master, x, _) in macros.items()
                 if macro.split(".")[0] in pair and master in sizes]
        if len(parts) != 2:
            fail("read", f"macro pair {' '.join(pair)}: {len(parts)} macros with sizes in the final DEF")
            spans.append((0.0, die_width))
        else:
            spans.append((min(part[0] for part in parts), max(part[1] for part in parts)))

    # Signal pins on their planned edge, layer and span
    signals = {pin: entry for pin, entry in abstract["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
    counts = {}
    for pin, entry in sorted(signals.items()):
        shapes = entry["shapes"]
        if entry["ports"] != 1 or len(shapes) != 1:
            fail("pins", f"pin {pin}: {entry['ports']} ports and {len(shapes)} shapes, expected one of each")
            if not shapes:
                continue
        layer, *box = shapes[0]
        edge = edge_of(box, width, height)
        counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
        wanted_edge, place = plan(pin)
        if wanted_edge is None:
            fail("pins", f"pin {pin}: not in the pin plan")
            continue
        if edge != wanted_edge:
            fail("pins", f"pin {pin}: on the {edge or 'no single'} edge, planned {wanted_edge}")
            continue
        if layer != layer_of[edge]:
            fail("pins", f"pin {pin}: on {layer}, planned {layer_of[edge]} on the {edge} edge")
        middle = (box[0] + box[2]) / 2 / scale
        if place and place[0] == "pairs":
            left, right = spans[place[1]][0], spans[place[2]][1]
            if not left - 1e-3 <= middle <= right + 1e-3:
                fail("pins", f"pin {pin}: at x {middle:.3f}, planned over pairs {place[1]} to {place[2]} "
                             f"({left:.3f} to {right:.3f})")
        elif place and place[0] == "at":
            offset = middle - die_width / 2
            if abs(offset - place[1]) > SNAP:
                fail("pins", f"pin {pin}: {offset:.3f} um from the middle of the edge, planned {place[1]:.3f}")
    print(f"pins: {len(signals)} signal pins; " + ", ".join(
        f"{edge or 'off-edge'} {layer} {count}" for (edge, layer), count in sorted(counts.items(), key=str)))

    # Supply pins
    for pin, use in SUPPLY.items():
        entry = abstract["pins"].get(pin)
        if entry is None:
            fail("supply", f"supply pin {pin} missing")
            continue
        layers = sorted({shape[0] for shape in entry["shapes"]})
        if entry["use"] != use or layers != [SUPPLY_LAYER]:
            fail("supply", f"supply pin {pin}: USE {entry['use']} on {layers}, expected {use} on {SUPPLY_LAYER}")
        print(f"supply: {pin} {entry['use']}, {len(entry['shapes'])} shapes on {' '.join(layers)}")
    extra = sorted(pin for pin, entry in abstract["pins"].items()
                   if entry["use"] in ("POWER", "GROUND") and pin not in SUPPLY)
    if extra:
        fail("supply", f"supply pins beyond VDD and VSS: {' '.join(extra)}")

    # Obstructions over the die, with a hole for each pin shape of their layer
    die_box = (0, 0, width, height)
    obstructions, pin_regions = layer_regions(abstract)
    for layer in OBSTRUCTED:
        open_area = uncovered(obstructions, pin_regions, layer, die_box)
        if open_area:
            fail("obstructions", f"obstructions: {open_area / scale ** 2:.3f} um2 of the die open on {layer}")
    shapes_per_layer = {}
    for layer, *_ in abstract["obstructions"]:
        shapes_per_layer[layer] = shapes_per_layer.get(layer, 0) + 1
    layers = sorted(shapes_per_layer, key=lambda layer: (len(layer), layer))
    print(f"obstructions: {len(abstract['obstructions'])} shapes, "
          + ", ".join(f"{layer} {shapes_per_layer[layer]}" for layer in layers)
          + f"; {OBSTRUCTED[0]} to {OBSTRUCTED[-1]} checked to cover the die with the pins of their own layer")

    # Pin shapes under an obstruction of their own layer
    buried = buried_shapes(abstract, obstructions)
    buried_layers = {}
    for pin, shapes in buried.items():
        for layer, box in shapes:
            buried_layers[layer] = buried_layers.get(layer, 0) + 1
        layer, box = shapes[0]
        fail("buried", f"pin {pin}: {len(shapes)} of {len(abstract['pins'][pin]['shapes'])} shapes inside "
                       f"an obstruction of their own layer, such as {layer} "
                       f"({box[0] / scale:.3f} {box[1] / scale:.3f}) ({box[2] / scale:.3f} {box[3] / scale:.3f})")
    if buried:
        fail("buried total", f"pins under obstructions: {sum(buried_layers.values())} pin shapes of {len(buried)} "
                             "pins inside an obstruction of their own layer ("
                             + ", ".join(f"{layer} {count}" for layer, count in sorted(buried_layers.items()))
                             + ")")
    else:
        pin_shapes = sum(len(entry["shapes"]) for entry in abstract["pins"].values())
        print(f"pins under obstructions: none of {pin_shapes} pin shapes overlaps an obstruction of its own layer")

    # Port sets of the netlist, the abstract and the GDS labels
    labels = gds["labels"]
    label_signals = {text for text in labels if text not in SUPPLY}
    sets = {"netlist": set(ports), "abstract": set(signals), "GDS": label_signals}
    for first, second in (("netlist", "abstract"), ("netlist", "GDS"), ("abstract", "GDS")):
        only = sorted(sets[first] - sets[second])
        if only:
            fail("sets", f"ports: {len(only)} in the {first} and not the {second}, such as {' '.join(only[:5])}")
    print(f"ports: netlist {len(sets['netlist'])}, abstract {len(sets['abstract'])}, "
          f"GDS labels {len(sets['GDS'])} signal and {len(set(labels) & set(SUPPLY))} supply")
    for pin in sorted(set(ports) & set(signals)):
        if ports[pin] != signals[pin]["direction"]:
            fail("sets", f"pin {pin}: {signals[pin]['direction']} in the abstract, {ports[pin]} in the netlist")

    # Pins against the release whose place the block takes: the same pins,
    # each with the same shapes on the same layers at the same places
    if arguments.release_def:
        released = read_def_pins(arguments.release_def)
        if released is None:
            fail("release", f"no UNITS or PINS section in {arguments.release_def}")
        else:
            ours = {pin: {(layer, round(x0 * 1000 / scale), round(y0 * 1000 / scale),
                           round(x1 * 1000 / scale), round(y1 * 1000 / scale))
                          for layer, x0, y0, x1, y1 in entry["shapes"]}
                    for pin, entry in abstract["pins"].items()}
            for pin in sorted(set(released) - set(ours)):
                fail("release", f"pin {pin}: in the release and not in the abstract")
            for pin in sorted(set(ours) - set(released)):
                fail("release", f"pin {pin}: in the abstract and not in the release")
            moved = 0
            for pin in sorted(set(ours) & set(released)):
                if ours[pin] != released[pin]:
                    moved += 1
                    shape = sorted(ours[pin] ^ released[pin])[0]
                    fail("release", f"pin {pin}: not where the release has it ({len(ours[pin] ^ released[pin])} "
                                    f"shapes differ, such as {shape[0]} ({shape[1] / 1000:.3f} {shape[2] / 1000:.3f}) "
                                    f"({shape[3] / 1000:.3f} {shape[4] / 1000:.3f}))")
            print(f"release pins: {len(released)} pins with {sum(len(shapes) for shapes in released.values())} "
                  f"shapes in {arguments.release_def}; {moved} differ from the abstract, "
                  f"{len(set(released) ^ set(ours))} in one only")

    # GDS labels against the abstract's pins
    left, bottom, right, top = gds["box"]
    if gds["top"] != TOP or abs(right - left - die_width) > 1e-6 or abs(top - bottom - die_height) > 1e-6:
        fail("gds", f"GDS: top cell {gds['top']} of {right - left:.3f} x {top - bottom:.3f} um")
    if gds["unmapped"]:
        fail("gds", f"GDS: {gds['unmapped']} labels on layers outside the layer map")
    for text, found in sorted(labels.items()):
        entry = abstract["pins"].get(text)
        if len(found) != 1 and text not in SUPPLY:
            fail("gds", f"GDS: {len(found)} labels {text}")
        for metal, x, y, on_pin in found:
            if not on_pin:
                fail("gds", f"GDS: label {text} on {metal} at ({x:.3f}, {y:.3f}) lies on no pin shape")
            if entry is None:
                continue
            inside = any(layer == metal and x0 / scale - 1e-4 <= x <= x1 / scale + 1e-4 and
                         y0 / scale - 1e-4 <= y <= y1 / scale + 1e-4
                         for layer, x0, y0, x1, y1 in entry["shapes"])
            if not inside:
                fail("gds", f"GDS: label {text} on {metal} at ({x:.3f}, {y:.3f}) lies outside its abstract pin")
    print(f"GDS: top cell {gds['top']}, {right - left:.3f} x {top - bottom:.3f} um, "
          f"{sum(len(found) for found in labels.values())} labels, pin shapes "
          + ", ".join(f"{metal} {count}" for metal, count in sorted(gds["pin_shapes"].items()) if count))

    for kind, count in failures.items():
        if count > SHOWN:
            print(f"FAIL {kind}: {count - SHOWN} more")
    print("ABSTRACT PORTS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
