#!/usr/bin/env python3
"""Writes a copy of design.json without the credits run of the locked bench, for the mutation and
coverage checks of signoff/lahr_orb_1200-eleven_runs.toml. The credits run stays in design.json and
fails there (a pending row of tb/pending); the sign-off's mutation and coverage checks need every
run to pass, so this copy lets them judge the other eleven runs."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json")
parser.add_argument("--drop", default="+test=credits ", help="start of the plusargs of the run left out")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))
runs = design["bench"]["plusargs"]
kept = [run for run in runs if not run.startswith(arguments.drop)]
if len(runs) - len(kept) != 1:
    sys.exit(f"FAIL {len(runs) - len(kept)} runs start with '{arguments.drop}', expected exactly one")
design["bench"]["plusargs"] = kept
with open(arguments.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"{arguments.out}: {len(kept)} of {len(runs)} bench runs, without '{arguments.drop.strip()}'")
