#!/usr/bin/env python3
# ============================================================================
# check_gds.py        Top cell, die box and empty cells of a GDS
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as kdb


def fail(message):
    print(f"GDS FAIL {message}")
    sys.exit(1)


def lef_size(path, macro):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(macro)}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M)
    if not match:
        fail(f"no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="Read a GDS back: its one top cell, its box against the "
                                                 "abstract's size, and which cells are empty")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", type=Path, required=True, help="abstract that gives the die size")
    parser.add_argument("--abstract", action="append", default=[],
                        help="pattern of cells that may be empty (abstract views), repeatable")
    args = parser.parse_args()
    for path in (args.gds, args.lef):
        if not path.is_file():
            fail(f"missing input {path}")

    layout = kdb.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        fail(f"unreadable {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected [{args.top}]")
    top = layout.cell(args.top)

    # The die is the outline of the top's shapes, the boundary included.
    width, height = lef_size(args.lef, args.top)
    box = top.dbbox()
    grid = layout.dbu
    if abs(box.left) > grid or abs(box.bottom) > grid or \
       abs(box.width() - width) > grid or abs(box.height() - height) > grid:
        fail(f"box {box} against the abstract's {width} x {height} um at the origin")

    # Cells without a shape, and how often the top places each
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.cell_inst.size()
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    unexpected = [name for name in empty if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.abstract)]
    if unexpected:
        fail(f"cells without layout: {' '.join(sorted(unexpected))}")

    abstracts = ", ".join(f"{name} ({placed.get(name, 0)} placed)" for name in sorted(empty))
    print(f"GDS PASS top {args.top}, box {box.width():g} x {box.height():g} um at the origin, "
          f"{layout.cells()} cells, empty cells: {abstracts or 'none'}")


if __name__ == "__main__":
    main()
