#!/usr/bin/env python3
"""DEF of the ECO with only its new cells, the macros and the nets routed again, for a picture."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Cut a DEF down to the ECO's new cells, the macros and its nets.")
    parser.add_argument("def_file", help="final DEF of the ECO")
    parser.add_argument("plan", help="plan of the ECO, as eco/netlist_patch.py writes it")
    parser.add_argument("out", help="DEF to write")
    arguments = parser.parse_args()

    with open(arguments.plan) as handle:
        plan = json.load(handle)
    cells = set(cell["name"] for cell in plan["created"])
    nets = set(plan["rerouted_nets"])
    kept_cells = 0
    kept_nets = 0
    section = None
    keep = True
    lines = []
    with open(arguments.def_file) as handle:
        for line in handle:
            word = line.split()[0] if line.split() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = word
                lines.append(line)
                continue
            if word == "END" and line.split()[1:2] == [section]:
                section = None
                lines.append(line)
                continue
            if section in ("COMPONENTS", "NETS") and word == "-":
                name = line.split()[1]
                if section == "COMPONENTS":
                    keep = name in cells or line.split()[2].startswith("faker")
                    kept_cells += keep and name in cells
                else:
                    keep = name in nets
                    kept_nets += keep
            if section == "SPECIALNETS":
                continue
            if section in ("COMPONENTS", "NETS") and not keep and word not in ("COMPONENTS", "NETS"):
                continue
            lines.append(line)

    # Drop the connections of the kept nets, since most of their cells are left out, and keep their wires
    text = "".join(lines)
    head, rest = text.split("\nNETS ", 1)
    nets_text, tail = rest.split("\nEND NETS", 1)
    blocks = nets_text.split("\n    - ")
    for index in range(1, len(blocks)):
        name, _, body = blocks[index].partition(" ")
        connections, plus, routing = body.partition("+")
        blocks[index] = name + " " + plus + routing if plus else name + " ;"
    text = head + "\nNETS " + "\n    - ".join(blocks) + "\nEND NETS" + tail
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("picture_def: %d new cells and %d nets kept in %s" % (kept_cells, kept_nets, arguments.out))


if __name__ == "__main__":
    main()
