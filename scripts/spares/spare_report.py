#!/usr/bin/env python3
"""Spare island table and patch binding"""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco"))
import netlist_patch  # noqa: E402


class InputError(Exception):
    pass


def read_table(path):
    if not os.path.exists(path):
        raise InputError("%s is missing" % path)
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        raise InputError("%s is empty" % path)
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError("line %d of %s has %d fields, not %d" % (number, path, len(fields), len(header)))
        rows.append(dict(zip(header, fields)))
    return rows


def number(text):
    return None if text in ("-", "") else float(text)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def label(master):
    """Name a function as the kit's cell names do, without drive and threshold flavor."""
    stem = master.split("_ASAP7")[0]
    return re.sub(r"(x\d+(p\d+)?f?|xp\d+)$", "", stem)


def truth_table(tree, inputs):
    def evaluate(node, row):
        kind = node[0]
        if kind == "pin":
            return (row >> inputs.index(node[1])) & 1
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - evaluate(node[1], row)
        left, right = evaluate(node[1], row), evaluate(node[2], row)
        return left & right if kind == "and" else left | right if kind == "or" else left ^ right
    return sum(evaluate(tree, row) << row for row in range(1 << len(inputs)))


class Library:
    """Kind, function, input capacitance and drive resistance of every master, as the timer read them."""

    def __init__(self, path):
        pins = collections.defaultdict(list)
        self.kind = {}
        for row in read_table(path):
            pins[row["master"]].append(row)
            self.kind[row["master"]] = row["kind"]
        self.function = {}
        self.input_capacitance = {}
        self.drive = {}
        for master, rows in pins.items():
            inputs = sorted(row["pin"] for row in rows if row["direction"] == "input")
            outputs = sorted((row["pin"], row["function"]) for row in rows if row["direction"] == "output")
            self.input_capacitance[master] = max([float(row["capacitance_ff"]) for row in rows
                                                  if row["direction"] == "input"] or [0.0])
            self.drive[master] = max([float(row["resistance_kohm"]) for row in rows
                                      if row["direction"] == "output"] or [0.0])
            signature = None
            if self.kind[master] == "logic":
                tables = []
                for pin, function in outputs:
                    tree = netlist_patch.parse_function(function, inputs) if function != "-" else None
                    if tree is None:
                        break
                    tables.append((pin, truth_table(tree, inputs)))
                else:
                    signature = (tuple(inputs), tuple(tables))
            self.function[master] = signature if signature else (self.kind[master], label(master))
        # Name each function by the label that most of its masters carry
        votes = collections.defaultdict(collections.Counter)
        for master, signature in self.function.items():
            votes[signature][label(master)] += 1
        self.labels = {signature: min(counts, key=lambda name: (-counts[name], len(name), name))
                       for signature, counts in votes.items()}

    def name(self, master):
        return self.labels[self.function[master]]

    def constant(self, master):
        signature = self.function[master]
        return isinstance(signature[0], tuple) and not signature[0]

    def buffer_or_inverter(self, master):
        signature = self.function[master]
        if not isinstance(signature[0], tuple):
            return False
        return len(signature[0]) == 1 and len(signature[1]) == 1 and signature[1][0][1] in (1, 2)


def read_design(data):
    design = {row["key"]: row["value"] for row in read_table(os.path.join(data, "design.tsv"))}
    for key in ("database", "spares_made", "spares_found", "wire_resistance_kohm_per_um",
                "wire_capacitance_ff_per_um"):
        if key not in design:
            raise InputError("design.tsv has no %s" % key)
    return design


def read_island_list(path):
    """The islands as the flow listed them: number, centre, kind and count of cells."""
    if not os.path.exists(path):
        raise InputError("the island list %s is missing" % path)
    islands = []
    for row in read_table(path):
        try:
            islands.append({"number": int(row["island"]), "centre": (float(row["x_um"]), float(row["y_um"])),
                            "kind": row["kind"], "listed": int(row["cells"]), "members": []})
        except (KeyError, ValueError):
            raise InputError("%s does not list island, x_um, y_um, kind and cells on every line" % path)
    if len(set(island["number"] for island in islands)) != len(islands):
        raise InputError("%s lists an island number twice" % path)
    return sorted(islands, key=lambda island: island["number"])


