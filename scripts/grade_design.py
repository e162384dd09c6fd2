#!/usr/bin/env python3
"""A speed grade's design description: release 1.0's, with the core clock's
period and target set to the grade's. The bench takes the first clock's
period as +period_ns, so the grade's bench runs at the grade's clock.

    grade_design.py --period-ns 1.0 IN.json OUT.json

The output is written only when its content changes.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()
    design = json.load(open(args.source))
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"{args.source}: {len(clocks)} clocks on port {args.clock}, not one")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"
    try:
        if open(args.out).read() == text:
            return
    except OSError:
        pass
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
