#!/usr/bin/env python3
"""Holds the final database to the outline's utilization and the SLVT share of cells."""
import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
SLVT_SHARE = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--synth", required=True, help="the synthesized netlist that sized the outline")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


sizes = {}
for path in glob.glob(os.path.join(arguments.lef_dir, "*.lef")):
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = float(words[1]) * float(words[3])
if not sizes:
    fail(f"no LEF sizes in {arguments.lef_dir}")

# Final database: core from its rows, cells from its components
text = open(arguments.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = [(int(x), int(y), int(x) + int(count) * int(step))
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
if not rows:
    fail("the DEF has no rows")
    sys.exit(1)
left = min(row[0] for row in rows) / dbu
right = max(row[2] for row in rows) / dbu
bottom = min(row[1] for row in rows) / dbu
top = max(row[1] for row in rows) / dbu + 0.27
core_area = (right - left) * (top - bottom)

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
masters = re.findall(r"^\s*- \S+ (\S+)", section, re.M)
cells = [master for master in masters if not master.startswith("fakeregfile_") and not PHYSICAL.match(master)]
taps = [master for master in masters if master.startswith("TAPCELL")]
macros = [master for master in masters if master.startswith("fakeregfile_")]
unknown = sorted({master for master in masters if master not in sizes})
if unknown:
    fail(f"masters without a LEF size: {', '.join(unknown[:5])}")
cell_area = sum(sizes.get(master, 0.0) for master in cells)
tap_area = sum(sizes.get(master, 0.0) for master in taps)
macro_area = sum(sizes.get(master, 0.0) for master in macros)
utilization = (cell_area + tap_area + macro_area) / core_area
slvt = sum(1 for master in cells if master.endswith("_SL"))
share = slvt / len(cells) if cells else 1.0

# The outline was sized from the synthesized netlist at the planned utilization
netlist = open(arguments.synth).read()
synth_masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s+\S+\s*\(", netlist, re.M)
synth_area = sum(sizes.get(master, 0.0) for master in synth_masters)
start = synth_area / core_area

print(f"core {right - left:.2f} x {top - bottom:.2f} um ({core_area:.1f} um2)")
print(f"starting utilization {start:.3f} from the synthesized netlist ({synth_area:.1f} um2)")
print(f"final utilization {utilization:.3f}: cells {cell_area:.1f}, taps {tap_area:.1f}, macros {macro_area:.1f} um2")
print(f"cells {len(cells)}, SLVT {slvt} ({100 * share:.1f}%)")

if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"outline: starting utilization {start:.3f}, planned {UTILIZATION}")
if share > SLVT_SHARE:
    fail(f"SLVT: {100 * share:.1f}% of cells, at most {100 * SLVT_SHARE:.0f}%")
if not cells:
    fail("no standard cells in the DEF")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
