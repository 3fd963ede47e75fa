#!/usr/bin/env python3
"""Writes the figures of a sign-off report.json whose names match a pattern, with their source, as JSON."""
import argparse
import hashlib
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report")
parser.add_argument("--match", required=True, help="regular expression on the figure names")
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    report = json.load(open(arguments.report))
    figures = report["figures"]
except (OSError, json.JSONDecodeError, KeyError) as error:
    sys.exit(f"FAIL {arguments.report}: {error}")
kept = {name: value for name, value in sorted(figures.items()) if re.search(arguments.match, name)}
if not kept:
    sys.exit(f"FAIL {arguments.report}: no figure matches '{arguments.match}'")
for name, value in kept.items():
    if not isinstance(value, (int, float)):
        sys.exit(f"FAIL {arguments.report}: figure {name} is not a number")
excerpt = {
    "generated_by": "runs/signoff_excerpt.py",
    "run": arguments.run,
    "name": report.get("name"),
    "version": report.get("version"),
    "report_sha256": hashlib.sha256(open(arguments.report, "rb").read()).hexdigest(),
    "figures": kept,
}
with open(arguments.out, "w") as handle:
    json.dump(excerpt, handle, indent=1)
    handle.write("\n")
print(f"{arguments.out}: {len(kept)} figures of {arguments.report}")
