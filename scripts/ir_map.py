#!/usr/bin/env python3
# Picture of the worst rail's static drop on the merged grid
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Finds the rail with the largest drop among merged grid runs and draws each instance's drop "
                "over the die, from no drop (dark blue) to the worst (red), with the rail's taps in white.")
parser.add_argument("--run", action="append", required=True, help="folder of a merged grid run")
parser.add_argument("--top-def", required=True, help="the top's DEF, for the die and the taps")
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--pixel-um", type=float, default=8.0)
parser.add_argument("--out", required=True, help="PNG file")
args = parser.parse_args()


def fail(text):
    sys.exit(f"ir map: {text}")


# Worst rail
worst = None
for run in args.run:
    path = Path(run) / "summary.tsv"
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for row in rows:
        if worst is None or float(row["drop_mv"]) > worst[2]:
            worst = (run, row["net"], float(row["drop_mv"]))
if worst is None:
    fail("no drop in the runs given")
run, net, largest = worst
level = args.volts if net == "VDD" else 0.0

# Die and taps
definition = Path(args.top_def).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", definition, re.M)[1])
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", definition, re.M)
if not die:
    fail(f"{args.top_def} has no rectangular DIEAREA")
left, bottom, right, top = (int(value) / units for value in die.groups())
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", definition, re.M | re.S)[1]
taps = []
for statement in pins.split(";"):
    if re.match(rf"\s*- {net} ", statement):
        for port in re.split(r"\+ PORT", statement):
            shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", port)
            if shape and where:
                taps.append([(int(where[1]) + int(shape[1])) / units, (int(where[2]) + int(shape[2])) / units,
                             (int(where[1]) + int(shape[3])) / units, (int(where[2]) + int(shape[4])) / units])
if not taps:
    fail(f"no {net} pins in {args.top_def}")

# Drop of each drawing instance, the worst in each pixel
drawing = set()
with open(Path(run) / "power.tsv") as stream:
    for line in stream:
        drawing.add(line.split("\t")[0])
width = int((right - left) / args.pixel_um) + 1
height = int((top - bottom) / args.pixel_um) + 1
grid = [[None] * width for _ in range(height)]
with open(Path(run) / f"{net}.voltage.csv") as stream:
    for row in csv.DictReader(stream):
        if row["Instance"] not in drawing:
            continue
        column = int((float(row["X location"]) - left) / args.pixel_um)
        line = int((top - float(row["Y location"])) / args.pixel_um)
        if 0 <= column < width and 0 <= line < height:
            drop = abs(float(row["Voltage"]) - level) * 1e3
            if grid[line][column] is None or drop > grid[line][column]:
                grid[line][column] = drop


def colour(fraction):
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 140, 200)), (0.65, (240, 220, 60)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


pixels = [[(40, 40, 40) if value is None else colour(value / largest) for value in line] for line in grid]
# Taps, at least 7 pixels wide with a black rim so they stand out
for x0, y0, x1, y1 in taps:
    row = int((top - (y0 + y1) / 2) / args.pixel_um)
    column = int(((x0 + x1) / 2 - left) / args.pixel_um)
    half = max(3, int((x1 - x0) / args.pixel_um / 2))
    for line in range(row - half - 1, row + half + 2):
        for place in range(column - half - 1, column + half + 2):
            if 0 <= line < height and 0 <= place < width:
                rim = abs(line - row) > half or abs(place - column) > half
                pixels[line][place] = (0, 0, 0) if rim else (255, 255, 255)
# Colour bar along the bottom, from no drop to the worst
pixels += [[(0, 0, 0)] * width] + [[colour(column / (width - 1)) for column in range(width)]] * 6


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
image = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, len(pixels), 8, 2, 0, 0, 0))
         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_bytes(image)
print(f"ir map: {net} of {run}, 0 to {largest:.3f} mV, {width} x {len(pixels)} pixels of {args.pixel_um:g} um, "
      f"{len(taps)} taps, into {args.out}")
