#!/usr/bin/env python3
"""Holds the placed block and the flow settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_table import FLAVOR, NAME, USE, exempt, read_spares, summary  # noqa: E402

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.0
ASPECT_TOLERANCE = 0.01
CHANNEL_LEAST = 6.0
CHANNEL_MOST = 8.0
BACK_GAP_MOST = 0.096
CHAINS = 20
CHAIN_LIMIT = 600
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
SITE_WIDTH = 0.054
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
WEST_PORTS = ("apb_", "tdr_", "scan_", "test_mode")

# Spare groups
SPARE_GROUPS = 56
SPARE_MIX = {"SDFHx1": 2, "NAND2x1": 2, "NOR2x1": 2, "INVx1": 2, "BUFx2": 2, "AO21x1": 1, "AOI22x1": 1,
             "OAI21x1": 1, "XOR2x1": 1, "TIEHIx1": 1, "TIELOx1": 1}
SPARE_TIES = {"TIELOx1": ("L", "low"), "TIEHIx1": ("H", "high")}
SPARE_REACH = 25.0
RAILS = ("VDD", "VSS")
# The table keeps the database's orientation names, the DEF its own
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS",
                "MXR90": "FW"}
FLOPS = ("SDFH", "DFF")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def tcl_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl settings file."""
    text = open(path).read()
    values = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        position = match.end()
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            values[match.group(1)] = text[position + 1:end]
        else:
            values[match.group(1)] = text[position:text.index("\n", position)].strip()
    return values


def tcl_list(text):
    """A Tcl list of words and braced sublists, one level deep."""
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        items.append(match.group(1).split() if match.group(1) is not None else match.group(2))
    return items


