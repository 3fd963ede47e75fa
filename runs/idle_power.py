#!/usr/bin/env python3
"""Idle power of a release's power split, macro adder out, against a limit."""
import argparse
import re
import sys

BLOCK_TABLE = ".. list-table:: Block power at TT in func by the layout tool's groups (mW)"
ROW = "all, macro adder out"


def fail(message):
    sys.exit(f"FAIL {message}")


def recorded_sha256(path, release):
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == release:
            return words[1]
    fail(f"no final DEF checksum recorded for release {release} in {path}")


def table_rows(lines, title):
    """Rows of the list-table with this title, each a list of its cells."""
    if title not in lines:
        fail(f"no table '{title[16:]}'")
    rows = []
    for line in lines[lines.index(title) + 1:]:
        if line.startswith(".. "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - ") or line == "     -":
            rows[-1].append(line[7:])
    return rows


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tables", required=True, help="the power split's tables of the release")
parser.add_argument("--release", required=True)
parser.add_argument("--releases", default="runs/final_def_sha256.txt")
parser.add_argument("--limit", type=float, required=True, help="mW")
arguments = parser.parse_args()

try:
    lines = open(arguments.tables).read().split("\n")
except OSError as error:
    fail(f"{arguments.tables}: {error}")
recorded = recorded_sha256(arguments.releases, arguments.release)
match = re.search(r"\(DEF sha256 ([0-9a-f]{16})\)", lines[0])
if not match:
    fail(f"{arguments.tables}: no DEF checksum in its first line")
if not recorded.startswith(match.group(1)):
    fail(f"{arguments.tables} was written from a DEF with sha256 {match.group(1)}..., "
         f"not release {arguments.release}'s {recorded[:16]}...")

# Columns: group, then internal, switching, leakage and total of the workload and of idle
rows = [row for row in table_rows(lines, BLOCK_TABLE) if row[0] == ROW]
if len(rows) != 1 or len(rows[0]) != 9:
    fail(f"{arguments.tables}: no whole row '{ROW}' in the block power table")
try:
    idle = float(rows[0][8])
except ValueError:
    fail(f"{arguments.tables}: idle total '{rows[0][8]}' is no number")

figure = f"release {arguments.release} idles at {idle:.3f} mW without the macro adder ({arguments.tables})"
if idle > arguments.limit:
    fail(f"{figure}, above the limit of {arguments.limit:g} mW")
print(f"PASS {figure}, within the limit of {arguments.limit:g} mW")
