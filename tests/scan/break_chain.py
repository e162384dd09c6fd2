#!/usr/bin/env python3
"""Bad input for scripts/scan_shift: a copy of a netlist with one scan flop's SI tied low."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
    if not flops:
        sys.exit(f"no scan flop in {source}")

    # a flop halfway down the file, so that the break lies inside some chain
    flop = flops[len(flops) // 2]
    body = flop.group(2)
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
    if count != 1:
        sys.exit(f"{flop.group(1)} has no SI connection")
    start, end = flop.span(2)
    open(target, "w").write(text[:start] + broken + text[end:])
    print(f"SI of {flop.group(1)} tied low")


if __name__ == "__main__":
    main()