def find_islands(spares, path):
    """Give each spare to the nearest listed island centre. Every spare held by one tie cell must fall to one island,
    and no island may take spares of two tie cells, or the list does not describe the layout."""
    islands = read_island_list(path)
    if not spares:
        raise InputError("no spare cell was found by its pins")
    ties = collections.defaultdict(set)
    for spare in spares:
        island = min(islands, key=lambda item: (manhattan(item["centre"], spare["place"]), item["number"]))
        island["members"].append(spare)
        spare["island"] = island["number"]
        spare["offset"] = manhattan(island["centre"], spare["place"])
        if spare["tie"] != "-":
            ties[spare["tie"]].add(island["number"])
    split = sorted(tie for tie, numbers in ties.items() if len(numbers) > 1)
    if split:
        raise InputError("the spares held by %s fall to several islands of %s" % (split[0], path))
    for island in islands:
        held = sorted(set(member["tie"] for member in island["members"] if member["tie"] != "-"))
        if len(held) > 1:
            raise InputError("island %d of %s takes the spares of %s" % (island["number"], path, " and ".join(held)))
        island["tie"] = held[0] if held else "-"
    return islands


def read_spares(data, library):
    spares = []
    for row in read_table(os.path.join(data, "spares.tsv")):
        if row["master"] not in library.kind:
            raise InputError("spare %s has master %s, which the library list lacks" % (row["cell"], row["master"]))
        spares.append({"cell": row["cell"], "master": row["master"], "tie": row["tie"],
                       "place": (float(row["x_um"]), float(row["y_um"]))})
    return spares


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


# Island table

