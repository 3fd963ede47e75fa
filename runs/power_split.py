#!/usr/bin/env python3
"""Power split of a final database by unit, clock network and macro, on the workload and at idle."""
import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff", "checks"))
from spare_table import exempt, read_spares, used  # noqa: E402

SPEC_MACRO_MW = 2.85
RUNS = ["workload", "idle"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
UNITS = ["io ingress", "cache ingress", "conflict table", "credits and arbiter", "APB registers",
         "register segment", "memory test", "macro wrappers", "core reset synchronizer",
         "port buffers", "repair buffers", "hold buffers"]
# A row of its own where the spare table lists spares; their flops are no
# design flops and have no clock
SPARE_UNIT = "spare cells"
PREFIXES = [("u_io_ingress.", "io ingress"), ("u_cache_ingress.", "cache ingress"),
            ("u_conflict_table.", "conflict table"), ("u_arbiter.", "credits and arbiter"),
            ("u_apb_regs.", "APB registers"), ("u_apb_reset.", "APB registers"), ("u_tdr.", "register segment"),
            ("u_tdr_reset.", "register segment"), ("u_mbist.", "memory test"),
            ("u_core_reset.", "core reset synchronizer")]
WRAPPER = re.compile(r"^u_(io_header_\d|io_payload_\d|cache_data_\d|cache_req_store|cache_rsp_store)\.")
BUFFERS = [("hold buffers", re.compile(r"^(hold|port_hold)\d")),
           ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d")),
           ("port buffers", re.compile(r"^(input|output)\d"))]
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clknet|cts)")
CLOCK_PORTS = ("clk", "apb_clk", "tdr_tck")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
# The layout flow finds the macro gates by this name
MACRO_GATE = re.compile(r"\.u_\w+_clock_gate\.u_icg$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP = re.compile(r"^(SDFH|DFFH|DFFASRHQN|SDFL|DFFL|DHL|DLL)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_CLASSES = ["core clock root and branch buffers", "core clock leaf buffers", "macro clock gates",
                 "gated macro clock buffers", "register clock gates", "gated register clock buffers",
                 "apb_clk and tdr_tck trees"]
# Shown only where a release has register gates
REGISTER_CLOCK_CLASSES = ("register clock gates", "gated register clock buffers")


def fail(message):
    sys.exit(f"FAIL {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    return path


# Inputs
def recorded_sha256(path, release):
    recorded = {}
    for line in open(need(path)):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[1]):
            fail(f"{path}: unparsed line {line.strip()}")
        recorded[words[0]] = words[1]
    if release not in recorded:
        fail(f"no final DEF checksum recorded for release {release} in {path}")
    return recorded[release]


def read_groups(path):
    rows = {}
    for line in open(need(path)):
        words = line.split()
        if words and words[0] in GROUPS:
            if len(words) != 6:
                fail(f"{path}: unparsed group line {line.strip()}")
            rows[words[0]] = [float(w) * 1e3 for w in words[1:5]]
    missing = [g for g in GROUPS if g not in rows]
    if missing:
        fail(f"{path}: groups {missing} missing, the report is cut short")
    return rows


def read_instances(path):
    try:
        entries = json.load(open(need(path)))
    except json.JSONDecodeError as error:
        fail(f"{path}: not a whole JSON report ({error})")
    power = {}
    for entry in entries:
        try:
            # The report escapes the brackets of bus bits in names
            power[entry["name"].replace("\\", "")] = [entry[kind] * 1e3 for kind in ("internal", "switching", "leakage")]
        except (KeyError, TypeError):
            fail(f"{path}: entry without its figures: {str(entry)[:80]}")
    return power


def read_pins(path):
    pins = {}
    with open(need(path)) as handle:
        if handle.readline().rstrip("\n") != "pin\tdirection\tdensity\tduty\torigin":
            fail(f"{path}: header missing")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            pins[fields[0]] = (float(fields[2]), float(fields[3]), fields[4])
    if not pins:
        fail(f"{path}: no pins")
    other = Counter(origin for _, _, origin in pins.values() if origin not in ("vcd", "clock"))
    if other:
        fail(f"{path}: pins with activity not read from the dump: {dict(other)}")
    return pins


def read_json(path):
    try:
        return json.load(open(need(path)))
    except json.JSONDecodeError as error:
        fail(f"{path}: not whole ({error})")


def read_netlist(path):
    text = open(need(path)).read()
    body = text.split(";", 1)[1] if "module" in text else fail(f"{path}: no module")
    masters, connections, outputs = {}, {}, set()
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("output"):
            outputs.add(statement.split()[-1])
            continue
        if not statement or statement.split()[0] in ("input", "wire", "endmodule", "assign"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]}")
        master, name, ports = match.groups()
        name = name.lstrip("\\")
        masters[name] = master
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", ports):
            for single in net.strip("{}").split(","):
                single = single.strip().lstrip("\\").strip()
                if single and "'" not in single:
                    pins.append((pin, single))
        connections[name] = pins
    if len(masters) < 1000:
        fail(f"{path}: only {len(masters)} instances")
    return masters, connections, outputs


def is_output(master, pin):
    if master.startswith("fakeregfile_"):
        return pin == "rdata_out"
    return pin in OUTPUT_PINS


