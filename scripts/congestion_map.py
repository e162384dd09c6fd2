#!/usr/bin/env python3
"""Congestion map of a global route, drawn as a PNG.

Each gcell is coloured by the fullest of its routing layers: the nets whose
guides cover it on a layer, over the tracks that cross it there. Tracks under
a macro's obstructions are taken away; supply straps are not.
"""

import argparse
import bisect
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_def(path):
    """Die, gcell grid, tracks and placed components of a DEF."""
    die = None
    units = 1000
    grid = {"X": [], "Y": []}
    tracks = defaultdict(list)
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "GCELLGRID":
                grid[words[1]].append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] == "TRACKS":
                axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                for layer in words[words.index("LAYER") + 1:-1]:
                    tracks[layer].append((axis, start, count, step))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    components.append((words[1], words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return units, die, grid, tracks, components


def grid_lines(entries, low, high):
    """Gcell edges along one axis, from the DEF's GCELLGRID entries."""
    lines = set()
    for start, count, step in entries:
        lines.update(start + index * step for index in range(count))
    lines.update((low, high))
    return sorted(line for line in lines if low <= line <= high)


def read_directions(path):
    """Preferred direction of each routing layer of a technology LEF."""
    directions = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words and words[0] == "DIRECTION":
                directions[layer] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return directions


def read_lef_macros(paths, units):
    """Size and obstructed routing layers of each macro, in DEF units."""
    macros = {}
    for path in paths:
        name = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0, 0), "obs": set()}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                elif name and words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "END":
                    in_obs = False
                elif in_obs and words[0] == "LAYER":
                    macros[name]["obs"].add(words[1])
    return macros


def read_guides(path):
    """Sets of (layer, box) per net from a route guide file."""
    guides = defaultdict(set)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and net is not None:
                guides[net].add((words[4], tuple(int(value) for value in words[:4])))
    return guides


def cells_of(lines, low, high):
    """Indexes of the gcells that [low, high) overlaps along one axis."""
    first = min(max(bisect.bisect_right(lines, low) - 1, 0), len(lines) - 2)
    last = min(max(bisect.bisect_left(lines, high) - 1, first), len(lines) - 2)
    return range(first, last + 1)


def colour(share):
    """Blue through green and yellow to red at 100% and over."""
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 150, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    if share >= 1.0:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--tech-lef", required=True, help="for the layers' directions")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their size and obstructions")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers to count")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--report", help="text summary")
    parser.add_argument("png")
    args = parser.parse_args()

    units, die, grid, tracks, components = read_def(args.def_file)
    xs = grid_lines(grid["X"], die[0], die[2])
    ys = grid_lines(grid["Y"], die[1], die[3])
    columns, rows = len(xs) - 1, len(ys) - 1
    macros = read_lef_macros(args.lef, units)
    directions = read_directions(args.tech_lef)

    # tracks that cross each gcell, by layer
    capacity = {}
    for layer in args.layers:
        if layer not in tracks:
            sys.exit(f"{args.def_file}: no tracks on {layer}")
        table = [[0] * columns for _ in range(rows)]
        for axis, start, count, step in tracks[layer]:
            # tracks at Y positions run horizontally and cross the gcells of a row
            if (axis == "Y") != (directions.get(layer) == "HORIZONTAL"):
                continue
            lines, cross = (ys, rows) if axis == "Y" else (xs, columns)
            per_cell = [0] * cross
            for index in range(count):
                cell = bisect.bisect_right(lines, start + index * step) - 1
                if 0 <= cell < cross:
                    per_cell[cell] += 1
            for row in range(rows):
                for column in range(columns):
                    table[row][column] += per_cell[row] if axis == "Y" else per_cell[column]
        capacity[layer] = table

    # macros take their obstructed layers' tracks
    outlines = []
    for name, master, x, y, orient in components:
        if master not in macros:
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((x, y, x + width, y + height))
        for layer in macros[master]["obs"] & set(args.layers):
            for row in cells_of(ys, y, y + height):
                for column in cells_of(xs, x, x + width):
                    capacity[layer][row][column] = 0

    # demand: the nets whose guides cover a gcell on a layer
    demand = {layer: defaultdict(int) for layer in args.layers}
    for net, boxes in read_guides(args.guides).items():
        covered = defaultdict(set)
        for layer, (x1, y1, x2, y2) in boxes:
            if layer not in demand:
                continue
            for row in cells_of(ys, y1, y2):
                for column in cells_of(xs, x1, x2):
                    covered[layer].add((row, column))
        for layer, places in covered.items():
            for place in places:
                demand[layer][place] += 1

    share = [[0.0] * columns for _ in range(rows)]
    counts = {layer: 0 for layer in args.layers}
    for layer in args.layers:
        for (row, column), nets in demand[layer].items():
            tracks_here = capacity[layer][row][column]
            value = nets / tracks_here if tracks_here else (1.0 if nets else 0.0)
            share[row][column] = max(share[row][column], value)
            if value > 1.0:
                counts[layer] += 1

    # picture: north up, macros outlined in white
    scale = args.scale
    pixels = [[(0, 0, 0)] * (columns * scale) for _ in range(rows * scale)]
    for row in range(rows):
        for column in range(columns):
            rgb = colour(share[row][column])
            for dy in range(scale):
                line = pixels[(rows - 1 - row) * scale + dy]
                for dx in range(scale):
                    line[column * scale + dx] = rgb
    for x1, y1, x2, y2 in outlines:
        first_column, last_column = cells_of(xs, x1, x2)[0], cells_of(xs, x1, x2)[-1]
        first_row, last_row = cells_of(ys, y1, y2)[0], cells_of(ys, y1, y2)[-1]
        for column in range(first_column * scale, (last_column + 1) * scale):
            pixels[(rows - 1 - first_row) * scale + scale - 1][column] = (255, 255, 255)
            pixels[(rows - 1 - last_row) * scale][column] = (255, 255, 255)
        for row in range((rows - 1 - last_row) * scale, (rows - first_row) * scale):
            pixels[row][first_column * scale] = (255, 255, 255)
            pixels[row][(last_column + 1) * scale - 1] = (255, 255, 255)
    write_png(args.png, columns * scale, rows * scale, pixels)

    if args.report:
        flat = sorted((value for line in share for value in line), reverse=True)
        with open(args.report, "w") as handle:
            handle.write(f"gcells {columns} x {rows}, layers {' '.join(args.layers)}\n")
            handle.write(f"fullest gcell {100 * flat[0]:.0f}%, 99th percentile {100 * flat[len(flat) // 100]:.0f}%\n")
            for layer in args.layers:
                handle.write(f"{layer}: {counts[layer]} gcells over their tracks\n")


if __name__ == "__main__":
    main()
