#!/usr/bin/env python3
"""What a layout change did to the block, from the DEF before it and the DEF after it."""
import argparse
import collections
import hashlib
import io
import json
import math
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WINDOW_UM = 10.0
# A change within spacing reach of a window edge can leave its marker in the
# neighbour, so every box is grown by this much before it is matched to windows.
HALO_UM = 0.5
WINDOW_LIST = 20

HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
FLOORPLAN = ("ROW", "TRACKS", "GCELLGRID")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SHAPES = {"RECT", "POLYGON", "VIA"}
INNER = {"SHAPE", "MASK", "STYLE"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}
ROTATED = {"E", "W", "FE", "FW"}
ORIENT = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x)}
VIA_CHANGED = "[via definition changed]"


class Refused(Exception):
    pass


# Statements

def statements(lines, label):
    """(section, text) of every statement, the section being None in the header."""
    section, declared, count, parts, ended = None, 0, 0, [], False
    for number, line in enumerate(lines, 1):
        if not parts:
            words = line.split(None, 2)
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] == "END":
                    if words[1:2] != ["DESIGN"]:
                        raise Refused(f"{label} line {number}: END outside a section: {line.strip()}")
                    ended = True
                    break
                if words[0] in SECTIONS:
                    if len(words) < 3 or not words[1].isdigit() or words[2].strip() != ";":
                        raise Refused(f"{label} line {number}: cannot read the count of {words[0]}")
                    section, declared, count = words[0], int(words[1]), 0
                    continue
                if words[0] not in HEADER:
                    raise Refused(f"{label} line {number}: the section or statement {words[0]} is not parsed")
            elif words[0] == "END":
                if words[1:2] != [section]:
                    raise Refused(f"{label} line {number}: {line.strip()} inside {section}")
                if count != declared:
                    raise Refused(f"{label}: {section} declares {declared} items and holds {count}")
                section = None
                continue
            elif words[0] != "-":
                raise Refused(f"{label} line {number}: cannot read this line of {section}: {line.strip()[:80]}")
        parts.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(parts)
            parts = []
            if section:
                count += 1
            yield section, text
    if section or parts:
        raise Refused(f"{label} ends inside {section or 'a statement'}")
    if not ended:
        raise Refused(f"{label} has no END DESIGN")


def tokens_of(text):
    words = text.split()
    if words[-1] != ";":
        words[-1:] = [words[-1][:-1], ";"]
    return words


# Wiring

def grow(box, x1, y1, x2, y2):
    if box is None:
        return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    box[0], box[1] = min(box[0], x1, x2), min(box[1], y1, y2)
    box[2], box[3] = max(box[2], x1, x2), max(box[3], y1, y2)
    return box


def wiring(words, at, special, segments, changed_vias):
    """Read one + ROUTED group (or a special net's + RECT, + POLYGON or + VIA) into segments of (text, box)."""
    status = words[at + 1]
    at += 2
    if status == "SHIELD":
        status += " " + words[at]
        at += 1
    shape = status in SHAPES
    current, xs, ys, last = [status], [], [], None
    width = int(words[at + 1]) if special and not shape and words[at + 1].lstrip("-").isdigit() else 0

    def close():
        key = " ".join(current)
        if changed_vias and changed_vias.intersection(current):
            key += " " + VIA_CHANGED
        half = width // 2
        segments.append((key, [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half] if xs else None))

    while True:
        word = words[at]
        if word == "(":
            end = words.index(")", at)
            values = words[at + 1:end]
            at = end + 1
            if len(values) == 4 and last is not None and not shape:
                left, bottom, right, top = map(int, values)
                xs += (last[0] + left, last[0] + right)
                ys += (last[1] + bottom, last[1] + top)
            else:
                if last is None and "*" in values[:2]:
                    raise Refused(f"a wire starts with a * point: {' '.join(current)}")
                if values[0] == "*":
                    values[0] = str(last[0])
                if values[1] == "*":
                    values[1] = str(last[1])
                last = int(values[0]), int(values[1])
                xs.append(last[0])
                ys.append(last[1])
            current += ["(", *values, ")"]
        elif word == "NEW" and not shape:
            close()
            current, xs, ys, last = [status], [], [], None
            width = int(words[at + 2]) if special and words[at + 2].lstrip("-").isdigit() else 0
            at += 1
        elif word == "+" and words[at + 1] in INNER:
            current += words[at:at + 3]
            at += 3
        elif word == "+" or word == ";":
            close()
            return at
        else:
            current.append(word)
            at += 1