# Classes of instances
def own_class(name, master, clock_cells, spares):
    if PHYSICAL.match(master):
        return "physical"
    if name in spares:
        return SPARE_UNIT
    if master.startswith("fakeregfile_"):
        return "macros"
    if master.startswith("ICG") or CLOCK_NAME.match(name) or name in clock_cells:
        return "clock network"
    for unit, pattern in BUFFERS:
        if pattern.match(name):
            return unit
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    if WRAPPER.match(name):
        return "macro wrappers"
    return None


def unit_of_name(name):
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


def clock_class(name, master, gate_class, above):
    if master.startswith("ICG"):
        return gate_class[name]
    if name in above:
        if gate_class[above[name]] == "macro clock gates":
            return "gated macro clock buffers"
        return "gated register clock buffers"
    if name.endswith("_apb_clk") or name.endswith("_tdr_tck"):
        return "apb_clk and tdr_tck trees"
    if re.match(r"^clkbuf_leaf_\d+_clk$", name):
        return "core clock leaf buffers"
    if re.match(r"^clkbuf_[\d_]+(f_)?clk$", name):
        return "core clock root and branch buffers"
    fail(f"clock network instance {name} ({master}) fits no class")


def attribute(masters, connections, classes, outputs, gate_units):
    """Unit shares of the instances that synthesis left without a unit in their name.

    Each takes the mean of its loads: a register or a named cell of a unit counts for that unit, a register
    gate for its own unit, a macro or macro gate pin for the macro wrappers, and a buffer passes on its own
    loads' shares."""
    sinks_of_net = defaultdict(list)
    output_nets = defaultdict(list)
    for name, pins in connections.items():
        for pin, net in pins:
            if is_output(masters[name], pin):
                output_nets[name].append(net)
            else:
                sinks_of_net[net].append((name, pin))
    shares, busy = {}, set()
    buffer_rows = {unit for unit, _ in BUFFERS}

    def share(name):
        if name in shares:
            return shares[name]
        own = classes.get(name)
        if own in UNITS and own not in buffer_rows:
            return {own: 1.0}
        if own in ("macros", "clock network"):
            return {"macro wrappers": 1.0}
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in shares:
                continue
            loads = [sink for net in output_nets[current] for sink in sinks_of_net[net]]
            pending = [s for s, _ in loads if s not in shares and classes.get(s) in (None, "port buffers",
                       "repair buffers", "hold buffers") and s not in busy]
            if not expanded and pending:
                busy.add(current)
                stack.append((current, True))
                stack.extend((s, False) for s in pending)
                continue
            busy.discard(current)
            total = Counter()
            counted = 0
            for sink, _ in loads:
                kind = classes.get(sink)
                if kind in UNITS and kind not in buffer_rows:
                    total[kind] += 1.0
                elif sink in gate_units:
                    total[gate_units[sink]] += 1.0
                elif kind in ("macros", "clock network"):
                    total["macro wrappers"] += 1.0
                elif sink in shares:
                    for unit, part in shares[sink].items():
                        total[unit] += part
                else:
                    continue
                counted += 1
            if not counted:
                ports = any(net.split("[")[0] in outputs for net in output_nets[current])
                shares[current] = {"port buffers": 1.0} if ports else {"unattributed": 1.0}
            else:
                shares[current] = {unit: part / counted for unit, part in total.items()}
        return shares[name]

    for name in masters:
        if classes.get(name) is None or classes.get(name) in buffer_rows:
            share(name)
    return {name: shares[name] for name in masters if classes.get(name) is None}


def clock_tree(masters, connections, spares):
    """Clock port and nearest clock gate of every flop and macro clock pin, traced back from the pin.

    A clock may pass buffers, inverters and clock gates and must start at a clock port. Returns the port of
    each flop, the gate of each gated flop, the gate (or None) of each macro clock pin keyed by instance/pin,
    the cells on the clock paths, and the gate above each of them."""
    driver, clock_input = {}, {}
    for name, pins in connections.items():
        master = masters[name]
        for pin, net in pins:
            if is_output(master, pin):
                driver.setdefault(net, name)
            elif pin == ("CLK" if master.startswith("ICG") else "A"):
                clock_input[name] = net
    origin = {}

    def trace(net, start):
        chain, seen = [], set()
        while net not in origin:
            if net in seen:
                fail(f"{start}: the clock path loops at {net}")
            seen.add(net)
            cell = driver.get(net)
            if cell is None:
                if net not in CLOCK_PORTS:
                    fail(f"{start}: the clock starts at {net}, which is no clock port")
                origin[net] = (net, None, None)
                break
            master = masters[cell]
            if not (master.startswith("ICG") or CLOCK_CELL.match(master)) or cell not in clock_input:
                fail(f"{start}: the clock passes {cell} ({master}), which is neither a buffer, an inverter "
                     "nor a clock gate")
            chain.append((net, cell))
            net = clock_input[cell]
        port, gate, _ = origin[net]
        for net, cell in reversed(chain):
            above = gate
            if masters[cell].startswith("ICG"):
                gate = cell
            origin[net] = (port, gate, (cell, above))
        return origin[chain[0][0]] if chain else origin[net]

    domain, gate_of = {}, {}
    for name, master in masters.items():
        if FLOP.match(master) and name not in spares:
            nets = [net for pin, net in connections[name] if pin == "CLK"]
            if not nets:
                fail(f"flop {name} has no clock net")
            port, gate, _ = trace(nets[0], name)
            domain[name] = port
            if gate:
                gate_of[name] = gate
        elif master.startswith("fakeregfile_"):
            for pin, net in connections[name]:
                if pin in ("rclk", "wclk"):
                    gate_of[f"{name}/{pin}"] = trace(net, f"{name}/{pin}")[1]
    above = {}
    for _, _, cell in origin.values():
        if cell and cell[1]:
            above[cell[0]] = cell[1]
    cells = {cell[0] for _, _, cell in origin.values() if cell}
    return domain, gate_of, cells, above


