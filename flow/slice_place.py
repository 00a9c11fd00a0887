#!/usr/bin/env python3
# Slice array placement

import argparse
import collections
import re
import sys

# Regions as shares of the core, west to east
SLICE_X = (0.16, 0.47)
FINGER_X = (0.48, 0.64)
COMBINER_X = (0.65, 0.74)
BAND_CLEARANCE = 22.0
TOP_CLEARANCE = 7.0
DATA_BITS = 20
ROWS = 65

DELAY_LINE = re.compile(r"u_delay_line\.row_data")
FINGER = re.compile(r"g_finger\[(\d+)\]\.u_finger\.(select_data|partial_\w+?|product_i|product_q)\b")
COMBINER = re.compile(r"u_combiner\.(sum_stage_\w+?|sum_i|sum_q|comb_\w+?|out_\w+?)\b")
FEEDTHROUGH = re.compile(r"u_feedthrough\.(stage1|stage2)\b")
FEEDTHROUGH_BITS = 192


def unescape(name):
    return name.replace("\\", "")


def indexes(name, base_end):
    """The bracketed numbers after the register's base name, before any tag such as $_SDFF_PP0_."""
    tail = name[base_end:].split("$")[0]
    return [int(number) for number in re.findall(r"\[(\d+)\]", tail)]