def net_head(words):
    """(connections, index of the first + outside them) of a net's statement."""
    at, connections = 2, []
    while words[at] == "(":
        close = words.index(")", at)
        connections.append(" ".join(words[at + 1:close]))
        at = close + 1
    if words[at] not in ("+", ";"):
        raise Refused(f"net {words[1]}: cannot read {' '.join(words[at:at + 6])}")
    return tuple(sorted(connections)), at


def net_parts(words, special, changed_vias=None):
    """(connections, attributes, segments) of a NETS or SPECIALNETS statement."""
    connections, at = net_head(words)
    attributes, segments = [], []
    while words[at] != ";":
        if words[at] != "+":
            raise Refused(f"net {words[1]}: cannot read {' '.join(words[at:at + 6])}")
        keyword = words[at + 1]
        if keyword in WIRING or special and keyword in SHAPES:
            at = wiring(words, at, special, segments, changed_vias)
        else:
            end = at + 2
            while words[end] not in ("+", ";"):
                end += 1
            attributes.append(" ".join(words[at + 1:end]))
            at = end
    return connections, tuple(attributes), segments


def net_summary(words, special, changed_vias):
    """(connections, attributes, digest of the wiring) of a net, read fast.

    The digest leaves * points as written, so a net whose wiring is only
    written another way is caught here and cleared by the exact comparison.
    """
    connections, at = net_head(words)
    parts = (" " + " ".join(words[at:-1])).split(" + ")[1:]
    attributes, groups = [], []
    for part in parts:
        keyword = part.split(" ", 1)[0]
        if keyword in INNER and groups:
            groups[-1].append(part)
        elif keyword in WIRING or special and keyword in SHAPES:
            groups.append([part])
        else:
            attributes.append(part)
    keys = []
    for group in map(" + ".join, groups):
        status, _, rest = group.partition(" ")
        if status in SHAPES:
            keys.append(group)
        else:
            keys += [f"{status} {segment}" for segment in rest.split(" NEW ")]
    if changed_vias:
        keys = [key + " " + VIA_CHANGED if changed_vias.intersection(key.split()) else key for key in keys]
    return connections, tuple(attributes), hashlib.sha1("\n".join(sorted(keys)).encode()).hexdigest()


def extent(segments):
    boxes = [box for _, box in segments if box is not None]
    if not boxes:
        return None
    return [min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes)]


# Components and pins

def component_parts(words):
    """(master, placement, attributes); placement is (status, x, y, orient) or (UNPLACED,)."""
    master, place, attributes, at = words[2], None, [], 3
    while words[at] != ";":
        if words[at] != "+":
            raise Refused(f"component {words[1]}: cannot read {' '.join(words[at:at + 6])}")
        keyword = words[at + 1]
        if keyword in PLACEMENT:
            if words[at + 2] != "(" or words[at + 5] != ")" or words[at + 6] not in ORIENT:
                raise Refused(f"component {words[1]}: cannot read its placement")
            place = (keyword, int(words[at + 3]), int(words[at + 4]), words[at + 6])
            at += 7
        elif keyword == "UNPLACED":
            place = ("UNPLACED",)
            at += 2
        else:
            end = at + 2
            while words[end] not in ("+", ";"):
                end += 1
            attributes.append(" ".join(words[at + 1:end]))
            at = end
    return master, place, tuple(attributes)


