#!/usr/bin/env python3
"""Cells of final DEFs by origin, and the hold buffers of each by the class of the path they pad.

Origin goes by the instance names that the flow gives: hold repair (hold*, port_hold*), repair
buffers (rebuffer*, split*, load_slew*, max_cap*, max_length*, wire*), port buffers (input*,
output*), clock tree (clkbuf*, clkload*, clknet*, cts*), logic that the layout repair rebuilt (remap*), spare
cells (spare_*), fill, decap and taps, and the rest from synthesis. A hold buffer's path class comes from the
net graph: its chain of buffers is followed up to the driver and down to the sinks; a top port as driver is an
input port path, a port as sink an output port path, a macro pin as sink a path into a macro, a
macro pin as driver a path out of one, a flop's SI pin a scan chain hop, and the rest register to
register. Prints a table for a run record."""
import argparse
import re
import sys
from collections import Counter, defaultdict

ORIGINS = [
    ("hold repair", re.compile(r"^(hold|port_hold)\d")),
    ("repair: buffers", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|cts)")),
    ("repair: logic rebuilt", re.compile(r"^remap\d")),
    ("ECO", re.compile(r"^eco_")),
    ("spare cells", re.compile(r"^spare_\d+_")),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
HOLD = re.compile(r"^(hold|port_hold)\d")
CLASSES = ["input port to register", "register to output port", "into a macro", "out of a macro",
           "scan chain hop", "register to register"]


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"FAIL {path}: no COMPONENTS or NETS section")
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    pins_of_net = {}
    for entry in nets.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        head = entry.split("+ ROUTED")[0].split("+ USE")[0]
        pins_of_net[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return masters, pins_of_net


def is_output(instance, pin, masters):
    if instance == "PIN":
        return True  # a top input port drives its net
    if masters.get(instance, "").startswith("fakeregfile_"):
        return pin.startswith("rdata_out")
    return pin in OUTPUT_PINS


def classify(masters, pins_of_net):
    driver_of, sinks_of, net_of_output, nets_of_input = {}, {}, {}, defaultdict(list)
    for net, pins in pins_of_net.items():
        drivers = [(i, p) for i, p in pins if is_output(i, p, masters)]
        driver_of[net] = drivers[0] if drivers else None
        sinks_of[net] = [(i, p) for i, p in pins if (i, p) not in drivers]
        for instance, pin in pins:
            if is_output(instance, pin, masters) and instance != "PIN":
                net_of_output[instance] = net
            elif instance != "PIN":
                nets_of_input[instance].append(net)

    def buffered(instance):
        master = masters.get(instance, "")
        return bool(HOLD.match(instance)) or master.startswith(("BUF", "HB"))

    counts = Counter()
    for instance in masters:
        if not HOLD.match(instance):
            continue
        # up to the driver through buffers
        source, seen = None, 0
        current = instance
        while seen < 200:
            seen += 1
            inputs = nets_of_input.get(current, [])
            driver = driver_of.get(inputs[0]) if inputs else None
            if driver is None:
                break
            if driver[0] == "PIN":
                source = ("port", driver[1])
                break
            if buffered(driver[0]):
                current = driver[0]
                continue
            source = ("macro" if masters.get(driver[0], "").startswith("fakeregfile_") else "cell", driver)
            break
        # down to the sinks through buffers
        sinks, stack, visited = [], [instance], set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for sink in sinks_of.get(net_of_output.get(current), []):
                if sink[0] != "PIN" and buffered(sink[0]):
                    stack.append(sink[0])
                else:
                    sinks.append(sink)
        if source and source[0] == "port":
            kind = "input port to register"
        elif any(sink[0] == "PIN" for sink in sinks):
            kind = "register to output port"
        elif any(masters.get(sink[0], "").startswith("fakeregfile_") for sink in sinks):
            kind = "into a macro"
        elif source and source[0] == "macro":
            kind = "out of a macro"
        elif sinks and all(sink[1] == "SI" for sink in sinks):
            kind = "scan chain hop"
        else:
            kind = "register to register"
        counts[kind] += 1
    return counts


def origins(masters):
    counts = Counter()
    for instance, master in masters.items():
        if PHYSICAL.match(master):
            counts["fill, decap and taps"] += 1
            continue
        if master.startswith("fakeregfile_"):
            counts["macros"] += 1
            continue
        for name, pattern in ORIGINS:
            if pattern.match(instance):
                counts[name] += 1
                break
        else:
            counts["synthesis"] += 1
    return counts


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="defs", nargs=2, action="append", metavar=("RUN", "DEF"), required=True)
arguments = parser.parse_args()

results = []
for run, path in arguments.defs:
    masters, pins_of_net = read_def(path)
    results.append((run, origins(masters), classify(masters, pins_of_net)))
    hold = sum(1 for instance in masters if HOLD.match(instance))
    if hold != sum(results[-1][2].values()):
        sys.exit(f"FAIL {path}: {hold} hold buffers, {sum(results[-1][2].values())} classed")

rows = ["synthesis", "repair: logic rebuilt", "repair: buffers", "hold repair", "port buffers", "clock tree",
        "ECO", "macros", "fill, decap and taps"]
if any(origin["spare cells"] for _, origin, _ in results):
    rows.insert(rows.index("macros"), "spare cells")
print("origin | " + " | ".join(run for run, _, _ in results))
for row in rows:
    print(f"{row} | " + " | ".join(f"{origin[row]:,}" for _, origin, _ in results))
print("standard cells without fill, decap and taps | " + " | ".join(
    f"{sum(v for k, v in origin.items() if k not in ('macros', 'fill, decap and taps')):,}" for _, origin, _ in results))
print()
print("hold buffers by path class | " + " | ".join(run for run, _, _ in results))
for name in CLASSES:
    print(f"{name} | " + " | ".join(f"{classes[name]:,}" for _, _, classes in results))
print("all | " + " | ".join(f"{sum(classes.values()):,}" for _, _, classes in results))
