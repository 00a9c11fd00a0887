#!/usr/bin/env python3
# Damaged copies of layouts and reports for the own checks

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from layout_reader import Def, lef_pins, netlist_connectivity, unescape  # noqa: E402
from spare_cells import SpareRule  # noqa: E402

INSTANCE = re.compile(r"^(\s*[A-Za-z]\w*\s+)(\\\S+|\w+)(\s*\()(\s*\..*?)\);", re.M | re.S)


def slvt(source, target):
    """Turn every other RVT cell into its SLVT twin, which lifts the SLVT share far over its limit."""
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}_SL " if count % 2 else match.group(0)

    text = open(source).read()
    text = re.sub(r"(?<=\s)(?!TAPCELL)(\w+_ASAP7_75t)_R (?=\+)", swap, text)
    open(target, "w").write(text)
    print(f"bad_inputs: {(count + 1) // 2} of {count} RVT cells made SLVT in {target}")


def moved_register(source, slices, target):
    """Move the first scripted slice register one site east and release it."""
    name, x, y = re.search(r"^fix_register \{(.+)\} (-?\d+) (-?\d+) \w+", open(slices).read(), re.M).groups()
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    text, found = re.subn(rf"(- {escaped} \S+ .*?)\+ FIXED \( {x} {y} \)", rf"\1+ PLACED ( {int(x) + 54} {y} )", open(source).read())
    if found != 1:
        raise SystemExit(f"bad_inputs: {name} is not fixed at ({x} {y}) in {source}")
    open(target, "w").write(text)
    print(f"bad_inputs: {name} moved one site east and PLACED in {target}")


def unclocked_gate(source, target, gate):
    """Take one SRAM clock gate's clock input off its net, so that its macro pin sees no clock."""
    text, found = re.subn(rf" \( {re.escape(gate)} CLK \)", "", open(source).read())
    if found != 1:
        raise SystemExit(f"bad_inputs: {gate}/CLK is not on a net in {source}")
    open(target, "w").write(text)
    print(f"bad_inputs: {gate}/CLK taken off its clock in {target}")


def spare_flops(design, pins):
    """Spare scan flops, found by their pins, in name order."""
    spares = SpareRule(design, pins).spares()
    flops = sorted(name for name in spares if {"SI", "SE"} <= set(pins[design.masters[name]]))
    if not flops:
        raise SystemExit("bad_inputs: the design has no spare flop")
    return flops


def clocked_spare(source, target, gated, lefs):
    """Put the first spare flop's clock pin on the clock net of a working flop, behind a clock gate or not, and leave
    the flop off the chains."""
    design = netlist_connectivity(source)
    pins = lef_pins(lefs)
    spare = spare_flops(design, pins)[0]

    # Count the working flops on each clock net, and find the nets behind a clock gate: a gate drives the net, or
    # drives it through the clock tree's buffers and inverters
    drivers = {}
    for name, master in design.masters.items():
        for pin, net in design.pins[name].items():
            if pins[master].get(pin) and pins[master][pin].direction == "OUTPUT":
                drivers[net] = name

    def behind_gate(net):
        for _ in range(64):
            if net not in drivers:
                return False
            driver = drivers[net]
            master = design.masters[driver]
            if master.startswith("ICG"):
                return True
            if not master.startswith(("BUF", "INV", "CKINV", "HB")) or "A" not in design.pins[driver]:
                return False
            net = design.pins[driver]["A"]
        return False

    flop_clocks = collections.Counter(design.pins[name]["CLK"] for name, master in design.masters.items()
                                      if {"SI", "SE"} <= set(pins[master]) and name != spare and "CLK" in design.pins[name])
    nets = [net for net, _ in flop_clocks.most_common() if behind_gate(net) == gated]
    if not nets:
        raise SystemExit(f"bad_inputs: no {'gated' if gated else 'ungated'} flop clock net in {source}")

    # Copy the clock net's spelling from a flop on it, and put it on the spare's clock pin
    text = open(source).read()
    spelling = ""
    for match in INSTANCE.finditer(text):
        clock = re.search(r"\.CLK\((.*?)\)", match.group(4))
        if clock and unescape(clock.group(1).strip()) == nets[0]:
            spelling = clock.group(1)
            break
    found = 0

    def reclock(match):
        nonlocal found
        if unescape(match.group(2)) != spare:
            return match.group(0)
        found += 1
        body = re.sub(r"\.CLK\((.*?)\)", lambda pin: f".CLK({spelling})", match.group(4))
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{body});"

    text = INSTANCE.sub(reclock, text)
    if found != 1 or not spelling:
        raise SystemExit(f"bad_inputs: cannot put {spare}/CLK on {nets[0]} in {source}")
    open(target, "w").write(text)
    print(f"bad_inputs: {spare}/CLK put on the {'gated' if gated else 'ungated'} clock net {nets[0]} "
          f"of {flop_clocks[nets[0]]} flops, off the chains, in {target}")


def foreign_clock(source, target):
    """Move the first flop on core_clk's port net to fabric_clk, which leaves it on a chain of the other domain."""
    text = open(source).read()
    found = []

    def reclock(match):
        if found or not re.search(r"\.CLK\(core_clk\)", match.group(4)) or not re.search(r"\.SI\(", match.group(4)):
            return match.group(0)
        found.append(unescape(match.group(2)))
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{match.group(4).replace('.CLK(core_clk)', '.CLK(fabric_clk)')});"

    text = INSTANCE.sub(reclock, text)
    if not found:
        raise SystemExit(f"bad_inputs: no scan flop on the core_clk port net in {source}")
    open(target, "w").write(text)
    print(f"bad_inputs: {found[0]}/CLK moved from core_clk to fabric_clk in {target}")