def pin_boxes(text):
    """Placed boxes of a pin's ports, from the pin's statement."""
    words, boxes = tokens_of(text), []
    ports, shapes, place = [], [], None
    at = 2
    while words[at] != ";":
        if words[at] == "+" and words[at + 1] == "PORT":
            if shapes or place:
                ports.append((shapes, place))
            shapes, place = [], None
            at += 2
        elif words[at] == "+" and words[at + 1] in PLACEMENT:
            place = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
            at += 7
        elif words[at] == "(":
            x, y = words[at + 1:at + 3]
            if "*" in (x, y) and not shapes:
                raise Refused(f"pin {words[1]}: a polygon starts with a * point")
            shapes.append((shapes[-1][0] if x == "*" else int(x), shapes[-1][1] if y == "*" else int(y)))
            at = words.index(")", at) + 1
        else:
            at += 1
    ports.append((shapes, place))
    for shapes, place in ports:
        if not shapes or place is None:
            continue
        x, y, orient = place
        box = None
        for point in shapes:
            px, py = ORIENT[orient](*point)
            box = grow(box, x + px, y + py, x + px, y + py)
        boxes.append(box)
    return boxes


# One DEF

class Design:
    def __init__(self):
        self.header = {}
        self.floorplan = collections.Counter()
        self.vias, self.rules = {}, {}
        self.components, self.pins, self.nets = {}, {}, {}


def read_design(lines, label, earlier=None):
    """Parse one DEF. The earlier design, when given, names the via definitions that changed."""
    design, changed_vias, compared = Design(), set(), False
    for section, text in statements(lines, label):
        if section is None:
            keyword = text.split(None, 1)[0]
            normal = " ".join(text.split())
            if keyword in FLOORPLAN:
                design.floorplan[normal] += 1
            elif keyword in design.header:
                raise Refused(f"{label}: {keyword} is given twice")
            else:
                design.header[keyword] = normal
            continue
        words = tokens_of(text)
        name = words[1]
        if section == "VIAS":
            design.vias[name] = " ".join(words)
        elif section == "NONDEFAULTRULES":
            design.rules[name] = " ".join(words)
        elif section == "COMPONENTS":
            if name in design.components:
                raise Refused(f"{label}: component {name} is given twice")
            design.components[name] = component_parts(words)
        elif section == "PINS":
            design.pins[name] = " ".join(words)
        else:
            if not compared and earlier is not None:
                changed_vias = {via for via, definition in design.vias.items() if earlier.vias.get(via, definition) != definition}
                compared = True
            special = section == "SPECIALNETS"
            if (special, name) in design.nets:
                raise Refused(f"{label}: net {name} is given twice")
            design.nets[special, name] = net_summary(words, special, changed_vias)
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if keyword not in design.header:
            raise Refused(f"{label} has no {keyword}")
    return design, changed_vias


def net_segments(lines, label, wanted, changed_vias=None):
    """The segments of the wanted nets, read again from the DEF."""
    found = {}
    for section, text in statements(lines, label):
        if section not in ("NETS", "SPECIALNETS"):
            continue
        special = section == "SPECIALNETS"
        if (special, text.split(None, 2)[1]) not in wanted:
            continue
        words = tokens_of(text)
        found[special, words[1]] = net_parts(words, special, changed_vias)[2]
    return found


# Masters

def master_sizes(settings):
    """{master: (width, height) in um} from the LEFs that the flow settings name."""
    script = f"source {settings}; puts [join [concat $tech_lef $cell_lefs $macro_lefs]]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT)
    if result.returncode or not result.stdout.split():
        raise Refused(f"cannot read the LEF list from {settings}: {result.stderr.strip()}")
    sizes = {}
    for path in result.stdout.split():
        if not os.path.isfile(path):
            raise Refused(f"the LEF {path} does not exist")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
                elif macro and words[0] == "SIZE" and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Refused("the LEFs hold no MACRO with a SIZE")
    return sizes


# Comparison

