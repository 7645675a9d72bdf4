#!/usr/bin/env python3
# ============================================================================
# lef_footprint.py: rectilinear footprint of a block's LEF abstract
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

GENERATOR_LINE = re.compile(r"^\s*#\s*generated-by:")
SHAPE_KEYWORDS = ("RECT", "POLYGON", "VIA")
SUPPLY_USES    = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def check_rectilinear(points, source):
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise Unreadable(f"{source}: the polygon is not rectilinear at ({x1} {y1}) ({x2} {y2})")


def pieces(points):
    """Cut a rectilinear polygon into rectangles, horizontal slabs merged upwards."""
    verticals = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            verticals.append((x1, min(y1, y2), max(y1, y2)))
    levels = sorted({y for _, y in points})
    found = []
    for bottom, top in zip(levels, levels[1:]):
        crossings = sorted(x for x, low, high in verticals if low <= bottom and top <= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            below = next((index for index, piece in enumerate(found)
                          if piece[0] == left and piece[2] == right and piece[3] == bottom), None)
            if below is None:
                found.append((left, bottom, right, top))
            else:
                found[below] = (left, found[below][1], right, top)
    return found


def clip(rect, regions):
    x1, y1, x2, y2 = rect
    kept = []
    for left, bottom, right, top in regions:
        piece = (max(x1, left), max(y1, bottom), min(x2, right), min(y2, top))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            kept.append(piece)
    return kept


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def within(rect, regions):
    return sum(area(piece) for piece in clip(rect, regions)) == area(rect)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def read_outline(path):
    units = None
    statement = None
    with open(path, encoding="ascii", errors="replace") as def_file:
        for line in def_file:
            words = line.split()
            if statement is not None:
                statement += " " + line
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                statement = line
            elif words[:1] == ["COMPONENTS"]:
                break
            if statement is not None and ";" in statement:
                break
    if statement is None or ";" not in statement:
        raise Unreadable(f"{path}: no DIEAREA")
    if units is None:
        raise Unreadable(f"{path}: DIEAREA before UNITS")
    numbers = [int(value) for value in re.findall(r"-?\d+", statement)]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(points) < 4 or len(numbers) % 2:
        raise Unreadable(f"{path}: DIEAREA '{' '.join(statement.split())}'")
    check_rectilinear(points, f"{path}: DIEAREA")
    return points, units


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Grid:
    """LEF microns to and from the DEF's database units."""

    def __init__(self, units):
        self.units = units

    def value(self, text, source):
        try:
            scaled = Decimal(text) * self.units
        except InvalidOperation:
            raise Unreadable(f"{source}: '{text}' is not a number") from None
        if scaled != scaled.to_integral_value():
            raise Unreadable(f"{source}: {text} lies off the grid of {self.units} units a micron")
        return int(scaled)

    def text(self, value):
        microns = format(Decimal(value) / self.units, "f")
        return microns.rstrip("0").rstrip(".") if "." in microns else microns


def shape(words, grid, source):
    """Rectangles of one RECT or POLYGON statement, MASK dropped."""
    keyword, values = words[0], words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if keyword == "VIA" or "ITERATE" in values:
        raise Unreadable(f"{source}: {keyword} {' '.join(values[:1])} is not read, only RECT and POLYGON")
    numbers = [grid.value(value, source) for value in values]
    if keyword == "RECT":
        if len(numbers) != 4:
            raise Unreadable(f"{source}: RECT with {len(numbers)} numbers")
        x1, y1, x2, y2 = numbers
        return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) < 4 or len(numbers) % 2:
        raise Unreadable(f"{source}: POLYGON with {len(numbers)} numbers")
    check_rectilinear(points, source)
    return pieces(points)


def statements(lines, start, path):
    """Statements of a block up to its bare END line, with the line each starts on."""
    found = []
    pending = ""
    first = start
    for index in range(start, len(lines)):
        if lines[index].split("#")[0].split() == ["END"]:
            if pending.strip():
                raise Unreadable(f"{path}:{first + 1}: statement without ';'")
            return found, index
        if not pending.strip():
            first = index
        pending += " " + lines[index].split("#")[0]
        while ";" in pending:
            text, _, pending = pending.partition(";")
            if text.strip():
                found.append((first + 1, text.split()))
            first = index
    raise Unreadable(f"{path}: OBS without END")


def obstruction_block(outline, regions, layers, grid):
    block = ["  OBS\n"]
    for layer, rects in layers:
        clipped = [piece for rect in rects for piece in clip(rect, regions)]
        if not clipped:
            continue
        block.append(f"    LAYER {' '.join(layer)} ;\n")
        for piece in clipped:
            block.append(f"     RECT  {' '.join(grid.text(value) for value in piece)} ;\n")

    # The footprint goes last. ASAP7's technology LEF defines no OVERLAP
    # layer, and OpenROAD's LEF reader skips the rest of an OBS after an
    # undefined layer, which would lose every obstruction behind it.
    polygon = " ".join(f"{grid.text(x)} {grid.text(y)}" for x, y in outline)
    block += ["    LAYER OVERLAP ;\n", f"     POLYGON  {polygon} ;\n", "  END\n"]
    return block


