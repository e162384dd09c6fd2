#!/usr/bin/env python3
"""Writes one marker inside a macro's footprint in the top but off its pins, from the layouts."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import drc_markers  # noqa: E402

HEIGHT = 0.096  # um, a marker as tall as the supply bars that the rule reports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block", required=True, help="instance of the block in the top")
    parser.add_argument("--macro", required=True, help="instance of the macro in the block")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = drc_markers.read_components(args.top_def, {"lzms_engine"})
    sizes, _ = drc_markers.read_lef(args.lef, args.layer, set())
    macros = drc_markers.read_components(args.block_def, set(sizes))
    master, mx, my, macro_orientation = macros[args.macro]
    _, pins = drc_markers.read_lef(args.lef, args.layer, {master})
    _, bx, by, block_orientation = blocks[args.block]

    def in_top(box):
        own = drc_markers.place_box(box, (mx, my), sizes[master], macro_orientation)
        return drc_markers.place_box(own, (bx, by), sizes["lzms_engine"], block_orientation)

    footprint = in_top((0.0, 0.0) + sizes[master])
    shapes = [in_top(box) for _, box in pins[master]]
    x = round((footprint[0] + footprint[2]) / 2, 3)
    y = footprint[1] + 1.0
    while y + HEIGHT < footprint[3] - 1.0:
        marker = (x, round(y, 3), x, round(y + HEIGHT, 3))
        if not any(drc_markers.contains(box, marker) for box in shapes):
            with open(args.out, "w") as handle:
                handle.write(f"{args.rule} {marker[0]:.3f} {marker[1]:.3f} {marker[2]:.3f} {marker[3]:.3f}\n")
            return 0
        y += 0.048
    print(f"no point off the pins of {args.block}/{args.macro}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