class Report:
    def __init__(self, units, die, sizes):
        self.units, self.die, self.sizes = units, die, sizes
        self.columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
        self.rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
        self.width = (die[2] - die[0]) / self.columns
        self.height = (die[3] - die[1]) / self.rows
        self.windows = collections.defaultdict(dict)

    def um(self, box):
        return [round(value / self.units, 4) for value in box]

    def cell_box(self, name, master, place):
        if place is None or place[0] == "UNPLACED":
            return None
        if master not in self.sizes:
            raise Refused(f"the LEFs give no SIZE for {master}, the master of {name}")
        width, height = (round(size * self.units) for size in self.sizes[master])
        if place[3] in ROTATED:
            width, height = height, width
        return [place[1], place[2], place[1] + width, place[2] + height]

    def touch(self, box, what):
        """Note the change on every window that its box, grown by the halo, touches."""
        if box is None:
            return
        left, bottom, right, top = (value / self.units for value in box)
        halo = HALO_UM
        first = max(0, math.floor((left - halo - self.die[0]) / self.width))
        last = min(self.columns - 1, math.floor((right + halo - self.die[0]) / self.width))
        low = max(0, math.floor((bottom - halo - self.die[1]) / self.height))
        high = min(self.rows - 1, math.floor((top + halo - self.die[1]) / self.height))
        for column in range(first, last + 1):
            for row in range(low, high + 1):
                self.windows[column, row][what] = True

    def window(self, column, row):
        box = [self.die[0] + column * self.width, self.die[1] + row * self.height,
               self.die[0] + (column + 1) * self.width, self.die[1] + (row + 1) * self.height]
        return {"name": f"c{column}r{row}", "column": column, "row": row, "box": [round(value, 4) for value in box]}


def is_fill(name, master):
    return name.startswith("FILLER_") and master.startswith(("FILLER", "DECAP"))


