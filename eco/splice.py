#!/usr/bin/env python3
"""Release 2.2.1 ECO, fourth step: the changed nets' new wires into the placed DEF."""
import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(path):
    """Lines of the DEF and its NETS entries by name, as (first, last) line numbers."""
    with open(path) as file:
        lines = file.readlines()
    entries, start, name, inside = {}, None, None, False
    for number, line in enumerate(lines):
        text = line.strip()
        if re.match(r"NETS \d+ ;", text):
            inside = True
            continue
        if text == "END NETS":
            if start is not None:
                sys.exit(f"FAIL {path}: net {name} has no end before END NETS")
            break
        if not inside:
            continue
        if start is None:
            if not text.startswith("- "):
                sys.exit(f"FAIL {path}: line {number + 1} starts no net: {text[:60]}")
            start, name = number, text.split()[1]
        if text.endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        sys.exit(f"FAIL {path}: no NETS section")
    return lines, entries


def connections(lines, span):
    head = " ".join(lines[span[0]:span[1] + 1]).split("+ ROUTED")[0]
    return sorted(CONNECTION.findall(head))


parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="DEF with the changed nets unrouted")
parser.add_argument("--routed", required=True, help="DEF of the routing session")
parser.add_argument("--changed", required=True, help="changed nets, one a line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.changed) as file:
    changed = [line.split("\t")[0].strip() for line in file if line.strip()]
placed_lines, placed = net_entries(arguments.placed)
routed_lines, routed = net_entries(arguments.routed)

replace = {}
for name in changed:
    if name not in placed or name not in routed:
        sys.exit(f"FAIL net {name} missing from the {'placed' if name not in placed else 'routed'} DEF")
    if connections(placed_lines, placed[name]) != connections(routed_lines, routed[name]):
        sys.exit(f"FAIL net {name} has other connections in the routed DEF")
    body = routed_lines[routed[name][0]:routed[name][1] + 1]
    if not any("+ ROUTED" in line for line in body):
        sys.exit(f"FAIL net {name} has no wires in the routed DEF")
    replace[placed[name][0]] = (placed[name][1], body)

out, number = [], 0
while number < len(placed_lines):
    if number in replace:
        last, body = replace[number]
        out += body
        number = last + 1
    else:
        out.append(placed_lines[number])
        number += 1
with open(arguments.out, "w") as file:
    file.writelines(out)
print(f"spliced the wires of {len(replace)} changed nets into {arguments.out}")
