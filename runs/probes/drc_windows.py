#!/usr/bin/env python3
"""Which windows of the die the drc check judged, over one or more sign-off runs."""

import argparse
import glob
import json
import os

import klayout.db as db

COLUMNS = 19
ROWS = 12


def window_of(path, width, height):
    """Column and row of a window, from the middle of its clipped cell layer."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    layer = layout.find_layer(1, 0)
    box = top.bbox_per_layer(layer).to_dtype(layout.dbu)
    middle_x = (box.left + box.right) / 2
    middle_y = (box.bottom + box.top) / 2
    return int(middle_x // (width / COLUMNS)), int(middle_y // (height / ROWS))


def main():
    parser = argparse.ArgumentParser(description="Map the drc windows of sign-off runs onto the die.")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/ and report.json")
    parser.add_argument("--die", nargs=2, type=float, default=[184.68, 117.18], help="die width and height in um")
    parser.add_argument("--cells", help="places of cells to look for, one 'name master x y orient' a line, in DEF units")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units per um")
    arguments = parser.parse_args()

    width, height = arguments.die
    seen = {}
    for index, run in enumerate(arguments.runs):
        windows = set()
        for path in glob.glob(os.path.join(run, "drc", "window*.gds")):
            windows.add(window_of(path, width, height))
        with open(os.path.join(run, "report.json")) as handle:
            check = json.load(handle)["checks"]["drc"]
        violations = check["figures"]["drc_violations"]["value"]
        print("drc_windows: %s judged %d windows, %s, %d violations" % (run, len(windows), check["status"].upper(),
                                                                       violations))
        for window in windows:
            seen.setdefault(window, []).append(index + 1)
    print("drc_windows: %d distinct windows of %d judged over %d runs" % (len(seen), COLUMNS * ROWS,
                                                                        len(arguments.runs)))

    # Print the die, north up: the number of the first run that judged a window, '.' where none did
    for row in reversed(range(ROWS)):
        line = "".join(str(seen[(column, row)][0]) if (column, row) in seen else "." for column in range(COLUMNS))
        print("drc_windows: row %2d  %s" % (row, line))
    unjudged_columns = [sum((column, row) not in seen for row in range(ROWS)) for column in range(COLUMNS)]
    unjudged_rows = [sum((column, row) not in seen for column in range(COLUMNS)) for row in range(ROWS)]
    print("drc_windows: windows not judged by column, west to east: %s" % unjudged_columns)
    print("drc_windows: windows not judged by row, south to north: %s" % unjudged_rows)

    # Windows that hold the given cells, and which of them were judged
    if arguments.cells:
        holding = set()
        with open(arguments.cells) as handle:
            for line in handle:
                x, y = float(line.split()[2]) / arguments.units, float(line.split()[3]) / arguments.units
                holding.add((int(x // (width / COLUMNS)), int(y // (height / ROWS))))
        judged = sorted(window for window in holding if window in seen)
        print("drc_windows: the cells lie in %d windows, %d of them judged: %s" % (len(holding), len(judged),
                                                                                   judged))


if __name__ == "__main__":
    main()
