#!/usr/bin/env python3
"""Bad input for scripts/pins.py compare: a DEF with one pin moved (database units).

    shift_pin.py SOURCE.def TARGET.def NAME DX DY
"""

import re
import sys


def main():
    source, target, name = sys.argv[1:4]
    dx, dy = int(sys.argv[4]), int(sys.argv[5])
    text = open(source).read()
    pin = re.compile(rf"(^\s*- {re.escape(name)} \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )", re.S | re.M)
    found = pin.search(text)
    if not found:
        sys.exit(f"pin {name} not found in {source}")
    x, y = int(found.group(2)), int(found.group(3))
    moved = text[:found.start()] + f"{found.group(1)}{x + dx} {y + dy}{found.group(4)}" + text[found.end():]
    open(target, "w").write(moved)


if __name__ == "__main__":
    main()