def open_spare_clock(source, target, lefs):
    """Move the first spare flop's clock pin from its tie cell's net to a net of its own that nothing drives."""
    layout = Def(source)
    design = layout.connectivity()
    pins = lef_pins(lefs)
    spare = spare_flops(design, pins)[0]
    clock = next(pin for pin, kind in pins[design.masters[spare]].items() if kind.use == "CLOCK")
    spelling = re.sub(r"([\[\]])", r"\\\1", spare)
    text, found = re.subn(rf" \( {re.escape(spelling)} {clock} \)", "", layout.text)
    if found != 1:
        raise SystemExit(f"bad_inputs: {spare} {clock} is not on a net in {source}")
    text, found = re.subn(r"^NETS (\d+) ;\n", lambda nets: f"NETS {int(nets.group(1)) + 1} ;\n    - spare_clock_open ( {spelling} {clock} ) "
                          "+ USE SIGNAL ;\n", text, flags=re.M)
    if found != 1:
        raise SystemExit(f"bad_inputs: {source} has no NETS section")
    open(target, "w").write(text)
    print(f"bad_inputs: {spare}/{clock} moved from {design.pins[spare][clock]} to the undriven net spare_clock_open in {target}")


def move_component(text, name, x, y, source):
    """Put a component of a DEF text at a new place, keeping its status and orientation."""
    spelling = re.escape(re.sub(r"([\[\]])", r"\\\1", name))
    text, found = re.subn(rf"(\n    - {spelling} \S+ [^;]*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)", rf"\1( {x} {y} )", text)
    if found != 1:
        raise SystemExit(f"bad_inputs: {name} is not placed in {source}")
    return text


def spare_in_column(source, slices, target, lefs):
    """Move the first spare flop into a slice column, between two scripted registers on one x."""
    layout = Def(source)
    spare = spare_flops(layout.connectivity(), lef_pins(lefs))[0]
    stacks = collections.defaultdict(list)
    for x, y in re.findall(r"^fix_register \{.+\} (-?\d+) (-?\d+) \w+", open(slices).read(), re.M):
        stacks[int(x)].append(int(y))
    for x, heights in sorted(stacks.items()):
        heights.sort()
        gaps = [low for low, high in zip(heights, heights[1:]) if high - low >= 2 * layout.row_height]
        if gaps:
            y = gaps[0] + layout.row_height
            break
    else:
        raise SystemExit(f"bad_inputs: {slices} has no two registers on one x with a free row between them")
    open(target, "w").write(move_component(layout.text, spare, x, y, source))
    print(f"bad_inputs: spare {spare} moved into the slice column at x = {x}, y = {y} in {target}")


def slice_site_taken(source, slices, target, lefs):
    """Move the first working inverter onto the site of the first scripted slice register."""
    layout = Def(source)
    design = layout.connectivity()
    spares = SpareRule(design, lef_pins(lefs)).spares()
    name, x, y = re.search(r"^fix_register \{(.+)\} (-?\d+) (-?\d+) \w+", open(slices).read(), re.M).groups()
    cell = sorted(other for other, component in layout.components.items()
                  if component.master.startswith("INV") and component.status == "PLACED" and other not in spares)[0]
    open(target, "w").write(move_component(layout.text, cell, x, y, source))
    print(f"bad_inputs: {cell} moved onto the site of slice register {name} at ({x} {y}) in {target}")


def small_core(source, target):
    """Drop the top tenth of the rows, so that the same cells fill a smaller core."""
    text = open(source).read()
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    cut = heights[len(heights) * 9 // 10]
    text, dropped = re.subn(rf"^ROW \S+ \S+ -?\d+ (\d+) .*\n", lambda row: "" if int(row.group(1)) >= cut else row.group(0), text,
                            flags=re.M)
    open(target, "w").write(text)
    print(f"bad_inputs: rows from y = {cut} dropped in {target}")


def figures(target):
    """A report of the sign-off's structure whose bench lost its throughput and whose loop outgrew its bound."""
    report = {"name": "zeravshan_rx", "verdict": "PARTIAL",
              "figures": {"bench_loop_latency_cycles": 23.0, "bench_min_loop_latency_cycles": 18.0,
                          "bench_max_loop_latency_cycles": 23.0, "bench_cycles": 29274.0}}
    json.dump(report, open(target, "w"), indent=1)
    print(f"bad_inputs: report without samples_per_cycle and with a loop latency of 23 in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=["slvt", "moved-register", "unclocked-gate", "small-core", "figures", "gated-spare-clock",
                                           "ungated-spare-clock", "open-spare-clock", "spare-in-column",
                                           "slice-site-taken", "foreign-clock"])
    parser.add_argument("paths", nargs="+", help="source and target, or the target alone for a report; a gate's name after them")
    parser.add_argument("--slices")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    if args.damage == "slvt":
        slvt(*args.paths)
    elif args.damage == "moved-register":
        moved_register(args.paths[0], args.slices, args.paths[1])
    elif args.damage == "unclocked-gate":
        unclocked_gate(*args.paths)
    elif args.damage in ("gated-spare-clock", "ungated-spare-clock"):
        clocked_spare(*args.paths, args.damage == "gated-spare-clock", args.lef)
    elif args.damage == "foreign-clock":
        foreign_clock(*args.paths)
    elif args.damage == "open-spare-clock":
        open_spare_clock(*args.paths, args.lef)
    elif args.damage == "spare-in-column":
        spare_in_column(args.paths[0], args.slices, args.paths[1], args.lef)
    elif args.damage == "slice-site-taken":
        slice_site_taken(args.paths[0], args.slices, args.paths[1], args.lef)
    elif args.damage == "small-core":
        small_core(*args.paths)
    else:
        figures(*args.paths)
    return 0


if __name__ == "__main__":
    sys.exit(main())
