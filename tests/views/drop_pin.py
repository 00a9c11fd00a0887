#!/usr/bin/env python3
# Abstract view with one pin removed

import re
import sys


def main():
    source, target, pin = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()

    # Cut the pin's whole PIN ... END block
    pattern = re.compile(rf"^\s*PIN {re.escape(pin)}\s*\n.*?^\s*END {re.escape(pin)}\s*\n", re.M | re.S)
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        raise SystemExit(f"drop_pin: FAIL no pin {pin} in {source}")
    open(target, "w").write(text)
    print(f"drop_pin: pin {pin} removed in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
