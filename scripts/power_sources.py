#!/usr/bin/env python3
"""Feed points of a level's supply straps, as sign-off's [power] sources.

A level is fed where the straps of the level above cross its own top straps:
for the engine, where the top's M7 straps pass over the engine's M6 straps;
for the top, where an M8 grid of a given pitch would pass over its M7 straps.
"""

import argparse
import re
import sys
from collections import defaultdict


def read_straps(path, layer):
    """Supply straps of one layer in a DEF: net -> [(x1, y1, x2, y2)] in um."""
    units = 1000
    straps = defaultdict(list)
    net = None
    in_special = False
    pattern = re.compile(rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net:
                for width, x1, y1, x2, y2 in pattern.findall(line):
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    half = int(width) / 2
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    straps[net].append(tuple(value / units for value in box))
    return straps


def instance_origin(path, instance):
    with open(path) as handle:
        for line in handle:
            found = re.match(rf"\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) N\b", line)
            if found:
                return int(found.group(1)) / 1000, int(found.group(2)) / 1000
    sys.exit(f"{path}: {instance} is not placed upright (N)")


def crossings(horizontal, vertical):
    """Centres of the overlaps of horizontal and vertical straps, rounded to 1 nm."""
    points = set()
    for hx1, hy1, hx2, hy2 in horizontal:
        for vx1, vy1, vx2, vy2 in vertical:
            x = (vx1 + vx2) / 2
            y = (hy1 + hy2) / 2
            if hx1 <= x <= hx2 and vy1 <= y <= vy2:
                points.add((round(x, 3), round(y, 3)))
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--layer", required=True, help="the level's top strap layer")
    parser.add_argument("--above", help="DEF of the level above, whose straps cross these")
    parser.add_argument("--above-layer", help="strap layer of the level above")
    parser.add_argument("--instance", help="this level's instance in the level above")
    parser.add_argument("--pitch", type=float, help="pitch of an upper grid of horizontal straps, um")
    parser.add_argument("--offset", type=float, default=0.0, help="first VDD strap of that grid, um")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--toml", help="sign-off configuration whose sources lines are replaced")
    args = parser.parse_args()

    own = read_straps(args.def_file, args.layer)
    lines = {}
    for net in args.nets:
        if net not in own:
            sys.exit(f"{args.def_file}: no {args.layer} straps on {net}")
        if args.above:
            x0, y0 = instance_origin(args.above, args.instance)
            above = read_straps(args.above, args.above_layer)
            vertical = [(x1 - x0, y1 - y0, x2 - x0, y2 - y0) for x1, y1, x2, y2 in above[net]]
            points = crossings(own[net], vertical)
        else:
            # an upper grid of horizontal straps, VSS half a pitch above VDD
            top = max(box[3] for boxes in own.values() for box in boxes)
            first = args.offset + args.nets.index(net) * args.pitch / 2
            grid = []
            y = first
            while y <= top:
                grid.append((-1e9, y, 1e9, y))
                y += args.pitch
            points = crossings(grid, own[net])
        if not points:
            sys.exit(f"no feed point on {net}")
        cells = ", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points)
        lines[net] = f"sources.{net} = [{cells}]"
        print(f"{net}: {len(points)} feed points")

    if not args.toml:
        print("\n".join(lines.values()))
        return
    with open(args.toml) as handle:
        text = handle.read().splitlines()
    replaced = set()
    for index, line in enumerate(text):
        for net, new in lines.items():
            if line.startswith(f"sources.{net} ="):
                text[index] = new
                replaced.add(net)
    missing = set(lines) - replaced
    if missing:
        sys.exit(f"{args.toml}: no sources line for {' '.join(sorted(missing))}")
    with open(args.toml, "w") as handle:
        handle.write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
