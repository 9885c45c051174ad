#!/usr/bin/env python3
import argparse
import csv
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_writer import Canvas, Frame  # noqa: E402

# yellow through orange to dark red; the specification's limit falls at the middle of the default scale
RAMP = [(255, 255, 204), (255, 237, 160), (254, 217, 118), (254, 178, 76), (253, 141, 60),
        (252, 78, 42), (227, 26, 28), (189, 0, 38), (128, 0, 38)]
ABOVE_SCALE = (70, 0, 25)
BUMP = (0, 70, 200)


def fail(message):
    sys.exit(f"IR map FAIL: {message}")


parser = argparse.ArgumentParser(description="Draw one rail's static IR drop, as the sign-off command's ir step writes it (RAIL.voltage.csv), as a PNG heat map.")
parser.add_argument("voltage_csv")
parser.add_argument("png_file")
parser.add_argument("--config", default="signoff/sar_slice.toml",
                    help="sign-off configuration with the [power] sources and, through its includes, the drop limit")
parser.add_argument("--layout", help="CSV from scripts/clock_dump.tcl, for the die and macro outlines")
parser.add_argument("--supply", type=float, default=0.7, help="supply in volts, the kit's nominal")
parser.add_argument("--full-scale", type=float, help="drop in mV at the dark end of the scale (default twice the limit)")
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} can't be parsed: {error}")


# bumps and limit
config = read_toml(args.config)
includes = config.get("include", [])
if isinstance(includes, str):
    includes = [includes]
limit_pct = config.get("limits", {}).get("ir_drop_pct")
for path in includes:
    limit_pct = read_toml(path).get("limits", {}).get("ir_drop_pct", limit_pct)
if limit_pct is None:
    fail(f"no ir_drop_pct under [limits] in {args.config} or its includes")
limit_mv = limit_pct / 100.0 * args.supply * 1000.0
full_scale = args.full_scale or 2.0 * limit_mv

# node voltages
nodes = []
rails = set()
try:
    with open(args.voltage_csv, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{args.voltage_csv} does not start with the voltage report's header: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                nodes.append((float(row[3]), float(row[4]), float(row[5])))
                rails.add(row[1])
            except (IndexError, ValueError):
                fail(f"line {number} of {args.voltage_csv} can't be read: {row}")
except OSError as error:
    fail(f"{args.voltage_csv} can't be read: {error.strerror}")
if not nodes:
    fail(f"{args.voltage_csv} has no nodes")
if len(rails) != 1:
    fail(f"{args.voltage_csv} holds {len(rails)} rails: {sorted(rails)}")
rail = rails.pop()

bumps = config.get("power", {}).get("sources", {}).get(rail)
if not bumps:
    fail(f"{args.config} has no [power] sources for {rail}")

# a ground rail's nodes sit nearer 0 V than the supply
mean = sum(node[2] for node in nodes) / len(nodes)
reference = 0.0 if mean < args.supply / 2 else args.supply
drops = [(x, y, abs(volts - reference) * 1000.0) for x, y, volts in nodes]

die = None
macros = []
if args.layout:
    try:
        with open(args.layout, newline="") as handle:
            for number, row in enumerate(csv.DictReader(handle), start=2):
                if row.get("kind") not in ("die", "macro"):
                    continue
                try:
                    box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
                except (TypeError, ValueError):
                    fail(f"line {number} of {args.layout} can't be read: {row}")
                if row["kind"] == "die":
                    die = box
                else:
                    macros.append(box)
    except OSError as error:
        fail(f"{args.layout} can't be read: {error.strerror}")
    if die is None:
        fail(f"{args.layout} has no die row")
else:
    die = (min(x for x, y, d in drops), min(y for x, y, d in drops),
           max(x for x, y, d in drops), max(y for x, y, d in drops))

frame = Frame(*die, args.width)
canvas = Canvas(frame.width, frame.height)

# worst drop per bin of about four pixels
bin_size = 4.0 / frame.scale
columns = int((die[2] - die[0]) / bin_size) + 1
rows = int((die[3] - die[1]) / bin_size) + 1
worst = [None] * (columns * rows)
for x, y, drop in drops:
    column = int((x - die[0]) / bin_size)
    row = int((y - die[1]) / bin_size)
    if 0 <= column < columns and 0 <= row < rows:
        index = row * columns + column
        if worst[index] is None or drop > worst[index]:
            worst[index] = drop

# gaps between nodes
# wide fill and decap cells leave bins without a node, so each empty bin outside the macros takes the mean of
# its filled neighbours, for up to three passes
inside_macro = [False] * (columns * rows)
for row in range(rows):
    for column in range(columns):
        x = die[0] + (column + 0.5) * bin_size
        y = die[1] + (row + 0.5) * bin_size
        inside_macro[row * columns + column] = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros)
