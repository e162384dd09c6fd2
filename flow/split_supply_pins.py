#!/usr/bin/env python3
"""Copy a block's LEF with each supply pin shape cut into pieces of at most
one length along its long side.

The top's static IR analysis draws a block's current at the middle of each of
its supply pin shapes. With each M6 strap stated as one shape, an engine's
whole current would enter at the middle of its straps; in pieces, it enters
along them, as the engine draws it. The pieces abut, so the metal is the same.
"""

import argparse
import math
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def pieces(low, high, length, grid):
    count = max(1, math.ceil((high - low) / length - 1e-9))
    cuts = [low]
    for index in range(1, count):
        cuts.append(round((low + (high - low) * index / count) / grid) * grid)
    cuts.append(high)
    return list(zip(cuts, cuts[1:]))


def split(lines, length, grid, layers):
    out = []
    in_pin = False
    supply = False
    layer = None
    split_count = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin, supply, layer = True, False, None
        elif words[:1] == ["END"] and in_pin and len(words) == 2:
            in_pin = False
        elif in_pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if in_pin and supply and match and layer in layers:
            indent = match.group(1)
            x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
            if x1 - x0 >= y1 - y0:
                parts = [(a, y0, b, y1) for a, b in pieces(x0, x1, length, grid)]
            else:
                parts = [(x0, a, x1, b) for a, b in pieces(y0, y1, length, grid)]
            split_count += len(parts) > 1
            for part in parts:
                out.append("%sRECT %s ;\n" % (indent, " ".join("%.3f" % v for v in part)))
            continue
        out.append(line)
    return out, split_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--length", type=float, required=True, help="um")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--grid", type=float, default=0.001)
    args = parser.parse_args()

    with open(args.lef) as source:
        lines = source.readlines()
    out, count = split(lines, args.length, args.grid, set(args.layers))
    if count == 0:
        sys.exit("split_supply_pins: no supply shape on %s longer than %g um in %s"
                 % (" ".join(args.layers), args.length, args.lef))
    with open(args.out, "w") as target:
        target.write("# Written by flow/split_supply_pins.py from %s\n" % args.lef)
        target.writelines(out)
    print("split_supply_pins: %d shapes cut into pieces of at most %g um" % (count, args.length))


if __name__ == "__main__":
    main()
