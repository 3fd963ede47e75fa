#!/usr/bin/env python3
"""The ECO's changes seen in the DEF comparison must be exactly those that the
ECO script made: no cell, fill or pin changed, its new nets added, and its
changed and trimmed nets rewired, nothing else."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--diff", required=True, help="JSON of the DEF comparison")
parser.add_argument("--eco", required=True, help="folder with the ECO script's lists")
arguments = parser.parse_args()


def names(entries):
    return {entry["name"] if isinstance(entry, dict) else entry for entry in entries}


def listed(path, new=None):
    """Names of a list; with new given, those whose reason is or is not 'new'."""
    found = set()
    with open(path) as file:
        for line in file:
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if new is None or (fields[1] == "new") == new:
                found.add(fields[0].replace("\\", ""))
    return found


with open(arguments.diff) as file:
    diff = json.load(file)
new_nets = listed(f"{arguments.eco}/changed_nets.txt", new=True)
old_nets = listed(f"{arguments.eco}/changed_nets.txt", new=False)
trimmed = listed(f"{arguments.eco}/trimmed_nets.txt")
rewired = old_nets | trimmed

failures = []
compared = [(f"{group} {kind}", names(diff[group][kind]), set())
            for group, kinds in (("components", ("added", "removed", "moved", "resized", "attributes")),
                                 ("fill", ("added", "removed", "moved", "resized", "attributes")),
                                 ("pins", ("added", "removed", "changed")))
            for kind in kinds]
compared += [
    ("nets added", names(diff["nets"]["added"]), new_nets),
    ("nets removed", names(diff["nets"]["removed"]), set()),
    ("nets with other connections", names(diff["nets"]["connections"]), rewired),
    ("nets rerouted", names(diff["nets"]["rerouted"]), rewired),
    ("nets with other attributes", names(diff["nets"]["attributes"]), set()),
]
for label, seen, expected in compared:
    seen = {name.replace("\\", "") for name in seen}
    if seen != expected:
        extra, missing = sorted(seen - expected), sorted(expected - seen)
        failures.append(f"{label}: {len(seen)} in the DEF comparison, {len(expected)} from the ECO script; "
                        f"not listed {extra[:5]}, not seen {missing[:5]}")
    else:
        print(f"{label}: {len(seen)}, as the ECO script lists them")
for failure in failures:
    print(f"FAIL {failure}")
sys.exit(1 if failures else 0)
