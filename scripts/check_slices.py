#!/usr/bin/env python3
# Slice array registers on their scripted sites

import argparse
import re
import sys

from layout_reader import Def, ReadError

# DEF names of the database orientations that the slice script writes
ORIENTATIONS = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}

DELAY_LINE = re.compile(r"u_delay_line\.row_data\[")
ROW_GATE = re.compile(r"u_delay_line\.g_row\[\d+\]\.u_row_gate\.")
DELAY_LINE_ROWS = 65
DATA_BITS = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--slices", required=True, help="slice placement script")
    args = parser.parse_args()

    try:
        layout = Def(args.layout)
        scripted = re.findall(r"^fix_(register|gate) \{(.+)\} (-?\d+) (-?\d+) (\w+)\s*$", open(args.slices).read(), re.M)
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

    for problem in problems[:10]:
        print(f"check_slices: {problem}")
    if problems:
        print(f"check_slices: FAIL slice cells are off their sites, not fixed or not scripted ({len(problems)} found)")
        return 1
    print(f"check_slices: PASS {len(scripted) - len(gates)} registers and {len(gates)} clock gates FIXED on their scripted sites, "
          f"{len(line)} registers and {len(row_gates)} gates in the delay line's {DELAY_LINE_ROWS} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
