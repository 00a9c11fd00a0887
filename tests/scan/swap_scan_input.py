#!/usr/bin/env python3
# Netlist copy with two scan inputs swapped

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()

    # Swap the SI nets of the first and the last scan flop whose scan input is not on a tie cell's net
    tied = set(re.findall(r"^\s*TIE\w+\s+\S+\s*\(\s*\.[HL]\(([^)]*)\)", text, re.M))
    flops = [flop for flop in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\([^;]*?\.SI\(([^)]*)\)", text, re.M | re.S)
             if flop.group(2) not in tied]
    if len(flops) < 2:
        raise SystemExit(f"swap_scan_input: {source} has {len(flops)} scan flops")
    first, last = flops[0], flops[-1]
    text = (text[:first.start(2)] + last.group(2) + text[first.end(2):last.start(2)] + first.group(2) + text[last.end(2):])
    open(target, "w").write(text)
    print(f"swap_scan_input: SI of {first.group(1)} and {last.group(1)} swapped, written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