def lef_sizes(folder):
    sizes = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def lef_pins(folder):
    """Direction and use of every pin of every master."""
    pins = {}
    for path in glob.glob(os.path.join(folder, "*.lef")):
        master = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                pins[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
                pins[master][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[:1] in (["DIRECTION"], ["USE"]) and pin:
                pins[master][pin][words[0].lower()] = words[1]
            elif words[:2] == ["END", pin]:
                pin = None
    return pins


class Def:
    """Die, rows, components, pins and net connections of a DEF file."""

    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.nets = {}
        self.special = {}
        self.rows = []
        text = open(path).read().replace("\\", "")
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[words[1]] = (words[2], location)
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            name = re.search(r"- (\S+) \+ NET", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            if name and direction:
                self.directions[name.group(1)] = direction.group(1)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if name and place:
                self.pins[name.group(1)] = (layer.group(1), int(place.group(1)) / self.dbu,
                                            int(place.group(2)) / self.dbu)
        section = self.section(text, "NETS")
        for entry in section.split(";"):
            name = re.match(r"\s*- (\S+)", entry)
            if name:
                self.nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
        section = self.section(text, "SPECIALNETS")
        for entry in section.split(";"):
            name = re.match(r"\s*- (\S+)", entry)
            if name:
                self.special[name.group(1)] = [pin for pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
                                               if pin[0] not in ("*", "PIN")]

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


def check_settings(settings):
    layers = settings["signal_layers"].split("-")
    if LAYERS.index(layers[1]) > LAYERS.index(TOP_SIGNAL_LAYER) or layers[0] not in LAYERS:
        fail(f"settings: signal layers {settings['signal_layers']}, the specification allows M1 to M7")
    clock_layers = settings["clock_layers"].split("-")
    if LAYERS.index(clock_layers[1]) > LAYERS.index(TOP_SIGNAL_LAYER):
        fail(f"settings: clock layers {settings['clock_layers']}, the specification allows M1 to M7")
    if abs(float(settings["utilization"]) - UTILIZATION) > 1e-9:
        fail(f"settings: utilization {settings['utilization']}, planned {UTILIZATION}")
    if abs(float(settings["aspect_ratio"]) - ASPECT) > 1e-9:
        fail(f"settings: aspect ratio {settings['aspect_ratio']}, planned {ASPECT}")
    if int(settings["scan_chains"]) != CHAINS or int(settings["scan_chain_limit"]) > CHAIN_LIMIT:
        fail(f"settings: {settings['scan_chains']} chains of up to {settings['scan_chain_limit']} flops")
    if not CHANNEL_LEAST <= float(settings["channel_planned"]) <= CHANNEL_MOST:
        fail(f"settings: planned channel {settings['channel_planned']} um")
    if float(settings["channel_least"]) < CHANNEL_LEAST:
        fail(f"settings: least channel {settings['channel_least']} um, never under {CHANNEL_LEAST}")


def core_box(design):
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27)


# The outline was sized at RTL freeze for the planned utilization and is kept
# since. A later netlist with fewer cells fills the frozen outline less,
# which is allowed only while the core is exactly the frozen one; a fuller
# one is never allowed.
def check_outline(floorplan, sizes, settings):
    left, bottom, right, top = core_box(floorplan)
    width, height = right - left, top - bottom
    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(f"outline: core {width:.2f} x {height:.2f} um is {aspect:.3f}:1")
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values())
    utilization = area / (width * height)
    rows = len({row[1] for row in floorplan.rows})
    frozen = (rows == int(settings["frozen_rows"])
              and abs(width - int(settings["frozen_sites"]) * SITE_WIDTH) < 1e-6)
    if utilization > UTILIZATION + UTILIZATION_TOLERANCE:
        fail(f"utilization: {utilization:.3f} at the floorplan, planned {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    elif utilization < UTILIZATION - UTILIZATION_TOLERANCE:
        if not frozen:
            fail(f"utilization: {utilization:.3f} at the floorplan, planned {UTILIZATION} +- {UTILIZATION_TOLERANCE}, "
                 f"in a core of {rows} rows and {width:.2f} um that is not the frozen outline")
        else:
            print(f"utilization: {utilization:.3f} at the floorplan, under the planned {UTILIZATION}, "
                  f"in the outline frozen at RTL freeze ({rows} rows of {settings['frozen_sites']} sites)")
    print(f"outline: core {width:.3f} x {height:.3f} um ({aspect:.3f}:1), die {floorplan.die[2]:.3f} x "
          f"{floorplan.die[3]:.3f} um, utilization {utilization:.3f} at the floorplan")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design.components.items():
        if master.startswith("fakeregfile_"):
            width, height = sizes[master]
            x, y, orientation = location
            boxes[name] = (x, y, x + width, y + height, orientation)
    return boxes


def check_macros(design, sizes, settings, legal):
    boxes = macro_boxes(design, sizes)
    halo = float(settings["macro_halo"])

    def box_of(wrapper):
        found = [name for name in boxes if name.startswith(wrapper + ".")]
        if len(found) != 1:
            fail(f"macros: {len(found)} macros in {wrapper}")
            return None
        return boxes[found[0]]

    previous = None
    for west_name, east_name in tcl_list(settings["macro_pairs"]):
        west, east = box_of(west_name), box_of(east_name)
        if not west or not east:
            continue
        if west[4] != "FN" or east[4] != "N":
            fail(f"macros: {west_name} {west[4]} and {east_name} {east[4]} do not face their channel (FN, N)")
        channel = east[0] - west[2]
        if not CHANNEL_LEAST - 1e-3 <= channel <= CHANNEL_MOST + 1e-3:
            fail(f"macros: channel of {west_name} and {east_name} is {channel:.3f} um")
        # The backs may stand apart by under two M5 pitches, which puts each
        # strip of pins on a track
        if previous and not -1e-3 <= west[0] - previous[2] < BACK_GAP_MOST:
            fail(f"macros: {west_name} does not abut the pair west of it ({west[0] - previous[2]:.3f} um)")
        previous = east

    for left, bottom, right in design.rows:
        for macro, box in boxes.items():
            if (left < box[2] + halo - 1e-3 and right > box[0] - halo + 1e-3 and
                    bottom < box[3] + halo - 1e-3 and bottom + 0.27 > box[1] - halo + 1e-3):
                fail(f"keep-out: a row at ({left:.3f}, {bottom:.3f}) reaches within {halo} um of {macro}")

    for name, (master, location) in design.components.items():
        if master.startswith("fakeregfile_") or not location or not legal:
            continue
        width, height = sizes[master]
        x, y, _ = location
        for macro, box in boxes.items():
            if (x < box[2] + halo - 1e-3 and x + width > box[0] - halo + 1e-3 and
                    y < box[3] + halo - 1e-3 and y + height > box[1] - halo + 1e-3):
                fail(f"keep-out: {name} lies within {halo} um of {macro}")
    print(f"macros: {len(boxes)} placed, facing pairs and keep-outs of the rows"
          + (" and cells" if legal else "") + " checked")
    return boxes


def check_pins(design, boxes, settings):
    die_left, die_bottom, die_right, die_top = design.die
    middle = (die_left + die_right) / 2
    spans = []
    for pair in tcl_list(settings["macro_pairs"]):
        parts = [box for name, box in boxes.items() if name.split(".")[0] in pair]
        spans.append((min(box[0] for box in parts), max(box[2] for box in parts)))
    for name, (layer, x, y) in design.pins.items():
        if name in ("VDD", "VSS"):
            continue
        if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
            fail(f"pins: {name} on {layer}")
        side = ("west" if x <= die_left + 0.1 else "east" if x >= die_right - 0.1 else
                "south" if y <= die_bottom + 0.1 else "north")
        bit = re.search(r"\[(\d+)\]", name)
        if name.startswith("mesh_") or name in ("clk", "rst_n"):
            wanted = "north"
        elif name.startswith("link_"):
            wanted = "south"
        elif name.startswith(WEST_PORTS):
            wanted = "west"
        else:
            fail(f"pins: {name} has no side in the plan")
            continue
        if side != wanted:
            fail(f"pins: {name} on the {side} edge, planned {wanted}")
        if name in ("clk", "rst_n") and abs(x - middle) > 5.0:
            fail(f"pins: {name} {x - middle:.2f} um from the middle of the north edge")
        if bit and re.match(r"(mesh_io_data|mesh_cache_data|link_slot_data)\[", name):
            left, right = spans[2 + int(bit.group(1)) // 64]
            if not left - 1e-3 <= x <= right + 1e-3:
                fail(f"pins: {name} at x {x:.2f} is not over its lane's pair ({left:.2f} to {right:.2f})")
    print(f"pins: {len(design.pins)} on their edges")


def check_chains(design, settings, sync_path, table):
    driver = {}
    loads = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if design.directions.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
            elif pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def source(instance, pin):
        """What drives a pin, through buffers and inverters (and clock gates for clocks)."""
        while True:
            net = net_of.get((instance, pin))
            if net is None or net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "PIN":
                return ("PIN", pin)
            master = design.components[instance][0]
            if PASS_THROUGH.match(master):
                pin = "A"
            elif master.startswith("ICG") and pin == "GCLK":
                pin = "CLK"
            else:
                return (instance, pin)

    flops = [name for name, (master, _) in design.components.items() if master.startswith("SDFH")]
    domains = {flop: source(flop, "CLK") for flop in flops}

    synchronizers = []
    for line in open(sync_path):
        words = line.split()
        if len(words) == 2 and words[1] == "orb_sync":
            synchronizers.append(words[0] + ".")
    sync_flops = {name for name, (master, _) in design.components.items()
                  if master.startswith("DFF") and name.startswith(tuple(synchronizers))}
    first_stages = set()
    for flop in sync_flops:
        feeder = source(flop, "D")
        prefix = next(prefix for prefix in synchronizers if flop.startswith(prefix))
        if not feeder or not feeder[0].startswith(prefix):
            first_stages.add(flop)

    planned = {}
    for clock, chains in zip(*[iter(tcl_list(settings["scan_domains"]))] * 2):
        for chain in chains:
            planned[int(chain)] = clock

    seen = set()
    chain_of = {}
    chain_count = 0
    for port in sorted(design.pins, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        if not port.startswith("scan_out["):
            continue
        chain = int(re.search(r"\d+", port).group())
        members = []
        at = driver.get(net_of.get(("PIN", port)))
        while at and at[0] != "PIN":
            if PASS_THROUGH.match(design.components[at[0]][0]):
                at = source(at[0], "A")
                continue
            if at[0] in seen:
                fail(f"chain {chain}: {at[0]} is in two chains")
                break
            members.append(at[0])
            seen.add(at[0])
            chain_of[at[0]] = chain
            if at[0] in sync_flops:
                break
            at = source(at[0], "SI")
        chain_count += 1
        if not at or at[1] != f"scan_in[{chain}]":
            fail(f"chain {chain}: does not start at scan_in[{chain}]")
        if len(members) > CHAIN_LIMIT:
            fail(f"chain {chain}: {len(members)} flops, over {CHAIN_LIMIT}")
        clocks = {domains.get(member, ("none", ""))[1] for member in members}
        if len(clocks) != 1:
            fail(f"chain {chain}: mixes clocks {sorted(clocks)}")
        elif planned.get(chain) not in clocks:
            fail(f"chain {chain}: clocked by {clocks.pop()}, planned {planned.get(chain)}")
        for member in members:
            if member in first_stages or member in sync_flops:
                fail(f"chain {chain}: holds the synchronizer flop {member}")
        print(f"chain {chain}: {len(members)} flops on {sorted(clocks)}")
    if chain_count != CHAINS:
        fail(f"chains: {chain_count}, planned {CHAINS}")
    exempted, faults = exempt(table, {name: master for name, (master, _) in design.components.items()}, chain_of)
    for fault in faults:
        fail(f"spares: {fault}")
    if table:
        print(summary(table, exempted))
    left_out = [flop for flop in flops if flop not in seen and flop not in exempted]
    if left_out:
        fail(f"chains: {len(left_out)} scan flops in no chain, such as {left_out[0]}")
    if not first_stages:
        fail("chains: no synchronizer first stage found to hold the chains against")


def check_spares(design, table, sizes, pins):
    spares = {name: master for name, (master, _) in design.components.items() if name.startswith("spare_")}
    groups = {}
    for name in spares:
        found = NAME.fullmatch(name)
        if found:
            groups.setdefault(found.group(1), []).append(name)
        else:
            fail(f"spares: {name} is not named spare_GROUP_CELL_INDEX")

    # The table against the placed database
    moved = []
    for name, row in sorted(table.items()):
        if name not in design.components:
            continue
        _, location = design.components[name]
        x, y, orientation = location or (None, None, None)
        if location is None or abs(x - float(row["x_um"])) > 1e-3 or abs(y - float(row["y_um"])) > 1e-3 \
                or orientation != ORIENTATIONS.get(row["orient"]):
            moved.append(name)
    if moved:
        fail(f"spares: {len(moved)} placed elsewhere than the spare table has them, such as {moved[0]}")

    # Group count and mix
    if len(groups) != SPARE_GROUPS:
        fail(f"spares: {len(groups)} groups, planned {SPARE_GROUPS}")
    for group, names in sorted(groups.items()):
        planned = {f"spare_{group}_{cell}_{index}": cell for cell, count in SPARE_MIX.items() for index in range(count)}
        faults = [f"{name} is {spares[name]}" for name in sorted(names)
                  if name in planned and spares[name] != planned[name] + FLAVOR]
        faults += [f"{name} extra" for name in sorted(set(names) - set(planned))]
        faults += [f"{name} missing" for name in sorted(set(planned) - set(names))]
        if faults:
            found = Counter(spares[name].replace(FLAVOR, "") for name in names)
            mix = ", ".join(f"{count} {cell}" for cell, count in sorted(found.items()))
            fail(f"spares: group {group} holds {mix}, not the planned mix; " + "; ".join(faults))

    # Ties: every input on its own group's tie nets, each net driven by its
    # group's tie cell, every other output open. A spare that an ECO used is
    # a design cell, whose pins are the ECO's.
    net_of = {}
    for nets in (design.nets, design.special):
        for net, members in nets.items():
            for member in members:
                net_of[member] = net
    drivers = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            master = design.components.get(instance, ("", None))[0]
            if pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))
    ties = {}
    for group, names in sorted(groups.items()):
        own = {f"spare_{group}_low", f"spare_{group}_high"}
        for name in sorted(names):
            if table.get(name, {}).get(USE):
                continue
            master = spares[name]
            cell = master.replace(FLAVOR, "")
            if master not in pins:
                fail(f"spares: {name} is {master}, which no LEF describes")
                continue
            for pin, facts in sorted(pins[master].items()):
                if facts["use"] in ("POWER", "GROUND"):
                    continue
                net = net_of.get((name, pin))
                if facts["direction"] == "OUTPUT":
                    if cell in SPARE_TIES and pin == SPARE_TIES[cell][0]:
                        wanted = f"spare_{group}_{SPARE_TIES[cell][1]}"
                        if net != wanted:
                            fail(f"spares: group {group}: {name} {pin} on {net or 'no net'}, not on {wanted}")
                    elif net is not None:
                        ties.setdefault((group, "outputs", f"on the net {net}"), []).append(f"{name} {pin}")
                    continue
                if net in own:
                    continue
                if net is None:
                    kind = "on no net"
                elif net in RAILS or net in design.special:
                    kind = f"on the rail {net}"
                elif re.fullmatch(r"spare_\d\d_(low|high)", net):
                    kind = f"on another group's tie net {net}"
                elif any(design.components.get(driver, ("", None))[0].startswith(("TIEHI", "TIELO"))
                         for driver, _ in drivers.get(net, [])):
                    kind = f"on the constant {net}"
                else:
                    kind = f"on the net {net}"
                ties.setdefault((group, "inputs", kind), []).append(f"{name} {pin}")
        for level, (cell, pin) in (("low", ("TIELOx1", "L")), ("high", ("TIEHIx1", "H"))):
            net = f"spare_{group}_{level}"
            wanted = [(f"spare_{group}_{cell}_0", pin)]
            if net not in design.nets:
                fail(f"spares: group {group} has no tie net {net}")
                continue
            if drivers.get(net, []) != wanted:
                driven = ", ".join(" ".join(driver) for driver in drivers.get(net, [])) or "nothing"
                fail(f"spares: group {group}: {net} is driven by {driven}, not by {' '.join(wanted[0])} alone")
            strangers = [f"{instance} {member}" for instance, member in design.nets[net]
                         if not instance.startswith(f"spare_{group}_")]
            if strangers:
                fail(f"spares: group {group}: {net} reaches {strangers[0]} outside the group"
                     + (f", and {len(strangers) - 1} more pins" if len(strangers) > 1 else ""))
    for (group, kind, where), items in sorted(ties.items()):
        if len(items) == 1:
            fail(f"spares: group {group}: {items[0]} {where}")
        else:
            fail(f"spares: group {group}: {len(items)} {kind} {where}, such as {items[0]}")

    # Reach from every design flop to the nearest group centre (Manhattan)
    centres = []
    for group, names in sorted(groups.items()):
        boxes = []
        for name in names:
            _, location = design.components[name]
            if location and spares[name] in sizes:
                width, height = sizes[spares[name]]
                boxes.append((location[0], location[1], location[0] + width, location[1] + height))
        if boxes:
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    farthest = (0.0, None)
    flops = 0
    for name, (master, location) in design.components.items():
        if name in spares or not master.startswith(FLOPS) or not location:
            continue
        flops += 1
        width, height = sizes[master]
        x, y = location[0] + width / 2, location[1] + height / 2
        reach = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        farthest = max(farthest, (reach, name), key=lambda item: item[0])
    if farthest[0] > SPARE_REACH:
        fail(f"spares: design flop {farthest[1]} lies {farthest[0]:.1f} um from the nearest group centre, "
             f"planned at most {SPARE_REACH}")
    cells = sum(1 for master, _ in design.components.values()
                if not master.startswith(PHYSICAL) and not master.startswith("fakeregfile_"))
    print(f"spares: {len(groups)} groups, {len(spares)} cells ({100 * len(spares) / max(cells, 1):.1f}% of "
          f"{cells:,} placed standard cells), mix and ties checked; of {flops:,} design flops the farthest "
          f"lies {farthest[0]:.1f} um from a group centre ({farthest[1]})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", default=[],
                        help="settings files, later ones overriding earlier ones; flow/settings.tcl first")
    parser.add_argument("--build", default="build/lahr_orb")
    parser.add_argument("--floorplan", default="1_1_floorplan")
    parser.add_argument("--placed", default="2_3_detail_place")
    parser.add_argument("--legal", action="store_true",
                        help="the placement is legalized, so every cell is held to the keep-outs too")
    parser.add_argument("--spares", help="spare table of the spare stage, for a placed stage from there on")
    arguments = parser.parse_args()

    settings = tcl_settings("flow/settings.tcl")
    for path in arguments.settings:
        settings.update(tcl_settings(path))
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    sizes = lef_sizes(os.path.join(platform, "lef"))
    if not sizes:
        fail(f"no LEF found under {platform}")
        return 1
    table, faults = read_spares(arguments.spares)
    for fault in faults:
        fail(fault)
    check_settings(settings)
    check_outline(Def(os.path.join(arguments.build, arguments.floorplan + ".def")), sizes, settings)
    placed = Def(os.path.join(arguments.build, arguments.placed + ".def"))
    boxes = check_macros(placed, sizes, settings, arguments.legal)
    check_pins(placed, boxes, settings)
    check_chains(placed, settings, os.path.join(arguments.build, "synth", "synchronizers.txt"), table)
    if table:
        check_spares(placed, table, sizes, lef_pins(os.path.join(platform, "lef")))
    elif arguments.spares is not None and not faults:
        print(f"spares: {arguments.spares} lists none, so no spare plan is held")
    print("FLOORPLAN AND SCAN " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