def gate_classes(masters, gate_of):
    """Macro gates drive macro clock pins only and carry the wrappers' gate name; register gates drive
    flops only and must not carry that name."""
    flops_behind, pins_behind = Counter(), Counter()
    for key, gate in gate_of.items():
        if gate:
            (pins_behind if "/" in key else flops_behind)[gate] += 1
    classes = {}
    for gate, master in masters.items():
        if not master.startswith("ICG"):
            continue
        flops, pins = flops_behind[gate], pins_behind[gate]
        named = bool(MACRO_GATE.search(gate))
        if flops and pins:
            fail(f"clock gate {gate} drives {flops} flops and {pins} macro clock pins")
        if pins:
            if not (named and WRAPPER.match(gate)):
                fail(f"clock gate {gate} drives {pins} macro clock pins but is no macro wrapper's gate "
                     "(u_<wrapper>.u_*_clock_gate.u_icg)")
            classes[gate] = "macro clock gates"
        elif flops:
            if named:
                fail(f"clock gate {gate} drives {flops} flops but carries a macro gate's name "
                     "(*.u_*_clock_gate.u_icg), so the layout flow would take it for a macro gate")
            classes[gate] = "register clock gates"
        else:
            fail(f"clock gate {gate} drives no flop and no macro clock pin")
    macros = sum(1 for m in masters.values() if m.startswith("fakeregfile_"))
    macro_gates = sum(1 for c in classes.values() if c == "macro clock gates")
    if macro_gates != 2 * macros:
        fail(f"{macro_gates} macro clock gates for {macros} macros, two a macro expected")
    return classes


# Formatting
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


# Main
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--final", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--release", required=True, help="the release whose final database is read")
parser.add_argument("--releases", default="runs/final_def_sha256.txt",
                    help="the final DEF's SHA-256 of each release")
parser.add_argument("--source", required=True, help="the run whose final database is read")
parser.add_argument("--bench", required=True, help="the commit of the bench")
parser.add_argument("--signoff", help="the sign-off's report.json of the same database, to compare with")
parser.add_argument("--spares", help="the spare table of the same build, for a release with spare cells")
arguments = parser.parse_args()

recorded = recorded_sha256(arguments.releases, arguments.release)
def_sha = hashlib.sha256(open(need(os.path.join(arguments.final, "lahr_orb.def")), "rb").read()).hexdigest()
if def_sha != recorded:
    fail(f"final DEF sha256 {def_sha}, not release {arguments.release}'s recorded {recorded}")
masters, connections, outputs = read_netlist(os.path.join(arguments.final, "lahr_orb.v"))
spare_rows, faults = read_spares(arguments.spares)
if not faults:
    _, faults = exempt(spare_rows, masters, {})
if faults:
    fail(faults[0])
# An ECO's used spares are design cells
spares = set(spare_rows) - set(used(spare_rows))
unit_names = UNITS + [SPARE_UNIT] if spares else UNITS
domain, gated, clock_cells, above = clock_tree(masters, connections, spares)
gate_class = gate_classes(masters, gated)
gate_units = {}
for gate, kind in gate_class.items():
    if kind == "register clock gates":
        gate_units[gate] = unit_of_name(gate) or fail(f"register clock gate {gate} lies in no unit")
energy = read_json(os.path.join(arguments.power, "liberty_energy.json"))
data = {}
for run in RUNS:
    folder = os.path.join(arguments.power, run)
    data[run] = {"groups": read_groups(os.path.join(folder, "groups.txt")),
                 "instances": read_instances(os.path.join(folder, "instances.json")),
                 "pins": read_pins(os.path.join(folder, "pins.tsv")),
                 "duty": read_json(os.path.join(folder, "duty.json"))}
    missing = [n for n, m in masters.items() if not PHYSICAL.match(m) and n not in data[run]["instances"]]
    if missing:
        fail(f"{run}: {len(missing)} instances of the netlist have no power, first {missing[0]}")
    total = sum(sum(v) for v in data[run]["instances"].values())
    if abs(total - data[run]["groups"]["Total"][3]) > 1e-3 * data[run]["groups"]["Total"][3]:
        fail(f"{run}: instances sum to {total:.4f} mW, the groups to {data[run]['groups']['Total'][3]:.4f}")
cycles = {run: data[run]["duty"]["cycles"] for run in RUNS}
if cycles["workload"] != cycles["idle"]:
    fail(f"the workload has {cycles['workload']} core cycles and the idle run {cycles['idle']}")
seconds = {run: data[run]["duty"]["end_ps"] * 1e-12 for run in RUNS}