def compare(before, after, sizes, segments_of):
    """The change report as a dictionary. segments_of(wanted) gives the segments of those nets, before and after."""
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if before.header[keyword] != after.header[keyword]:
            raise Refused(f"the two DEFs differ in {keyword}: '{before.header[keyword]}' and '{after.header[keyword]}'")
    units = int(before.header["UNITS"].split()[3])
    numbers = [int(word) for word in before.header["DIEAREA"].split() if word.lstrip("-").isdigit()]
    xs, ys = numbers[0::2], numbers[1::2]
    die = [min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units]
    report = Report(units, die, sizes)

    # Components and fill
    groups = {kind: {"added": [], "removed": [], "moved": [], "resized": [], "attributes": []} for kind in ("components", "fill")}
    for name in sorted(before.components.keys() | after.components.keys()):
        old, new = before.components.get(name), after.components.get(name)
        master = (new or old)[0]
        kind = "fill" if is_fill(name, master) else "components"
        group = groups[kind]
        if old is None or new is None:
            which = "added" if old is None else "removed"
            box = report.cell_box(name, master, (new or old)[1])
            group[which].append({"name": name, "master": master, "box": box and report.um(box)})
            report.touch(box, f"{kind} {which} {name}")
            continue
        if old == new:
            continue
        old_box, new_box = report.cell_box(name, old[0], old[1]), report.cell_box(name, new[0], new[1])
        entry = {"name": name, "before": {"master": old[0], "place": old[1], "box": old_box and report.um(old_box)},
                 "after": {"master": new[0], "place": new[1], "box": new_box and report.um(new_box)}}
        old_status, new_status = (old[1] or ("none",))[0], (new[1] or ("none",))[0]
        resized, moved = old[0] != new[0], (old[1] or ())[1:] != (new[1] or ())[1:]
        if resized:
            group["resized"].append(entry)
        if moved:
            group["moved"].append(entry)
        if old[2] != new[2] or old_status != new_status:
            group["attributes"].append({"name": name, "before": (old_status, *old[2]), "after": (new_status, *new[2])})
        if resized or moved:
            what = " and ".join(word for word, done in (("moved", moved), ("resized", resized)) if done)
            report.touch(old_box, f"{kind} {what} {name}")
            report.touch(new_box, f"{kind} {what} {name}")

    # Pins
    pins = {"added": [], "removed": [], "changed": []}
    for name in sorted(before.pins.keys() | after.pins.keys()):
        old, new = before.pins.get(name), after.pins.get(name)
        if old == new:
            continue
        which = "added" if old is None else "removed" if new is None else "changed"
        old_boxes, new_boxes = pin_boxes(old) if old else [], pin_boxes(new) if new else []
        pins[which].append({"name": name, "before": [report.um(box) for box in old_boxes],
                            "after": [report.um(box) for box in new_boxes]})
        for box in old_boxes + new_boxes:
            report.touch(box, f"pin {which} {name}")

    # Nets
    nets = {"added": [], "removed": [], "connections": [], "attributes": [], "rerouted": []}
    wanted = {}
    for key in sorted(before.nets.keys() | after.nets.keys(), key=lambda key: (key[1], key[0])):
        old, new = before.nets.get(key), after.nets.get(key)
        if old is None or new is None:
            wanted[key] = "added" if old is None else "removed"
            continue
        if old[0] != new[0]:
            nets["connections"].append({"name": key[1], "special": key[0],
                                        "added": sorted(set(new[0]) - set(old[0])), "removed": sorted(set(old[0]) - set(new[0]))})
        if old[1] != new[1]:
            nets["attributes"].append({"name": key[1], "special": key[0], "before": old[1], "after": new[1]})
        if old != new:
            wanted[key] = "rerouted"
    old_segments, new_segments = segments_of(set(wanted)) if wanted else ({}, {})
    for entry in nets["connections"] + nets["attributes"]:
        key = entry["special"], entry["name"]
        for side, segments in (("extent_before", old_segments), ("extent_after", new_segments)):
            box = extent(segments.get(key, []))
            entry[side] = box and report.um(box)
    for key, which in wanted.items():
        special, name = key
        old_list, new_list = old_segments.get(key, []), new_segments.get(key, [])
        removed = collections.Counter(text for text, _ in old_list) - collections.Counter(text for text, _ in new_list)
        added = collections.Counter(text for text, _ in new_list) - collections.Counter(text for text, _ in old_list)
        if which == "rerouted" and not removed and not added:
            continue
        label = f"{'special net' if special else 'net'} {name} {which}"
        for segments, difference in ((old_list, removed), (new_list, added)):
            left = collections.Counter(difference)
            for text, box in segments:
                if left[text] > 0:
                    left[text] -= 1
                    report.touch(box, label)
        old_box, new_box = extent(old_list), extent(new_list)
        if which == "rerouted":
            nets["rerouted"].append({
                "name": name, "special": special,
                "segments_removed": sorted(removed.elements()), "segments_added": sorted(added.elements()),
                "extent_before": old_box and report.um(old_box), "extent_after": new_box and report.um(new_box)})
        else:
            box = new_box if which == "added" else old_box
            nets[which].append({"name": name, "special": special, "extent": box and report.um(box)})
    for which in ("added", "removed"):
        nets[which].sort(key=lambda item: (item["name"], item["special"]))
    nets["rerouted"].sort(key=lambda item: (item["name"], item["special"]))

    # Definitions and floorplan statements
    definitions = {}
    for kind, old, new in (("vias", before.vias, after.vias), ("rules", before.rules, after.rules)):
        definitions[kind] = {"added": sorted(new.keys() - old.keys()), "removed": sorted(old.keys() - new.keys()),
                             "changed": sorted(name for name in old.keys() & new.keys() if old[name] != new[name])}
    definitions["floorplan"] = {"added": sorted((after.floorplan - before.floorplan).elements()),
                                "removed": sorted((before.floorplan - after.floorplan).elements())}
    definitions["header"] = {keyword: [before.header.get(keyword), after.header.get(keyword)]
                             for keyword in sorted(before.header.keys() | after.header.keys())
                             if before.header.get(keyword) != after.header.get(keyword)}

    windows = [report.window(column, row) | {"change_count": len(changes), "changes": list(changes)[:WINDOW_LIST]}
               for (column, row), changes in sorted(report.windows.items())]
    return {"design": before.header["DESIGN"].split()[1], "units": units, "die_um": die,
            "grid": {"window_um": WINDOW_UM, "columns": report.columns, "rows": report.rows, "halo_um": HALO_UM},
            "components": groups["components"], "fill": groups["fill"], "pins": pins, "nets": nets,
            "definitions": definitions, "windows": windows}


