#!/usr/bin/env python3
"""Writes a GDS again without the time of writing in its headers, so that a
rebuilt layout gives the same file, byte for byte, and checks bound to the
file's checksum stay valid."""
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"{path}: written again with fixed time stamps, {layout.cells()} cells")
