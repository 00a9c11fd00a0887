#!/usr/bin/env python3
# Hand-off constraints with one port's budget moved or its name misspelt

import re
import sys


def main():
    action, source, target, port = sys.argv[1:5]
    text = open(source).read()
    single = re.escape(f"[get_ports {port}]")

    # Add to the port's -max budget, or spell the port wrong in each of its delays
    if action == "move":
        step = float(sys.argv[5])
        pattern = re.compile(rf"^(set_(?:input|output)_delay -clock \w+ -max )(-?[\d.]+)( {single})$", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + step:.3f}{match.group(3)}", text)
        done = f"-max budget of {port} moved by {step:+g} ps"
    elif action == "misspell":
        pattern = re.compile(rf"^(set_(?:input|output)_delay .* \[get_ports ){re.escape(port)}(\])$", re.M)
        text, count = pattern.subn(rf"\g<1>{port}x\g<2>", text)
        done = f"{port} spelt {port}x"
    else:
        raise SystemExit(f"bad_sdc: FAIL unknown action {action}")
    if count < 1:
        raise SystemExit(f"bad_sdc: FAIL no delay of {port} in {source}")
    open(target, "w").write(text)
    print(f"bad_sdc: {done} in {target}, {count} of its delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
