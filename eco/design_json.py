#!/usr/bin/env python3
"""Design description of the patched copy, for the sign-off configuration of the ECO."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description="Point design.json at a patched copy of the RTL, bench and cases.")
    parser.add_argument("design", help="design.json of the released block")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("out", help="design description to write")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    prefix = arguments.copy.rstrip("/") + "/"
    design["files"] = [prefix + path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["data"] = [prefix + path for path in bench["data"]]

    # The bench reads its cases from tests/cases unless +cases names another folder
    bench["plusargs"] = ["%s +cases=%stests/cases" % (plusargs, prefix) for plusargs in bench["plusargs"]]
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("design_json: %s points at %s" % (arguments.out, prefix))


if __name__ == "__main__":
    main()
