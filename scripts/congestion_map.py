#!/usr/bin/env python3
"""Congestion map: a small PNG of the global router's usage on one layer.

Reads the table that scripts/congestion_png.tcl dumps from OpenROAD's routing heat map (one row a
gcell: x0, y0, x1, y1 in um and the usage over capacity in percent) and draws each square of
BIN um in the colour of the highest usage of the gcells that it holds:

    below 50%  dark blue      80 to 95%   yellow      above 100%  red (overflow)
    50 to 80%  light blue     95 to 100%  orange      (blocked gcells read 100%)

North is up. Any line that does not parse, an empty table or an output that cannot be written
fails the run.

Usage: congestion_map.py TABLE PNG [--bin UM] [--scale PIXELS]
"""

import argparse
import math
import struct
import sys
import zlib

PALETTE = [
    (20, 30, 110),   # below 50%
    (70, 150, 220),  # 50 to 80%
    (240, 220, 60),  # 80 to 95%
    (245, 140, 30),  # 95 to 100%
    (210, 20, 20),   # above 100%
]


def level(value):
    if value > 100.0:
        return 4
    if value >= 95.0:
        return 3
    if value >= 80.0:
        return 2
    if value >= 50.0:
        return 1
    return 0


def read_table(path):
    cells = []
    with open(path) as table:
        header = table.readline()
        if not header.startswith("x0,y0,x1,y1"):
            raise ValueError(f"{path}: no heat map header, found {header.strip()!r}")
        for number, line in enumerate(table, start=2):
            line = line.strip()
            if not line:
                continue
            fields = line.split(",")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 5 fields, found {line!r}")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        raise ValueError(f"{path}: no gcells")
    return cells


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, rows, width):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, len(rows), 8, 3, 0, 0, 0)
    palette = b"".join(bytes(colour) for colour in PALETTE)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"PLTE", palette))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--bin", type=float, default=2.0, help="square size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per square")
    args = parser.parse_args(argv)
    try:
        cells = read_table(args.table)
    except (OSError, ValueError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1
    width_um = max(cell[2] for cell in cells)
    height_um = max(cell[3] for cell in cells)
    columns = max(1, math.ceil(width_um / args.bin))
    rows = max(1, math.ceil(height_um / args.bin))
    grid = [[0] * columns for _ in range(rows)]
    over = 0
    for x0, y0, x1, y1, value in cells:
        column = int((x0 + x1) / 2 / args.bin)
        row = int((y0 + y1) / 2 / args.bin)
        grid[row][column] = max(grid[row][column], level(value))
        over += value > 100.0
    pixels = []
    for row in reversed(grid):
        line = [colour for colour in row for _ in range(args.scale)]
        pixels.extend([line] * args.scale)
    try:
        write_png(args.png, pixels, columns * args.scale)
    except OSError as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1
    print(f"congestion map: {len(cells)} gcells, {over} above 100%, "
          f"{columns} x {rows} squares of {args.bin} um in {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
