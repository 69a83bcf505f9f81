#!/usr/bin/env -S openroad -no_init -no_splash -exit -python
#-------------------------------------------------------------------------------
# drop_map.py  Drop figures and PNG map of the top's supply nets
#-------------------------------------------------------------------------------

import argparse
import csv
import re
import statistics
import struct
import sys
import zlib

import numpy
import odb

RAILS = ("VDD", "VSS")
PAD   = 16.0

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("bumps")
parser.add_argument("folder", help="grid_drop.tcl output: NET.voltage.csv and NET.LAYER.csv of both nets")
parser.add_argument("--layer", default="M6", help="layer of the drop map")
parser.add_argument("--png")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit-mv", type=float, default=14.0)
parser.add_argument("--run", default="", help="run name printed beside the colour scale")
args = parser.parse_args(sys.argv[sys.argv.index("--") + 1:] if "--" in sys.argv else sys.argv[1:])

# 3 x 5 glyphs of the labels
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111", "m": "000000110111101",
    "%": "101001010100101", ",": "000000000010100", "c": "000000111100111", "e": "000111111100111",
    "l": "010010010010010", "s": "000011010001110", "n": "000000110101101", "g": "000111101111001",
    "i": "010000010010010", "p": "000111101111100", "R": "110101110101101",
}


def text(image, x, y, words, scale, shade):
    for index, char in enumerate(words):
        bits = FONT[char]
        for row in range(5):
            for column in range(3):
                if bits[row * 3 + column] == "1":
                    left = x + (index * 4 + column) * scale
                    top = y + row * scale
                    image[top:top + scale, left:left + scale] = shade


