#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser(description="Draw the routing congestion CSV that scripts/congestion_map.tcl writes as a PNG heat map. Each tile is coloured by its usage in percent of capacity: white at 0, through yellow and orange to red at 100, and dark red above 100 (overflow). A row of the CSV that can't be read stops the script, so a map is never drawn from part of the data.")
parser.add_argument("csv_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

tiles = []
with open(args.csv_file) as handle:
    reader = csv.reader(handle)
    header = next(reader, None)
    if header is None:
        sys.exit(f"congestion map FAIL: {args.csv_file} is empty")
    for number, row in enumerate(reader, start=2):
        if not row:
            continue
        try:
            x0, y0, x1, y1, value = (float(field) for field in row[:5])
        except ValueError:
            sys.exit(f"congestion map FAIL: line {number} of {args.csv_file} can't be read: {row}")
        tiles.append((x0, y0, x1, y1, value))
if not tiles:
    sys.exit(f"congestion map FAIL: {args.csv_file} has no tiles")

xmin = min(t[0] for t in tiles)
ymin = min(t[1] for t in tiles)
xmax = max(t[2] for t in tiles)
ymax = max(t[3] for t in tiles)
scale = args.width / (xmax - xmin)
height = max(1, int(round((ymax - ymin) * scale)))
pixels = [[(255, 255, 255)] * args.width for _ in range(height)]


def colour(percent):
    if percent > 100.0:
        return (120, 0, 0)
    f = max(0.0, percent) / 100.0
    if f < 0.5:
        g = f / 0.5
        return (255, 255, int(255 * (1 - g)))
    g = (f - 0.5) / 0.5
    return (255, int(255 * (1 - g)), 0)


for x0, y0, x1, y1, value in tiles:
    c = colour(value)
    px0 = int((x0 - xmin) * scale)
    px1 = max(px0 + 1, int((x1 - xmin) * scale))
    py0 = int((ymax - y1) * scale)
    py1 = max(py0 + 1, int((ymax - y0) * scale))
    for py in range(max(0, py0), min(height, py1)):
        row = pixels[py]
        for px in range(max(0, px0), min(args.width, px1)):
            row[px] = c

raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
worst = max(t[4] for t in tiles)
over = sum(1 for t in tiles if t[4] > 100.0)
print(f"{len(tiles)} tiles, worst usage {worst:.1f}%, {over} over 100%: wrote {args.png_file}")
