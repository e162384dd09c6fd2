#!/usr/bin/env python3
"""Picture of a revision's routed engine with the ECO's added cells marked.

Reads the revision's GDS and DEF and the ECO's change report
(eco_changes.rpt, its "added" list), draws the layout with KLayout and a
square frame around each added cell, and writes a PNG.

Usage: eco_picture.py --gds G --def D --changes R --png P [--size 1400]
"""
import argparse
import re
import sys


def added_cells(report):
    names = []
    in_added = False
    with open(report) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line == "added":
                in_added = True
                continue
            if in_added:
                if not line.strip():
                    break
                names.append(line.split()[0].replace("\\", ""))
    return names


def placements(def_path, names):
    wanted = set(names)
    found = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in wanted:
                found[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return units, found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=1400)
    args = parser.parse_args()

    import klayout.db as db
    import klayout.lay as lay

    names = added_cells(args.changes)
    if not names:
        print(f"eco_picture: FAIL no added cells in {args.changes}")
        return 1
    units, found = placements(args.def_path, names)
    missing = [name for name in names if name not in found]
    if units is None or missing:
        print(f"eco_picture: FAIL {len(missing)} added cells not placed in {args.def_path}: {' '.join(missing[:5])}")
        return 1

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    marker = layout.layer(db.LayerInfo(10000, 0, "eco"))
    half = int(1.5 / layout.dbu)
    for x, y in found.values():
        cx = int(round(x / units / layout.dbu))
        cy = int(round(y / units / layout.dbu))
        box = db.Box(cx - half, cy - half, cx + half, cy + half)
        top.shapes(marker).insert(box)
    view.add_missing_layers()
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    # routing on M3 and M4 in grey, so that the macros and the logic show;
    # the other layers hidden
    shown = {30: 0xb0b0b0, 40: 0xd0d0d0}
    for props in view.each_layer():
        if props.source_layer == 10000:
            props.fill_color = 0xff0000
            props.frame_color = 0xff0000
            props.dither_pattern = 0
            props.width = 2
        elif props.source_layer in shown and props.source_datatype == 0:
            props.fill_color = shown[props.source_layer]
            props.frame_color = shown[props.source_layer]
            props.dither_pattern = 0
        else:
            props.visible = False
    view.zoom_fit()
    width = args.size
    height = int(width * top.bbox().height() / max(1, top.bbox().width()))
    view.save_image(args.png, width, height)
    print(f"eco_picture: {len(found)} added cells marked in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
