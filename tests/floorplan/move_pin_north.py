#!/usr/bin/env python3
"""Bad input for scripts/check_floorplan.py: a placed DEF with one pin moved to the north edge."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    name = sys.argv[3] if len(sys.argv) > 3 else "in_valid"
    text = open(source).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, _, x1, y1 = (int(v) for v in die.groups())
    pin = re.compile(rf"(^\s*- {re.escape(name)} \+ NET .*?\+ PLACED \( )-?\d+ -?\d+( \) )\w+( ;)", re.S | re.M)
    moved, count = pin.subn(rf"\g<1>{(x0 + x1) // 2} {y1}\g<2>S\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"pin {name} not found in {source}")
    open(target, "w").write(moved)


if __name__ == "__main__":
    main()
