#!/usr/bin/env python3
"""Functional netlist patch between a routed netlist and the resynthesized RTL."""

import argparse
import collections
import fnmatch
import gzip
import json
import re
import sys
import threading
import zlib

import numpy as np
from pysat.solvers import Solver

WORDS = 128
CONSTANT_NETS = ("1'b0", "1'b1")


# Liberty functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.buses = {}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    bus_widths = {}
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)", text):
        bus_widths[match.group(1)] = int(match.group(2))
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n{}]*);?")
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = Cell(name)
                cells[name] = cell
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = {"name": name, "group": group, "direction": None, "function": None, "clock": False,
                       "bus_type": None}
            elif group in ("ff", "latch", "statetable", "memory") and cell is not None:
                cell.sequential = True
        elif match.group(0) == "}":
            if not stack:
                continue
            group, name = stack.pop()
            if group in ("pin", "bus") and pin is not None and len(stack) == 2:
                finish_pin(cell, pin, bus_widths)
                pin = None
            elif group == "cell":
                cell = None
        elif pin is not None and len(stack) == 3:
            key, value = match.group(3), match.group(4).strip().strip('"')
            if key == "direction":
                pin["direction"] = value
            elif key == "function":
                pin["function"] = value
            elif key == "clock" and value == "true":
                pin["clock"] = True
            elif key == "bus_type":
                pin["bus_type"] = value


def finish_pin(cell, pin, bus_widths):
    names = [pin["name"]]
    if pin["group"] == "bus":
        width = bus_widths.get(pin["bus_type"], 1)
        cell.buses[pin["name"]] = width
        names = ["%s[%d]" % (pin["name"], bit) for bit in range(width)]
    for name in names:
        if pin["direction"] == "input":
            cell.inputs.append(name)
            if pin["clock"]:
                cell.clocks.add(name)
        elif pin["direction"] == "output":
            cell.outputs[name] = pin["function"]