classes = {name: own_class(name, master, clock_cells, spares) for name, master in masters.items()}
shares = attribute(masters, connections, classes, outputs, gate_units)
unattributed = [n for n, s in shares.items() if "unattributed" in s]
flops = [n for n, m in masters.items() if FLOP.match(m) and n not in spares]


def unit_rows(run):
    power = data[run]["instances"]
    rows = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, master in masters.items():
        kind = classes[name]
        if kind == "physical":
            continue
        parts = {kind: 1.0} if kind else shares[name]
        figures = power[name]
        for unit, part in parts.items():
            row = rows[unit]
            for i in range(3):
                row[i] += part * figures[i]
            row[3] += part
    return rows


units = {run: unit_rows(run) for run in RUNS}
named_cells = Counter(classes[n] for n in masters if classes[n] in unit_names)
attributed_cells = Counter()
for name, parts in shares.items():
    for unit, part in parts.items():
        attributed_cells[unit] += part

# Flop clock pins: at idle D and Q hold, so a flop's internal power there is
# taken as its clock pin's, on both runs
flop_clock = {n: data["idle"]["instances"][n][0] for n in flops}
flop_unit = {n: classes[n] if classes[n] else max(shares[n], key=shares[n].get) for n in flops}
clock_parts = {}
for name, master in masters.items():
    if classes[name] == "clock network":
        clock_parts[name] = clock_class(name, master, gate_class, above)

out = []
header = (f".. Generated by runs/power_split.py for run {arguments.run} from {arguments.source}'s final database "
          f"(DEF sha256 {def_sha[:16]}), with the simulator's workload run of the bench at {arguments.bench} and the "
          f"idle harness on its netlist, {cycles['workload']} core cycles each, and the macros' Liberty. Do not edit.")
out.append(header + "\n")

# Block
rows = []
adder = SPEC_MACRO_MW * 20
for group in GROUPS[:-1]:
    rows.append([group.lower()] + [mw(data[run]["groups"][group][i]) for run in RUNS for i in (0, 1, 2, 3)])
rows.append(["all, macro adder out"] + [mw(data[run]["groups"]["Total"][i]) for run in RUNS for i in (0, 1, 2, 3)])
rows.append(["macro adder, 20 x 2.85 mW", "", "", "", mw(adder), "", "", "", mw(adder)])
rows.append(["all, macro adder in", "", "", "", mw(data["workload"]["groups"]["Total"][3] + adder),
             "", "", "", mw(data["idle"]["groups"]["Total"][3] + adder)])
out.append(table("Block power at TT in func by the layout tool's groups (mW)",
                 ["group", "workload internal", "switching", "leakage", "total",
                  "idle internal", "switching", "leakage", "total"], rows))

# Units
for run in RUNS:
    rows = []
    body = units[run]
    std_total = [0.0] * 4
    for unit in unit_names:
        figures = body.get(unit, [0.0] * 4)
        rows.append([unit, f"{named_cells[unit]:,} + {attributed_cells[unit]:,.0f}"] +
                    [mw(figures[i]) for i in range(3)] + [mw(sum(figures[:3]))])
        for i in range(3):
            std_total[i] += figures[i]
    if body.get("unattributed"):
        figures = body["unattributed"]
        rows.append(["no load found", f"{len(unattributed):,}"] + [mw(figures[i]) for i in range(3)] +
                    [mw(sum(figures[:3]))])
        for i in range(3):
            std_total[i] += figures[i]
    rows.append(["standard cells without the clock network", ""] + [mw(v) for v in std_total[:3]] +
                [mw(sum(std_total[:3]))])
    clock = body["clock network"]
    rows.append(["clock network (next table)", f"{sum(1 for c in classes.values() if c == 'clock network'):,}"] +
                [mw(clock[i]) for i in range(3)] + [mw(sum(clock[:3]))])
    macro = body["macros"]
    rows.append(["macros, Liberty only (adder out)", "20"] + [mw(macro[i]) for i in range(3)] + [mw(sum(macro[:3]))])
    everything = [std_total[i] + clock[i] + macro[i] for i in range(3)]
    rows.append(["all, adder out", ""] + [mw(v) for v in everything] + [mw(sum(everything))])
    out.append(table(f"Standard cells by unit, {run} (mW; cells named in the unit + cells given to it by their loads)",
                     ["unit", "cells", "internal", "switching", "leakage", "total"], rows))

# Clock network
rows = []
flop_clock_total = sum(flop_clock.values())
for cls in CLOCK_CLASSES:
    if cls in REGISTER_CLOCK_CLASSES and not gate_units:
        continue
    members = [n for n, c in clock_parts.items() if c == cls]
    figures = {run: [sum(data[run]["instances"][n][i] for n in members) for i in range(3)] for run in RUNS}
    rows.append([cls, f"{len(members):,}"] + [mw(figures["workload"][i]) for i in range(3)] +
                [mw(sum(figures["workload"])), mw(sum(figures["idle"]))])
rows.append(["flops' clock pins (estimate, inside the units above)", f"{len(flops):,}", mw(flop_clock_total), "", "",
             mw(flop_clock_total), mw(flop_clock_total)])
out.append(table("Clock network at TT (mW). A buffer's switching power is that of the net it drives, "
                 "the flops' clock pins included",
                 ["part", "cells", "workload internal", "switching", "leakage", "workload total", "idle total"], rows))

