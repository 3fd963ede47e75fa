#!/usr/bin/env python3
"""Holds the final database to the outline's utilization and the SLVT share of cells."""
import argparse
import glob
import gzip
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
SLVT_SHARE = 0.25
SITE_WIDTH = 0.054
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--synth", required=True, help="the synthesized netlist that sized the outline")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                    help="the kit's Liberty, for the leakage of each threshold flavour")
parser.add_argument("--corners", default="TT,SS", help="corners whose leakage is reported")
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

# The outline was frozen at RTL freeze. A later netlist with fewer cells
# starts under the plan, which is allowed only in exactly that outline.
settings = open("flow/settings.tcl").read()
frozen_rows = int(re.search(r"^set frozen_rows (\d+)", settings, re.M).group(1))
frozen_sites = int(re.search(r"^set frozen_sites (\d+)", settings, re.M).group(1))
row_count = len({row[1] for row in rows})
site_count = round((right - left) / SITE_WIDTH)
frozen = row_count == frozen_rows and site_count == frozen_sites
if start > UTILIZATION + UTILIZATION_TOLERANCE:
    fail(f"outline: starting utilization {start:.3f}, planned {UTILIZATION}")
elif start < UTILIZATION - UTILIZATION_TOLERANCE:
    if frozen:
        print(f"starting utilization under the planned {UTILIZATION}, in the outline frozen at RTL freeze "
              f"({frozen_rows} rows of {frozen_sites} sites)")
    else:
        fail(f"outline: starting utilization {start:.3f}, planned {UTILIZATION}, in {row_count} rows of "
             f"{site_count} sites, not the frozen outline")
if share > SLVT_SHARE:
    fail(f"SLVT: {100 * share:.1f}% of cells, at most {100 * SLVT_SHARE:.0f}%")
if not cells:
    fail("no standard cells in the DEF")

# Leakage of the standard cells by threshold flavour, from the kit's Liberty:
# each cell's leakage is the mean over its listed input states of the sum over
# its supply pins. The macros' leakage is not in their views, so it is left out.
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def cell_leakage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?(\w+)"?', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "", None)
    if scale is None:
        fail(f"{os.path.basename(path)}: no leakage_power_unit that the check reads")
        return {}
    leakage = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?([\w]+)"?\s*\)', block).group(1)
        states = {}
        for value, when in re.findall(r"leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*(?:when : \"([^\"]*)\";)?", block):
            states[when] = states.get(when, 0.0) + float(value) * scale
        if states:
            leakage[name] = sum(states.values()) / len(states)
    return leakage


used = set(cells)
for corner in [corner for corner in arguments.corners.split(",") if corner]:
    leakage = {}
    for path in glob.glob(os.path.join(arguments.lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib*")):
        if "FAKE" in path:
            continue
        leakage.update(cell_leakage(path))
    missing = sorted(master for master in used if master not in leakage)
    if missing:
        fail(f"{corner}: no leakage for {len(missing)} masters, such as {', '.join(missing[:3])}")
        continue
    by_flavour = {flavour: 0.0 for flavour in FLAVOURS}
    for master in cells:
        by_flavour[master.rsplit("_", 1)[1]] += leakage[master]
    total = sum(by_flavour.values())
    parts = ", ".join(f"{FLAVOURS[flavour]} {1e6 * watts:.1f} uW" for flavour, watts in by_flavour.items())
    print(f"leakage {corner}: {1e6 * total:.1f} uW of standard cells ({parts}; SLVT "
          f"{100 * by_flavour['SL'] / total if total else 0:.1f}% of it)")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
