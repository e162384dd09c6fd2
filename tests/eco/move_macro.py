#!/usr/bin/env python3
"""Copy of a DEF with one component moved east."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--dx", type=int, required=True, help="DEF units")
    args = parser.parse_args()

    place = re.compile(r"(\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
    moved = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:2] == ["-", args.instance]:
                line, count = place.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + args.dx}{m.group(3)}", line)
                moved += count
            target.write(line)
    if moved != 1:
        print(f"move_macro: {args.instance} was placed {moved} times in {args.source}, not once")
        return 1
    print(f"move_macro: {args.instance} moved by {args.dx} units into {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