# Gating
def power_of(run, names, index=None):
    figures = data[run]["instances"]
    if index is None:
        return sum(sum(figures[n]) for n in names)
    return sum(figures[n][index] for n in names)


gated_flops = [n for n in flops if n in gated]
rows = [[port, f"{sum(1 for n in flops if domain[n] == port):,}",
         f"{sum(1 for n in flops if domain[n] == port and n in gated):,}"] for port in ("clk", "apb_clk", "tdr_tck")]
rows.append(["all", f"{len(flops):,}", f"{len(gated_flops):,} ({pct(len(gated_flops), len(flops))})"])
macro_pins_gated = sum(1 for k, g in gated.items() if "/" in k and g)
macro_gates = [n for n in masters if gate_class.get(n) == "macro clock gates"]
register_gates = [n for n in masters if gate_class.get(n) == "register clock gates"]
if register_gates:
    drive = f"{len(register_gates):,} register gate" + ("s drive" if len(register_gates) > 1 else " drives")
    title = (f"Flops behind a clock gate, by clock. The {len(macro_gates)} macro gates drive {macro_pins_gated} "
             f"macro clock pins and nothing else, and the {drive} {len(gated_flops):,} flops")
else:
    title = (f"Flops behind a clock gate, by clock. The {len(macro_gates)} gates drive {macro_pins_gated} macro "
             "clock pins and nothing else")
out.append(table(title, ["clock", "flops", "behind a gate"], rows))

# Ungated flops by unit, with the share of cycles their register changes
banks = data["workload"]["duty"]["banks"]
idle_banks = data["idle"]["duty"]["banks"]
bank_of = {}
for name in flops:
    register = name.split("$_")[0]
    bank_of[name] = re.sub(r"\[\d+\]$", "", register)
missing_banks = sorted({b for b in bank_of.values() if b not in banks})
if missing_banks:
    fail(f"{len(missing_banks)} registers of the netlist have no duty figure, first {missing_banks[0]}")
# The cost of one more gate is the mean of the register gates, or of the
# macro gates in a release that has none
gate_model = register_gates or macro_gates
gate_power = sum(data["workload"]["instances"][n][0] for n in gate_model) / len(gate_model)
gate_idle = sum(data["idle"]["instances"][n][0] for n in gate_model) / len(gate_model)
estimate = {}
register_gain = []
rows = []
for unit in UNITS[:9]:
    members = [n for n in flops if flop_unit[n] == unit and n not in gated]
    enabled = [n for n in members if re.search(r"\$_S?DFFE_", n)]
    clock_power = sum(flop_clock[n] for n in members)
    gains = {}
    for run, table_banks, gate in (("workload", banks, gate_power), ("idle", idle_banks, gate_idle)):
        gain = 0.0
        for bank in sorted({bank_of[n] for n in enabled}):
            bits = [n for n in enabled if bank_of[n] == bank]
            duty = table_banks[bank]["change_cycles"] / cycles[run]
            saved = sum(flop_clock[n] for n in bits) * (1.0 - duty) - gate
            if saved > 0:
                gain += saved
                if run == "workload":
                    register_gain.append((saved, bank, unit, len(bits), duty))
        gains[run] = gain
    estimate[unit] = gains
    toggles = sum(banks[bank_of[n]]["toggles"] / banks[bank_of[n]]["bits"] for n in members) / max(len(members), 1)
    rows.append([unit, f"{len(members):,}", f"{len(enabled):,}", mw(clock_power),
                 f"{toggles / cycles['workload']:.3f}", mw(gains["workload"]), mw(gains["idle"])])
ungated = [n for n in flops if n not in gated]
rows.append(["all", f"{len(ungated):,}", f"{sum(1 for n in ungated if re.search(r'[$]_S?DFFE_', n)):,}",
             mw(sum(flop_clock[n] for n in ungated)), "",
             mw(sum(g['workload'] for g in estimate.values())), mw(sum(g['idle'] for g in estimate.values()))])
out.append(table("Flops that no clock gate reaches, by unit (mW). Flops with an enable in the RTL are those "
                 "synthesis built with a hold multiplexer. The gain is an estimate: for each such register, "
                 "its flops' clock pin power in the cycles in which none of its bits changes, less one gate",
                 ["unit", "flops", "with an RTL enable", "clock pin power", "toggles per flop and cycle",
                  "gating gain, workload", "gating gain, idle"], rows))

# The registers that gain most, summed over the entries of an array
by_register = defaultdict(lambda: [0.0, 0, 0, "", 0.0])
for saved, bank, unit, bits, duty in register_gain:
    register = re.sub(r"\[\d+\]$", "[*]", bank)
    entry = by_register[register]
    entry[0] += saved
    entry[1] += bits
    entry[2] += 1
    entry[3] = unit
    entry[4] = max(entry[4], duty)
rows = []
for register, (saved, bits, count, unit, duty) in sorted(by_register.items(), key=lambda kv: -kv[1][0])[:12]:
    rows.append([register, unit, f"{bits:,}", f"{count:,}", pct(duty * cycles["workload"], cycles["workload"]),
                 mw(saved)])