def parse_function(text, inputs):
    """Turn a Liberty function into a Python lambda over a dict of numpy arrays, or None if it reads state."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = ("or", left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = ("xor", left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = ("and", left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        item = take()
        if item == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function %s" % text)
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        if item not in inputs:
            raise KeyError(item)
        return ("pin", item)

    try:
        tree = parse_or()
    except KeyError:
        return None
    if position[0] != len(tokens):
        raise ValueError("unparsed function %s" % text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF) if tree[1] else np.uint64(0), dtype=np.uint64)
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Structural Verilog

class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        self.alias = {}


def clean_name(name):
    """Name a net or instance as the layout database does: brackets inside escaped names are escaped."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def expand_expression(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += expand_expression(part, widths)
        return bits
    match = re.fullmatch(r"(\d+)'b([01]+)", text)
    if match:
        return ["1'b%s" % bit for bit in match.group(2)]
    name = clean_name(text)
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if match and not text.startswith("\\"):
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (base, bit) for bit in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def read_verilog(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    widths = {}
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith("module") or statement == "endmodule":
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            else:
                continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            body = words[1] if len(words) > 1 else ""
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, flags=re.S)
            rng = None
            if match:
                rng = (int(match.group(1)), int(match.group(2)))
                body = match.group(3)
            for name in split_top(body):
                name = clean_name(name)
                if rng:
                    widths[name] = rng
                bits = expand_expression(name, widths) if rng else [name]
                if words[0] == "input":
                    netlist.inputs += bits
                elif words[0] == "output":
                    netlist.outputs += bits
            continue
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            for target, source in zip(expand_expression(left, widths), expand_expression(right, widths)):
                netlist.alias[target] = source
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError("unparsed statement in %s: %s" % (path, statement[:120]))
        master, name, body = match.group(1), clean_name(match.group(2)), match.group(3)
        pins = {}
        cell = cells.get(master)
        for part in split_top(body):
            part = part.strip()
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", part, flags=re.S)
            if not pin_match:
                raise ValueError("unparsed connection %s of %s" % (part, name))
            pin, expression = pin_match.group(1), pin_match.group(2)
            bits = expand_expression(expression, widths)
            if not bits:
                continue
            if cell is not None and pin in cell.buses:
                width = cell.buses[pin]
                if len(bits) != width:
                    raise ValueError("bus %s of %s has %d bits, %d connected" % (pin, name, width, len(bits)))
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, width - 1 - offset)] = bit
            else:
                if len(bits) != 1:
                    raise ValueError("pin %s of %s has %d bits connected" % (pin, name, len(bits)))
                pins[pin] = bits[0]
        netlist.instances[name] = (master, pins)
        netlist.order.append(name)
    resolved = {}

    def resolve(net):
        seen = []
        while net in netlist.alias and net not in seen:
            seen.append(net)
            net = netlist.alias[net]
        return net

    for name, (master, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    for target in list(netlist.alias):
        resolved[target] = resolve(target)
    netlist.resolved = resolved
    return netlist


# Simulation

def leaf_values(key, seed):
    rng = np.random.default_rng(zlib.crc32(("%d:%s" % (seed, key)).encode()))
    words = rng.integers(0, 2 ** 63, size=(3, WORDS), dtype=np.uint64) << np.uint64(1)
    words ^= rng.integers(0, 2, size=(3, WORDS), dtype=np.uint64)
    third = WORDS // 4
    values = words[0].copy()
    values[third:2 * third] &= words[1][third:2 * third]
    values[2 * third:3 * third] |= words[1][2 * third:3 * third]
    values[3 * third:] &= words[1][3 * third:] & words[2][3 * third:]
    return values


class Model:
    """Bit-parallel values of every net, with registers, macros and inputs as free leaves."""

    def __init__(self, netlist, cells, seed, constants):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.trees = {}
        self.value = {}
        self.leaf_key = {}
        self.constants = constants
        for name in netlist.order:
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                elif pin in cell.inputs:
                    self.loads[net].append((name, pin))
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.value["1'b1"] = ones
        self.value["1'b0"] = ~ones
        for net in netlist.inputs:
            if net in constants:
                self.value[net] = ones if constants[net] else ~ones
            else:
                self.value[net] = leaf_values("port:" + net, seed)
                self.leaf_key[net] = "port:" + net
        for name in netlist.order:
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, function in cell.outputs.items():
                if pin not in pins:
                    continue
                tree = None if cell.sequential or function is None else parse_function(function, cell.inputs)
                if tree is None:
                    key = "%s:%s" % (name, pin)
                    self.value[pins[pin]] = leaf_values(key, seed)
                    self.leaf_key[pins[pin]] = key
                else:
                    self.trees[(name, pin)] = tree
        for net in list(self.driver):
            self.net_value(net)

    def net_value(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        opened = set()
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError("net %s has no driver" % current)
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            if current not in opened:
                opened.add(current)
                pending = [pins[p] for p in cell.inputs if p in pins and pins[p] not in self.value]
                for item in pending:
                    if item in opened:
                        raise ValueError("combinational loop through %s" % item)
                stack += pending
                continue
            values = {p: self.value[pins[p]] for p in cell.inputs if p in pins}
            self.value[current] = evaluate(self.trees[(name, pin)], values)
            opened.discard(current)
            stack.pop()
        return self.value[net]

    def endpoints(self):
        """Data inputs of registers and macros, and output ports, keyed alike in every netlist."""
        points = {}
        for name in self.netlist.order:
            master, pins = self.netlist.instances[name]
            cell = self.cells.get(master)
            if cell is None or not (cell.sequential or any(f is None for f in cell.outputs.values())):
                continue
            for pin in cell.inputs:
                if pin in pins and pin not in cell.clocks:
                    points["%s:%s" % (name, pin)] = pins[pin]
        for net in self.netlist.outputs:
            points["port:" + net] = self.netlist.resolved.get(net, net)
        return points


class Prover:
    """SAT proofs that two nets compute the same function of the common leaves."""

    def __init__(self, budget):
        self.solver = Solver(name="cadical153")
        self.count = 0
        self.budget = budget
        self.leaf = {}
        self.literal = {}
        self.true = self.new_var()
        self.solver.add_clause([self.true])
        self.proofs = collections.Counter()

    def new_var(self):
        self.count += 1
        return self.count

    def net(self, model, net):
        key = (id(model), net)
        if key in self.literal:
            return self.literal[key]
        if net == "1'b1":
            return self.true
        if net == "1'b0":
            return -self.true
        if net in model.leaf_key:
            leaf = model.leaf_key[net]
            if leaf not in self.leaf:
                self.leaf[leaf] = self.new_var()
            self.literal[key] = self.leaf[leaf]
            return self.literal[key]
        if net in model.constants:
            return self.true if model.constants[net] else -self.true
        name, pin = model.driver[net]
        master, pins = model.netlist.instances[name]
        self.literal[key] = self.tree(model, model.trees[(name, pin)], pins)
        return self.literal[key]

    def tree(self, model, node, pins):
        kind = node[0]
        if kind == "pin":
            return self.net(model, pins[node[1]])
        if kind == "const":
            return self.true if node[1] else -self.true
        if kind == "not":
            return -self.tree(model, node[1], pins)
        left = self.tree(model, node[1], pins)
        right = self.tree(model, node[2], pins)
        out = self.new_var()
        if kind == "and":
            self.solver.append_formula([[-out, left], [-out, right], [out, -left, -right]])
        elif kind == "or":
            self.solver.append_formula([[out, -left], [out, -right], [-out, left, right]])
        else:
            self.solver.append_formula([[-out, left, right], [-out, -left, -right], [out, -left, right],
                                        [out, left, -right]])
        return out

    def equal(self, model_a, net_a, model_b, net_b):
        """True only when the nets are proved equal; a difference or an undecided proof gives False."""
        left = self.net(model_a, net_a)
        right = self.net(model_b, net_b)
        if left == right:
            self.proofs["structural"] += 1
            return True
        miter = self.new_var()
        self.solver.append_formula([[-miter, left, right], [-miter, -left, -right], [miter, -left, right],
                                    [miter, left, -right]])
        self.solver.conf_budget(self.budget)
        result = self.solver.solve_limited(assumptions=[miter])
        self.proofs[{False: "equal", True: "different", None: "undecided"}[result]] += 1
        return result is False


def signature(values):
    return values.tobytes()


# Patch

def build_patch(old, new, changed, old_points, new_points, prefix, prover):
    """Copy the new netlist's logic behind changed endpoints, reusing every old net of the same function."""
    # A constant matches only a tie cell's output
    by_signature = {}
    constant_signatures = {signature(old.value["1'b0"]), signature(old.value["1'b1"])}
    for net, values in old.value.items():
        if net in CONSTANT_NETS:
            continue
        key = signature(values)
        if key in constant_signatures and old.trees.get(old.driver.get(net), ("",))[0] != "const":
            continue
        by_signature.setdefault(key, []).append(net)

    # Prefer nets that the old logic behind the changed endpoints used, then the fewest loads
    old_cone = set()
    stack = [old_points[point] for point in changed]
    while stack:
        net = stack.pop()
        if net in old_cone:
            continue
        old_cone.add(net)
        if net in old.driver and (old.driver[net][0], old.driver[net][1]) in old.trees:
            name = old.driver[net][0]
            master, pins = old.netlist.instances[name]
            stack += [pins[pin] for pin in old.cells[master].inputs if pin in pins]

    def rank(net):
        return (net not in old_cone, len(old.loads.get(net, [])), net)

    mapped = {}
    added = []
    count = [0]

    def map_net(net):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            if current in new.leaf_key:
                key = new.leaf_key[current]
                match = [n for n, k in old.leaf_key.items() if k == key] if key.startswith("port:") else None
                if key.startswith("port:"):
                    mapped[current] = match[0] if match else None
                else:
                    instance, pin = key.rsplit(":", 1)
                    if instance not in old.netlist.instances or pin not in old.netlist.instances[instance][1]:
                        raise ValueError("leaf %s of the new netlist is not in the old one" % key)
                    mapped[current] = old.netlist.instances[instance][1][pin]
                if mapped[current] is None:
                    raise ValueError("leaf %s of the new netlist is not in the old one" % key)
                stack.pop()
                continue
            if current in CONSTANT_NETS:
                mapped[current] = current
                stack.pop()
                continue
            candidates = by_signature.get(signature(new.value[current]))
            if candidates:
                proved = [net for net in sorted(candidates, key=rank)[:4] if prover.equal(new, current, old, net)]
                if proved:
                    mapped[current] = proved[0]
                    stack.pop()
                    continue
            name, pin = new.driver[current]
            master, pins = new.netlist.instances[name]
            cell = new.cells[master]
            pending = [pins[p] for p in cell.inputs if p in pins and pins[p] not in mapped]
            if pending:
                stack += pending
                continue
            count[0] += 1
            instance = "%s_cell_%d" % (prefix, count[0])
            connections = {}
            for p in cell.inputs:
                if p in pins:
                    connections[p] = mapped[pins[p]]
            outputs = {}
            for p in cell.outputs:
                if p in pins:
                    out_net = "%s_net_%d_%s" % (prefix, count[0], p.lower())
                    outputs[p] = out_net
                    mapped[pins[p]] = out_net
            added.append({"name": instance, "master": master, "inputs": connections, "outputs": outputs,
                          "from": name})
            stack.pop()
        return mapped[net]

    rewired = []
    for point in sorted(changed):
        target = map_net(new_points[point])
        rewired.append({"point": point, "old_net": old_points[point], "new_net": target})
    return added, rewired


def sweep(old, rewired, added):
    """Remove the old gates whose outputs nothing reads once the changed endpoints are rewired."""
    loads = {net: set(items) for net, items in old.loads.items()}
    for item in rewired:
        instance, pin = item["point"].rsplit(":", 1)
        if item["point"].startswith("port:"):
            continue
        loads.get(item["old_net"], set()).discard((instance, pin))
    for cell in added:
        for pin, net in cell["inputs"].items():
            loads.setdefault(net, set()).add((cell["name"], pin))
    port_nets = set(old.netlist.resolved.get(net, net) for net in old.netlist.outputs)
    for item in rewired:
        if item["point"].startswith("port:"):
            port_nets.discard(item["old_net"])
            port_nets.add(item["new_net"])
    removed = []
    queue = [item["old_net"] for item in rewired]
    seen = set()
    while queue:
        net = queue.pop()
        if net in loads and loads[net] or net in port_nets or net not in old.driver:
            continue
        name, pin = old.driver[net]
        if name in seen or (name, pin) not in old.trees:
            continue
        master, pins = old.netlist.instances[name]
        cell = old.cells[master]
        if any(loads.get(pins[p]) or pins[p] in port_nets for p in cell.outputs if p in pins):
            continue
        seen.add(name)
        removed.append({"name": name, "master": master})
        for p in cell.inputs:
            if p in pins:
                loads.get(pins[p], set()).discard((name, p))
                queue.append(pins[p])
    return removed


def write_planned(arguments, cells, constants, old, new):
    """Prove the planned netlist against the new one, and write the change from the old netlist to it."""
    planned_netlist = read_verilog(arguments.planned, cells)
    planned = Model(planned_netlist, cells, arguments.seed + 2, constants)
    reference = Model(new.netlist, cells, arguments.seed + 2, constants)
    planned_points = planned.endpoints()
    new_points = reference.endpoints()
    old_points = old.endpoints()
    common = [point for point in sorted(set(planned_points) & set(new_points))
              if not any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore)]
    if set(planned_points) != set(old_points):
        print("netlist_patch: FAIL, the planned netlist has other registers or ports than the routed one")
        return 1
    prover = Prover(arguments.budget)
    failures = []
    for point in common:
        same = signature(planned.net_value(planned_points[point])) == \
            signature(reference.net_value(new_points[point]))
        if same and any(point.startswith(prefix) for prefix in arguments.scope):
            same = prover.equal(planned, planned_points[point], reference, new_points[point])
        if not same:
            failures.append(point)
    print("netlist_patch: planned netlist against the new one: %d endpoints, proofs %s, %d differ"
          % (len(common), dict(prover.proofs), len(failures)))
    if failures:
        print("netlist_patch: FAIL, the planned netlist differs at %s" % ", ".join(failures[:10]))
        return 1

    places = {}
    with open(arguments.placement) as handle:
        for line in handle:
            name, master, x, y, orient = line.split()
            places[name] = (master, int(x), int(y), orient)
    change = difference(old.netlist, planned_netlist, old.cells)
    unplaced = [cell["name"] for cell in change["created"] if cell["name"] not in places]
    if unplaced:
        print("netlist_patch: FAIL, new cells without a planned place: %s" % ", ".join(unplaced[:10]))
        return 1
    # A removed net loses its wires, so it counts among the nets routed again
    counts = {"cells_added": len(change["created"]), "cells_removed": len(change["deleted"]),
              "cells_resized": len(change["resized"]), "pins_rewired": len(change["pins"]),
              "nets_rerouted": len(change["rerouted_nets"]) + len(change["deleted_nets"])}
    print("netlist_patch: planned change resizes %d cells" % len(change["resized"]))
    print("netlist_patch: planned change adds %(cells_added)d cells, removes %(cells_removed)d cells, changes "
          "%(pins_rewired)d pins and reroutes %(nets_rerouted)d nets" % counts)
    with open(arguments.plan, "w") as handle:
        json.dump({"counts": counts, "created": change["created"], "deleted": change["deleted"],
                   "pins": change["pins"], "new_nets": change["new_nets"], "deleted_nets": change["deleted_nets"],
                   "rerouted_nets": change["rerouted_nets"]}, handle, indent=1)
    write_tcl(arguments.tcl, change, places)
    print("netlist_patch: wrote %s and %s" % (arguments.tcl, arguments.plan))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Work out a functional netlist patch from a routed netlist "
                                                 "and the resynthesized netlist of changed RTL.")
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--prefix", default="eco", help="prefix of new instance and net names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scope", action="append", default=[],
                        help="instance name prefix whose endpoints are proved by SAT; others must compare equal")
    parser.add_argument("--ignore", action="append", default=[], help="endpoint pattern left out, such as port:scan_out*")
    parser.add_argument("--budget", type=int, default=200000, help="conflict budget of each SAT proof")
    parser.add_argument("--tcl", required=True, help="netlist change as router commands")
    parser.add_argument("--plan", required=True, help="JSON record of the change")
    parser.add_argument("--planned", help="netlist of the planned layout, repair included: write the change to it")
    parser.add_argument("--placement", help="places of the planned layout's new cells")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    print("netlist_patch: %d cells from %d Liberty files" % (len(cells), len(arguments.liberty)))
    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    old_netlist = read_verilog(arguments.old, cells)
    new_netlist = read_verilog(arguments.new, cells)
    print("netlist_patch: old %d instances, new %d instances" % (len(old_netlist.order), len(new_netlist.order)))
    old = Model(old_netlist, cells, arguments.seed, constants)
    new = Model(new_netlist, cells, arguments.seed, constants)
    if arguments.planned:
        return write_planned(arguments, cells, constants, old, new)
    old_points = old.endpoints()
    new_points = new.endpoints()
    common = [point for point in sorted(set(old_points) & set(new_points))
              if not any(fnmatch.fnmatchcase(point, pattern) for pattern in arguments.ignore)]
    only_new = sorted(set(new_points) - set(old_points))
    if only_new:
        print("netlist_patch: FAIL, endpoints only in the new netlist: %s" % ", ".join(only_new[:10]))
        return 1

    # Compare every endpoint by simulation, and prove the ones in scope by SAT
    prover = Prover(arguments.budget)
    changed = []
    outside = []
    for point in common:
        same = signature(old.net_value(old_points[point])) == signature(new.net_value(new_points[point]))
        in_scope = any(point.startswith(prefix) for prefix in arguments.scope)
        if same and in_scope:
            same = prover.equal(old, old_points[point], new, new_points[point])
        if not same:
            changed.append(point)
            if not in_scope:
                outside.append(point)
    print("netlist_patch: %d endpoints compared, %d changed, %d of them outside the scope"
          % (len(common), len(changed), len(outside)))
    print("netlist_patch: endpoint proofs %s" % dict(prover.proofs))
    for point in changed:
        print("netlist_patch: changed %s" % point)
    if outside:
        print("netlist_patch: FAIL, the change reaches endpoints outside the scope")
        return 1

    prover.proofs.clear()
    added, rewired = build_patch(old, new, changed, old_points, new_points, arguments.prefix, prover)
    print("netlist_patch: reuse proofs %s" % dict(prover.proofs))
    removed = sweep(old, rewired, added)
    print("netlist_patch: cone copy adds %d cells and removes %d" % (len(added), len(removed)))

    # Give new gates the places of dead gates of the same cell, and build the patched netlist
    patched, pairs = apply_patch(old, new, prover, added, rewired, removed)
    print("netlist_patch: %d new gates take the place of dead gates of the same cell" % len(pairs))

    # Prove the patched netlist against the new one before writing it out
    check = Model(patched, cells, arguments.seed + 1, constants)
    reference = Model(new_netlist, cells, arguments.seed + 1, constants)
    check_points = check.endpoints()
    prover = Prover(arguments.budget)
    failures = []
    for point in common:
        same = signature(check.net_value(check_points[point])) == signature(reference.net_value(new_points[point]))
        if same and point in changed:
            same = prover.equal(check, check_points[point], reference, new_points[point])
        if not same:
            failures.append(point)
    print("netlist_patch: patched netlist against the new one: %d endpoints, %d changed ones proved, %d differ"
          % (len(common), prover.proofs["equal"] + prover.proofs["structural"], len(failures)))
    if failures:
        print("netlist_patch: FAIL, the patched netlist differs at %s" % ", ".join(failures[:10]))
        return 1

    change = difference(old_netlist, patched, old.cells)
    counts = {"cells_added": len(change["created"]), "cells_removed": len(change["deleted"]),
              "pins_rewired": len(change["pins"]),
              "nets_rerouted": len(change["rerouted_nets"]) + len(change["deleted_nets"])}
    print("netlist_patch: plan adds %(cells_added)d cells, removes %(cells_removed)d cells, changes %(pins_rewired)d "
          "pins and reroutes %(nets_rerouted)d nets" % counts)
    with open(arguments.plan, "w") as handle:
        json.dump({"changed_endpoints": changed, "counts": counts, "created": change["created"],
                   "deleted": change["deleted"], "repurposed": sorted(pairs.values()), "pins": change["pins"],
                   "new_nets": change["new_nets"], "deleted_nets": change["deleted_nets"],
                   "rerouted_nets": change["rerouted_nets"]}, handle, indent=1)
    write_tcl(arguments.tcl, change)
    print("netlist_patch: wrote %s and %s" % (arguments.tcl, arguments.plan))
    return 0


