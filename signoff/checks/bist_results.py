#!/usr/bin/env python3
"""Memory test results of every macro on the RTL and the final netlist, with planted faults."""
import argparse
import re
import sys

# Fail bits of the register segment, in order
WRAPPERS = ([f"u_io_payload_{lane}" for lane in range(8)] + [f"u_cache_data_{lane}" for lane in range(8)]
            + ["u_io_header_0", "u_io_header_1", "u_cache_req_store", "u_cache_rsp_store"])
SIMULATIONS = ("rtl", "netlist")
SIMULATION_NAMES = {"rtl": "RTL", "netlist": "final netlist"}
FAULT_FROM_NS = 5000
PLANAR = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}
EDGE_NAMES = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}

parser = argparse.ArgumentParser()
parser.add_argument("action", choices=("plan", "report"))
parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEFs")
parser.add_argument("--models", nargs="+", required=True, help="the macros' simulation models")
parser.add_argument("--results", help="the bench runs, each under a line '== SIM NAME exit CODE ms TIME: PLUSARGS'")
parser.add_argument("--table", help="the generated .rst page")
parser.add_argument("--run", default="unrecorded run", help="the run whose database was tested, for the title line")
parser.add_argument("--commit", default="unknown commit", help="the commit of the tree, for the title line")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop():
    print(f"memory test results: {len(failures)} faults")
    sys.exit(1)


# Macro row of the final database
units = None
placed = {}
try:
    with open(arguments.def_file) as def_file:
        section = False
        statement = ""
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                if "fakeregfile_" in statement:
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement, re.S)
                    if not found:
                        fail(f"unparsed macro component in the DEF: {' '.join(statement.split())}")
                    else:
                        name, master, x, y, orientation = found.groups()
                        placed.setdefault(name.split(".")[0], []).append(
                            {"instance": name, "master": master, "x": int(x), "y": int(y), "orientation": orientation})
                statement = ""
except OSError as error:
    fail(f"cannot read the DEF: {error}")
if not units:
    fail(f"no UNITS DISTANCE MICRONS in {arguments.def_file}")

# Macro outlines and signal pins
outlines = {}
for path in arguments.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read a macro LEF: {error}")
        continue
    for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        pins = []
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            pins += [tuple(float(value) for value in rectangle)
                     for rectangle in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)]
        if not size or not pins:
            fail(f"{path}: no size or no signal pins for {master}")
            continue
        outlines[master] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "pins": [min(p[0] for p in pins), min(p[1] for p in pins),
                                     max(p[2] for p in pins), max(p[3] for p in pins)]}

# Words and bits of each model
shapes = {}
for path in arguments.models:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read a macro model: {error}")
        continue
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    depth = re.search(r"localparam\s+int\s+DEPTH\s*=\s*(\d+)", text)
    width = re.search(r"localparam\s+int\s+WIDTH\s*=\s*(\d+)", text)
    if not (module and depth and width):
        fail(f"{path}: no module, DEPTH or WIDTH")
        continue
    shapes[module.group(1)] = (int(depth.group(1)), int(width.group(1)))
    named = re.search(r"_(\d+)x(\d+)$", module.group(1))
    if not named or (int(named.group(1)), int(named.group(2))) != shapes[module.group(1)]:
        fail(f"{path}: {module.group(1)} holds {shapes[module.group(1)][0]} x {shapes[module.group(1)][1]}")


def pin_edge(master, orientation):
    outline = outlines[master]
    left, bottom, right, top = outline["pins"]
    slack = 0.05
    if right < slack:
        edge = (-1, 0)
    elif left > outline["width"] - slack:
        edge = (1, 0)
    elif top < slack:
        edge = (0, -1)
    elif bottom > outline["height"] - slack:
        edge = (0, 1)
    else:
        return None
    flip_x, flip_y = PLANAR[orientation]
    return EDGE_NAMES[(edge[0] * flip_x, edge[1] * flip_y)]


