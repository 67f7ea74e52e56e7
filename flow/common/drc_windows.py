# ------------------------------------------------------------------
# drc_windows.py   Windows that the DRC runs drew, by grid cell
# ------------------------------------------------------------------

import argparse
import collections
import glob
import json
import math
import os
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--table", required=True)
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

    with open(arguments.table, "w") as file:
        file.write(f"# windows of {columns} x {rows} on a die of {width} x {height} um, "
                   "written by flow/common/drc_windows.py from the runs' window files\n")
        file.write("column\trow\tx_um\ty_um\truns\n")
        for row in range(rows):
            for column in range(columns):
                runs = drawn.get((column, row), [])
                file.write(f"{column}\t{row}\t{column * pitch_x:.2f}\t{row * pitch_y:.2f}\t{','.join(runs) or '-'}\n")
    covered = len(drawn)
    print(f"drc windows: {covered} of {columns * rows} windows drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