def apply_patch(old, new, prover, added, rewired, removed):
    """Patched copy of the old netlist. A new gate reuses a dead gate of the same cell where one is left, and keeps
    each of its inputs whose net is proved to carry the value that the new gate needs."""
    old_netlist = old.netlist
    dead = collections.defaultdict(list)
    for cell in removed:
        dead[cell["master"]].append(cell["name"])

    def same_value(old_net, cell, pin):
        new_net = new.netlist.instances[cell["from"]][1][pin]
        return signature(old.value[old_net]) == signature(new.value[new_net])

    pairs = {}
    rename = {}
    for cell in added:
        spare = dead.get(cell["master"])
        if not spare:
            continue
        pins = old_netlist.instances
        best = max(spare, key=lambda name: (sum(same_value(pins[name][1][p], cell, p) for p in cell["inputs"]
                                                if p in pins[name][1]), name))
        spare.remove(best)
        pairs[cell["name"]] = best
        for pin, net in cell["outputs"].items():
            rename[net] = pins[best][1][pin]
        for pin in cell["inputs"]:
            kept = pins[best][1].get(pin)
            if kept is not None and kept != cell["inputs"][pin] and same_value(kept, cell, pin) and \
                    prover.equal(old, kept, new, new.netlist.instances[cell["from"]][1][pin]):
                cell["inputs"][pin] = kept

    patched = Netlist()
    patched.inputs = list(old_netlist.inputs)
    patched.outputs = list(old_netlist.outputs)
    patched.alias = dict(old_netlist.alias)
    patched.resolved = dict(old_netlist.resolved)
    still_dead = set(name for names in dead.values() for name in names)
    for name in old_netlist.order:
        if name in still_dead:
            continue
        master, pins = old_netlist.instances[name]
        patched.instances[name] = (master, dict(pins))
        patched.order.append(name)
    for cell in added:
        inputs = {pin: rename.get(net, net) for pin, net in cell["inputs"].items()}
        if cell["name"] in pairs:
            master, pins = patched.instances[pairs[cell["name"]]]
            pins.update(inputs)
        else:
            outputs = {pin: rename.get(net, net) for pin, net in cell["outputs"].items()}
            patched.instances[cell["name"]] = (cell["master"], dict(inputs, **outputs))
            patched.order.append(cell["name"])
    for item in rewired:
        instance, pin = item["point"].rsplit(":", 1)
        patched.instances[instance][1][pin] = rename.get(item["new_net"], item["new_net"])
    return patched, pairs


