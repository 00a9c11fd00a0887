#!/usr/bin/env python3
# Module prefix for an RTL copy

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(module|package)\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module and package they declare renamed.")
    parser.add_argument("--prefix", required=True, help="text put before each declared name, such as r20_")
    parser.add_argument("--out", required=True, help="folder for the renamed files")
    parser.add_argument("files", nargs="+", help="RTL files of one copy")
    arguments = parser.parse_args()

    sources = {}
    for path in arguments.files:
        try:
            with open(path) as handle:
                sources[path] = handle.read()
        except OSError as error:
            print(f"prefix_modules: FAIL cannot read {path}: {error}")
            return 1

    # Collect the names that the copy declares
    names = set()
    for path, text in sources.items():
        declared = [match.group(2) for match in DECLARATION.finditer(text)]
        if not declared:
            print(f"prefix_modules: FAIL {path} declares no module or package")
            return 1
        names.update(declared)

    # Rename every whole-word use, which leaves the cell and memory models that the copy only instantiates
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    os.makedirs(arguments.out, exist_ok=True)
    uses = 0
    for path, text in sources.items():
        renamed, count = pattern.subn(lambda match: arguments.prefix + match.group(1), text)
        uses += count
        out_path = os.path.join(arguments.out, arguments.prefix + os.path.basename(path))
        with open(out_path, "w") as handle:
            handle.write(renamed)

    print(f"prefix_modules: {len(sources)} files, {len(names)} names, {uses} uses renamed with {arguments.prefix} "
          f"in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