def footprint(lef_path, def_path, top):
    outline, units = read_outline(def_path)
    grid = Grid(units)
    regions = pieces(outline)
    left = min(x for x, _ in outline)
    bottom = min(y for _, y in outline)
    width = max(x for x, _ in outline) - left
    height = max(y for _, y in outline) - bottom
    if (left, bottom) != (0, 0):
        raise Unreadable(f"{def_path}: the DIEAREA starts at ({left} {bottom}), not at the macro's origin")

    lines = Path(lef_path).read_text(encoding="ascii", errors="replace").splitlines(keepends=True)
    written = []
    outside = []
    counts = {"pins": 0, "shapes": 0, "clipped": 0, "obstructions": 0, "kept": 0, "dropped": 0}
    in_macro = False
    seen_macro = False
    obstructed = False
    pin = None
    use = None
    layer = None
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split("#")[0].replace(";", " ; ").split()
        source = f"{lef_path}:{index + 1}"
        if GENERATOR_LINE.match(line):
            index += 1
            continue
        if words[:2] == ["MACRO", top]:
            in_macro = seen_macro = True
        elif not in_macro:
            pass
        elif words[:2] == ["END", top]:
            if not obstructed:
                written.extend(obstruction_block(outline, regions, [], grid))
            in_macro = False
        elif words[:1] == ["SIZE"] and pin is None:
            size = (grid.value(words[1], source), grid.value(words[3], source))
            if size != (width, height):
                raise Unreadable(f"{source}: SIZE {words[1]} BY {words[3]} is not the bounding box "
                                 f"of the DIEAREA, {grid.text(width)} BY {grid.text(height)}")
        elif words[:1] == ["ORIGIN"] and words[1:3] != ["0", "0"]:
            raise Unreadable(f"{source}: ORIGIN {' '.join(words[1:3])} moves the macro off the DEF's coordinates")
        elif words[:1] == ["PIN"]:
            pin = words[1]
            use = None
            counts["pins"] += 1
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] and words[0] in SHAPE_KEYWORDS:
            if ";" not in words:
                raise Unreadable(f"{source}: pin shape spread over several lines")
            rects = shape(words[:words.index(";")], grid, source)
            counts["shapes"] += len(rects)
            # The rails end half a rail width past the die's edge. A supply
            # pin keeps the part of each shape inside the L.
            if use in SUPPLY_USES and words[0] == "RECT" and not within(rects[0], regions):
                kept = clip(rects[0], regions)
                if kept:
                    indent = line[:len(line) - len(line.lstrip())]
                    for piece in kept:
                        written.append(indent + "RECT  " + " ".join(grid.text(value) for value in piece) + " ;\n")
                    counts["clipped"] += 1
                    index += 1
                    continue
            for rect in rects:
                if not within(rect, regions):
                    outside.append(f"{pin} on {layer}: {' '.join(words[:words.index(';')])}")
        elif words == ["OBS"]:
            body, end = statements(lines, index + 1, lef_path)
            layers = []
            for number, statement in body:
                if statement[0] == "LAYER":
                    layers.append((statement[1:], []))
                elif not layers:
                    raise Unreadable(f"{lef_path}:{number}: OBS shape before any LAYER")
                else:
                    layers[-1][1].extend(shape(statement, grid, f"{lef_path}:{number}"))
            layers = [(name, rects) for name, rects in layers if name[0] != "OVERLAP"]
            for _, rects in layers:
                for rect in rects:
                    counts["obstructions"] += 1
                    kept = len(clip(rect, regions))
                    counts["kept"] += kept
                    if not kept:
                        counts["dropped"] += 1
            written.extend(obstruction_block(outline, regions, layers, grid))
            obstructed = True
            index = end + 1
            continue
        written.append(line)
        index += 1

    if not seen_macro:
        raise Unreadable(f"{lef_path}: no macro {top}")
    return written, outline, outside, counts, grid


def main():
    parser = argparse.ArgumentParser(
        description="Give a block's LEF abstract the outline of its DEF as an OVERLAP footprint, "
                    "with the obstructions clipped to it.")
    parser.add_argument("--top", required=True, help="macro name of the block")
    parser.add_argument("--lef", required=True, help="the router's abstract, blocked over the bounding box")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's DEF, for its DIEAREA")
    parser.add_argument("--output", required=True, help="LEF to write")
    args = parser.parse_args()

    try:
        written, outline, outside, counts, grid = footprint(args.lef, args.def_file, args.top)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL  read  {error}", file=sys.stderr)
        print("lef footprint: FAIL", file=sys.stderr)
        return 1

    # A pin in the notch would lie under the neighbour placed there, so no
    # abstract is written.
    if outside:
        for problem in outside[:5]:
            print(f"FAIL  pin  {problem} lies outside the DIEAREA", file=sys.stderr)
        if len(outside) > 5:
            print(f"FAIL  pin  {len(outside) - 5} more pin shapes outside the DIEAREA", file=sys.stderr)
        print("lef footprint: FAIL", file=sys.stderr)
        return 1

    header = [f"# Generated by scripts/lef_footprint.py from the router's abstract {Path(args.lef).name}\n",
              f"# and the DIEAREA of {Path(args.def_file).name}. Edits are lost when it is made again.\n"]
    Path(args.output).write_text("".join(header + written), encoding="ascii")

    corners = " ".join(f"({grid.text(x)} {grid.text(y)})" for x, y in outline)
    print(f"footprint     OVERLAP {corners}")
    print(f"obstructions  {counts['obstructions']} rectangles read, {counts['kept']} written inside the outline, "
          f"{counts['dropped']} dropped outside it")
    print(f"pins          {counts['pins']} pins, {counts['shapes']} shapes, all inside the outline, "
          f"{counts['clipped']} supply shapes clipped to it")
    print("lef footprint: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