macros = []
for bit, wrapper in enumerate(WRAPPERS):
    entries = placed.pop(wrapper, [])
    if len(entries) != 1:
        fail(f"fail bit {bit} ({wrapper}): {len(entries)} macros in the DEF")
        continue
    macro = dict(entries[0], bit=bit, wrapper=wrapper)
    if macro["master"] not in shapes:
        fail(f"{macro['instance']}: no simulation model of {macro['master']}")
        continue
    if macro["master"] not in outlines:
        fail(f"{macro['instance']}: no LEF of {macro['master']}")
        continue
    if macro["orientation"] not in PLANAR:
        fail(f"{macro['instance']}: orientation {macro['orientation']} turns the macro out of the row")
        continue
    macro["depth"], macro["width"] = shapes[macro["master"]]
    macro["edge"] = pin_edge(macro["master"], macro["orientation"])
    if macro["edge"] is None:
        fail(f"{macro['instance']}: signal pins on no single edge of {macro['master']}")
        continue
    macros.append(macro)
for wrapper, entries in placed.items():
    fail(f"{', '.join(entry['instance'] for entry in entries)}: a macro with no fail bit")
for order, macro in enumerate(sorted(macros, key=lambda macro: macro["x"]), 1):
    macro["order"] = order
if failures:
    stop()

# Planted faults, one run each, spread over lines and bits


def fault_plan(macro):
    bit = macro["bit"]
    stuck = {"line": (37 * bit + 5) % macro["depth"], "bit": (13 * bit + 3) % macro["width"], "value": bit % 2}
    coupling = {"line": (29 * bit + 11) % (macro["depth"] - 1), "bit": (17 * bit + 7) % macro["width"]}
    return stuck, coupling


plan = {"bist": "+test=bist"}
for macro in macros:
    stuck, coupling = fault_plan(macro)
    macro["stuck"], macro["coupling"] = stuck, coupling
    plan[f"stuck_{macro['bit']:02d}"] = (
        f"+test=bist_faults +stuck_macro={macro['bit']} +stuck_line={stuck['line']} +stuck_bit={stuck['bit']}"
        f" +stuck_value={stuck['value']} +fault_from_ns={FAULT_FROM_NS}")
    plan[f"coupling_{macro['bit']:02d}"] = (
        f"+test=bist_faults +coupling_macro={macro['bit']} +coupling_line={coupling['line']}"
        f" +coupling_bit={coupling['bit']} +fault_from_ns={FAULT_FROM_NS}")

if arguments.action == "plan":
    for name, plusargs in plan.items():
        print(name, plusargs)
    sys.exit(0)

# Bench runs
HEADER = re.compile(r"^== (\S+) (\S+) exit (\d+) ms (\d+): (.*)$")
KNOWN = re.compile(r"^(FIGURE \S+ \S+|bist: .*|bench: .*|BENCH PASS|BENCH FAIL .*)$")
FAIL_BITS = re.compile(r"^BENCH FAIL at [\d.]+ ns: (bist, (?:first|second) run|bist_faults, clean run|bist_faults, faulty run):"
                       r" fail bits 0x([0-9a-fA-F]+), expected 0x([0-9a-fA-F]+)$")

runs = {}
if not arguments.results:
    fail("no results log given")
    stop()
try:
    results = open(arguments.results).read().splitlines()
except OSError as error:
    fail(f"cannot read the results: {error}")
    stop()
current = None
for number, line in enumerate(results, 1):
    header = HEADER.match(line)
    if header:
        simulation, name, code, milliseconds, plusargs = header.groups()
        if simulation not in SIMULATIONS:
            fail(f"line {number}: unknown simulation {simulation}")
            current = None
            continue
        if (simulation, name) in runs:
            fail(f"line {number}: {simulation} {name} run twice")
        current = runs[(simulation, name)] = {"code": int(code), "seconds": int(milliseconds) / 1000.0,
                                              "plusargs": plusargs, "lines": []}
    elif current is None:
        fail(f"line {number}: outside any run: {line}")
    else:
        current["lines"].append(line)