class Floorplan:
    def __init__(self, path):
        text = open(path).read()
        self.text = text
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.rows = []
        for name, x, y, orient, count, step in re.findall(
                r"^ROW (\S+) \S+ (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((int(y), int(x), int(x) + int(count) * int(step), orient))
        self.site = int(re.search(r"STEP (\d+) 0", text).group(1))
        self.row_height = sorted({row[0] for row in self.rows})[1] - sorted({row[0] for row in self.rows})[0]
        area = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
        self.core = (min(row[1] for row in self.rows), min(row[0] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[0] for row in self.rows) + self.row_height)
        self.die = tuple(int(value) for value in area.groups())
        self.pins = {}
        pins = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in pins.split(";")[1:]:
            fields = entry.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if len(fields) > 1 and place:
                self.pins[unescape(fields[1])] = (int(place.group(1)), int(place.group(2)))
        self.components = []
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for entry in section.split(";")[1:]:
            fields = entry.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            self.components.append((unescape(fields[1]), fields[2], place and (int(place.group(2)), int(place.group(3)), place.group(4))))


def cell_width(master, widths):
    return widths.get(master, 1350)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    plan = Floorplan(args.floorplan_def)
    widths, heights = {}, {}
    for path in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            widths[name] = round(float(width) * plan.dbu)
            heights[name] = round(float(height) * plan.dbu)

    # Occupied spans of each row, from the taps, endcaps and macros already fixed
    rows_by_y = collections.defaultdict(list)
    for y, x0, x1, orient in plan.rows:
        rows_by_y[y].append((x0, x1, orient))
    taken = collections.defaultdict(list)
    for name, master, place in plan.components:
        if place and master in widths and not master.startswith("fake"):
            taken[place[1]].append((place[0], place[0] + widths[master]))

    def free(y, x, width):
        if not any(x0 <= x and x + width <= x1 for x0, x1, _ in rows_by_y.get(y, [])):
            return False
        return all(x + width <= a or b <= x for a, b in taken[y])

    def orient(y, x):
        for x0, x1, row_orient in rows_by_y[y]:
            if x0 <= x < x1:
                return "MX" if row_orient == "FS" else "R0"
        return "R0"

    core_x0, core_y0, core_x1, core_y1 = plan.core
    width = core_x1 - core_x0
    band_top = core_y0 + round(BAND_CLEARANCE * plan.dbu)

    def span(master, orient):
        if master not in widths:
            raise SystemExit(f"slices: no LEF for {master}")
        return heights[master] if orient in ("W", "E", "FW", "FE") else widths[master]

    # The array reaches up to the estimate banks above it, less their halo and pin channel
    slice_x = (core_x0 + SLICE_X[0] * width, core_x0 + COMBINER_X[1] * width)
    above = [place[1] for name, master, place in plan.components
             if master.startswith("fake") and place and place[1] > (core_y0 + core_y1) / 2
             and place[0] < slice_x[1] and place[0] + span(master, place[2]) > slice_x[0]]
    if not above:
        raise SystemExit("slices: no macro above the slice array")
    north = min(above) - round(TOP_CLEARANCE * plan.dbu)

    def snap_x(x):
        return core_x0 + round((x - core_x0) / plan.site) * plan.site

    def snap_y(y):
        return core_y0 + round((y - core_y0) / plan.row_height) * plan.row_height

    placed = {}

    def put(name, master, x, y):
        cell = cell_width(master, widths)
        x, y = snap_x(x), snap_y(y)
        for step in range(0, 200):
            for dy in ((0,) if step == 0 else (step, -step)):
                for dx in (0, plan.site, -plan.site):
                    tx, ty = x + dx * step, y + dy * plan.row_height
                    if free(ty, tx, cell):
                        taken[ty].append((tx, tx + cell))
                        placed[name] = (tx, ty, orient(ty, tx))
                        return
        raise SystemExit(f"slices: no free site near {x / plan.dbu:.2f} {y / plan.dbu:.2f} for {name}")

    registers = [(name, master) for name, master, place in plan.components if not place and master.startswith("SDFH")]

    # Delay line rows and finger selects, one column per data bit
    delay = {}
    feedthrough = {}
    selects = collections.defaultdict(list)
    fingers = collections.defaultdict(list)
    combiner = collections.defaultdict(list)
    for name, master in registers:
        match = DELAY_LINE.search(name)
        if match:
            numbers = indexes(name, match.end())
            row, bit = numbers if len(numbers) == 2 else divmod(numbers[0], DATA_BITS)
            delay[row, bit] = (name, master)
            continue
        match = FEEDTHROUGH.search(name)
        if match:
            feedthrough[match.group(1), indexes(name, match.end())[-1]] = (name, master)
            continue
        match = FINGER.search(name)
        if match:
            finger, signal = int(match.group(1)), match.group(2)
            numbers = indexes(name, match.end())
            bit = numbers[-1] if numbers else 0
            if signal == "select_data":
                selects[bit % DATA_BITS].append((finger, name, master))
            else:
                fingers[finger, signal].append((bit, name, master))
            continue
        match = COMBINER.search(name)
        if match:
            numbers = indexes(name, match.end())
            combiner[match.group(1), tuple(numbers[:-1])].append((numbers[-1] if numbers else 0, name, master))

    if len(delay) != DATA_BITS * ROWS:
        raise SystemExit(f"slices: found {len(delay)} delay line registers, expected {DATA_BITS * ROWS}")

    slice_x0 = core_x0 + SLICE_X[0] * width
    pitch = (SLICE_X[1] - SLICE_X[0]) * width / DATA_BITS
    height = north - band_top
    for bit in range(DATA_BITS):
        x = slice_x0 + bit * pitch
        for row in range(ROWS):
            if (row, bit) in delay:
                name, master = delay[row, bit]
                put(name, master, x, band_top + (row + 0.5) * height / ROWS)
        for finger, name, master in sorted(selects[bit]):
            put(name, master, x + pitch / 2, band_top + (finger * 8 + 4.5) * height / ROWS)
    print(f"slices: {len(delay)} delay line registers in {DATA_BITS} columns, {sum(map(len, selects.values()))} finger selects")

    # Finger and combiner registers, each word a column with its bits rising northward
    def columns(groups, region):
        keys = sorted(groups)
        if not keys:
            return
        step = (region[1] - region[0]) * width / len(keys)
        for column, key in enumerate(keys):
            bits = sorted(groups[key])
            for index, (bit, name, master) in enumerate(bits):
                put(name, master, core_x0 + region[0] * width + column * step, band_top + (index + 0.5) * height / len(bits))

    columns(fingers, FINGER_X)
    columns(combiner, COMBINER_X)
    print(f"slices: {sum(map(len, fingers.values()))} finger and {sum(map(len, combiner.values()))} combiner registers")

    # Feedthrough stages beside the west and east edges, each bit at the height of its pins
    if len(feedthrough) != 2 * FEEDTHROUGH_BITS:
        raise SystemExit(f"slices: found {len(feedthrough)} feedthrough registers, expected {2 * FEEDTHROUGH_BITS}")
    flop = round(1.4 * plan.dbu)
    for bit in range(FEEDTHROUGH_BITS):
        name, master = feedthrough["stage1", bit]
        put(name, master, core_x0 + (1 + bit % 3) * flop, plan.pins[f"rng_corr_in[{bit}]"][1] - plan.row_height / 2)
        name, master = feedthrough["stage2", bit]
        put(name, master, core_x1 - (2 + bit % 3) * flop, plan.pins[f"rng_corr_out[{bit}]"][1] - plan.row_height / 2)
    print(f"slices: {len(feedthrough)} feedthrough registers beside the west and east edges")

    # Clock gates of the slice columns, each at the centre of the placed registers that it clocks
    gates = {name: master for name, master, place in plan.components if master.startswith("ICG")}
    nets = plan.text[plan.text.index("\nNETS"):plan.text.index("END NETS")]
    fixed_gates = {}
    for entry in nets.split(";")[1:]:
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        driver = [inst for inst, pin in pins if pin == "GCLK" and inst in gates]
        sinks = [placed[inst] for inst, pin in pins if inst in placed and inst not in fixed_gates]
        if driver and sinks:
            x = sum(site[0] for site in sinks) / len(sinks)
            y = sum(site[1] for site in sinks) / len(sinks)
            fixed_gates[driver[0]] = len(sinks)
            put(driver[0], gates[driver[0]], x, y)
    print(f"slices: {len(fixed_gates)} clock gates beside the {sum(fixed_gates.values())} slice registers that they clock")

    with open(args.output, "w") as out:
        out.write("# Generated by flow/slice_place.py from the floorplan; fixed register and clock gate sites of the slice array\n\n")
        out.write("proc fix_register {name x y orientation} {\n")
        out.write("  set inst [[ord::get_db_block] findInst $name]\n")
        out.write("  if {$inst eq \"NULL\"} { error \"slice cell $name is missing\" }\n")
        out.write("  $inst setOrient $orientation\n")
        out.write("  $inst setLocation $x $y\n")
        out.write("  $inst setPlacementStatus FIRM\n")
        out.write("}\n\n")
        out.write("proc fix_gate {name x y orientation} {\n")
        out.write("  fix_register $name $x $y $orientation\n")
        out.write("}\n\n")
        for name, (x, y, orientation) in sorted(placed.items()):
            command = "fix_gate" if name in fixed_gates else "fix_register"
            out.write(f"{command} {{{name}}} {x} {y} {orientation}\n")
    print(f"slices: {len(placed) - len(fixed_gates)} registers and {len(fixed_gates)} clock gates fixed, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
