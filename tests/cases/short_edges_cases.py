#!/usr/bin/env python3
"""Writes the test layouts of scripts/short_edges (generated here, not committed).

    tests/cases/short_edges_cases.py FOLDER

FOLDER/short_edges_good.gds has wires on M1 to M7 at the kit's spacing.
FOLDER/short_edges_bad.gds adds faulty short edges; the three marked stock
are rules that the sign-off drc does not judge, which the check prints and
does not fail on:
  M2 S.4  two 18 nm wire ends 28 nm apart (31 needed)
  M2 S.2  an 18 nm wire end 22 nm from a long edge (25 needed)
  M3 S.3  two 28 nm wide wire ends 26 nm apart (27 needed)
  M1 S.5  a 28 nm end 29 nm from an 18 nm end (31 needed), stock
  M3 S.1  two long sides 16 nm apart (18 needed)
  M5 S.3  two wire ends on adjacent tracks 30 nm apart along them (40 needed), stock
  M6 S.3  two wire ends on adjacent tracks flush, 0 nm apart along them, stock
  M7 W.3  a 64 nm wide wire, 2 minimum widths, 5 um long
  M5 W.3  a 48 nm wide pin shape (datatype 251), 2 minimum widths, 0.384 um long
The good layout also holds a cell named as a kit cell with two M1 ends 20 nm
apart: a gap inside a kit cell is counted apart and does not fail.
Coordinates are in nm; the database unit is 0.25 nm, as in the flow's GDS.
"""

import os
import sys

import klayout.db as db

# GDS layer, direction, width, pitch (nm)
LAYERS = {"M1": (19, "V", 18, 36), "M2": (20, "H", 18, 36), "M3": (30, "V", 18, 36),
          "M4": (40, "H", 24, 48), "M5": (50, "V", 24, 48), "M6": (60, "H", 32, 64),
          "M7": (70, "V", 32, 64)}


def box(cell, layout, layer, x1, y1, x2, y2, datatype=0):
    index = layout.layer(LAYERS[layer][0], datatype)
    cell.shapes(index).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))


def good(cell, layout):
    """Three wires on every layer, on tracks, at the layer's pitch, ends 60 nm apart on a track."""
    for row, (layer, (_, direction, width, pitch)) in enumerate(LAYERS.items()):
        origin = row * 2000
        for track in range(3):
            low = track * pitch
            if direction == "H":
                box(cell, layout, layer, 0, origin + low, 800, origin + low + width)
                box(cell, layout, layer, 860, origin + low, 1600, origin + low + width)
            else:
                box(cell, layout, layer, origin + low, 0, origin + low + width, 800)
                box(cell, layout, layer, origin + low, 860, origin + low + width, 1600)


def kit_cell(cell, layout):
    inner = layout.create_cell("INVx1_ASAP7_75t_L")
    box(inner, layout, "M1", 0, 0, 18, 300)
    box(inner, layout, "M1", 0, 320, 18, 600)
    cell.insert(db.DCellInstArray(inner.cell_index(), db.DTrans(30.0, 0.0)))


def bad(cell, layout):
    y = 20000
    box(cell, layout, "M2", 0, y, 500, y + 18)
    box(cell, layout, "M2", 528, y, 1000, y + 18)
    y = 21000
    box(cell, layout, "M2", 0, y, 500, y + 18)
    box(cell, layout, "M2", 522, y - 200, 600, y + 400)
    x = 22000
    box(cell, layout, "M3", x, 0, x + 28, 500)
    box(cell, layout, "M3", x, 526, x + 28, 1000)
    x = 23000
    box(cell, layout, "M1", x, 0, x + 28, 500)
    box(cell, layout, "M1", x + 5, 529, x + 23, 1000)
    x = 24000
    box(cell, layout, "M3", x, 0, x + 18, 500)
    box(cell, layout, "M3", x + 34, 0, x + 52, 500)
    x = 25000
    box(cell, layout, "M5", x, 0, x + 24, 500)
    box(cell, layout, "M5", x + 48, 530, x + 72, 1000)
    y = 26000
    box(cell, layout, "M6", 0, y, 500, y + 32)
    box(cell, layout, "M6", 500, y + 64, 1000, y + 96)
    x = 27000
    box(cell, layout, "M7", x, 0, x + 64, 5000)
    x = 28000
    box(cell, layout, "M5", x, 0, x + 48, 384, datatype=251)


def write(path, with_faults):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("short_edges_case")
    good(cell, layout)
    kit_cell(cell, layout)
    if with_faults:
        bad(cell, layout)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tests/cases/short_edges_cases.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "short_edges_good.gds"), False)
    write(os.path.join(folder, "short_edges_bad.gds"), True)


if __name__ == "__main__":
    main()
