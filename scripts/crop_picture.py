#!/usr/bin/env python3
"""Crops a window, in um of the die, out of a picture of the whole die, and enlarges it."""

import argparse
import struct
import sys
import zlib


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    if distances[0] <= distances[1] and distances[0] <= distances[2]:
        return left
    return up if distances[1] <= distances[2] else corner


def read_png(path):
    """Width, height, bytes per pixel and the unfiltered rows of an 8-bit RGB or RGBA PNG."""
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunk = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            header = struct.unpack(">IIBB", chunk[:10])
        elif kind == b"IDAT":
            compressed += chunk
    if header is None or header[2] != 8 or header[3] not in (2, 6):
        raise ValueError(f"{path}: not an 8-bit RGB or RGBA PNG")
    width, height, _, colour = header
    pixel = 3 if colour == 2 else 4
    stride = width * pixel
    raw = zlib.decompress(compressed)
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for x in range(stride):
            left = line[x - pixel] if x >= pixel else 0
            up = previous[x]
            corner = previous[x - pixel] if x >= pixel else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                line[x] = (line[x] + paeth(left, up, corner)) & 255
        rows.append(line)
        previous = line
    return width, height, pixel, rows


def write_png(path, width, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("out")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--zoom", type=int, default=2)
    args = parser.parse_args()

    width, height, pixel, rows = read_png(args.picture)
    scale_x, scale_y = width / args.die[0], height / args.die[1]
    x0, y0, x1, y1 = args.window
    columns = range(int(x0 * scale_x), int(x1 * scale_x))
    out = []
    for row in rows[int(height - y1 * scale_y):int(height - y0 * scale_y)]:
        line = bytearray()
        for x in columns:
            line += bytes(row[x * pixel:x * pixel + 3]) * args.zoom
        out.extend([line] * args.zoom)
    write_png(args.out, len(columns) * args.zoom, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
