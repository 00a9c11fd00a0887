#!/usr/bin/env python3
# Power breakdown of a sign-off run by figure and by unit

import argparse
import collections
import json
import re
import sys

FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "macro_power_mw", "power_mw"]
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clkinv|memory_clock_buffer)")
FLAT_ROWS = [
    (re.compile(r"^_\d+_(_\d+)?$"), "unattributed logic"),
    (re.compile(r"^(rebuffer|load_slew|split)\d*"), "repair buffers"),
    (re.compile(r"^hold\d+"), "hold buffers"),
    (re.compile(r"^(input|output)\d+"), "port buffers"),
    (re.compile(r"^(scan_out_buffer|scan_en_port_buffer)"), "scan buffers"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")


def unit_of(instance):
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if instance.startswith("u_"):
        parts = instance.split("$")[0].split(".")
        if parts[0] == "u_loop_path" and len(parts) > 2:
            return "u_loop_path." + re.sub(r"\[\d+\]$", "[*]", parts[1])
        if parts[0] == "u_loop_path":
            return "u_loop_path (own)"
        return parts[0]
    for pattern, row in FLAT_ROWS:
        if pattern.match(instance):
            return row
    return "other flat names"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--out", help="write the unit table here as TSV as well")
    args = parser.parse_args()

    # Print the figures of the power check
    with open(args.report) as stream:
        figures = json.load(stream).get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        print(f"power_breakdown: FAIL figures missing from {args.report}: {', '.join(missing)}")
        return 1
    print("power_breakdown: figures of the power check (mW)")
    for name in FIGURES:
        print(f"  {name[:-3]:24} {figures[name]:8.3f}  {100 * figures[name] / figures['power_mw']:5.1f} %")
    standard = figures["power_mw"] - figures["macro_power_mw"]
    print(f"  {'standard cells':24} {standard:8.3f}  {100 * standard / figures['power_mw']:5.1f} %")

    # Add up each unit's instances
    units = collections.defaultdict(lambda: collections.Counter())
    with open(args.instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        column = {name: index for index, name in enumerate(header)}
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                print(f"power_breakdown: FAIL unparsed line {number} of {args.instances}")
                return 1
            instance, cell = fields[column["instance"]], fields[column["cell"]]
            if PHYSICAL.match(cell):
                continue
            total = float(fields[column["total_w"]]) * 1e3
            unit = units[unit_of(instance)]
            unit["cells"] += 1
            unit["total"] += total
            if MACRO.match(cell):
                unit["macro"] += total
                unit["macros"] += 1
            elif "$_" in instance:
                kind = re.match(r"_(S?DFFE?)_", instance.split("$", 1)[1]).group(1)
                unit["flop"] += total
                unit[kind] += 1
            elif cell.startswith("ICG"):
                unit["gate"] += total
                unit["ICG"] += 1
            else:
                unit["logic"] += total

    # Print the unit table, largest first
    total = sum(unit["total"] for unit in units.values())
    print(f"power_breakdown: {sum(unit['cells'] for unit in units.values())} instances, {total:.3f} mW "
          f"against power_mw {figures['power_mw']:.3f} mW")
    columns = ["unit", "cells", "total_mw", "share", "macro_mw", "flop_mw", "logic_mw", "gate_mw", "DFF", "DFFE",
               "SDFF", "ICG"]
    rows = []
    for name, unit in sorted(units.items(), key=lambda item: -item[1]["total"]):
        rows.append([name, unit["cells"], f"{unit['total']:.3f}", f"{100 * unit['total'] / total:.1f}",
                     f"{unit['macro']:.3f}", f"{unit['flop']:.3f}", f"{unit['logic']:.3f}", f"{unit['gate']:.3f}",
                     unit["DFF"], unit["DFFE"], unit["SDFF"], unit["ICG"]])
    print(f"{columns[0]:28}" + "".join(f"{name:>10}" for name in columns[1:]))
    for row in rows:
        print(f"{row[0]:28}" + "".join(f"{str(value):>10}" for value in row[1:]))
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\t".join(columns) + "\n")
            for row in rows:
                stream.write("\t".join(str(value) for value in row) + "\n")
    # The standard cells must add up to the check's figure; the macros' own figure may hold more than their instances
    macros = sum(unit["macro"] for unit in units.values())
    print(f"power_breakdown: standard cells {total - macros:.3f} mW against {standard:.3f} mW, "
          f"macro instances {macros:.3f} mW against macro_power {figures['macro_power_mw']:.3f} mW")
    if abs(total - macros - standard) > 0.01 * standard:
        print("power_breakdown: FAIL the standard cells of the instance list do not add up to power_mw - macro_power_mw")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
