#!/usr/bin/env python3
"""Bad case of the frozen layer comparison: a copy of a DEF with the first
regular wire on one layer moved sideways."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--layer", required=True)
parser.add_argument("--by", type=int, required=True, help="database units")
arguments = parser.parse_args()

with open(arguments.source) as file:
    text = file.read()
nets = text.index("\nNETS ")
match = re.compile(rf"NEW {arguments.layer} \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)").search(text, nets)
if not match:
    sys.exit(f"no wire on {arguments.layer} in {arguments.source}")
moved = match.group(0).replace(f"( {match.group(1)} ", f"( {int(match.group(1)) + arguments.by} ", 1)
with open(arguments.target, "w") as file:
    file.write(text[:match.start()] + moved + text[match.end():])
print(f"moved {match.group(0)} to {moved}")