for (simulation, name), run in runs.items():
    where = f"{SIMULATION_NAMES[simulation]} {name}"
    run["clean"] = set()
    run["flagged"] = None
    run["reasons"] = []
    run["cycles"] = None
    for line in run["lines"]:
        if not KNOWN.match(line):
            run["reasons"].append(f"unparsed line: {line}")
            continue
        figure = re.match(r"^FIGURE bist_cycles (\d+)$", line)
        if figure:
            run["cycles"] = int(figure.group(1))
        bits = FAIL_BITS.match(line)
        if bits:
            seen = int(bits.group(2), 16)
            if "faulty" in bits.group(1):
                run["flagged"] = seen
            else:
                run["clean"] |= {bit for bit in range(len(WRAPPERS)) if seen >> bit & 1}
                run["reasons"].append(f"{bits.group(1)} with fail bits 0x{seen:05x}")
        elif line.startswith("BENCH FAIL"):
            run["reasons"].append(line)
    lines = [line for line in run["lines"] if not line.startswith("FIGURE ")]
    if run["code"] != 0:
        run["reasons"].append(f"exit {run['code']}")
    if not lines or lines[-1] != "BENCH PASS":
        run["reasons"].append("no BENCH PASS at the end")
    run["passed"] = not run["reasons"] and run["flagged"] is None
    if name not in plan:
        fail(f"{where}: not a planned run")
    elif run["plusargs"] != plan[name]:
        fail(f"{where}: run with {run['plusargs']}, planned {plan[name]}")

for simulation in SIMULATIONS:
    for name in plan:
        if (simulation, name) not in runs:
            fail(f"{SIMULATION_NAMES[simulation]} {name}: no run")
    bist = runs.get((simulation, "bist"))
    if bist:
        if not bist["passed"]:
            fail(f"{SIMULATION_NAMES[simulation]} bist: failed, {'; '.join(bist['reasons'][:3])}")
        elif bist["cycles"] is None:
            fail(f"{SIMULATION_NAMES[simulation]} bist: no FIGURE bist_cycles")


def clean_result(macro, simulation):
    relevant = [run for (run_simulation, name), run in runs.items() if run_simulation == simulation and name in plan]
    if any(macro["bit"] in run["clean"] for run in relevant):
        return "FAIL"
    bist = runs.get((simulation, "bist"))
    return "pass" if bist and bist["passed"] else "unknown"


def fault_result(macro, kind, simulation):
    run = runs.get((simulation, f"{kind}_{macro['bit']:02d}"))
    if run is None:
        return "no run", "no run"
    if run["passed"]:
        return str(macro["bit"]), None
    if run["flagged"] is not None:
        seen = ", ".join(str(bit) for bit in range(len(WRAPPERS)) if run["flagged"] >> bit & 1) or "none"
        return seen, f"fail bits {seen}, not {macro['bit']} alone"
    return "run failed", f"run failed ({'; '.join(run['reasons'][:2])})"


FAULT_NAMES = {"stuck": "stuck-at", "coupling": "coupling"}
rows = []
for macro in macros:
    row = {"macro": macro}
    for simulation in SIMULATIONS:
        where = f"{macro['instance']} (fail bit {macro['bit']}) on the {SIMULATION_NAMES[simulation]}"
        row[("clean", simulation)] = clean_result(macro, simulation)
        if row[("clean", simulation)] == "FAIL":
            fail(f"{where}: fail bit set in a clean run")
        for kind in ("stuck", "coupling"):
            row[(kind, simulation)], problem = fault_result(macro, kind, simulation)
            if problem:
                fail(f"{where}: planted {FAULT_NAMES[kind]} fault, {problem}")
    rows.append(row)

if failures:
    stop()


def run_summary(simulation):
    done = [run for (run_simulation, _), run in runs.items() if run_simulation == simulation]
    seconds = [run["seconds"] for run in done]
    return {"runs": len(done), "passed": sum(run["passed"] for run in done),
            "cycles": runs[(simulation, "bist")]["cycles"],
            "mean": sum(seconds) / len(seconds), "slowest": max(seconds), "total": sum(seconds)}


summaries = {simulation: run_summary(simulation) for simulation in SIMULATIONS}
for simulation, summary in summaries.items():
    print(f"{SIMULATION_NAMES[simulation]}: {summary['passed']} of {summary['runs']} runs pass, "
          f"{summary['cycles']} cycles from the update to done, {summary['mean']:.1f} s a run "
          f"(slowest {summary['slowest']:.1f} s, {summary['total']:.0f} s in all)")
