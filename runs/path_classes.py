#!/usr/bin/env python3
"""Worst paths and worst slack by path class, from the sign-off's per-endpoint timing facts."""
import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import defaultdict

MODES = ("func", "mbist", "shift")
CORNERS = ("SS", "FF")
RESET_PORTS = {"rst_n", "apb_rst_n", "tdr_rst_n"}
CLASSES = ("register to register", "into a macro", "out of a macro", "clock gating", "register clock gating",
           "input port to register", "register to output port", "clock-domain bound", "reset bound")
MACRO_CLOCK_GATE = re.compile(r"u_\w+\.u_(write|read)_clock_gate\.u_icg/ENA")
CLOCK_GATE_ENABLE = re.compile(r"(.+\.u_icg)/ENA")
UNITS = {"u_arbiter": "arbiter", "u_conflict_table": "conflict table", "u_io_ingress": "io ingress",
         "u_cache_ingress": "cache ingress", "u_credits": "credits", "u_apb_regs": "APB registers",
         "u_mbist": "BIST controller", "u_tdr": "register segment"}

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="the sign-off's output folder, or with --stage the flow's build folder")
parser.add_argument("--stage", help="read the layout stage's own facts (flow/report.tcl with REPORT_FACTS) from the build folder")
parser.add_argument("--run", required=True, help="the run, for the title line")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--out", help="the generated .rst file")
arguments = parser.parse_args()


def gate_classes(path):
    """The register gate classes of the flow settings, as (class, pattern) pairs in order."""
    text = open(path).read()
    body = re.search(r"^set register_gate_classes \{(.*?)^\}", text, re.M | re.S).group(1)
    words = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", body)]
    return [(words[i], pattern) for i in range(0, len(words), 2) for pattern in words[i + 1].split()]


GATE_CLASSES = gate_classes(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"))


def gate_class(gate):
    return next((name for name, pattern in GATE_CLASSES if fnmatch.fnmatchcase(gate, pattern)), "other")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def on_macro(pin):
    return pin is not None and ".g_macro.u_macro/" in pin


def read_facts(path):
    slacks, clock_of = [], {}
    with open(path, newline="") as facts:
        for row in csv.reader(facts, delimiter="\t", quoting=csv.QUOTE_NONE):
            if row[0] == "slack":
                slacks.append((row[1], row[2], float(row[4]) * 1000.0, row[5], row[6] if len(row) > 6 else ""))
            elif row[0] == "sink":
                clock_of[instance(row[2])] = row[1]
    return slacks, clock_of


def classify(side, check, end, start, clock_of):
    """The path class and what sets the path."""
    if start in RESET_PORTS or check == "recovery" or check == "removal":
        return "reset bound", "reset bound"
    if gate := MACRO_CLOCK_GATE.fullmatch(end):
        return "clock gating", f"macro {gate.group(1)} clock gate"
    if gate := CLOCK_GATE_ENABLE.fullmatch(end):
        return "register clock gating", f"{gate_class(gate.group(1))} register gate"
    if "/" not in end:
        return "register to output port", "port"
    if "/" not in start:
        return "input port to register", "port"
    start_clock, end_clock = clock_of.get(instance(start)), clock_of.get(instance(end))
    if on_macro(start) and not on_macro(end):
        return "out of a macro", "macro read"
    if on_macro(end):
        pin = end.rsplit("/", 1)[1]
        kind = "macro read address" if pin.startswith(("raddr", "ren")) else "macro write"
        return "into a macro", kind
    if start_clock and end_clock and start_clock != end_clock:
        return "clock-domain bound", "crossing bound"
    if end.endswith("/SI"):
        return "register to register", "scan chain hop"
    unit = end.split(".", 1)[0]
    what = UNITS.get(unit, unit)
    if "_count[" in end:
        what = f"statistics counter ({what})"
    elif unit == "u_conflict_table" and any(word in end for word in ("wait", "match", "held", "hold")):
        what = "conflict compare"
    return "register to register", what


missing = []
rows = {}
for mode in MODES:
    for corner in CORNERS:
        if arguments.stage:
            path = os.path.join(arguments.signoff, f"facts_{arguments.stage}_{mode}_{corner}.tsv")
        else:
            path = os.path.join(arguments.signoff, "timing", mode, corner, "sta.tsv")
        if not os.path.exists(path):
            missing.append(path)
            continue
        slacks, clock_of = read_facts(path)
        if not slacks or not clock_of:
            missing.append(f"{path} has no slack or clock rows")
            continue
        rows[(mode, corner)] = [(side, check, slack, end, start, *classify(side, check, end, start, clock_of))
                                for side, check, slack, end, start in slacks]
if missing:
    for item in missing:
        print(f"FAIL cannot read {item}")
    sys.exit(1)

source = f"the layout stage {arguments.stage}'s" if arguments.stage else "the sign-off's"
lines = [f".. Generated by runs/path_classes.py from {source} per-endpoint timing facts of {arguments.run}; do not edit.", ""]
title = f"Worst paths and path classes, {arguments.run}"
lines += [title, "=" * len(title), ""]
lines += ["Each endpoint is listed once, with the start of its worst path, so a class holds the endpoints whose",
          "worst path is of that class. Slack in ps.", ""]


def table(heading, header, body):
    out = [heading, "-" * len(heading), "", ".. list-table::", "   :header-rows: 1", ""]
    for number, row in enumerate([header] + body):
        out.append("   * - " + str(row[0]))
        out += [f"     - {cell}" for cell in row[1:]]
    return out + [""]


for side, corner, word in (("max", "SS", "setup"), ("min", "FF", "hold")):
    for mode in MODES:
        worst = sorted((row for row in rows[(mode, corner)] if row[0] == side), key=lambda row: row[2])
        body = [(f"``{row[4]}``", f"``{row[3]}``", f"{row[2]:.1f}", row[6]) for row in worst[:arguments.count]]
        lines += table(f"Worst {word} paths, {mode} at {corner}", ("start", "end", "slack", "set by"), body)

for side, word in (("max", "setup"), ("min", "hold")):
    header = ["class"] + [f"{mode} {corner}" for mode in MODES for corner in CORNERS]
    body = []
    for name in CLASSES:
        cells = [name]
        for mode in MODES:
            for corner in CORNERS:
                found = [row[2] for row in rows[(mode, corner)] if row[0] == side and row[5] == name]
                cells.append(f"{min(found):.1f} ({len(found)})" if found else "none")
        body.append(cells)
    lines += table(f"Worst {word} slack by class (endpoints in parentheses)", header, body)

text = "\n".join(lines) + "\n"
if arguments.out:
    with open(arguments.out, "w") as out:
        out.write(text)
else:
    sys.stdout.write(text)