out.append(table("The twelve registers whose clock gates gain most on the workload (estimate, mW). A gate "
                 "serves one register, or one entry of an array of registers",
                 ["register", "unit", "flops", "gates", "most changing cycles of a gate", "gain"], rows))

# Register gates, by unit and by register. A gated flop's clock pin is still
# only while its gate is closed, so its idle internal power is no estimate of
# its clock pin on the workload, and both runs are given.
if register_gates:
    gate_cells = defaultdict(list)
    for name, kind in clock_parts.items():
        if kind == "register clock gates":
            gate_cells[name].append(name)
        elif kind == "gated register clock buffers":
            gate_cells[above[name]].append(name)
    rows = []
    for unit in UNITS[:9]:
        unit_gates = [g for g in register_gates if gate_units[g] == unit]
        if not unit_gates:
            continue
        members = [n for n in gated_flops if gate_units[gated[n]] == unit]
        cells = [c for g in unit_gates for c in gate_cells[g]]
        rows.append([unit, f"{len(unit_gates):,}", f"{len(members):,}", f"{len(cells) - len(unit_gates):,}",
                     mw(power_of("workload", cells)), mw(power_of("idle", cells)),
                     mw(power_of("workload", members, 0)), mw(power_of("idle", members, 0))])
    cells = [c for g in register_gates for c in gate_cells[g]]
    rows.append(["all", f"{len(register_gates):,}", f"{len(gated_flops):,}", f"{len(cells) - len(register_gates):,}",
                 mw(power_of("workload", cells)), mw(power_of("idle", cells)),
                 mw(power_of("workload", gated_flops, 0)), mw(power_of("idle", gated_flops, 0))])
    out.append(table("Register clock gates by unit (mW). The gates and the buffers behind them are part of the "
                     "clock network; the flops' internal power is part of the units",
                     ["unit", "gates", "flops behind them", "buffers behind them", "gates and buffers, workload",
                      "idle", "flops' internal, workload", "idle"], rows))

    by_gated = defaultdict(lambda: [set(), [], "", 0.0])
    for name in gated_flops:
        entry = by_gated[re.sub(r"\[\d+\]$", "[*]", bank_of[name])]
        entry[0].add(gated[name])
        entry[1].append(name)
        entry[2] = gate_units[gated[name]]
        entry[3] = max(entry[3], banks[bank_of[name]]["change_cycles"] / cycles["workload"])
    rows = []
    for register, (gates, members, unit, duty) in sorted(by_gated.items(), key=lambda kv: (-len(kv[1][1]), kv[0])):
        rows.append([register, unit, f"{len(members):,}", f"{len(gates):,}", pct(duty * cycles["workload"],
                     cycles["workload"]), mw(power_of("workload", members, 0)),
                     mw(power_of("idle", members, 0))])
    out.append(table("Registers behind register clock gates, found by tracing each flop's clock pin back to its "
                     "gate (mW). A gate serves one register, or one entry of an array of registers",
                     ["register", "unit", "flops", "gates", "most changing cycles of a gate",
                      "flops' internal, workload", "idle"], rows))

# Macros
rows = []
macro_liberty = {}
for run in RUNS:
    macro_liberty[run] = {}
    for macro, figures in data[run]["duty"]["macros"].items():
        master = masters[f"{macro}.g_macro.u_macro"]
        lib = energy[master]
        pins = lib["pins"]
        clock_pj = figures["rclk_edges"] * pins["rclk"]["rise_pj"] + figures["wclk_edges"] * pins["wclk"]["rise_pj"]
        enable_pj = sum(figures["toggles"][p] * lib["input_toggle_pj"][p] for p in ("ren_in", "wen_in"))
        bus_pj = sum(figures["toggles"][p] * lib["input_toggle_pj"][p]
                     for p in ("raddr_in", "waddr_in", "wdata_in", "wmask_in"))
        held_pj = sum(figures["toggles_if_held"][p] * lib["input_toggle_pj"][p] for p in ("raddr_in", "waddr_in", "wdata_in"))
        macro_liberty[run][macro] = {"clock": clock_pj * 1e-9 / seconds[run], "enable": enable_pj * 1e-9 / seconds[run],
                                     "bus": bus_pj * 1e-9 / seconds[run], "held": held_pj * 1e-9 / seconds[run],
                                     "leakage": lib["leakage_uw"] * 1e-3}
for macro, figures in data["workload"]["duty"]["macros"].items():
    name = f"{macro}.g_macro.u_macro"
    tool = data["workload"]["instances"][name]
    reads = figures["reads"]
    rows.append([macro.replace("u_", "", 1), pct(reads, cycles["workload"]), pct(figures["writes"], cycles["workload"]),
                 f"{figures['reads_used']} / {figures['reads_unused']}",
                 pct(figures["cycles_clock_without_access"], cycles["workload"]),
                 pct(figures["read_gate_enable_cycles"], cycles["workload"]) + " / " +
                 pct(figures["write_gate_enable_cycles"], cycles["workload"]),
                 mw(tool[0]), mw(tool[1]), mw(tool[2]), mw(sum(tool)), mw(macro_liberty["workload"][macro]["bus"])])
sums = [sum(data["workload"]["instances"][f"{m}.g_macro.u_macro"][i] for m in data["workload"]["duty"]["macros"])
        for i in range(3)]
