#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off's deck ran on, over the runs of one GDS with other draws."""
import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys
import tempfile

import klayout.db as db

WINDOW_UM = 10.0
# Vias are short, so their extent is the window and its margin. Wires are
# written whole and can run far beyond it.
VIAS = [(10 * level + 5, 0) for level in range(2, 8)]
DRAWN = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


DESIGN_SHA = None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_die(path):
    with open(path) as def_file:
        text = def_file.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"FAIL {path}: no UNITS or DIEAREA in its head")
    return [int(value) / int(units.group(1)) for value in area.groups()]


class Grid:
    def __init__(self, die):
        self.left, self.bottom, self.right, self.top = die
        self.columns = math.ceil((self.right - self.left) / WINDOW_UM)
        self.lines = math.ceil((self.top - self.bottom) / WINDOW_UM)
        self.width = (self.right - self.left) / self.columns
        self.height = (self.top - self.bottom) / self.lines

    def square(self, x, y):
        return int((x - self.left) // self.width), int((y - self.bottom) // self.height)

    def box(self, square):
        column, row = square
        return (self.left + column * self.width, self.bottom + row * self.height,
                self.left + (column + 1) * self.width, self.bottom + (row + 1) * self.height)

    def named(self, square):
        return "c{}r{} ({:.3f} {:.3f}) ({:.3f} {:.3f}) um".format(*square, *self.box(square))


def draw_record(folder, files, total):
    """What a draw's report says of the run: (GDS digest, GDS path, DEF digest, drc status), or the reason it cannot count.

    The sign-off hashes its inputs when the run ends, and names its own drc
    folder in the deck item, so the report is bound to the folder by that
    name and to the window layouts by being written after them.
    """
    report_path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(report_path):
        return None, "no report.json beside it, so the GDS it checked is unknown (a stopped run writes none)"
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL {report_path}: cannot read it ({error})")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        return None, f"{report_path} has no drc check"
    if drc.get("status") not in ("pass", "fail"):
        return None, f"its drc check ended with status {drc.get('status')}"
    deck = next((item.get("text", "") for item in drc.get("items", []) if item.get("name") == "deck"), "")
    named = re.search(r"markers in (\S+)/violations\.txt", deck)
    if not named or os.path.realpath(named.group(1)) != os.path.realpath(folder):
        return None, f"{report_path} names another drc folder ({named.group(1) if named else 'none'})"
    if max(os.path.getmtime(path) for path in files) > os.path.getmtime(report_path):
        return None, "window layouts newer than its report.json"
    counts = [DRAWN.search(note) for note in drc.get("notes", [])]
    drawn, windows = next(((int(found.group(1)), int(found.group(2))) for found in counts if found), (total, total))
    if windows != total:
        raise SystemExit(f"FAIL {folder}: its report counts {windows} windows on the die and the DEF gives {total}")
    if drawn != len(files):
        return None, f"its report says {drawn} windows and the folder holds {len(files)}"
    inputs = report.get("inputs", {})
    layouts = [path for path in inputs if path.endswith(".gds")]
    designs = [path for path in inputs if path.endswith(".def")]
    # An ECO's report also names the start DEF of its frozen check. The draw
    # belongs to the DEF given here if that is among its inputs.
    if len(designs) > 1 and DESIGN_SHA in [inputs[path] for path in designs]:
        designs = [path for path in designs if inputs[path] == DESIGN_SHA]
    if len(layouts) != 1 or len(designs) != 1:
        return None, f"its report names {len(layouts)} GDS and {len(designs)} DEF inputs, and one of each is needed"
    return (inputs[layouts[0]], layouts[0], inputs[designs[0]], drc["status"]), None


def squares_of(files, grid, failures):
    """The die's squares that the window layouts of one run cover, by the centre of their vias."""
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    for index, (layer, datatype) in enumerate(VIAS):
        layers.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = layers
    options.create_other_layers = False
    squares = set()
    for path in files:
        layout = db.Layout()
        layout.read(path, options)
        cell = layout.top_cell()
        box = db.Box()
        for layer, datatype in VIAS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += cell.bbox_per_layer(index)
        if box.empty():
            failures.append(f"{path}: no via")
            continue
        centre = box.to_dtype(layout.dbu).center()
        squares.add(grid.square(centre.x, centre.y))
    return squares


def bad_cases(grid, total):
    """A draw that must count, and the same draw with a fault that must keep it out."""
    faults = []
    with tempfile.TemporaryDirectory() as work:
        folder = os.path.join(work, "run", "drc")
        os.makedirs(folder)
        layout = db.Layout()
        cell = layout.create_cell("top")
        x, y = grid.left + grid.width / 2, grid.bottom + grid.height / 2
        cell.shapes(layout.layer(*VIAS[0])).insert(db.DBox(x, y, x + 0.018, y + 0.018))
        window = os.path.join(folder, "window0.gds")
        layout.write(window)
        report_path = os.path.join(work, "run", "report.json")

        def record(deck_folder, later=0):
            with open(report_path, "w") as report_file:
                json.dump({"checks": {"drc": {"status": "pass", "items": [
                    {"name": "deck", "text": f"ran 1 rules; markers in {deck_folder}/violations.txt"}],
                    "notes": [f"the deck ran on 1 of the die's {total} windows"]}},
                    "inputs": {"x.gds": "0" * 64, "x.def": "1" * 64}}, report_file)
            os.utime(window, (os.path.getmtime(report_path) + later,) * 2)
            return draw_record(folder, [window], total)[0]

        if record(folder) is None:
            faults.append("a sound draw was kept out")
        if squares_of([window], grid, faults) != {(0, 0)}:
            faults.append("a window in the south-west corner was not mapped to c0r0")
        if record(os.path.join(work, "other")) is not None:
            faults.append("a draw whose report names another folder was counted")
        if record(folder, later=60) is not None:
            faults.append("a draw with window layouts newer than its report was counted")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF, for the die")
    parser.add_argument("--gds", help="the GDS whose draws count; without it, the GDS of the first run that names one")
    parser.add_argument("--touched", help="the JSON of eco/def_diff.py, whose touched windows must all be checked")
    parser.add_argument("folders", nargs="+", help="the drc folders of the sign-off runs")
    arguments = parser.parse_args()

    global DESIGN_SHA
    DESIGN_SHA = sha256(arguments.def_file)
    grid = Grid(read_die(arguments.def_file))
    total = grid.columns * grid.lines
    faults = bad_cases(grid, total)
    if faults:
        for fault in faults:
            print(f"FAIL bad case: {fault}")
        return 1
    failures, records = [], []
    for folder in arguments.folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            failures.append(f"{folder}: no window layouts")
            continue
        records.append((folder, files, *draw_record(folder, files, total)))

    # The GDS that counts
    if arguments.gds:
        if not os.path.isfile(arguments.gds):
            print(f"FAIL there is no GDS {arguments.gds}")
            return 1
        reference, source = sha256(arguments.gds), f"--gds {arguments.gds}"
    else:
        first = next(((folder, record) for folder, _, record, _ in records if record), None)
        if first is None:
            print("FAIL no run names the GDS it checked")
            return 1
        reference, source = first[1][0], f"the GDS of the first run, {first[0]}"
    print(f"GDS {reference} ({source})")

    union, counted, designs = set(), [], {}
    for folder, files, record, reason in records:
        if record is None:
            print(f"{folder}: {len(files)} windows, EXCLUDED: {reason}")
            continue
        digest, path, design, status = record
        if digest != reference:
            print(f"{folder}: {len(files)} windows, EXCLUDED: ran on another GDS, {path} at sha256 {digest[:16]}")
            continue
        squares = squares_of(files, grid, failures)
        if len(squares) != len(files):
            failures.append(f"{folder}: {len(files)} windows map to {len(squares)} squares")
        if status != "pass":
            failures.append(f"{folder}: its drc check failed, so the windows it drew are checked and not clean")
        union |= squares
        counted.append(folder)
        designs[folder] = design
        print(f"{folder}: {len(files)} windows, GDS {path} at sha256 {digest[:16]}, DEF sha256 {design[:16]}, drc {status}")
    if not counted:
        failures.append(f"no run checked the GDS at sha256 {reference[:16]}")
    print(f"die {grid.right - grid.left:.2f} x {grid.top - grid.bottom:.2f} um in {grid.columns} x {grid.lines} = {total} windows; "
          f"{len(union)} drawn over {len(counted)} runs of this GDS ({100 * len(union) / total:.0f}%)")

    # Windows no run of this GDS reached
    unchecked = sorted({(column, row) for column in range(grid.columns) for row in range(grid.lines)} - union,
                       key=lambda square: (square[1], square[0]))
    print(f"unchecked windows: {len(unchecked)}")
    for row in range(grid.lines):
        names = [f"c{column}r{row}" for column, line in unchecked if line == row]
        if names:
            print(f"  row {row} (y {grid.bottom + row * grid.height:.2f} to {grid.bottom + (row + 1) * grid.height:.2f} um): "
                  + " ".join(names))

    # Windows that a change touched
    if arguments.touched:
        with open(arguments.touched) as touched_file:
            touched = json.load(touched_file)
        die, shape = touched["die_um"], (touched["grid"]["columns"], touched["grid"]["rows"])
        if any(abs(a - b) > 0.0005 for a, b in zip(die, (grid.left, grid.bottom, grid.right, grid.top))) or shape != (grid.columns, grid.lines):
            print(f"FAIL {arguments.touched}: its die or window grid differs from the DEF's")
            return 1
        changed = touched["after"]["sha256"]
        for folder in counted:
            if designs[folder] != changed:
                failures.append(f"{folder}: ran on the DEF at sha256 {designs[folder][:16]}, not the changed DEF at {changed[:16]}")
        windows = [(window["column"], window["row"]) for window in touched["windows"]]
        missed = [square for square in windows if square not in union]
        print(f"touched windows: {len(windows)}, checked {len(windows) - len(missed)}, unchecked {len(missed)}")
        for square in windows:
            print(f"  {'checked' if square in union else 'UNCHECKED'} {grid.named(square)}")
        if missed:
            failures.append(f"{len(missed)} touched windows are unchecked: " + " ".join(f"c{column}r{row}" for column, row in missed))

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