def colour(drop):
    """Blue through green and yellow to red at the limit, dark red above it."""
    share = numpy.clip(drop / args.limit_mv, 0, 1)
    stops = numpy.array([[40, 60, 200], [40, 170, 90], [240, 210, 40], [220, 40, 30]], dtype=float)
    position = share * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    rgb = stops[low] * (1 - part) + stops[low + 1] * part
    rgb[drop > args.limit_mv] = [110, 0, 40]
    return rgb.astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# Die and engines
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = int(die.dx() / dbu) + 1, int(die.dy() / dbu) + 1
macros = [[value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
          for box in (inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock())]
if not macros:
    sys.exit("drop_map: no macro in the database")

# Bump sites: each group of feed points within a pad's width
bumps = open(args.bumps).read()
sites = {}
for rail in RAILS:
    found = re.search(rf"^{rail} = \[(.*)\]$", bumps, re.M)
    if not found:
        sys.exit(f"drop_map: no {rail} sources in {args.bumps}")
    groups = []
    for x, y in re.findall(r'\["\w+", ([\d.]+), ([\d.]+)\]', found.group(1)):
        x, y = float(x), float(y)
        group = next((g for g in groups if abs(g[0][0] - x) <= PAD and abs(g[0][1] - y) <= PAD), None)
        if group is None:
            groups.append([(x, y)])
        else:
            group.append((x, y))
    sites[rail] = [(sum(p[0] for p in g) / len(g), sum(p[1] for p in g) / len(g)) for g in groups]

# Cells, as sign-off judges them, and the map's bins over the engines
figures, maps = {}, {}
for rail in RAILS:
    with open(f"{args.folder}/{rail}.voltage.csv") as stream:
        cells = [(abs(float(row["Voltage"]) - (args.supply if rail == "VDD" else 0.0)) * 1e3, row)
                 for row in csv.DictReader(stream)]
    if not cells:
        sys.exit(f"drop_map: no cell voltages for {rail}")
    worst, row = max(cells, key=lambda cell: cell[0])
    with open(f"{args.folder}/{rail}.{args.layer}.csv") as stream:
        bins = [[float(value) for value in line] for line in csv.reader(stream) if line and line[0][0].isdigit()]
    if not bins:
        sys.exit(f"drop_map: no {args.layer} map for {rail}")
    engine = [b[4] for b in bins
              if any(m[0] <= (b[0] + b[2]) / 2 <= m[2] and m[1] <= (b[1] + b[3]) / 2 <= m[3] for m in macros)]
    pins = [(float(row["X location"]), float(row["Y location"]), value) for value, row in cells]
    figures[rail] = {"pins": pins, "cells": worst, "median": statistics.median(c[0] for c in cells), "engines": max(engine),
                     "where": f"{row['Instance']} ({float(row['X location']):g}, {float(row['Y location']):g})"}
    maps[rail] = bins
    print(f"drop_map: {rail} cells worst {worst:.1f} mV ({100 * worst / 1e3 / args.supply:.2f}%) at "
          f"{figures[rail]['where']}, median {figures[rail]['median']:.1f} mV; "
          f"{args.layer} over the engines worst {max(engine):.1f} mV ({100 * max(engine) / 1e3 / args.supply:.2f}%)")

if not args.png:
    sys.exit(0)

# One panel for each rail: the layer's bins and the cells' pins. Pixels
# without either take the worst of their neighbours, up to six um away.
margin, gap, label, scale_height = 6, 14, 24, 10
panels = []
for rail in RAILS:
    value = numpy.full((height, width), numpy.nan)
    for x0, y0, x1, y1, drop in maps[rail]:
        left, right = int(x0), min(width, int(x1))
        top, bottom = max(0, height - int(y1)), height - int(y0)
        value[top:bottom, left:right] = numpy.fmax(value[top:bottom, left:right], drop)
    for x, y, drop in figures[rail]["pins"]:
        column, line = min(width - 1, int(x)), max(0, height - 1 - int(y))
        value[line, column] = numpy.fmax(value[line, column], drop)
    for _ in range(6):
        padded = numpy.pad(value, 1, constant_values=numpy.nan)
        near = numpy.fmax.reduce([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        value = numpy.where(numpy.isnan(value), near, value)
    panel = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    # Steps of a quarter millivolt keep the file small
    known = ~numpy.isnan(value)
    panel[known] = colour(numpy.round(value[known] * 4) / 4)
    for x0, y0, x1, y1 in macros:
        left, right, top, bottom = int(x0), int(x1), height - 1 - int(y1), height - 1 - int(y0)
        panel[[top, bottom], left:right + 1] = 90
        panel[top:bottom + 1, [left, right]] = 90
    half = int(PAD / 2)
    for x, y in sites[rail]:
        x, y = int(x), height - 1 - int(y)
        left, right, top, bottom = max(0, x - half), min(width - 1, x + half), max(0, y - half), min(height - 1, y + half)
        panel[[top, bottom], left:right + 1] = 0
        panel[top:bottom + 1, [left, right]] = 0
    panel[[0, -1], :] = 0
    panel[:, [0, -1]] = 0
    panels.append(panel)

image = numpy.full((margin + 2 * (label + height) + gap + label + scale_height + margin, width + 2 * margin, 3),
                   255, dtype=numpy.uint8)
top = margin
for rail, panel in zip(RAILS, panels):
    words = f"{rail} cells {figures[rail]['cells']:.1f} mV, engine pins {figures[rail]['engines']:.1f} mV"
    text(image, margin, top + 4, words, 3, 0)
    image[top + label:top + label + height, margin:margin + width] = panel
    top += label + height + (gap if rail == "VDD" else 0)
ramp = numpy.linspace(0, args.limit_mv * 1.1, width // 2)[None, :].repeat(scale_height, 0)
image[top + label:top + label + scale_height, margin:margin + width // 2] = colour(ramp)
text(image, margin, top + 4, "0", 3, 0)
text(image, margin + int(width // 2 / 1.1) - 6, top + 4,
     f"{args.limit_mv:g} mV {100 * args.limit_mv / 1e3 / args.supply:g}%", 3, 0)
if args.run:
    text(image, margin + width - 4 * 3 * len(args.run), top + label, args.run, 3, 0)
write_png(args.png, image)
print(f"drop_map: wrote {args.png}")