bus_total = sum(v["bus"] for v in macro_liberty["workload"].values())
rows.append(["all 20", "", "", f"{sum(f['reads_used'] for f in data['workload']['duty']['macros'].values())} / "
             f"{sum(f['reads_unused'] for f in data['workload']['duty']['macros'].values())}", "", "",
             mw(sums[0]), mw(sums[1]), mw(sums[2]), mw(sum(sums)), mw(bus_total)])
out.append(table(f"Macros on the workload ({cycles['workload']} core cycles). Power by the layout tool, "
                 "adder out (mW); the last column is the Liberty energy of the address and data pins, "
                 "which the tool leaves out",
                 ["macro", "read cycles", "write cycles", "reads used / unused", "clock without access",
                  "read / write gate enable", "internal", "switching", "leakage", "total", "bus pins (Liberty)"], rows))

rows = []
for master in ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]:
    lib = energy[master]
    count = sum(1 for m in masters.values() if m == master)
    rows.append([master, str(count), f"{lib['read_pj']:.3f}", f"{lib['write_pj']:.3f}", f"{lib['idle_edge_pj']:.3f}",
                 f"{lib['input_toggle_pj']['wdata_in']:.3f}", f"{lib['leakage_uw']:.1f}"])
out.append(table("Macro energy from each type's Liberty. A read or a write is one cycle of its clock pin (two "
                 "edges at 1.345 pJ), and an edge with no access costs the same",
                 ["type", "macros", "read (pJ)", "write (pJ)", "idle clock edge (pJ)", "input pin toggle (pJ)",
                  "leakage (uW)"], rows))

# Macro power by Liberty, rebuilt from the pins' counts
rows = []
for run in RUNS:
    parts = macro_liberty[run].values()
    clock = sum(p["clock"] for p in parts)
    enable = sum(p["enable"] for p in parts)
    bus = sum(p["bus"] for p in parts)
    leakage = sum(p["leakage"] for p in parts)
    tool = data[run]["groups"]["Macro"][3]
    rows.append([run, mw(clock), mw(enable), mw(bus), mw(leakage), mw(clock + enable + bus + leakage),
                 mw(tool), mw(clock + enable + bus + leakage + adder)])
out.append(table("Macro power rebuilt from the pin counts of the dump and the Liberty energies (mW, adder out "
                 "but in the last column)",
                 ["run", "clock pins", "enable pins", "address and data pins", "leakage", "Liberty, all pins",
                  "layout tool", "Liberty with the adder"], rows))

# Reductions
work = data["workload"]
idle = data["idle"]
payload_flops = [n for n in flops if n.startswith("u_io_ingress.port_data[")]
header_flops = [n for n in flops if n.startswith("u_io_ingress.port_header[")]
held_ratio = {}
for kind in ("io_payload", "io_header", "cache_data"):
    members = [f for m, f in work["duty"]["macros"].items() if m.startswith(f"u_{kind}_")]
    actual = sum(f["toggles"]["wdata_in"] for f in members)
    held = sum(f["toggles_if_held"]["wdata_in"] for f in members)
    held_ratio[kind] = held / actual if actual else 1.0
payload_data = power_of("workload", payload_flops) - power_of("idle", payload_flops)
bus_saving = sum(v["bus"] - v["held"] for v in macro_liberty["workload"].values())


def write_data_path(prefix):
    """Cells between the flops and the write data pins of the macros whose name starts with prefix."""
    driver = {}
    inputs = defaultdict(list)
    for name, pins in connections.items():
        for pin, net in pins:
            if is_output(masters[name], pin):
                driver[net] = name
            else:
                inputs[name].append(net)
    stack = [net for name, pins in connections.items() if name.startswith(prefix) and name.endswith("u_macro")
             for pin, net in pins if pin == "wdata_in"]
    cells, seen = set(), set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        cell = driver[net]
        if FLOP.match(masters[cell]) or classes[cell] == "clock network":
            continue
        cells.add(cell)
        stack.extend(inputs[cell])
    return cells


payload_path = write_data_path("u_io_payload_")
payload_path_mw = power_of("workload", payload_path) - power_of("idle", payload_path)
payload_gain = (payload_data + payload_path_mw) * (1.0 - held_ratio["io_payload"])
hold = [n for n in masters if classes[n] == "hold buffers"]
repair = [n for n in masters if classes[n] == "repair buffers"]
lvt = [n for n, m in masters.items() if m.endswith("_75t_L") and not PHYSICAL.match(m)]
gating_work = sum(g["workload"] for g in estimate.values())
gating_idle = sum(g["idle"] for g in estimate.values())
core_flops = [n for n in flops if domain[n] == "clk"]
ports_kept = [n for n in core_flops if flop_unit[n] in ("io ingress", "cache ingress", "credits and arbiter")
              and re.search(r"port|credit|slot_valid", n)]
idle_gate_work = 0.0
idle_gate_idle = (sum(flop_clock[n] for n in core_flops if n not in ports_kept)
                  + sum(sum(idle["instances"][n]) for n, c in clock_parts.items() if c == "core clock leaf buffers")
                  * (1.0 - len(ports_kept) / len(core_flops)))
