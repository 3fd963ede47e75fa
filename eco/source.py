#!/usr/bin/env python3
"""Patched copy of the design for the ECO: rtl/, tb/, design.json and the documents it changes."""
import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "design.json", "doc/specification.rst", "doc/integration.rst"]

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project's root")
arguments = parser.parse_args()

if os.path.exists(arguments.out):
    shutil.rmtree(arguments.out)
for item in COPIED:
    target = os.path.join(arguments.out, item)
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    if os.path.isdir(item):
        shutil.copytree(item, target)
    else:
        shutil.copy(item, target)

result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", arguments.out,
                         "-i", os.path.abspath(arguments.patch)], capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode != 0:
    print(result.stderr, end="")
    sys.exit(f"FAIL the patch does not apply to the release-1.0 files")

# The patched design lists its own files, which the sign-off reads from the
# project's root
path = os.path.join(arguments.out, "design.json")
with open(path) as file:
    design = json.load(file)
prefix = arguments.out.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
for key in ("files", "inc"):
    design["bench"][key] = [prefix + name for name in design["bench"][key]]
for key in ("spec", "model"):
    design[key] = prefix + design[key]
for name in design["files"] + design["bench"]["files"] + [design["spec"], design["model"]]:
    if not os.path.exists(name):
        sys.exit(f"FAIL the patched design names {name}, which is not there")
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"patched copy in {arguments.out}: {len(design['files'])} RTL files, "
      f"{len(design['bench']['plusargs'])} bench runs")
