#!/usr/bin/env python3
# Slice array registers on their scripted sites

import argparse
import collections
import re
import sys

from layout_reader import Def, ReadError, lef_pins, lef_sizes
from spare_cells import SpareRule

# DEF names of the database orientations that the slice script writes
ORIENTATIONS = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}

DELAY_LINE = re.compile(r"u_delay_line\.row_data\[")
ROW_GATE = re.compile(r"u_delay_line\.g_row\[\d+\]\.u_row_gate\.")
DELAY_LINE_ROWS = 65
DATA_BITS = 20


def box(component, size, dbu):
    """Corners of a component at its place, turned where its orientation turns it."""
    width, height = (round(value * dbu) for value in size)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def columns(boxes):
    """Boxes of the slice columns: registers whose spans across x meet form one column, from its lowest to its highest."""
    merged = []
    for x0, y0, x1, y1 in sorted(boxes):
        if merged and x0 < merged[-1][2]:
            last = merged[-1]
            merged[-1] = (last[0], min(last[1], y0), max(last[2], x1), max(last[3], y1))
        else:
            merged.append((x0, y0, x1, y1))
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--slices", required=True, help="slice placement script")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for sizes and pin directions")
    args = parser.parse_args()

    try:
        layout = Def(args.layout)
        scripted = re.findall(r"^fix_(register|gate) \{(.+)\} (-?\d+) (-?\d+) (\w+)\s*$", open(args.slices).read(), re.M)
        sizes = lef_sizes(args.lef)
        spares = SpareRule(layout.connectivity(), lef_pins(args.lef)).spares()
        unsized = sorted({component.master for component in layout.components.values() if component.master not in sizes})
        if unsized:
            raise ReadError(f"no LEF size for {len(unsized)} masters, such as {unsized[0]}")
    except (OSError, ReadError) as error:
        print(f"check_slices: FAIL cannot read the inputs: {error}")
        return 1
    if not scripted:
        print(f"check_slices: FAIL {args.slices} places no register")
        return 1
    gates = {name for kind, name, _, _, _ in scripted if kind == "gate"}
    print(f"check_slices: {len(scripted) - len(gates)} scripted registers and {len(gates)} clock gates, {args.layout}")

    # Compare each register's site, orientation and status with the script
    problems = []
    for _, name, x, y, orientation in scripted:
        component = layout.components.get(name)
        if component is None:
            problems.append(f"{name} is missing")
        elif (component.x, component.y) != (int(x), int(y)):
            problems.append(f"{name} at ({component.x} {component.y}), scripted ({x} {y})")
        elif component.orient != ORIENTATIONS.get(orientation, orientation):
            problems.append(f"{name} is {component.orient}, scripted {orientation}")
        elif component.status != "FIXED":
            problems.append(f"{name} is {component.status}, not FIXED")

    # Find every delay line register of the layout among the scripted ones
    names = {name for _, name, _, _, _ in scripted}
    line = [name for name in layout.components if DELAY_LINE.search(name)]
    if len(line) != DELAY_LINE_ROWS * DATA_BITS:
        problems.append(f"the layout has {len(line)} delay line registers, not {DELAY_LINE_ROWS} rows of {DATA_BITS} bits")
    problems.extend(f"{name} is not scripted" for name in sorted(set(line) - names))

    # Find every delay line row gate of the layout among the scripted gates
    row_gates = [name for name in layout.components if ROW_GATE.search(name)]
    if len(row_gates) != DELAY_LINE_ROWS:
        problems.append(f"the layout has {len(row_gates)} delay line row gates, not {DELAY_LINE_ROWS}")
    problems.extend(f"{name} is not scripted as a gate" for name in sorted(set(row_gates) - gates))

    # Find the cells on each scripted site, by rows of the layout
    by_row = collections.defaultdict(list)
    for name, component in layout.components.items():
        if component.x is None:
            continue
        corners = box(component, sizes[component.master], layout.dbu)
        for row in range(corners[1] // layout.row_height, -(-corners[3] // layout.row_height)):
            by_row[row].append((name, corners))
    sites = {}
    taken = []
    for _, name, x, y, _ in scripted:
        component = layout.components.get(name)
        if component is None:
            continue
        site = box(component._replace(x=int(x), y=int(y)), sizes[component.master], layout.dbu)
        sites[name] = site
        nearby = [entry for row in range(site[1] // layout.row_height, -(-site[3] // layout.row_height)) for entry in by_row[row]]
        others = sorted({other for other, corners in nearby if other != name and overlap(site, corners)})
        taken.extend(f"the site of {name} is taken by {other}" for other in others)

    # Keep every spare cell, found by its pins, out of the columns of scripted registers
    slice_columns = columns([sites[name] for kind, name, _, _, _ in scripted if kind == "register" and name in sites])
    intruders = []
    for name in sorted(spares):
        component = layout.components[name]
        if component.x is None:
            continue
        corners = box(component, sizes[component.master], layout.dbu)
        for column in slice_columns:
            if overlap(corners, column):
                intruders.append(f"spare {name} lies in the slice column {' '.join(f'{value / layout.dbu:.2f}' for value in column)} um")
                break

    for problem in problems[:10]:
        print(f"check_slices: {problem}")
    for problem in (taken[:10] + intruders[:10]):
        print(f"check_slices: {problem}")
    if problems:
        print(f"check_slices: FAIL slice cells are off their sites, not fixed or not scripted ({len(problems)} found)")
    if taken:
        print(f"check_slices: FAIL slice sites are taken by other cells ({len(taken)} found)")
    if intruders:
        print(f"check_slices: FAIL spare cells lie in slice columns ({len(intruders)} found)")
    if problems or taken or intruders:
        return 1
    print(f"check_slices: PASS {len(scripted) - len(gates)} registers and {len(gates)} clock gates FIXED on their scripted sites, "
          f"{len(line)} registers and {len(row_gates)} gates in the delay line's {DELAY_LINE_ROWS} rows, every site free of other cells, "
          f"{len(spares)} spare cells outside the {len(slice_columns)} slice columns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