def connections(netlist):
    nets = collections.defaultdict(set)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            nets[net].add((name, pin))
    return nets


def difference(old_netlist, patched, cells):
    """Instances, pins and nets that differ between the old and the patched netlist."""
    created = [{"name": name, "master": patched.instances[name][0]} for name in patched.order
               if name not in old_netlist.instances]
    deleted = [{"name": name, "master": old_netlist.instances[name][0]} for name in old_netlist.order
               if name not in patched.instances]
    resized = [{"name": name, "old_master": old_netlist.instances[name][0], "master": patched.instances[name][0]}
               for name in patched.order
               if name in old_netlist.instances and old_netlist.instances[name][0] != patched.instances[name][0]]
    pins = []
    for name in patched.order:
        master, new_pins = patched.instances[name]
        old_pins = old_netlist.instances[name][1] if name in old_netlist.instances else {}
        for pin in sorted(new_pins):
            if old_pins.get(pin) != new_pins[pin]:
                pins.append({"instance": name, "pin": pin, "old_net": old_pins.get(pin), "net": new_pins[pin]})
    old_nets = connections(old_netlist)
    new_nets = connections(patched)
    made = sorted(net for net in new_nets if net not in old_nets and net not in CONSTANT_NETS)
    gone = sorted(net for net in old_nets if net not in new_nets and net not in CONSTANT_NETS)
    rerouted = sorted(net for net in new_nets if net not in CONSTANT_NETS and new_nets[net] != old_nets.get(net))
    return {"created": created, "deleted": deleted, "resized": resized, "pins": pins, "new_nets": made,
            "deleted_nets": gone, "rerouted_nets": rerouted}


