#!/usr/bin/env python3
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_writer import Canvas, Frame  # noqa: E402

# core_clk by level, from the port down, then cell_clk by level
CORE_COLOURS = [(10, 10, 90), (0, 90, 210), (0, 165, 180), (30, 150, 30), (225, 170, 0),
                (240, 110, 0), (165, 50, 20), (125, 85, 45), (120, 60, 150), (90, 90, 90)]
CELL_COLOURS = [(110, 0, 70), (150, 0, 100), (190, 0, 130), (215, 40, 160), (230, 90, 185),
                (240, 130, 205), (245, 160, 220), (250, 185, 230)]
SINK_COLOURS = {"core_clk": (40, 60, 140), "cell_clk": (190, 0, 130)}
OTHER_CLOCK = (0, 0, 0)


def fail(message):
    sys.exit(f"clock picture FAIL: {message}")


parser = argparse.ArgumentParser(description='Draw the die, macros, cell density and clock trees that scripts/clock_dump.tcl writes as a PNG.')
parser.add_argument("csv_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--levels", type=int, default=0,
                    help="draw the tree nets down to this level without the sinks; 0 draws every level and the leaf clusters")
args = parser.parse_args()

die = None
macros = []
cells = []
edges = []
try:
    with open(args.csv_file, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or "kind" not in reader.fieldnames:
            fail(f"{args.csv_file} has no header")
        for number, row in enumerate(reader, start=2):
            try:
                box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                kind = row["kind"]
                if kind == "die":
                    die = box
                elif kind == "macro":
                    macros.append(box)
                elif kind == "cell":
                    cells.append(box)
                elif kind == "edge":
                    edges.append((row["clock"], int(row["level"]), row["driver"], row["role"], box))
                else:
                    raise ValueError(f"kind {kind!r}")
            except (TypeError, ValueError) as error:
                fail(f"line {number} of {args.csv_file} can't be read ({error}): {row}")
except OSError as error:
    fail(f"{args.csv_file} can't be read: {error.strerror}")

if die is None:
    fail(f"{args.csv_file} has no die row")
if not macros or not cells:
    fail(f"{args.csv_file} has {len(macros)} macros and {len(cells)} cells")
shown = [edge for edge in edges if edge[3] in ("buffer", "gate") and (args.levels == 0 or edge[1] <= args.levels)]
if not shown:
    fail(f"{args.csv_file} has no clock net to draw")

frame = Frame(*die, args.width)
canvas = Canvas(frame.width, frame.height)
small = args.width < 900

# cell density per bin of about four pixels
bin_size = 4.0 / frame.scale
columns = int((die[2] - die[0]) / bin_size) + 1
rows = int((die[3] - die[1]) / bin_size) + 1
area = [0.0] * (columns * rows)
for x0, y0, x1, y1 in cells:
    column = int(((x0 + x1) / 2 - die[0]) / bin_size)
    row = int(((y0 + y1) / 2 - die[1]) / bin_size)
    if 0 <= column < columns and 0 <= row < rows:
        area[row * columns + column] += (x1 - x0) * (y1 - y0)
for row in range(rows):
    for column in range(columns):
        density = min(1.0, area[row * columns + column] / (bin_size * bin_size))
        if density > 0:
            grey = int(255 - 55 * density)
            bin_x = die[0] + column * bin_size
            bin_y = die[1] + row * bin_size
            canvas.fill(*frame.box(bin_x, bin_y, bin_x + bin_size, bin_y + bin_size), (grey, grey, grey))

for box in macros:
    px0, py0, px1, py1 = frame.box(*box)
    canvas.fill(px0, py0, px1, py1, (165, 175, 195))
    canvas.outline(px0, py0, px1, py1, (60, 70, 95), 1 if small else 2)
canvas.outline(*frame.box(*die), (0, 0, 0))


def colour(clock, level):
    palette = {"core_clk": CORE_COLOURS, "cell_clk": CELL_COLOURS}.get(clock)
    if palette is None:
        return OTHER_CLOCK
    return palette[min(level, len(palette)) - 1]


def line_width(level):
    if level <= 3:
        return 2 if small else 3
    if level <= 5:
        return 2
    return 1


# leaf clusters, faint lines from each leaf buffer to its sinks
if args.levels == 0:
    for clock, level, driver, role, (x0, y0, x1, y1) in edges:
        if role == "sink":
            canvas.line(frame.x(x0), frame.y(y0), frame.x(x1), frame.y(y1),
                        SINK_COLOURS.get(clock, OTHER_CLOCK), 1, 0.22)

# tree nets, deepest first so the upper levels stay on top
for clock, level, driver, role, (x0, y0, x1, y1) in sorted(shown, key=lambda edge: -edge[1]):
    canvas.line(frame.x(x0), frame.y(y0), frame.x(x1), frame.y(y1), colour(clock, level), line_width(level))
for clock, level, driver, role, (x0, y0, x1, y1) in sorted(shown, key=lambda edge: -edge[1]):
    canvas.square(frame.x(x1), frame.y(y1), line_width(level) + 2, colour(clock, level))

# clock ports
for clock, level, driver, role, (x0, y0, x1, y1) in shown:
    if level == 1:
        canvas.square(frame.x(x0), frame.y(y0), 7, (0, 0, 0))

canvas.save(args.png_file, "scripts/clock_png.py")
levels = {}
for clock, level, driver, role, box in shown:
    levels[clock] = max(levels.get(clock, 0), level)
sinks = sum(1 for edge in edges if edge[3] == "sink")
print(f"{len(macros)} macros, {len(cells)} cells, {len(shown)} tree edges "
      f"({', '.join(f'{clock} to level {depth}' for clock, depth in sorted(levels.items()))}), "
      f"{sinks if args.levels == 0 else 0} sink edges: wrote {args.png_file}")