unused_reads = sum(f["reads_unused"] for f in work["duty"]["macros"].values())
idle_clocks = sum(f["cycles_clock_without_access"] for f in work["duty"]["macros"].values())
buffer_bound = {run: power_of(run, repair, 0) + power_of(run, repair, 2) for run in RUNS}
rows = [
    ["clock gates for the registers that have an RTL enable", mw(gating_work), mw(gating_idle),
     "synthesis settings and layout", "gate enable timing at 833 ps, clock skew into the table's compare"],
    ["core clock gated while the block is empty, the port and credit registers left on the clock "
     "(not to be added to the row above)", mw(idle_gate_work), mw(idle_gate_idle), "RTL, constraints and layout",
     "the first cycle after idle, so cycle identity at the ports; one more clock gate in every path"],
    [f"macro address and data pins moved only at an access: payload port register loaded only for messages "
     f"with data, read and write addresses held ({mw(bus_saving)} mW of it in the macros' pins, which the "
     f"layout tool leaves out)", mw(payload_gain + bus_saving), "0.000", "RTL",
     "mesh input budget (header bit 126 joins the enable of 512 flops, +65.7 ps at SS); "
     "the read address register's enable"],
    ["hold buffers, all of them (an upper bound)", mw(power_of("workload", hold)), mw(power_of("idle", hold)),
     "layout", "hold at FF, +11.0 ps with 8 ps of uncertainty"],
    ["repair buffers, internal and leakage of all of them (an upper bound; their nets stay)",
     mw(buffer_bound["workload"]), mw(buffer_bound["idle"]), "layout", "setup at SS, +65.2 ps"],
    ["LVT cells to RVT, leakage of all LVT cells (an upper bound)", mw(power_of("workload", lvt, 2), 4),
     mw(power_of("idle", lvt, 2), 4), "layout", "setup at SS on the paths that repair sped up"],
    [f"reads whose data is not used ({unused_reads} on the workload)", "0.000", "0.000", "RTL", "none found"],
    [f"macro clock edges without an access ({idle_clocks} on the workload)", "0.000", "0.000", "RTL", "none found"],
]
rows.sort(key=lambda row: -float(row[1]) - float(row[2]))
out.append(table("Reductions by their estimated gain (mW at TT, adder out; the 57 mW adder moves with none of them)",
                 ["reduction", "workload", "idle", "touches", "risks"], rows))

# Against the sign-off's own power check
if arguments.signoff:
    excerpt = read_json(arguments.signoff)
    figures = excerpt["figures"]
    groups = data["workload"]["groups"]
    pairs = [("block, adder in", "power_mw", groups["Total"][3] + adder),
             ("internal", "internal_power_mw", groups["Total"][0]),
             ("switching", "switching_power_mw", groups["Total"][1]),
             ("leakage", "leakage_power_mw", groups["Total"][2]),
             ("sequential", "sequential_power_mw", groups["Sequential"][3]),
             ("combinational", "combinational_power_mw", groups["Combinational"][3]),
             ("clock network", "clock_power_mw", groups["Clock"][3]),
             ("macros, adder in", "macro_power_mw", groups["Macro"][3] + adder)]
    rows = []
    for label, key, ours in pairs:
        if key not in figures:
            fail(f"{arguments.signoff}: no figure {key}")
        rows.append([label, mw(figures[key]), mw(ours), f"{ours - figures[key]:+.3f}"])
    out.append(table(f"Workload power against the sign-off's own check of {excerpt.get('run', 'the same database')} (mW)",
                     ["figure", "sign-off", "this run", "difference"], rows))

# Notes for the record
hold_multiplexers = sum(1 for n in ungated if re.search(r"\$_S?DFFE_", n))
notes = {
    "release": arguments.release, "def_sha256": def_sha, "cycles": cycles["workload"], "seconds": seconds,
    "workload_mw": data["workload"]["groups"]["Total"][3], "idle_mw": data["idle"]["groups"]["Total"][3],
    "unattributed_cells": len(unattributed), "flops": len(flops), "gated_flops": len(gated_flops),
    "macro_gates": len(macro_gates), "register_gates": len(register_gates),
    "register_gate_units": dict(Counter(gate_units.values())),
    "clock_classes": dict(Counter(clock_parts.values())),
    "flops_with_enable": hold_multiplexers + len(gated_flops), "flops_with_hold_multiplexer": hold_multiplexers,
    "held_ratio": held_ratio, "payload_data_mw": payload_data, "payload_path_cells": len(payload_path),
    "payload_path_mw": payload_path_mw, "bus_saving_mw": bus_saving, "payload_gain_mw": payload_gain,
    "ports_kept": len(ports_kept), "core_flops": len(core_flops), "gate_workload_mw": gate_power,
    "gate_idle_mw": gate_idle, "gate_model": "register gates" if register_gates else "macro gates",
}
with open(arguments.out, "w") as handle:
    handle.write("\n".join(out))
with open(os.path.join(arguments.power, "notes.json"), "w") as handle:
    json.dump(notes, handle, indent=1)
print(f"{arguments.out}: {len(out) - 1} tables; workload {data['workload']['groups']['Total'][3]:.3f} mW "
      f"and idle {data['idle']['groups']['Total'][3]:.3f} mW without the adder; "
      f"{len(unattributed)} cells with no load found; {len(macro_gates)} macro gates, {len(register_gates)} "
      f"register gates, {len(gated_flops)} flops behind them")
