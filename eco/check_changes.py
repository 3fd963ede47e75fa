#!/usr/bin/env python3
"""The ECO's changes seen in the DEF comparison must be exactly those that the
ECO script made: its new cells, its removed cells, and its changed nets."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--diff", required=True, help="JSON of the DEF comparison")
parser.add_argument("--eco", required=True, help="folder with the ECO script's lists")
arguments = parser.parse_args()


def names(entries):
    return {entry["name"] if isinstance(entry, dict) else entry for entry in entries}


def listed(path):
    with open(path) as file:
        return {line.split("\t")[0].strip() for line in file if line.strip()}


with open(arguments.diff) as file:
    diff = json.load(file)
changed = listed(f"{arguments.eco}/changed_nets.txt")
new_cells = listed(f"{arguments.eco}/new_cells.txt")
removed_cells = listed(f"{arguments.eco}/removed_cells.txt")
removed_nets = listed(f"{arguments.eco}/removed_nets.txt")

components, nets = diff["components"], diff["nets"]
failures = []
compared = [
    ("cells added", names(components["added"]), new_cells),
    ("cells removed", names(components["removed"]), removed_cells),
    ("cells moved", names(components["moved"]), set()),
    ("cells resized", names(components["resized"]), set()),
    ("nets added", names(nets["added"]), changed - names(nets["rerouted"])),
    ("nets rerouted", names(nets["rerouted"]), changed - names(nets["added"])),
    ("nets removed", names(nets["removed"]), removed_nets),
    ("nets with other connections", names(nets["connections"]) - names(nets["added"]), changed - names(nets["added"])),
]
for label, seen, expected in compared:
    if seen != expected:
        extra, missing = sorted(seen - expected), sorted(expected - seen)
        failures.append(f"{label}: {len(seen)} in the DEF comparison, {len(expected)} from the ECO script; "
                        f"not listed {extra[:5]}, not seen {missing[:5]}")
    else:
        print(f"{label}: {len(seen)}, as the ECO script lists them")
wired = names(nets["rerouted"]) | names(nets["added"]) | names(nets["removed"])
print(f"nets whose wiring changed: {len(wired)} ({len(changed)} changed nets and {len(removed_nets)} removed)")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
