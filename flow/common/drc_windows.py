# ------------------------------------------------------------------
# drc_windows.py   Windows that the DRC runs drew, by grid cell
# ------------------------------------------------------------------

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db


# The deck runs on windows of about 10 um, an even division of the die.
# Each window's file holds the layout cut to its window and a margin,
# while a few layers (the die's outline) stand whole. The union of the
# layer extents that are no wider than a window and its margins gives
# the window's centre. A single layer may hold shapes on one side only,
# as over the SRAM, which has no layout.
def window_centre(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    union = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu > 1.6 * pitch_x or box.height() * layout.dbu > 1.6 * pitch_y:
            continue
        union = box if union is None else union + box
    if union is None:
        return None
    return (union.center().x * layout.dbu, union.center().y * layout.dbu)


def die_size(path):
    units = 1000.0
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise ValueError(f"{path} gives no die area")


# Points along the routed wires of the named nets, in microns, one
# every half micron, so that a wire marks each window that it crosses.
def net_points(path, names):
    units = 1000.0
    points = []
    inside = False
    current = None
    with open(path) as file:
        text = file.read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units_match:
        units = float(units_match.group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = set()
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in names:
            continue
        found.add(words[1].replace("\\", ""))
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    steps = max(1, int(2 * max(abs(x - last[0]), abs(y - last[1]))))
                    for step in range(1, steps + 1):
                        points.append((last[0] + (x - last[0]) * step / steps, last[1] + (y - last[1]) * step / steps))
                else:
                    points.append((x, y))
                last = (x, y)
    missing = names - found
    if missing:
        raise ValueError(f"{path} does not hold nets {sorted(missing)[:5]}")
    return points


def read_names(path):
    with open(path) as file:
        next(file)
        return {line.split("\t")[0] for line in file if line.strip()}


# A block's points, placed at each instance of its master in the DEF.
def placed_points(def_file, block_def, block_nets, master):
    width, height = die_size(block_def)
    local = net_points(block_def, read_names(block_nets))
    units = 1000.0
    points = []
    with open(def_file) as file:
        for line in file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if len(words) > 8 and words[0] == "-" and words[2] == master and words[5] == "(":
                ox, oy, orient = int(words[6]) / units, int(words[7]) / units, words[9]
                for x, y in local:
                    fx = width - x if orient in ("S", "FN") else x
                    fy = height - y if orient in ("S", "FS") else y
                    points.append((ox + fx, oy + fy))
    if not points:
        raise ValueError(f"{def_file} places no {master}")
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--table", required=True)
    parser.add_argument("--changed", help="nets whose wires changed, first column of a table")
    parser.add_argument("--block", help="BLOCK_DEF:NETS_TABLE:MASTER, a block's changed nets at each instance")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    width, height = die_size(arguments.def_file)
    columns = math.ceil(width / arguments.window - 1e-9)
    rows = math.ceil(height / arguments.window - 1e-9)
    pitch_x = width / columns
    pitch_y = height / rows

    drawn = collections.defaultdict(list)
    for run in arguments.runs:
        report = os.path.join(run, "report.json")
        if not os.path.exists(report):
            print(f"drc windows: {run} has not finished", file=sys.stderr)
            return 1
        with open(report) as file:
            status = json.load(file)["checks"].get("drc", {}).get("status")
        if status != "pass":
            print(f"drc windows: the drc check of {run} reads {status}", file=sys.stderr)
            return 1
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print(f"drc windows: {run} holds no window", file=sys.stderr)
            return 1
        for path in files:
            centre = window_centre(path, pitch_x, pitch_y)
            if centre is None:
                print(f"drc windows: {path} holds no shape", file=sys.stderr)
                return 1
            column = min(columns - 1, int(centre[0] / pitch_x))
            row = min(rows - 1, int(centre[1] / pitch_y))
            drawn[(column, row)].append(os.path.basename(run.rstrip("/")))
        print(f"drc windows: {run}, {len(files)} windows")

    # Windows that hold a changed wire, where the table is of an ECO.
    changed = set()
    points = []
    if arguments.changed:
        points += net_points(arguments.def_file, read_names(arguments.changed))
    if arguments.block:
        block_def, block_nets, master = arguments.block.split(":")
        points += placed_points(arguments.def_file, block_def, block_nets, master)
    for x, y in points:
        changed.add((min(columns - 1, max(0, int(x / pitch_x))), min(rows - 1, max(0, int(y / pitch_y)))))

    with open(arguments.table, "w") as file:
        file.write(f"# windows of {columns} x {rows} on a die of {width} x {height} um, "
                   "written by flow/common/drc_windows.py from the runs' window files\n")
        file.write("column\trow\tx_um\ty_um\tchanged_wire\truns\n" if points else "column\trow\tx_um\ty_um\truns\n")
        for row in range(rows):
            for column in range(columns):
                runs = drawn.get((column, row), [])
                mark = ("yes\t" if (column, row) in changed else "-\t") if points else ""
                file.write(f"{column}\t{row}\t{column * pitch_x:.2f}\t{row * pitch_y:.2f}\t{mark}{','.join(runs) or '-'}\n")
    covered = len(drawn)
    print(f"drc windows: {covered} of {columns * rows} windows drawn")
    if points:
        undrawn = sorted(changed - set(drawn))
        print(f"drc windows: {len(changed) - len(undrawn)} of {len(changed)} windows with a changed wire drawn")
        if undrawn:
            print("drc windows: not drawn: " + " ".join(f"{column},{row}" for column, row in undrawn))
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
