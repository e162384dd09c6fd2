#!/usr/bin/env python3
"""Markers of one DRC rule of the top against the pin shapes of a block's macros."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Sums of placements and pin offsets carry float rounding, far below the 1 nm grid.
TOLERANCE = 1e-6  # um
BIN = 10.0  # um


def read_lef(paths, layer, macros):
    """Sizes of every macro in the files, and the pin rectangles on the layer of the named ones."""
    sizes = {}
    pins = defaultdict(list)
    for path in paths:
        master = pin = None
        current_layer = None
        in_obs = in_properties = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) >= 2:
                    master, pin, in_obs = words[1], None, False
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin, current_layer = words[1], None
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "END" and len(words) >= 2 and words[1] == master:
                    master = pin = None
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 1 and in_obs:
                    in_obs = False
                elif in_obs or pin is None or master not in macros:
                    continue
                elif words[0] == "LAYER" and len(words) >= 2:
                    current_layer = words[1]
                elif current_layer != layer:
                    continue
                elif words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if len(values) != 4:
                        raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
                    x0, y0, x1, y1 = (float(value) for value in values)
                    pins[master].append((pin, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                elif words[0] in ("POLYGON", "PATH", "VIA"):
                    raise ValueError(f"{path}:{number}: {words[0]} in a pin on {layer} is not read")
    return sizes, pins


PLACEMENT = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_components(def_path, masters):
    """Placed instances of the given masters: name -> (master, x, y, orientation), in um."""
    units = None
    found = {}
    statement = ""
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if len(parts) < 3 or parts[0] != "-" or parts[2] not in masters:
                    continue
                match = PLACEMENT.search(" ".join(parts))
                if not match or units is None:
                    raise ValueError(f"{def_path}: no placement of {parts[1]} in: {' '.join(parts)}")
                x, y, orientation = match.groups()
                found[parts[1]] = (parts[2], int(x) / units, int(y) / units, orientation)
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    if not in_components:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return found


def place_box(box, origin, size, orientation):
    """A box in a master's own coordinates, placed at origin with the DEF orientation."""
    (x0, y0, x1, y1), (ox, oy), (width, height) = box, origin, size
    if orientation == "N":
        xs, ys = (x0, x1), (y0, y1)
    elif orientation == "FN":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orientation == "S":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    elif orientation == "FS":
        xs, ys = (x0, x1), (height - y1, height - y0)
    else:
        raise ValueError(f"orientation {orientation} is not handled")
    return (ox + xs[0], oy + ys[0], ox + xs[1], oy + ys[1])


def contains(outer, inner):
    return (outer[0] - TOLERANCE <= inner[0] and inner[2] <= outer[2] + TOLERANCE
            and outer[1] - TOLERANCE <= inner[1] and inner[3] <= outer[3] + TOLERANCE)


def bins_of(box):
    x0, y0, x1, y1 = box[0] - TOLERANCE, box[1] - TOLERANCE, box[2] + TOLERANCE, box[3] + TOLERANCE
    for column in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for row in range(int(y0 // BIN), int(y1 // BIN) + 1):
            yield column, row


def read_markers(path, rule):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != 5:
                    raise ValueError
                x0, y0, x1, y1 = (float(word) for word in words[1:])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}") from None
            if words[0] == rule:
                markers.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return markers


def read_drc_section(path, rule):
    """The DRC section of the top's sign-off report: whether the deck ran, and the rule's own status."""
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks") if isinstance(report, dict) else None
    section = checks.get("drc") if isinstance(checks, dict) else None
    if not isinstance(section, dict):
        raise ValueError(f"{path}: no drc section")
    items = {item.get("name"): item for item in section.get("items", []) if isinstance(item, dict)}
    deck = items.get("deck")
    if deck is None or deck.get("status") != "pass":
        raise ValueError(f"{path}: the drc section has no passed deck item, so the rule may not have run")
    return items.get(f"rule/{rule}", {}).get("status")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt of the top")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the top")
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layer", required=True, help="the rule's layer, whose pin shapes are taken")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-master", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        if args.rule.split(".")[0] != args.layer:
            raise ValueError(f"rule {args.rule} is not a rule of {args.layer}")
        rule_status = read_drc_section(args.report, args.rule)
        sizes, pins = read_lef(args.lef, args.layer, set(args.macros))
        for master in [args.block_master] + args.macros:
            if master not in sizes:
                raise ValueError(f"no SIZE of {master} in the LEF files")
        for master in args.macros:
            if not pins[master]:
                raise ValueError(f"no pin shape of {master} on {args.layer} in the LEF files")
        blocks = read_components(args.top_def, {args.block_master})
        macros = read_components(args.block_def, set(args.macros))
        if not blocks:
            raise ValueError(f"{args.top_def}: no instance of {args.block_master}")
        if not macros:
            raise ValueError(f"{args.block_def}: none of {', '.join(args.macros)} is placed")

        block_size = sizes[args.block_master]
        footprints = []
        shapes = defaultdict(list)
        for block, (_, bx, by, block_orientation) in sorted(blocks.items()):
            for macro, (master, mx, my, macro_orientation) in sorted(macros.items()):
                host = f"{block}/{macro}"
                footprint = place_box((0.0, 0.0) + sizes[master], (mx, my), sizes[master], macro_orientation)
                footprints.append((host, place_box(footprint, (bx, by), block_size, block_orientation)))
                for pin, box in pins[master]:
                    own = place_box(box, (mx, my), sizes[master], macro_orientation)
                    placed = place_box(own, (bx, by), block_size, block_orientation)
                    for key in bins_of(placed):
                        shapes[key].append((placed, master, pin))

        markers = read_markers(args.violations, args.rule)
    except (OSError, ValueError, KeyError) as error:
        print(f"drc_markers: FAIL ({error})")
        return 1

    if not markers and rule_status == "fail":
        print(f"{args.rule}: the sign-off report fails the rule, but {args.violations} lists no marker of it")
        print("drc_markers: FAIL")
        return 1

    by_pin = defaultdict(int)
    off_pins = []
    for marker in markers:
        column, row = int(marker[0] // BIN), int(marker[1] // BIN)
        hit = next(((master, pin) for box, master, pin in shapes.get((column, row), []) if contains(box, marker)), None)
        if hit is None:
            host = next((name for name, box in footprints if contains(box, marker)), None)
            off_pins.append((marker, host))
        else:
            by_pin[hit] += 1

    inside = len(markers) - len(off_pins)
    noun = "marker" if len(markers) == 1 else "markers"
    print(f"{args.rule}: {len(markers)} {noun}, {inside} inside {args.layer} pin shapes of "
          f"{', '.join(args.macros)} in the {len(blocks)} instances of {args.block_master}, "
          f"{len(off_pins)} off them")
    for (master, pin), count in sorted(by_pin.items()):
        print(f"  {master} {pin}: {count}")
    for (x0, y0, x1, y1), host in off_pins:
        where = f"in the footprint of {host}" if host else "outside every macro footprint"
        print(f"  off pins: {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {where}")
    if not markers:
        print(f"  the deck ran and reported no marker of {args.rule}")
    if off_pins:
        print("drc_markers: FAIL")
        return 1
    print("drc_markers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