print(f"memory test results: {len(rows)} macros pass clean on both, "
      f"{2 * len(rows)} planted faults each flagged at its macro alone on both")

if not arguments.table:
    sys.exit(0)


def list_table(headings, body, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for cells in [headings] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines + [""]


def micrometres(value):
    return f"{value / units:.3f}"


page = [
    ".. Generated by signoff/checks/bist_results.py in make views-bist, from the",
    "   bench runs on the RTL and the final netlist and the final DEF; do not edit.",
    "",
    title := f"Memory test results, {arguments.run}, commit {arguments.commit}",
    "=" * len(title),
    "",
    "Every one of the 20 macros passed March C- in the bench's ``+test=bist`` run,",
    "on the RTL and on the final netlist. The netlist runs with the kit's cell",
    "models and no timing, from an unknown start. Each macro then had a stuck-at",
    "bit planted in one ``+test=bist_faults`` run and a coupling fault in another,",
    "through the plusargs of its simulation model, and each fault set exactly the",
    "fail bit of its own macro in the segment on both. Every faulted run starts",
    "with a clean run, which must pass as well.",
    "",
    "Macro row",
    "---------",
    "",
    "The row from west to east, as placed in the final DEF. Positions are the",
    "lower left corner in um, and the pin edge is the side that the macro's",
    "signal pins face after its orientation.",
    "",
]
page += list_table(
    ["from west", "instance", "type", "words x bits", "pin edge", "x", "y", "orientation", "fail bit"],
    [[str(macro["order"]), f"``{macro['instance']}``", f"``{macro['master']}``",
      f"{macro['depth']} x {macro['width']}", macro["edge"], micrometres(macro["x"]), micrometres(macro["y"]),
      macro["orientation"], str(macro["bit"])]
     for macro in sorted(macros, key=lambda macro: macro["order"])])
page += [
    "Results",
    "-------",
    "",
    "A clean result is pass when no clean run showed the macro's fail bit, on",
    "the RTL and on the netlist. The fault columns give the line and bit",
    "planted, and the fail bits captured with done in the faulted run, on the",
    "RTL and on the netlist. A coupling fault sets the bit of the next line up",
    "when the planted bit rises.",
    "",
]
page += list_table(
    ["fail bit", "macro", "clean, RTL / netlist", "stuck-at planted", "fail bits, RTL / netlist",
     "coupling planted", "fail bits, RTL / netlist"],
    [[str(row["macro"]["bit"]), f"``{row['macro']['wrapper']}``",
      f"{row[('clean', 'rtl')]} / {row[('clean', 'netlist')]}",
      f"line {row['macro']['stuck']['line']} bit {row['macro']['stuck']['bit']} at {row['macro']['stuck']['value']}",
      f"{row[('stuck', 'rtl')]} / {row[('stuck', 'netlist')]}",
      f"line {row['macro']['coupling']['line']} bit {row['macro']['coupling']['bit']}",
      f"{row[('coupling', 'rtl')]} / {row[('coupling', 'netlist')]}"]
     for row in rows])
page += [
    "Runs",
    "----",
    "",
    "All 20 macros run at once, so one figure of cycles serves them all. It is",
    "the bench's ``bist_cycles``, which counts core cycles from the update that",
    "sets ``start`` to the first capture that shows ``done``, and takes the",
    "smaller of two runs polled at different phases. It includes the",
    "synchronizer of ``done`` and the wait for the next poll, which can be up to",
    "one scan of the segment (26 TCK cycles, 520 ns: about 624 core cycles at",
    "833 ps, 553 at the 941 ps of releases 1.0 and 1.1).",
    "",
]
page += list_table(
    ["simulation", "runs", "passed", "cycles from update to done"],
    [[SIMULATION_NAMES[simulation], str(summary["runs"]), str(summary["passed"]), f"{summary['cycles']:,}"]
     for simulation, summary in summaries.items()])
page += [
    "Faults other than one stuck bit and one coupling between neighbouring",
    "lines per run are not planted, and the netlist runs carry no delays.",
]
with open(arguments.table, "w") as table:
    table.write("\n".join(page) + "\n")
print(f"wrote {arguments.table}")