def write_tcl(path, change, places=None):
    lines = ["# Netlist change of the functional ECO, written by eco/netlist_patch.py from the netlist difference", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set db [ord::get_db]")
    lines.append("")
    lines.append("# Remove the gates that the change leaves without loads")
    for cell in change["deleted"]:
        lines.append("odb::dbInst_destroy [$block findInst {%s}]" % cell["name"])
    lines.append("")
    lines.append("# Add the new gates and nets")
    for cell in change["created"]:
        lines.append("odb::dbInst_create $block [$db findMaster %s] {%s}" % (cell["master"], cell["name"]))
        if places:
            master, x, y, orient = places[cell["name"]]
            lines.append("[$block findInst {%s}] setOrient %s" % (cell["name"], orient))
            lines.append("[$block findInst {%s}] setLocation %d %d" % (cell["name"], x, y))
            lines.append("[$block findInst {%s}] setPlacementStatus PLACED" % cell["name"])
    for net in change["new_nets"]:
        lines.append("odb::dbNet_create $block {%s}" % net)
    for cell in change["resized"]:
        lines.append("[$block findInst {%s}] swapMaster [$db findMaster %s]" % (cell["name"], cell["master"]))
    lines.append("")
    lines.append("# Connect every changed pin")
    for item in change["pins"]:
        if item["old_net"] is not None:
            lines.append("[[$block findInst {%s}] findITerm %s] disconnect" % (item["instance"], item["pin"]))
    for item in change["pins"]:
        lines.append("[[$block findInst {%s}] findITerm %s] connect [$block findNet {%s}]"
                     % (item["instance"], item["pin"], item["net"]))
    lines.append("")
    lines.append("# Nets whose pins change, to be routed again")
    lines.append("set eco_nets {")
    for net in change["rerouted_nets"]:
        lines.append("  {%s}" % net)
    lines.append("}")
    lines.append("")
    lines.append("# Remove the nets that nothing connects any more")
    for net in change["deleted_nets"]:
        lines.append("odb::dbNet_destroy [$block findNet {%s}]" % net)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
