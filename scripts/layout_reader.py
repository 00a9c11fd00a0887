# Readers of netlists, DEF and LEF for the own checks

import collections
import re

Component = collections.namedtuple("Component", "master status x y orient")
Pin = collections.namedtuple("Pin", "direction use")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    if start < 0:
        raise ReadError(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", start)
    if end < 0:
        raise ReadError(f"{path} has an unterminated {name} section")
    return text[text.index(";", start) + 1:end]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.text = text
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        if not units:
            raise ReadError(f"{path} has no UNITS")
        self.dbu = int(units.group(1))

        # Take the core as the box around every row
        rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        if not rows:
            raise ReadError(f"{path} has no rows")
        self.row_height = sorted({int(row[2]) for row in rows})[1] - sorted({int(row[2]) for row in rows})[0]
        self.core = (min(int(row[1]) for row in rows), min(int(row[2]) for row in rows),
                     max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows),
                     max(int(row[2]) for row in rows) + self.row_height)

        self.components = {}
        for entry in section(text, "COMPONENTS", path).split(";"):
            fields = entry.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            else:
                status, x, y, orient = "UNPLACED", None, None, None
            self.components[unescape(fields[1])] = Component(fields[2], status, x, y, orient)
        if not self.components:
            raise ReadError(f"{path} has no components")

    def core_area_um2(self):
        x0, y0, x1, y1 = self.core
        return (x1 - x0) * (y1 - y0) / self.dbu ** 2

    def connectivity(self):
        """Pins of every component on the nets of the NETS section, wiring left out."""
        connections = collections.defaultdict(dict)
        external = set()
        for entry in section(self.text, "NETS", self.path).split(";"):
            fields = entry.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            net = unescape(fields[1])
            end = re.search(r"\s\+\s", entry)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry[:end.start() if end else len(entry)]):
                if inst == "PIN":
                    external.add(net)
                else:
                    connections[unescape(inst)][pin] = net
        masters = {name: component.master for name, component in self.components.items()}
        return Connectivity(masters, connections, external)


class Connectivity:
    """Master and pin nets of every instance, the pins on every net, and the nets that reach a port."""

    def __init__(self, masters, connections, external):
        self.masters = masters
        self.pins = {name: dict(connections.get(name, {})) for name in masters}
        self.external = set(external)
        self.nets = collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.nets[net].append((name, pin))
        unknown = sorted(set(connections) - set(masters))
        if unknown:
            raise ReadError(f"{len(unknown)} connected instances have no master, such as {unknown[0]}")


def netlist_connectivity(path):
    """Connectivity of a structural Verilog netlist; port nets and both sides of each assignment reach a port."""
    text = open(path).read()
    masters = {}
    connections = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", text, re.M | re.S):
        masters[unescape(name)] = master
        pins = connections[unescape(name)] = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [part.strip() for part in net.strip("{}").split(",")]
                pins.update((f"{pin}[{index}]", unescape(bit)) for index, bit in enumerate(reversed(bits)) if bit)
            elif net:
                pins[pin] = unescape(net)
    if not masters:
        raise ReadError(f"{path} has no instances")
    external = set()
    for high, low, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for port in (unescape(part.strip()) for part in names.split(",")):
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1) if high else []
            external.update([f"{port}[{bit}]" for bit in bits] or [port])
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        external.update((unescape(left.strip()), unescape(right.strip())))
    return Connectivity(masters, connections, external)


def netlist_masters(path):
    """Master of every instance in a structural Verilog netlist."""
    text = open(path).read()
    masters = {unescape(name): master
               for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(\s*(?:\.|\))", text, re.M)
               if master not in ("module", "input", "output", "inout", "wire", "assign")}
    if not masters:
        raise ReadError(f"{path} has no instances")
    return masters


def lef_pins(paths):
    """Direction and use of every pin of every macro of the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro, pin = fields[1], None
                pins[macro] = {}
            elif macro and fields[0] == "PIN":
                pin = fields[1]
                pins[macro][pin] = Pin("INPUT", "SIGNAL")
            elif macro and pin and fields[0] in ("DIRECTION", "USE"):
                field = fields[0].lower()
                pins[macro][pin] = pins[macro][pin]._replace(**{field: fields[1].rstrip(";")})
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in (pin, macro):
                macro = None if fields[1] == macro else macro
                pin = None
    if not pins:
        raise ReadError(f"no macro pins in {', '.join(map(str, paths))}")
    return pins


def lef_sizes(paths):
    """Width and height in microns of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise ReadError(f"no macro sizes in {', '.join(map(str, paths))}")
    return sizes
