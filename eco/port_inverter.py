#!/usr/bin/env python3
"""Bad case of the ECO's equivalence: a copy of a netlist whose buffer at one
output port is an inverter."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--port", required=True)
parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
arguments = parser.parse_args()

with open(arguments.source) as file:
    text = file.read()
match = re.search(rf"\bBUFx\w+ (\S+) \(\.A\([^)]*\),\s*\.Y\({re.escape(arguments.port)}\)\);", text)
if not match:
    sys.exit(f"no buffer drives {arguments.port} in {arguments.source}")
master = match.group(0).split()[0]
with open(arguments.target, "w") as file:
    file.write(text[:match.start()] + arguments.inverter + match.group(0)[len(master):] + text[match.end():])
print(f"{match.group(1)} at {arguments.port}: {master} replaced by {arguments.inverter}")