def diff_files(before_path, after_path, sizes):
    with open(before_path) as lines:
        before, _ = read_design(lines, before_path)
    with open(after_path) as lines:
        after, changed_vias = read_design(lines, after_path, before)

    def segments_of(wanted):
        with open(before_path) as lines:
            old = net_segments(lines, before_path, wanted)
        with open(after_path) as lines:
            new = net_segments(lines, after_path, wanted, changed_vias)
        return old, new

    return compare(before, after, sizes, segments_of)


def diff_texts(before_text, after_text, sizes):
    before, _ = read_design(io.StringIO(before_text), "before")
    after, changed_vias = read_design(io.StringIO(after_text), "after", before)

    def segments_of(wanted):
        return (net_segments(io.StringIO(before_text), "before", wanted),
                net_segments(io.StringIO(after_text), "after", wanted, changed_vias))

    return compare(before, after, sizes, segments_of)


# Built-in bad cases

SMALL = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 1 ;
    - a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - n ( a A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M3 ( 3000 1000 ) ( * 4000 ) ;
END NETS
END DESIGN
"""


def refuses(before_text, after_text, sizes):
    try:
        diff_texts(before_text, after_text, sizes)
    except Refused:
        return True
    return False


def bad_cases(sizes):
    """Faults that the comparison must refuse, with a change it must find."""
    faults = []
    if not refuses(SMALL, SMALL.replace("( 20000 10000 )", "( 20000 12000 )"), sizes):
        faults.append("two DEFs with different die areas were compared")
    if not refuses(SMALL, SMALL.replace("NETS 1 ;", "BLOCKAGES 0 ;\nEND BLOCKAGES\nNETS 1 ;"), sizes):
        faults.append("a DEF with a BLOCKAGES section was read")
    if not refuses(SMALL, SMALL.replace("END DESIGN\n", ""), sizes):
        faults.append("a DEF with no END DESIGN was read")
    found = diff_texts(SMALL, SMALL.replace("      NEW M3 ( 3000 1000 ) ( * 4000 ) ;", "      ;"), sizes)
    if [net["segments_removed"] for net in found["nets"]["rerouted"]] != [["ROUTED M3 ( 3000 1000 ) ( 3000 4000 )"]]:
        faults.append("a deleted wire segment was not found")
    return faults


# Output

def text_report(result, before_path, after_path, hashes, count):
    lines = [f"before {before_path} (sha256 {hashes[0][:16]})", f"after  {after_path} (sha256 {hashes[1][:16]})"]
    die, grid = result["die_um"], result["grid"]
    lines.append(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {grid['columns']} x {grid['rows']} DRC windows")

    def box_text(box):
        return "none" if box is None else "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*box)

    def listing(title, items, show):
        lines.append(f"{title}: {len(items)}")
        for item in items[:count]:
            lines.append("  " + show(item))
        if len(items) > count:
            lines.append(f"  and {len(items) - count} more (see the JSON)")

    def place_text(side):
        place = side["place"]
        return " ".join(map(str, place[1:])) if place and len(place) > 1 else "unplaced"

    for kind in ("components", "fill"):
        group = result[kind]
        listing(f"{kind} added", group["added"], lambda item: f"{item['name']} {item['master']} {box_text(item['box'])}")
        listing(f"{kind} removed", group["removed"], lambda item: f"{item['name']} {item['master']} {box_text(item['box'])}")
        listing(f"{kind} moved", group["moved"], lambda item: f"{item['name']} {place_text(item['before'])} -> "
                f"{place_text(item['after'])}, box {box_text(item['before']['box'])} -> {box_text(item['after']['box'])}")
        listing(f"{kind} resized", group["resized"], lambda item: f"{item['name']} {item['before']['master']} -> "
                f"{item['after']['master']}, box {box_text(item['after']['box'])}")
        listing(f"{kind} with other attributes", group["attributes"],
                lambda item: f"{item['name']} {'; '.join(item['before'])} -> {'; '.join(item['after'])}")
    for which in ("added", "removed", "changed"):
        listing(f"pins {which}", result["pins"][which],
                lambda item: f"{item['name']} {' '.join(map(box_text, item['before']))} -> {' '.join(map(box_text, item['after']))}")
    nets = result["nets"]

    def net_name(item):
        return ("special net " if item["special"] else "") + item["name"]

    listing("nets added", nets["added"], lambda item: f"{net_name(item)} wiring {box_text(item['extent'])}")
    listing("nets removed", nets["removed"], lambda item: f"{net_name(item)} wiring {box_text(item['extent'])}")
    listing("nets with other connections", nets["connections"],
            lambda item: f"{net_name(item)} " + " ".join([f"+({pin})" for pin in item["added"]] + [f"-({pin})" for pin in item["removed"]])
            + f"; wiring {box_text(item['extent_before'])} -> {box_text(item['extent_after'])}")
    listing("nets with other attributes", nets["attributes"],
            lambda item: f"{net_name(item)} {'; '.join(item['before'])} -> {'; '.join(item['after'])}")
    listing("nets rerouted", nets["rerouted"],
            lambda item: f"{net_name(item)} segments removed {len(item['segments_removed'])}, added {len(item['segments_added'])}; "
            f"wiring {box_text(item['extent_before'])} -> {box_text(item['extent_after'])}")
    for item in nets["rerouted"][:count]:
        for text in item["segments_removed"][:count]:
            lines.append(f"    {item['name']} - {text}")
        for text in item["segments_added"][:count]:
            lines.append(f"    {item['name']} + {text}")
    definitions = result["definitions"]
    for kind in ("vias", "rules"):
        for which in ("added", "removed", "changed"):
            if definitions[kind][which]:
                lines.append(f"{kind} {which}: {' '.join(definitions[kind][which])}")
    for which in ("added", "removed"):
        if definitions["floorplan"][which]:
            listing(f"floorplan statements {which}", definitions["floorplan"][which], str)
    for keyword, (old, new) in definitions["header"].items():
        lines.append(f"header {keyword}: {old} -> {new}")
    listing(f"DRC windows touched (boxes grown by {HALO_UM} um)", result["windows"],
            lambda item: f"{item['name']} {box_text(item['box'])}: {', '.join(item['changes'][:4])}"
            + (f" and {item['change_count'] - 4} more" if item["change_count"] > 4 else ""))
    return "\n".join(lines) + "\n"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="the DEF before the change")
    parser.add_argument("after", help="the DEF after the change")
    parser.add_argument("--json", required=True, help="the change report as JSON")
    parser.add_argument("--report", help="the text report, which otherwise goes to the standard output")
    parser.add_argument("--settings", default="flow/settings.tcl", help="the flow settings that name the LEFs")
    parser.add_argument("--count", type=int, default=40, help="items shown per list in the text report")
    arguments = parser.parse_args()

    # A report left by an earlier run must not outlive a failed comparison
    if os.path.exists(arguments.json):
        os.remove(arguments.json)
    try:
        sizes = master_sizes(arguments.settings)
        faults = bad_cases(sizes)
        if faults:
            for fault in faults:
                print(f"FAIL bad case: {fault}")
            return 1
        for path in (arguments.before, arguments.after):
            if not os.path.isfile(path):
                raise Refused(f"there is no DEF {path}")
        result = diff_files(arguments.before, arguments.after, sizes)
    except Refused as refusal:
        print(f"FAIL {refusal}")
        return 1
    hashes = (sha256(arguments.before), sha256(arguments.after))
    result = {"before": {"path": os.path.abspath(arguments.before), "sha256": hashes[0]},
              "after": {"path": os.path.abspath(arguments.after), "sha256": hashes[1]}} | result
    # One line a key: an indented dump of a large change takes longer than the comparison.
    with open(arguments.json, "w") as out:
        out.write("{\n" + ",\n".join(f"{json.dumps(key)}: {json.dumps(value)}" for key, value in result.items()) + "\n}\n")
    text = text_report(result, arguments.before, arguments.after, hashes, arguments.count)
    if arguments.report:
        with open(arguments.report, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
