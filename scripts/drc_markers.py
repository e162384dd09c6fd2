#!/usr/bin/env python3
"""Where the top's markers of one DRC rule lie: inside the footprints of the
macros that a hardened block places, or elsewhere.

The sign-off run of the top takes only the top's own SRAM macros as black
boxes, while the engine's run takes its own macros as black boxes too. This
check stands in for that one rule at the top: it passes only if every marker
of the rule lies inside a footprint of one of the named macros, placed inside
an instance of the block. A missing or unparsed file fails it.
"""

import argparse
import re
import sys

TOLERANCE = 0.001  # um


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                elif master and words[:1] == ["END"] and words[1:2] == [master]:
                    master = None
    return sizes


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(def_path, masters):
    """Placed instances of the given masters: name -> (master, x, y, orient) in um."""
    units = None
    found = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.search(line)
                if match and match.group(2) in masters:
                    if units is None:
                        raise ValueError(f"{def_path}: no UNITS line before COMPONENTS")
                    name, master, x, y, orient = match.groups()
                    found[name] = (master, int(x) / units, int(y) / units, orient)
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    return found


def place_box(box, origin, size, orient):
    """A box in a block's own coordinates, placed at origin with the orientation."""
    (x0, y0, x1, y1), (ox, oy), (width, height) = box, origin, size
    if orient == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orient == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orient == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orient == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (ox + xs[0], oy + ys[0], ox + xs[1], oy + ys[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt of the top")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-master", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        for master in [args.block_master] + args.macros:
            if master not in sizes:
                raise ValueError(f"no SIZE of {master} in the LEF files")
        blocks = read_components(args.top_def, {args.block_master})
        macros = read_components(args.block_def, set(args.macros))
        if not blocks:
            raise ValueError(f"{args.top_def}: no instance of {args.block_master}")
        if not macros:
            raise ValueError(f"{args.block_def}: none of {', '.join(args.macros)} is placed")
        footprints = []
        for block, (_, bx, by, borient) in sorted(blocks.items()):
            for macro, (master, mx, my, morient) in sorted(macros.items()):
                own = place_box((0.0, 0.0) + sizes[master], (mx, my), sizes[master], morient)
                footprints.append((f"{block}/{macro}",
                                   place_box(own, (bx, by), sizes[args.block_master], borient)))
        markers = []
        with open(args.violations) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    raise ValueError(f"{args.violations}:{number}: unparsed line: {line.strip()}")
                if words[0] == args.rule:
                    markers.append(tuple(float(value) for value in words[1:]))
    except (OSError, ValueError) as error:
        print(f"drc_markers: FAIL ({error})")
        return 1

    outside = []
    hosts = set()
    for marker in markers:
        x0, y0, x1, y1 = min(marker[0], marker[2]), min(marker[1], marker[3]), \
            max(marker[0], marker[2]), max(marker[1], marker[3])
        host = next((name for name, (fx0, fy0, fx1, fy1) in footprints
                     if fx0 - TOLERANCE <= x0 and x1 <= fx1 + TOLERANCE
                     and fy0 - TOLERANCE <= y0 and y1 <= fy1 + TOLERANCE), None)
        if host is None:
            outside.append(marker)
        else:
            hosts.add(host)
    print(f"{args.rule}: {len(markers)} markers, {len(markers) - len(outside)} inside the footprints of "
          f"{', '.join(args.macros)} in the {len(blocks)} instances of {args.block_master} "
          f"({len(hosts)} of {len(footprints)} footprints hold some), {len(outside)} elsewhere")
    for marker in outside[:10]:
        print(f"  outside: ({marker[0]}, {marker[1]}) ({marker[2]}, {marker[3]})")
    if outside:
        print("drc_markers: FAIL")
        return 1
    print("drc_markers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
