"""Which of the die's DRC windows sign-off's deck has run on, over several draws.

Sign-off runs the kit's deck on a random draw of the die's windows (52 of 256 here), and
`signoff run ... --only drc --seed N` draws others. This reads the output folders of such runs and
places each clipped window GDS that sign-off wrote on the die's grid: the window is the grid square
that holds the most via area of the clip (V1 to V9; a clip keeps whole wires and cells, which reach
beyond it, while its vias lie within a via's width of it). A window without a via cannot be placed:
it is listed, and counts as no window checked. It prints each run's DRC verdict and figures, and the union of the windows checked, as a map.

    $PYTHON_EXE scripts/drc_windows.py OUT_FOLDER [OUT_FOLDER ...] [--gds FINAL.gds] [--map FILE]

With --gds, squares that hold no placed cell with a transistor gate in that GDS (the notch, and
the SRAMs, which have no layout here) are marked apart in the map.

It prints 'DRC WINDOWS DONE' with the union, or 'DRC WINDOWS FAIL' with the reason when a folder
has no report, no DRC check, no window GDS, a window count other than its note's, or a clip that
cannot be placed on one square. It does not judge DRC: only sign-off does.
"""
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"DRC WINDOWS FAIL: {message}")
    sys.exit(1)


def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or "status" not in drc:
        fail(f"{path} has no DRC check")
    drawn = total = None
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
    if drawn is None:
        fail(f"{path}: no note gives the windows drawn")
    figures = {name: value.get("value") for name, value in drc.get("figures", {}).items()}
    return drc["status"], drawn, total, figures


# GDS layers of V1 to V9 in the flow's layer map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)


def place_window(path, grid):
    """Grid square (column, row) that holds the most via area of the clip, or None without a via"""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.bbox()
    if die.empty():
        fail(f"{path} is empty")
    region = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in VIA_LAYERS:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    width = die.width() / grid
    height = die.height() / grid
    if region.is_empty():
        return None
    region.merge()
    areas = []
    for column in range(grid):
        for row in range(grid):
            box = db.Box(int(die.left + column * width), int(die.bottom + row * height),
                         int(die.left + (column + 1) * width), int(die.bottom + (row + 1) * height))
            areas.append(((region & db.Region(box)).area(), column, row))
    areas.sort(reverse=True)
    best, second = areas[0], areas[1]
    if best[0] == 0:
        fail(f"{path} has no via area")
    # A neighbour holds at most the vias on the square's edge
    if second[0] >= 0.9 * best[0]:
        fail(f"{path}: squares {best[1:]} and {second[1:]} hold nearly the same area")
    return (best[1], best[2])


# GDS layer of the transistor gate
GATE_LAYER = 7


def device_squares(path, grid):
    """Squares that a placed cell with a gate shape overlaps, from the top cell's instances"""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.bbox()
    gate = layout.find_layer(GATE_LAYER, 0)
    if gate is None:
        fail(f"{path} has no layer {GATE_LAYER}/0")
    with_gate = {}
    squares = set()
    width = die.width() / grid
    height = die.height() / grid
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in with_gate:
            with_gate[index] = not layout.cell(index).bbox_per_layer(gate).empty()
        if not with_gate[index]:
            continue
        box = instance.bbox()
        for column in range(max(0, int((box.left - die.left) // width)),
                            min(grid, int((box.right - die.left) // width) + 1)):
            for row in range(max(0, int((box.bottom - die.bottom) // height)),
                             min(grid, int((box.top - die.bottom) // height) + 1)):
                squares.add((column, row))
    if not squares:
        fail(f"{path}: no placed cell has a gate")
    return squares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="output folders of signoff runs with the drc check")
    parser.add_argument("--gds", help="the final GDS, to mark the squares without a transistor")
    parser.add_argument("--map", help="write the map and the table to this file too")
    args = parser.parse_args()
    union = {}
    unplaced = []
    lines = []
    grid = None
    for folder in args.folders:
        status, drawn, total, figures = read_run(folder)
        side = math.isqrt(total)
        if side * side != total:
            fail(f"{folder}: {total} windows are not a square grid")
        if grid is None:
            grid = side
        elif grid != side:
            fail(f"{folder}: a grid of {side}, the others {grid}")
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if len(paths) != drawn:
            fail(f"{folder}: {len(paths)} window GDS files, the note says {drawn}")
        squares = set()
        for path in paths:
            square = place_window(path, grid)
            if square is None:
                unplaced.append(path)
                continue
            if square in squares:
                fail(f"{path}: a second window of this run on square {square}")
            squares.add(square)
        new = len(squares - set(union))
        for square in squares:
            union.setdefault(square, os.path.basename(os.path.normpath(folder)))
        lines.append(f"{os.path.basename(os.path.normpath(folder)):24} drc {status:5} windows {drawn:3}  "
                     f"placed {len(squares):3}  "
                     f"new {new:3}  union {len(union):3} of {total}  "
                     f"markers judged {figures.get('drc_violations')}, stock {figures.get('drc_stock_markers')}")
    devices = device_squares(args.gds, grid) if args.gds else None
    rows = []
    for row in reversed(range(grid)):
        marks = ""
        for column in range(grid):
            if (column, row) in union:
                marks += "#"
            elif devices is not None and (column, row) not in devices:
                marks += "-"
            else:
                marks += "."
        rows.append(f"y {row:2} {marks}")
    missing = sorted(set((c, r) for c in range(grid) for r in range(grid)) - set(union))
    legend = "'#' checked in at least one run, '.' never"
    if devices is not None:
        legend += ", '-' never and without a transistor"
    lines += ["", f"map of the {grid} x {grid} windows, north up, x to the east ({legend}):"] + rows
    lines += ["", "never checked (column, row): " + (", ".join(f"({c},{r})" for c, r in missing) or "none")]
    lines += ["windows without a via, not placed: " + (", ".join(unplaced) or "none")]
    summary = (f"{len(union)} of {grid * grid} windows checked in {len(args.folders)} runs"
               f" ({len(unplaced)} windows without a via not placed)")
    if devices is not None:
        summary += (f"; of the {len(devices)} squares with transistors, {len(devices & set(union))} checked"
                    f" and {len(devices - set(union))} never")
    text = "\n".join(lines)
    print(text)
    if args.map:
        with open(args.map, "w") as output:
            output.write(text + "\n")
    print(f"DRC WINDOWS DONE: {summary}")


main()
