#!/usr/bin/env python3
"""Signal pins of a routed DEF: write them to a pin file, or compare a DEF with one.

    pins.py extract --def RELEASE.def --out LEVEL.pins
    pins.py compare --pins LEVEL.pins --def GRADE.def

A pin file has one line a pin: name, layer, the shape's corners in database
units as placed on the die (xl yl xh yh), and the placement status. Supply
pins are left out. The comparison fails on a pin that is missing on either
side, or on another layer, shape or place.
"""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class InputError(Exception):
    pass


def read_def_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    start = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not start or not end:
        raise InputError(f"{path}: no PINS section")
    entries = text[start.end():end.start()].split(";")
    pins = {}
    for entry in entries:
        if not entry.strip():
            continue
        head = PIN_START.match(entry.strip().splitlines()[0])
        if not head:
            raise InputError(f"{path}: unparsed pin entry: {entry.strip()[:60]}")
        name = head.group(1).replace("\\", "")
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layers = LAYER.findall(entry)
        placed = PLACED.search(entry)
        if len(layers) != 1 or not placed:
            raise InputError(f"{path}: pin {name} has {len(layers)} shapes and "
                             f"{'a' if placed else 'no'} placement; one of each is read")
        status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        if orient != "N":
            raise InputError(f"{path}: pin {name} is placed {orient}; only N is read")
        layer, xl, yl, xh, yh = layers[0][0], *map(int, layers[0][1:])
        pins[name] = (layer, x + xl, y + yl, x + xh, y + yh, status)
    if len(pins) == 0:
        raise InputError(f"{path}: no signal pin")
    return pins


def read_pin_file(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        name, layer, *box, status = words
        pins[name] = (layer, *map(int, box), status)
    if not pins:
        raise InputError(f"{path}: no pin")
    return pins


def extract(args):
    pins = read_def_pins(args.def_path)
    lines = [f"# signal pins of {args.source or args.def_path}, written by scripts/pins.py extract",
             "# name layer xl yl xh yh status (database units, as placed on the die)"]
    lines += [" ".join([name, pin[0], *map(str, pin[1:5]), pin[5]]) for name, pin in sorted(pins.items())]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pins: {len(pins)} written to {args.out}")
    return 0


def compare(args):
    wanted = read_pin_file(args.pins)
    found = read_def_pins(args.def_path)
    differing = 0
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            print(f"FAIL {name}: missing in {args.def_path}")
        elif name not in wanted:
            print(f"FAIL {name}: not in {args.pins}")
        elif found[name][:5] != wanted[name][:5]:
            print(f"FAIL {name}: {' '.join(map(str, found[name][:5]))}, "
                  f"not {' '.join(map(str, wanted[name][:5]))}")
        else:
            continue
        differing += 1
    if differing:
        print(f"pins: FAIL ({differing} of {len(wanted)} pins differ from {args.pins})")
        return 1
    print(f"pins: PASS ({len(wanted)} pins on the layers, shapes and places of {args.pins})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("extract")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--source", help="what the DEF is, for the file's first line")
    check = commands.add_parser("compare")
    check.add_argument("--pins", required=True)
    check.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    try:
        return extract(args) if args.command == "extract" else compare(args)
    except InputError as error:
        print(f"FAIL {error}")
        print("pins: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