for _ in range(3):
    filled = list(worst)
    for row in range(rows):
        for column in range(columns):
            index = row * columns + column
            if worst[index] is not None or inside_macro[index]:
                continue
            values = [worst[other_row * columns + other_column]
                      for other_row in range(max(0, row - 1), min(rows, row + 2))
                      for other_column in range(max(0, column - 1), min(columns, column + 2))
                      if worst[other_row * columns + other_column] is not None]
            if values:
                filled[index] = sum(values) / len(values)
    worst = filled


def colour(drop):
    if drop > full_scale:
        return ABOVE_SCALE
    position = max(0.0, drop) / full_scale * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    fraction = position - low
    return tuple(int(a + (b - a) * fraction + 0.5) for a, b in zip(RAMP[low], RAMP[low + 1]))


def bin_box(column, row):
    x = die[0] + column * bin_size
    y = die[1] + row * bin_size
    return frame.box(x, y, x + bin_size, y + bin_size)


for box in macros:
    canvas.fill(*frame.box(*box), (215, 218, 225))
for row in range(rows):
    for column in range(columns):
        value = worst[row * columns + column]
        if value is not None:
            canvas.fill(*bin_box(column, row), colour(value))

# limit contour, on the side of each bin boundary that is over the limit
# the contour follows the mean of each bin's neighbourhood, since single bins make it ragged
smooth = [None] * (columns * rows)
for row in range(rows):
    for column in range(columns):
        if worst[row * columns + column] is None:
            continue
        values = [worst[other_row * columns + other_column]
                  for other_row in range(max(0, row - 1), min(rows, row + 2))
                  for other_column in range(max(0, column - 1), min(columns, column + 2))
                  if worst[other_row * columns + other_column] is not None]
        smooth[row * columns + column] = sum(values) / len(values)
for row in range(rows):
    for column in range(columns):
        value = smooth[row * columns + column]
        if value is None or value <= limit_mv:
            continue
        px0, py0, px1, py1 = bin_box(column, row)
        for step_column, step_row, edge in ((1, 0, (px1 - 1, py0, px1, py1)), (-1, 0, (px0, py0, px0 + 1, py1)),
                                            (0, 1, (px0, py0, px1, py0 + 1)), (0, -1, (px0, py1 - 1, px1, py1))):
            other_column, other_row = column + step_column, row + step_row
            if 0 <= other_column < columns and 0 <= other_row < rows:
                other = smooth[other_row * columns + other_column]
                if other is not None and other <= limit_mv:
                    canvas.fill(*edge, (0, 0, 0))

for box in macros:
    canvas.outline(*frame.box(*box), (90, 95, 110))
canvas.outline(*frame.box(*die), (0, 0, 0))

for layer, x, y in bumps:
    canvas.ring(frame.x(x), frame.y(y), 5, BUMP, 2)
    canvas.square(frame.x(x), frame.y(y), 3, BUMP)
x, y, drop = max(drops, key=lambda node: node[2])
canvas.cross(frame.x(x), frame.y(y), 6, (0, 0, 0), 2)

canvas.save(args.png_file, "scripts/ir_png.py")
over = sum(1 for node in drops if node[2] > limit_mv)
print(f"{rail}: {len(drops)} nodes, worst drop {drop:.1f} mV at ({x:.1f}, {y:.1f}) um, "
      f"mean {sum(node[2] for node in drops) / len(drops):.1f} mV, {100.0 * over / len(drops):.1f}% of nodes over the "
      f"{limit_mv:.1f} mV limit, scale 0 to {full_scale:.1f} mV, {len(bumps)} bumps: wrote {args.png_file}")
