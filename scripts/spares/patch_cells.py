#!/usr/bin/env python3
"""Patch cells and their anchor registers"""

import argparse
import collections
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
import netlist_patch  # noqa: E402

CONSTANT_NETS = ("1'b0", "1'b1")
COLUMNS = ("release", "cell", "master", "fanin_anchors", "fanout_anchors", "nets")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for port in netlist.inputs:
            self.drivers[netlist.resolved.get(port, port)] = ("port", port)
        for port in netlist.outputs:
            self.sinks[netlist.resolved.get(port, port)].append(("port", port))
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit("patch_cells: no Liberty cell for %s (%s)" % (master, name))
            for pin, net in pins.items():
                if net in CONSTANT_NETS:
                    continue
                if pin in cell.outputs:
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs:
                    self.sinks[net].append((name, pin))

    def anchor(self, name):
        """Registers, macros and ports end a search; every other cell is passed through."""
        if name == "port":
            return True
        return self.cells[self.netlist.instances[name][0]].sequential

    def pins(self, name, outputs):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        return [net for pin, net in pins.items()
                if (pin in cell.outputs) == outputs and net not in CONSTANT_NETS]

    def search(self, start, fanout, limit, depth_limit=64, visit_limit=20000):
        """Breadth-first search from a cell's nets, one level a cell, until a level yields the limit of anchors."""
        found = {}
        seen = {start}
        frontier = self.pins(start, fanout)
        depth = 1
        visits = 0
        while frontier and depth <= depth_limit and len(found) < limit and visits < visit_limit:
            following = []
            for net in frontier:
                ends = self.sinks.get(net, []) if fanout else [self.drivers[net]] if net in self.drivers else []
                for name, pin in ends:
                    visits += 1
                    if name == "port":
                        found.setdefault(pin, depth)
                        continue
                    if name in seen:
                        continue
                    seen.add(name)
                    if self.anchor(name):
                        found.setdefault("%s/%s" % (unescape(name), pin), depth)
                    else:
                        following += self.pins(name, fanout)
            frontier = following
            depth += 1
        return [name for name, _ in sorted(found.items(), key=lambda item: (item[1], item[0]))][:limit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", nargs=2, action="append", metavar=("RELEASE", "FOLDER"), required=True,
                        help="release and the ECO folder holding its eco_plan.json and patched eco.v")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--anchors", type=int, default=4, help="nearest anchors kept on each side")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        netlist_patch.read_liberty(path, cells)
    print("patch_cells: %d cells from %d Liberty files" % (len(cells), len(arguments.liberty)))

    # Search each release's patched netlist from each created cell
    rows = []
    for release, folder in arguments.plan:
        with open(os.path.join(folder, "eco_plan.json")) as handle:
            plan = json.load(handle)
        netlist = netlist_patch.read_verilog(os.path.join(folder, "eco.v"), cells)
        graph = Graph(netlist, cells)
        created = sorted(plan["created"], key=lambda cell: cell["name"])
        print("patch_cells: release %s, %d created cells in a netlist of %d instances"
              % (release, len(created), len(netlist.order)))
        for cell in created:
            if cell["name"] not in netlist.instances:
                raise SystemExit("patch_cells: %s of release %s is not in its patched netlist" % (cell["name"], release))
            master, pins = netlist.instances[cell["name"]]
            if master != cell["master"]:
                raise SystemExit("patch_cells: %s is %s in the plan and %s in the netlist"
                                 % (cell["name"], cell["master"], master))
            fanin = graph.search(cell["name"], False, arguments.anchors)
            fanout = graph.search(cell["name"], True, arguments.anchors)
            nets = " ".join("%s=%s" % (pin, unescape(net)) for pin, net in pins.items())
            rows.append((release, cell["name"], master, " ".join(fanin) or "-", " ".join(fanout) or "-", nets))

    # Write the table, each anchor list nearest first
    releases = " and ".join(release for release, _ in arguments.plan)
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/spares/patch_cells.py from the ECO plans of releases %s (make eco-plan: "
                     "eco_plan.json, and the patched netlist eco.v of make eco-layout); do not edit\n" % releases)
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    without = sum(1 for row in rows if row[3] == "-" and row[4] == "-")
    print("patch_cells: %d cells written to %s, %d without an anchor" % (len(rows), arguments.out, without))
    return 1 if without else 0


if __name__ == "__main__":
    sys.exit(main())