def islands_command(arguments):
    library = Library(os.path.join(arguments.data, "cells.tsv"))
    design = read_design(arguments.data)
    spares = read_spares(arguments.data, library)
    islands = find_islands(spares, arguments.islands)

    # Read the leaf clock nets. An ungated one is driven from its port through buffers and inverters alone.
    leaves = []
    for row in read_table(os.path.join(arguments.data, "clock_nets.tsv")):
        points = [tuple(float(value) for value in point.split(",")) for point in row["pins_um"].split()]
        leaves.append({"net": row["net"], "clock": row["clock"], "gated": row["root_kind"] != "port",
                       "root": row["root"], "arrival": number(row["arrival_ps"]), "points": points})
    clocks = sorted(set(leaf["clock"] for leaf in leaves))
    if not clocks:
        raise InputError("no leaf clock net was found")

    def nearest(centre, candidates):
        best = None
        for leaf in candidates:
            distance = min(manhattan(centre, point) for point in leaf["points"])
            if best is None or distance < best[1]:
                best = (leaf, distance)
        return best

    # Describe each island
    header = ["island", "x_um", "y_um", "kind", "tie_cell", "cells", "logic", "flops"]
    for clock in clocks:
        header += ["%s_leaf" % clock, "%s_distance_um" % clock, "%s_arrival_ps" % clock]
    header += ["gated_leaf", "gated_clock", "gate", "gated_distance_um", "functions"]
    rows = []
    problems = []
    for island in islands:
        functions = collections.Counter()
        logic = flops = 0
        for member in island["members"]:
            kind = library.kind[member["master"]]
            if kind == "register":
                flops += 1
            elif library.constant(member["master"]):
                continue
            else:
                logic += 1
            functions[library.name(member["master"])] += 1
        if not logic or not flops:
            problems.append("island %d holds %d logic cells and %d flops" % (island["number"], logic, flops))
        if len(island["members"]) < island["listed"]:
            problems.append("island %d holds %d of the %d spare cells that the flow listed"
                            % (island["number"], len(island["members"]), island["listed"]))
        row = [island["number"], "%.1f" % island["centre"][0], "%.1f" % island["centre"][1], island["kind"],
               island["tie"], len(island["members"]), logic, flops]
        for clock in clocks:
            found = nearest(island["centre"], [leaf for leaf in leaves if leaf["clock"] == clock and not leaf["gated"]])
            if found is None:
                problems.append("island %d has no ungated %s leaf net" % (island["number"], clock))
                row += ["-", "-", "-"]
                continue
            leaf, distance = found
            island.setdefault("clock_distance", {})[clock] = distance
            row += [leaf["net"], "%.1f" % distance, "-" if leaf["arrival"] is None else "%.1f" % leaf["arrival"]]
        found = nearest(island["centre"], [leaf for leaf in leaves if leaf["gated"]])
        if found is None:
            row += ["-", "-", "-", "-"]
        else:
            leaf, distance = found
            row += [leaf["net"], leaf["clock"], leaf["root"], "%.1f" % distance]
        row.append(" ".join("%s=%d" % item for item in sorted(functions.items())))
        rows.append(row)

    # Measure each register's distance to its nearest island
    distances = []
    for row in read_table(os.path.join(arguments.data, "registers.tsv")):
        if library.kind.get(row["master"]) != "register":
            continue
        place = (float(row["x_um"]), float(row["y_um"]))
        distances.append((min(manhattan(place, island["centre"]) for island in islands), row["register"]))
    if not distances:
        raise InputError("no register was found")
    farthest = max(distances)
    within99 = percentile([distance for distance, _ in distances], 0.99)

    # Write the table and the summary
    os.makedirs(arguments.out_dir, exist_ok=True)
    table = os.path.join(arguments.out_dir, "islands.tsv")
    with open(table, "w") as handle:
        handle.write("# Spare cell islands of %s, written by scripts/spares/spare_report.py\n" % design["database"])
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    kinds = collections.Counter(island["kind"] for island in islands)
    made = design["spares_made"]
    found = int(design["spares_found"])
    summary = [
        "database %s, parasitics from %s" % (design["database"], design["parasitics"]),
        "island list %s" % arguments.islands,
        "%d islands: %s; %d spare cells found by their pins, %s made by the flow"
        % (len(islands), ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), found, made),
        "every spare lies within %.1f um of its island's listed centre" % max(spare["offset"] for spare in spares),
        "logic cells per island %d to %d, flops per island %d to %d"
        % (min(row[6] for row in rows), max(row[6] for row in rows), min(row[7] for row in rows),
           max(row[7] for row in rows)),
        "every register has an island within %.1f um (%s), 99%% of the %d registers within %.1f um"
        % (farthest[0], farthest[1], len(distances), within99),
    ]
    for clock in clocks:
        reach = [island["clock_distance"][clock] for island in islands if clock in island.get("clock_distance", {})]
        if reach:
            summary.append("nearest ungated %s leaf net: %.1f um at the farthest island, %.1f um on average"
                           % (clock, max(reach), sum(reach) / len(reach)))
    if made != "-" and found < int(made):
        problems.append("%d of the %s spare cells that the flow made are no longer spares"
                        % (int(made) - found, made))
    if made == "-":
        problems.append("the database holds no count of the spares that the flow made")
    summary += ["FAIL: %s" % problem for problem in problems]
    summary.append("table in %s" % table)
    with open(os.path.join(arguments.out_dir, "islands.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for line in summary:
        print("spare-islands: %s" % line)
    return 1 if problems else 0


# Binding of patch cells to spares

def elmore(length, drive_resistance, load, resistance, capacitance):
    """Elmore delay of a driver through one wire of the given length into a load, in ps from kohm and fF."""
    # The timer's drive resistance is a driver's largest output slew over its largest load. A 10-90% slew is 2.2 RC,
    # so the driver's own resistance is that over 2.2, which matches the slope of the kit's delay tables against load.
    driver = drive_resistance / 2.2
    wire_resistance = resistance * length
    wire_capacitance = capacitance * length
    return driver * (wire_capacitance + load) + wire_resistance * (wire_capacitance / 2 + load)


def bind(cells, spares, library, anchors, wire, penalty):
    """Bind cells to free spares of their function, fewest candidates first, each at the least cost: the distance
    from its anchors' centroid, plus the penalty where the master differs, except for buffers and inverters."""
    by_function = collections.defaultdict(list)
    for spare in spares:
        by_function[library.function[spare["master"]]].append(spare)
    for cell in cells:
        cell["candidates"] = len(by_function.get(library.function[cell["master"]], []))
        places = [anchors[name]["place"] for name in cell["fanin"] + cell["fanout"] if name in anchors]
        cell["centroid"] = (sum(place[0] for place in places) / len(places),
                            sum(place[1] for place in places) / len(places)) if places else None
    free = set(spare["cell"] for spare in spares)
    order = sorted(cells, key=lambda cell: (cell["centroid"] is None, cell["candidates"], cell["release"],
                                            cell["cell"]))
    for cell in order:
        choices = [spare for spare in by_function.get(library.function[cell["master"]], []) if spare["cell"] in free]
        cell["spare"] = None
        if not choices:
            continue
        loose = library.buffer_or_inverter(cell["master"])

        def cost(spare):
            extra = 0.0 if loose or spare["master"] == cell["master"] else penalty
            distance = manhattan(spare["place"], cell["centroid"]) if cell["centroid"] else 0.0
            return (distance + extra, spare["island"], spare["cell"])

        spare = min(choices, key=cost)
        free.discard(spare["cell"])
        cell["spare"] = spare

        # Estimate each anchor's wire from the spare
        cell["anchor_rows"] = []
        for side, names in (("in", cell["fanin"]), ("out", cell["fanout"])):
            for name in names:
                if name not in anchors:
                    cell["anchor_rows"].append((side, name, None, None, None))
                    continue
                anchor = anchors[name]
                length = manhattan(spare["place"], anchor["place"])
                if side == "in":
                    delay = elmore(length, anchor["resistance"], library.input_capacitance[spare["master"]], *wire)
                else:
                    delay = elmore(length, library.drive[spare["master"]], anchor["capacitance"], *wire)
                cell["anchor_rows"].append((side, name, length, delay, anchor["slack"]))
    return cells


def binding_command(arguments):
    library = Library(os.path.join(arguments.data, "cells.tsv"))
    design = read_design(arguments.data)
    spares = read_spares(arguments.data, library)
    find_islands(spares, arguments.islands)
    logic_spares = [spare for spare in spares if library.kind[spare["master"]] == "logic"
                    and not library.constant(spare["master"])]
    wire = (float(design["wire_resistance_kohm_per_um"]), float(design["wire_capacitance_ff_per_um"]))
    anchors = {}
    missing_anchors = set()
    for row in read_table(os.path.join(arguments.data, "anchors.tsv")):
        if row["status"] != "found":
            missing_anchors.add(row["anchor"])
            continue
        if row["match"] not in ("exact", "base"):
            raise InputError("anchor %s was found by an unknown match, %s" % (row["anchor"], row["match"]))
        anchors[row["anchor"]] = {"place": (float(row["x_um"]), float(row["y_um"])), "slack": number(row["slack_ps"]),
                                  "capacitance": float(row["capacitance_ff"]),
                                  "resistance": float(row["resistance_kohm"]), "match": row["match"],
                                  "instance": row["instance"]}
    patch_rows = read_table(arguments.patch_cells)
    for row in patch_rows:
        if row["master"] not in library.function:
            raise InputError("patch cell %s has master %s, which the library list lacks" % (row["cell"], row["master"]))
        for name in (row["fanin_anchors"] + " " + row["fanout_anchors"]).split():
            if name != "-" and name not in anchors and name not in missing_anchors:
                raise InputError("anchor %s of %s was not looked up in the database" % (name, row["cell"]))

    os.makedirs(arguments.out_dir, exist_ok=True)
    report = ["database %s, parasitics from %s" % (design["database"], design["parasitics"]),
              "wire %.4f kohm and %.4f fF per um; Elmore delay of the driver through one straight wire of the "
              "Manhattan length from spare to anchor pin into the far pin" % wire]
    status = 0
    for scenario in arguments.scenario:
        name, _, releases = scenario.partition("=")
        releases = releases.split(",")
        cells = [{"release": row["release"], "cell": row["cell"], "master": row["master"],
                  "fanin": [item for item in row["fanin_anchors"].split() if item != "-"],
                  "fanout": [item for item in row["fanout_anchors"].split() if item != "-"]}
                 for row in patch_rows if row["release"] in releases]
        if not cells:
            raise InputError("no patch cell of release %s" % ", ".join(releases))
        bind(cells, logic_spares, library, anchors, wire, arguments.penalty)

        # Write one line a cell and one line an anchor
        cell_path = os.path.join(arguments.out_dir, "binding_%s.tsv" % name)
        anchor_path = os.path.join(arguments.out_dir, "binding_%s_anchors.tsv" % name)
        with open(cell_path, "w") as cell_file, open(anchor_path, "w") as anchor_file:
            cell_file.write("# Binding of the release %s patch cells to the spares of %s, written by "
                            "scripts/spares/spare_report.py\n" % (" and ".join(releases), design["database"]))
            cell_file.write("\t".join(["release", "cell", "master", "function", "candidates", "spare", "spare_master",
                                       "island", "anchors_found", "centroid_um", "distance_um", "worst_delay_ps",
                                       "worst_slack_ps", "margin_ps", "missing_anchors"]) + "\n")
            anchor_file.write("# Anchors of the release %s patch cells and their wires from the bound spares\n"
                              % " and ".join(releases))
            anchor_file.write("\t".join(["cell", "spare", "side", "anchor", "match", "instance", "distance_um",
                                         "delay_ps", "slack_ps", "margin_ps"]) + "\n")
            for cell in sorted(cells, key=lambda item: (item["release"], item["cell"])):
                spare = cell["spare"]
                missing = [item for item in cell["fanin"] + cell["fanout"] if item not in anchors]
                found = len(cell["fanin"]) + len(cell["fanout"]) - len(missing)
                rows = cell.get("anchor_rows", []) if spare else []
                measured = [row for row in rows if row[2] is not None]
                delays = [row[3] for row in measured]
                slacks = [row[4] for row in measured if row[4] is not None]
                margins = [row[4] - row[3] for row in measured if row[4] is not None]
                cell["worst_delay"] = max(delays) if delays else None
                cell["worst_slack"] = min(slacks) if slacks else None
                cell["margin"] = min(margins) if margins else None
                cell["found"] = found
                cell_file.write("\t".join(str(value) for value in [
                    cell["release"], cell["cell"], cell["master"], library.name(cell["master"]), cell["candidates"],
                    spare["cell"] if spare else "-", spare["master"] if spare else "-",
                    spare["island"] if spare else "-", "%d/%d" % (found, found + len(missing)),
                    "%.1f,%.1f" % cell["centroid"] if cell["centroid"] else "-",
                    "%.1f" % manhattan(spare["place"], cell["centroid"]) if spare and cell["centroid"] else "-",
                    "%.1f" % cell["worst_delay"] if cell["worst_delay"] is not None else "-",
                    "%.1f" % cell["worst_slack"] if cell["worst_slack"] is not None else "-",
                    "%.1f" % cell["margin"] if cell["margin"] is not None else "-",
                    " ".join(missing) or "-"]) + "\n")
                for side, anchor, length, delay, slack in rows:
                    match = anchors[anchor] if anchor in anchors else {"match": "missing", "instance": "-"}
                    anchor_file.write("\t".join([
                        cell["cell"], spare["cell"], side, anchor, match["match"], match["instance"],
                        "-" if length is None else "%.1f" % length, "-" if delay is None else "%.1f" % delay,
                        "-" if slack is None else "%.1f" % slack,
                        "-" if slack is None or delay is None else "%.1f" % (slack - delay)]) + "\n")

        # Sum up the scenario
        bound = [cell for cell in cells if cell["spare"]]
        unbound = [cell for cell in cells if not cell["spare"]]
        same = sum(1 for cell in bound if cell["spare"]["master"] == cell["master"])
        unanchored = [cell for cell in cells if cell["centroid"] is None]
        used = set(item for cell in cells for item in cell["fanin"] + cell["fanout"])
        lost = sorted(used - set(anchors))
        exact = sum(1 for name in used if name in anchors and anchors[name]["match"] == "exact")
        placed = [cell for cell in bound if cell["centroid"]]
        short = collections.Counter(library.name(cell["master"]) for cell in unbound)
        lines = ["release %s: %d cells, %d bound (%d to the same master), %d missing a spare of their function%s"
                 % (" and ".join(releases), len(cells), len(bound), same, len(unbound),
                    " (%s)" % ", ".join("%s %d" % item for item in sorted(short.items())) if short else "")]
        lines.append("release %s: %d anchors, %d matched exactly, %d by register name without the cell-type suffix, "
                     "%d missing from the database; %d cells with none found and bound without a place"
                     % (" and ".join(releases), len(used), exact, len(used) - exact - len(lost), len(lost),
                        len(unanchored)))
        if placed:
            worst_distance = max(placed, key=lambda cell: manhattan(cell["spare"]["place"], cell["centroid"]))
            with_delay = [cell for cell in placed if cell["worst_delay"] is not None]
            with_margin = [cell for cell in placed if cell["margin"] is not None]
            lines.append("release %s: farthest spare %.1f um from its anchors' centroid (%s on %s)"
                         % (" and ".join(releases), manhattan(worst_distance["spare"]["place"],
                                                               worst_distance["centroid"]),
                            worst_distance["cell"], worst_distance["spare"]["cell"]))
            if with_delay:
                worst_delay = max(with_delay, key=lambda cell: cell["worst_delay"])
                lines.append("release %s: worst wire delay %.1f ps (%s), worst anchor slack %.1f ps"
                             % (" and ".join(releases), worst_delay["worst_delay"], worst_delay["cell"],
                                min(cell["worst_slack"] for cell in with_margin) if with_margin else float("nan")))
            if with_margin:
                worst_margin = min(with_margin, key=lambda cell: cell["margin"])
                negative = sum(1 for cell in with_margin if cell["margin"] < 0)
                lines.append("release %s: worst slack less wire delay %.1f ps (%s), %d cells below zero"
                             % (" and ".join(releases), worst_margin["margin"], worst_margin["cell"], negative))
        lines.append("release %s: tables %s and %s" % (" and ".join(releases), cell_path, anchor_path))
        report += lines
        if unbound:
            status = 1

    # Name the functions of the patches that no spare offers
    functions = set(library.function[spare["master"]] for spare in logic_spares)
    absent = sorted(set(library.name(row["master"]) for row in patch_rows
                        if library.function[row["master"]] not in functions))
    report.append("functions of the patch cells without a spare: %s" % (", ".join(absent) or "none"))
    if absent:
        status = 1
    with open(os.path.join(arguments.out_dir, "binding.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        print("spare-binding: %s" % line)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("islands", "binding"):
        command = commands.add_parser(name)
        command.add_argument("--data", required=True, help="folder of the layout facts from spare_data.tcl")
        command.add_argument("--out-dir", required=True)
        command.add_argument("--islands", required=True, help="island list of the flow: number, centre, kind, cells")
    commands.choices["binding"].add_argument("--patch-cells", required=True)
    commands.choices["binding"].add_argument("--scenario", action="append", required=True,
                                             help="NAME=RELEASES, the releases separated by commas")
    commands.choices["binding"].add_argument("--penalty", type=float, default=10.0,
                                             help="um added to a spare of another master than the cell's")
    arguments = parser.parse_args()
    try:
        return islands_command(arguments) if arguments.command == "islands" else binding_command(arguments)
    except InputError as error:
        print("spare-%s: FAIL, %s" % (arguments.command, error))
        return 2


if __name__ == "__main__":
    sys.exit(main())
