#!/usr/bin/env python3
# Floorplan and scan checks of a placed design

import argparse
import collections
import re
import sys

from layout_reader import Def as Layout, ReadError, lef_pins
from spare_cells import SpareRule

UTILIZATION = (0.46, 0.50)
ASPECT = (1.55, 1.65)
MACRO_FACES = {"u_chest_bank0": "east", "u_chest_bank1": "west", "u_tb_bank0": "east", "u_tb_bank1": "west",
               "u_out_fifo_ram": "west"}
KEEP_OUT = 2.0
CHAINS = {"core_clk": range(0, 14), "fabric_clk": range(14, 16)}
BALANCE = 0.10
SLVT_SHARE = 0.25
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}

failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def unescape(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.sizes, self.pins = {}, {}
        for path in paths:
            text = open(path).read()
            for block in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
                name, body = block.groups()
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                rects = []
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                        continue
                    for rect in re.findall(r"RECT ([\d.\- ]+) ;", pin.group(2)):
                        rects.append([float(value) for value in rect.split()])
                self.pins[name] = rects


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [int(value) / self.dbu for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        self.core = [min(int(r[0]) for r in rows) / self.dbu, min(int(r[1]) for r in rows) / self.dbu,
                     max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / self.dbu,
                     (max(int(r[1]) for r in rows) + 270) / self.dbu]
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            fields = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", entry)
            status = place.group(1) if place else "UNPLACED"
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place and place.group(2) else None
            self.components[unescape(fields[1])] = (fields[2], status, location)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = unescape(entry.split()[1])
            layers = re.findall(r"\+ LAYER (\w+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[name] = (layers, place and (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu))
        self.nets = {}
        for entry in self.section(text, "NETS"):
            name = unescape(entry.split()[1])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
        self.routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text[text.find("\nNETS"):]))

    @staticmethod
    def section(text, name):
        start = text.find(f"\n{name} ")
        if start < 0:
            raise SystemExit(f"check_floorplan: no {name} section")
        end = text.index(f"\nEND {name}", start)
        body = text[text.index(";", start) + 1:end]
        return [entry.strip() for entry in body.split(";") if entry.strip().startswith("-")]


def side(x, y, box, margin=1.0):
    x0, y0, x1, y1 = box
    if x <= x0 + margin:
        return "west"
    if x >= x1 - margin:
        return "east"
    if y <= y0 + margin:
        return "south"
    if y >= y1 - margin:
        return "north"
    return "inside"


def transform(rect, orient, width, height):
    """A rectangle of a master in the frame of its placed instance (DEF orientations)."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    mapped = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }[orient]
    points = [mapped(x, y) for x, y in corners]
    return [min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed_def")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--slices", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    placed = Def(args.placed_def)
    floorplan = Def(args.floorplan_def)
    print(f"check_floorplan: {args.placed_def}, {len(placed.components)} instances")

    # Outline and utilization of the floorplan's netlist
    settings = dict(re.findall(r"^set (\w+) ([\d.]+)", open(args.outline).read(), re.M))
    x0, y0, x1, y1 = placed.core
    width, height = x1 - x0, y1 - y0
    check(abs(width - float(settings["core_width"])) < 0.06 and abs(height - float(settings["core_height"])) < 0.3,
          f"core {width:.2f} x {height:.2f} um matches the outline settings")
    check(ASPECT[0] <= width / height <= ASPECT[1], f"core aspect {width / height:.2f} within {ASPECT}")

    def area(components, cells_only):
        total = 0.0
        for master, _, _ in components.values():
            if master.startswith("TAPCELL") or (cells_only and master.startswith("fake")):
                continue
            size = lef.sizes.get(master)
            if size is None:
                raise SystemExit(f"check_floorplan: no LEF size for {master}")
            total += size[0] * size[1]
        return total

    used = area(floorplan.components, False) / (width * height)
    check(UTILIZATION[0] <= used <= UTILIZATION[1], f"floorplan utilization {used:.3f} within {UTILIZATION}")
    print(f"check_floorplan: placed utilization {area(placed.components, False) / (width * height):.3f}")

    # Macros face their logic, and no cell lies within the keep-out around them
    macros = {name: value for name, value in placed.components.items() if value[0].startswith("fake")}
    check(len(macros) == 5, f"{len(macros)} macros placed")
    boxes = []
    for name, (master, status, location) in sorted(macros.items()):
        check(status == "FIXED", f"{name} is fixed")
        mw, mh = lef.sizes[master]
        turned = location[2] in ("W", "E", "FW", "FE")
        box = [location[0], location[1], location[0] + (mh if turned else mw), location[1] + (mw if turned else mh)]
        boxes.append(box)
        local = (0, 0, box[2] - box[0], box[3] - box[1])
        faces = collections.Counter(side(*(lambda r: ((r[0] + r[2]) / 2, (r[1] + r[3]) / 2))(transform(rect, location[2], mw, mh)),
                                         local, 0.2) for rect in lef.pins[master])
        face = faces.most_common(1)[0][0]
        expected = next((value for key, value in MACRO_FACES.items() if key in name), None)
        check(face == expected, f"{name} ({location[2]}) has its pins on its {face} edge, expected {expected}")
        edge = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}[face]
        check(edge > 5.0, f"{name} pins face the logic, {edge:.1f} um from the core edge")
    intruders = []
    for name, (master, status, location) in placed.components.items():
        if master.startswith("fake") or location is None or master not in lef.sizes:
            continue
        cw, ch = lef.sizes[master]
        for box in boxes:
            if (location[0] < box[2] + KEEP_OUT - 0.01 and box[0] - KEEP_OUT + 0.01 < location[0] + cw
                    and location[1] < box[3] + KEEP_OUT - 0.01 and box[1] - KEEP_OUT + 0.01 < location[1] + ch):
                intruders.append(name)
    check(not intruders, f"no cell within {KEEP_OUT} um of a macro ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Pins on their sides and layers
    die = placed.die

    def pin_side(name):
        layers, place = placed.pins[name]
        return side(place[0], place[1], die) if place else "unplaced"

    expected_sides = [("sample_", "west"), ("rng_corr_in", "west"), ("rng_corr_out", "east"), ("chest_", "north"),
                      ("fab_", "east"), ("fabric_clk", "east"), ("fabric_rst_n", "east"), ("scan_", "south"),
                      ("core_clk", "south"), ("core_rst_n", "south")]
    wrong = [name for name in placed.pins if name not in ("VDD", "VSS")
             for prefix, where in expected_sides if name.startswith(prefix) and pin_side(name) != where]
    check(not wrong, f"every port on its side ({len(wrong)} wrong{': ' + wrong[0] + ' on the ' + pin_side(wrong[0]) if wrong else ''})")
    sample_y = [placed.pins[name][1][1] for name in placed.pins if name.startswith("sample_")]
    check(all(y0 + height / 3 <= y <= y0 + 2 * height / 3 for y in sample_y), "sample pins in the middle third of the west edge")
    clock_x = placed.pins["core_clk"][1][0]
    check(x0 + width / 3 <= clock_x <= x0 + 2 * width / 3, "core_clk in the middle third of the south edge")
    uneven = [bit for bit in range(192) if abs(placed.pins[f"rng_corr_in[{bit}]"][1][1] - placed.pins[f"rng_corr_out[{bit}]"][1][1]) > 0.01]
    check(not uneven, f"rng_corr bits at one height on both edges ({len(uneven)} differ)")
    band = max(placed.pins[f"rng_corr_in[{bit}]"][1][1] for bit in range(192))
    check(band <= y0 + 0.3 * height, f"rng_corr pins in the south band, up to {band:.1f} um")
    layers = collections.Counter(layer for name, (pin_layers, _) in placed.pins.items() if name not in ("VDD", "VSS") for layer in pin_layers)
    check(set(layers) <= SIGNAL_LAYERS, f"signal pins on {sorted(layers)}, within M1 to M7")
    supply = {layer for name in ("VDD", "VSS") for layer in placed.pins.get(name, ([], None))[0]}
    check(supply and supply <= SUPPLY_LAYERS, f"supply pins on {sorted(supply)}, the M8 and M9 mesh")
    check(placed.routed_layers <= SIGNAL_LAYERS, f"signal wires only on M1 to M7 ({sorted(placed.routed_layers) or 'none yet'})")

    # Slice registers and their clock gates on their scripted sites
    scripted = re.findall(r"^fix_(?:register|gate) \{(.+)\} (\d+) (\d+) (\w+)", open(args.slices).read(), re.M)
    moved = [name for name, x, y, orient in scripted
             if placed.components.get(name, (None, None, None))[1] != "FIXED"
             or placed.components[name][2][:2] != (int(x) / placed.dbu, int(y) / placed.dbu)]
    check(scripted and not moved, f"{len(scripted)} slice registers and gates fixed on their sites ({len(moved)} moved{': ' + moved[0] if moved else ''})")

    # Scan chains, traced from each scan_in port
    pins_of = collections.defaultdict(dict)
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    port_net = {pin: net for net, pins in placed.nets.items() for inst, pin in pins if inst == "PIN"}

    def clock_root(net, depth=0):
        for inst, pin in placed.nets.get(net, []):
            if inst == "PIN" and pin in ("core_clk", "fabric_clk"):
                return pin
        for inst, pin in placed.nets.get(net, []):
            if inst != "PIN" and pin in ("GCLK", "Y") and depth < 40:
                source = pins_of[inst].get("CLK") or pins_of[inst].get("A")
                if source:
                    return clock_root(source, depth + 1)
        return None

    scan_flops = {name for name, (master, _, _) in placed.components.items() if master.startswith("SDFH")}

    # Set aside the spare flops, found by their pins, which stay off the chains and scan_en
    try:
        spares = SpareRule(Layout(args.placed_def).connectivity(), lef_pins(args.lef)).spares()
    except (OSError, ReadError) as error:
        raise SystemExit(f"check_floorplan: cannot find the spare cells: {error}")
    spare_flops = scan_flops & spares
    scan_flops -= spare_flops
    print(f"check_floorplan: {len(spare_flops)} spare scan flops set aside, every input tied and every output open")
    repeaters = {name for name, (master, _, _) in placed.components.items() if re.match(r"(BUF|INV|HB)", master)}

    def reached(net, pin_name, depth=0):
        """Pins of that name on a net or behind the buffers and inverters that it drives."""
        found = [(inst, pin) for inst, pin in placed.nets.get(net, []) if pin == pin_name]
        for inst, pin in placed.nets.get(net, []):
            if inst in repeaters and pin == "A" and depth < 20 and "Y" in pins_of[inst]:
                found += reached(pins_of[inst]["Y"], pin_name, depth + 1)
        return found

    chained = {}
    lengths = {}
    for index in range(16):
        net = port_net.get(f"scan_in[{index}]")
        order = []
        while net:
            following = [inst for inst, pin in reached(net, "SI")]
            if len(following) != 1:
                break
            order.append(following[0])
            net = pins_of[following[0]].get("QN")
        reaches = net is not None and ("PIN", f"scan_out[{index}]") in reached(net, f"scan_out[{index}]")
        domains = {clock_root(pins_of[inst].get("CLK")) for inst in order}
        expected = next(clock for clock, indexes in CHAINS.items() if index in indexes)
        check(reaches and order, f"chain {index}: scan_in[{index}] through {len(order)} flops to scan_out[{index}]")
        check(domains == {expected}, f"chain {index} on {expected} alone ({sorted(map(str, domains))})")
        check(order and not re.search(r"(^|\.)meta(\[\d+\])?(\$|$)", order[-1]), f"chain {index} does not end on a synchronizer's first stage")
        for inst in order:
            chained[inst] = chained.get(inst, 0) + 1
        lengths[index] = len(order)
    check(set(chained) == scan_flops and all(count == 1 for count in chained.values()),
          f"each of {len(scan_flops)} scan flops in one chain ({len(scan_flops - set(chained))} left out)")
    for clock, indexes in CHAINS.items():
        sizes = [lengths[index] for index in indexes]
        spread = (max(sizes) - min(sizes)) / max(max(sizes), 1)
        check(spread <= BALANCE, f"{clock} chains balanced within {BALANCE:.0%}: {min(sizes)} to {max(sizes)} flops")
    enabled = {inst for inst, pin in reached(port_net["scan_en"], "SE")}
    gates = {name for name, (master, _, _) in placed.components.items() if master.startswith("ICG")}
    check(scan_flops | gates <= enabled, f"scan_en reaches the SE pin of {len(scan_flops)} scan flops and {len(gates)} clock gates "
          f"({len((scan_flops | gates) - enabled)} missed)")
    flops = [name for name, (master, _, _) in placed.components.items() if re.match(r"DFF|ASYNC", master)]
    check(not flops, f"every flop is a scan flop ({len(flops)} are not)")

    # Vt mix
    cells = [master for master, _, _ in placed.components.values() if "_ASAP7_75t_" in master and not master.startswith("TAPCELL")]
    slvt = sum(master.endswith("_SL") for master in cells) / max(len(cells), 1)
    check(slvt <= SLVT_SHARE, f"SLVT share {slvt:.1%} of {len(cells)} cells, at most {SLVT_SHARE:.0%}")

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        return 1
    print("check_floorplan: all checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
