#!/usr/bin/env python3
# ============================================================================
# drop_map.py: PNG map of one rail's static drop
# ============================================================================
"""Draw the static drop of one supply rail from the IR check's pin table.

The table is the NET.voltage.csv that sign-off's ir check writes, with one
row per supply pin: instance, terminal, layer, x and y in um, and voltage.
Each pixel takes the largest drop of the pins inside it. The colour runs
from dark blue at no drop through green and yellow to red at the limit, and
white marks pins over it. A bar along the bottom edge shows the scale.
Instances whose names match --mark, such as hardened blocks that the table
gives as one pin each, are drawn as framed squares.

    drop_map.py VOLTAGE_CSV PNG --supply 0.7 --limit-pct 1.8 [--rail VDD|VSS]
                [--um-per-pixel 0.5] [--die X0,Y0,X1,Y1,... | --def FINAL.def]
                [--mark REGEX]
"""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

# Dark blue, blue, cyan, green, yellow, orange, red.
STOPS = np.array([[0, 0, 96], [0, 64, 255], [0, 200, 255], [0, 200, 80],
                  [255, 230, 0], [255, 130, 0], [200, 0, 0]], dtype=float)
BACKGROUND = (24, 24, 24)
EMPTY = (64, 64, 64)
OVER = (255, 255, 255)


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------

def read_pins(path, mark):
    """Rows of x, y, voltage and whether the instance is marked."""
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None:
            raise MapError(f"{path} is empty")
        names = [name.strip().lower() for name in header]
        try:
            columns = [names.index(name) for name in ("x location", "y location", "voltage")]
        except ValueError:
            raise MapError(f"{path} has no x location, y location and voltage columns: {header}")
        points = []
        for number, row in enumerate(rows, start=2):
            try:
                points.append([float(row[index]) for index in columns]
                          + [1.0 if mark and mark.fullmatch(row[0]) else 0.0])
            except (IndexError, ValueError):
                raise MapError(f"{path} line {number} does not parse: {row}")
    if not points:
        raise MapError(f"{path} has no pins")
    return np.array(points)


def read_die(path):
    """DIEAREA of a DEF, which comes before the components."""
    units = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) < 4:
                    break
                corners = np.array(numbers).reshape(-1, 2) / units
                if len(corners) == 2:
                    (x0, y0), (x1, y1) = corners
                    corners = np.array([[x0, y0], [x1, y0], [x1, y1], [x0, y1]])
                return corners
            elif words[:1] == ["COMPONENTS"]:
                break
    raise MapError(f"{path} has no UNITS and DIEAREA before its components")


def parse_polygon(text):
    values = [float(value) for value in text.split(",")]
    if len(values) < 6 or len(values) % 2:
        raise MapError(f"--die needs x,y pairs of at least three corners, not {text}")
    return np.array(values).reshape(-1, 2)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def inside(polygon, x, y):
    """Even-odd test of pixel centres against a polygon."""
    result = np.zeros(x.shape, dtype=bool)
    count = len(polygon)
    for index in range(count):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % count]
        if y0 == y1:
            continue
        crosses = (y0 > y) != (y1 > y)
        edge_x = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
        result ^= crosses & (x < edge_x)
    return result


def draw(points, supply, limit_pct, rail, um_per_pixel, die):
    x, y, volts, marked = points.T
    drop = supply - volts if rail == "VDD" else volts
    limit = supply * limit_pct / 100.0

    if die is None:
        die = np.array([[0, 0], [x.max(), 0], [x.max(), y.max()], [0, y.max()]])
    width = int(np.ceil(die[:, 0].max() / um_per_pixel))
    height = int(np.ceil(die[:, 1].max() / um_per_pixel))

    worst = np.full((height, width), -1.0)
    columns = np.clip((x / um_per_pixel).astype(int), 0, width - 1)
    rows = np.clip((y / um_per_pixel).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), drop)

    centres_x = (np.arange(width) + 0.5) * um_per_pixel
    centres_y = (np.arange(height) + 0.5) * um_per_pixel
    grid_x, grid_y = np.meshgrid(centres_x, centres_y)
    on_die = inside(die, grid_x, grid_y)

    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND
    image[on_die] = EMPTY
    has_pin = worst >= 0
    image[has_pin] = colour(worst[has_pin] / limit)
    image[has_pin & (worst > limit)] = OVER

    half = max(2, round(1.5 / um_per_pixel))
    for column, row, value in zip(columns[marked > 0], rows[marked > 0], drop[marked > 0]):
        low_row, high_row = max(0, row - half), min(height, row + half + 1)
        low_column, high_column = max(0, column - half), min(width, column + half + 1)
        image[low_row:high_row, low_column:high_column] = OVER
        fill = OVER if value > limit else colour(np.array(value / limit))
        image[low_row + 1:high_row - 1, low_column + 1:high_column - 1] = fill

    # Scale bar: 0 to the limit left to right, ticks at every fifth.
    bar_height = max(6, height // 40)
    bar = np.empty((bar_height * 2, width, 3), dtype=np.uint8)
    bar[:] = BACKGROUND
    bar[bar_height // 2:bar_height * 2] = colour(np.linspace(0, 1, width))[None, :, :]
    for tick in range(6):
        column = min(width - 1, round(tick * (width - 1) / 5))
        bar[:bar_height // 2, max(0, column - 1):column + 1] = OVER

    # Rows run north to south in a PNG.
    return np.concatenate([image[::-1], bar]), drop.max(), limit


def write_png(path, image, note):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"Comment\x00" + note.encode("latin-1")
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", text)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply of the IR check in V")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in % of the supply")
    parser.add_argument("--rail", choices=("VDD", "VSS"), help="default: from the table's name")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    parser.add_argument("--die", help="die polygon as x,y pairs in um; default the pins' bounding box")
    parser.add_argument("--def", dest="design", help="DEF whose DIEAREA gives the die polygon")
    parser.add_argument("--mark", help="regular expression of instances drawn as framed squares")
    args = parser.parse_args()

    rail = args.rail or Path(args.table).name.split(".")[0]
    try:
        if rail not in ("VDD", "VSS"):
            raise MapError(f"give --rail, the table's name {args.table} names none")
        points = read_pins(args.table, re.compile(args.mark) if args.mark else None)
        die = parse_polygon(args.die) if args.die else read_die(args.design) if args.design else None
        image, worst, limit = draw(points, args.supply, args.limit_pct, rail, args.um_per_pixel, die)
    except (MapError, OSError) as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 1
    note = (f"Generated by scripts/drop_map.py from {Path(args.table).name}: {rail} drop, "
            f"0 to {limit * 1000:.2f} mV ({args.limit_pct}% of {args.supply} V), white above")
    write_png(args.png, image, note)
    print(f"{rail}: {len(points)} pins, worst drop {worst * 1000:.2f} mV "
          f"({100 * worst / args.supply:.2f}% of {args.supply} V), limit {limit * 1000:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
