#!/usr/bin/env python3
"""Patched copy of release 2.2's sources for an ECO: release 2.2.1 applies
eco/change.patch, and release 2.2.2 eco/fail_hold.patch after it."""
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "design.json", "doc/specification.rst", "doc/interface.rst"]

parser = argparse.ArgumentParser()
parser.add_argument("--patch", action="append", help="a patch, applied in the order given (default eco/change.patch)")
parser.add_argument("--out", default="build/eco/src", help="folder of the patched copy, relative to the project's root")
arguments = parser.parse_args()

if not os.path.exists("design.json"):
    sys.exit("FAIL run from the project's root")
out = os.path.normpath(arguments.out)
if os.path.isabs(out) or out.startswith(".."):
    sys.exit(f"FAIL the copy must lie inside the project, not at {arguments.out}")

if os.path.exists(out):
    shutil.rmtree(out)
for item in COPIED:
    target = os.path.join(out, item)
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    if os.path.isdir(item):
        shutil.copytree(item, target)
    else:
        shutil.copy(item, target)

for patch in arguments.patch or ["eco/change.patch"]:
    result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", out,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        sys.exit(f"FAIL {patch} does not apply to release 2.2's files and the patches before it")

# The patched design lists its own files, which make and the sign-off read
# from the project's root.
path = os.path.join(out, "design.json")
with open(path) as file:
    design = json.load(file)
prefix = out + "/"
for key in ("files", "inc"):
    design[key] = [prefix + name for name in design[key]]
    design["bench"][key] = [prefix + name for name in design["bench"][key]]
for key in ("spec", "model"):
    design[key] = prefix + design[key]

named = design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]
for name in named:
    if not os.path.exists(name):
        sys.exit(f"FAIL the patched design names {name}, which is not there")
if len(design["bench"]["plusargs"]) > 12:
    sys.exit(f"FAIL the patched bench has {len(design['bench']['plusargs'])} runs, more than twelve")

with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"patched copy in {out}: {len(design['files'])} RTL files, {len(design['bench']['plusargs'])} bench runs")
