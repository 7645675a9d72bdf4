#!/usr/bin/env python3
# ============================================================================
# check_top_views.py: top's LEF and Liberty against netlist and floorplan
# ============================================================================

import argparse
import gzip
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

INSERTION_BOUND_PS = 5.0
SUPPLY_USES        = {"POWER", "GROUND"}
ROUTING_LAYERS     = re.compile(r"M\d+|Pad")
FOOTPRINT_LAYER    = "OVERLAP"

# Edge of the L that each port group faces, as the floorplan places them.
# Inner edges face the fabric and lie off the bounding box.
PORT_EDGES = [
    (re.compile(r"fabric_(in[0-3]|out[01])_.*"), ("north", "inner")),
    (re.compile(r"fabric_(in[4-7]|out[23])_.*"), ("east", "inner")),
    (re.compile(r"axi_.*"), ("south", "outer")),
    (re.compile(r"(reg_.*|clk_.*|rst_.*|test_mode|scan_enable|scan_(in|out)\[\d+\])"), ("west", "outer")),
]


class Unreadable(Exception):
    pass


def expected_edge(port):
    for pattern, edge in PORT_EDGES:
        if pattern.fullmatch(port):
            return edge
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]

    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(body):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise Unreadable(f"{path}: port name '{name}'")
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            for bit in bits:
                if bit in ports:
                    raise Unreadable(f"{path}: port {bit} declared twice")
                ports[bit] = direction
    if not ports:
        raise Unreadable(f"{path}: module {top} has no ports")
    return ports


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def read_outline(path):
    units = None
    with open(path, encoding="ascii", errors="replace") as def_file:
        for line in def_file:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None:
                    raise Unreadable(f"{path}: DIEAREA before UNITS")
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                if len(points) < 4:
                    raise Unreadable(f"{path}: DIEAREA '{line.strip()}'")
                return [(x * 1000 // units, y * 1000 // units) for x, y in points]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Unreadable(f"{path}: no DIEAREA")


def inside(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def outline_edges(points):
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    bottom = min(y for _, y in points)
    top = max(y for _, y in points)
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2:
            middle = (y1 + y2) / 2
            facing = "west" if inside(points, x1 + 0.5, middle) else "east"
            place = "outer" if x1 in (left, right) else "inner"
        elif y1 == y2:
            middle = (x1 + x2) / 2
            facing = "south" if inside(points, middle, y1 + 0.5) else "north"
            place = "outer" if y1 in (bottom, top) else "inner"
        else:
            raise Unreadable("the outline is not rectilinear")
        edges.append(((facing, place), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return edges, (left, bottom, right, top)


def check_rectilinear(points, source):
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise Unreadable(f"{source}: the polygon is not rectilinear")


def pieces(points):
    verticals = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            verticals.append((x1, min(y1, y2), max(y1, y2)))
    levels = sorted({y for _, y in points})
    found = []
    for bottom, top in zip(levels, levels[1:]):
        crossings = sorted(x for x, low, high in verticals if low <= bottom and top <= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            found.append((left, bottom, right, top))
    return found


def within(rect, regions):
    x1, y1, x2, y2 = rect
    covered = 0
    for left, bottom, right, top in regions:
        width = min(x2, right) - max(x1, left)
        height = min(y2, top) - max(y1, bottom)
        if width > 0 and height > 0:
            covered += width * height
    return covered == (x2 - x1) * (y2 - y1)


def cycle(points):
    points = list(points)
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    forms = []
    for order in (points, points[::-1]):
        for start in range(len(order)):
            forms.append(tuple(order[start:] + order[:start]))
    return min(forms)


def edges_of(rect, edges):
    x1, y1, x2, y2 = rect
    found = set()
    for name, (ex1, ey1, ex2, ey2) in edges:
        if ex1 == ex2 and ex1 in (x1, x2) and ey1 <= y1 and y2 <= ey2:
            found.add(name)
        elif ey1 == ey2 and ey1 in (y1, y2) and ex1 <= x1 and x2 <= ex2:
            found.add(name)
    return found


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@dataclass
class Abstract:
    size: tuple = None
    pins: dict = field(default_factory=dict)
    obstructions: dict = field(default_factory=dict)
    footprint: list = field(default_factory=list)


def nanometres(value):
    return round(float(value) * 1000)


def microns(value):
    return f"{value / 1000:g}"


def read_lef(path, macro):
    abstract = Abstract()
    inside_macro = False
    pin = None
    layer = None
    in_obstruction = False
    pending = []
    with open(path, encoding="ascii", errors="replace") as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if pending:
                pending.extend(words)
                if ";" not in words:
                    continue
                words, pending = pending, []
            elif words[:1] == ["POLYGON"] and ";" not in words:
                pending = words
                continue
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside_macro = True
            elif not inside_macro:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE" and pin is None:
                abstract.size = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                abstract.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words == ["END"]:
                in_obstruction = False
            elif pin and words[0] == "DIRECTION":
                abstract.pins[pin]["direction"] = words[1].lower()
            elif pin and words[0] == "USE":
                abstract.pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    x1, y1, x2, y2 = (nanometres(value) for value in words[1:5])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: rectangle '{line.strip()}'") from None
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if pin:
                    abstract.pins[pin]["shapes"].append((layer, rect))
                elif in_obstruction and layer == FOOTPRINT_LAYER:
                    abstract.footprint.append([(x1, y1), (x1, y2), (x2, y2), (x2, y1)])
                elif in_obstruction:
                    abstract.obstructions.setdefault(layer, []).append(rect)
            elif words[0] == "POLYGON":
                values = words[1:words.index(";")]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                try:
                    coordinates = [nanometres(value) for value in values]
                except ValueError:
                    raise Unreadable(f"{path}:{number}: polygon '{' '.join(words)}'") from None
                points = list(zip(coordinates[0::2], coordinates[1::2]))
                if len(points) < 3 or len(coordinates) % 2:
                    raise Unreadable(f"{path}:{number}: polygon '{' '.join(words)}'")
                if pin:
                    raise Unreadable(f"{path}:{number}: polygon of pin {pin}, only rectangles are read")
                if in_obstruction and layer == FOOTPRINT_LAYER:
                    abstract.footprint.append(points)
                elif in_obstruction:
                    check_rectilinear(points, f"{path}:{number}")
                    abstract.obstructions.setdefault(layer, []).extend(pieces(points))
    if not inside_macro:
        raise Unreadable(f"{path}: no macro {macro}")
    if abstract.size is None or not abstract.pins:
        raise Unreadable(f"{path}: macro {macro} has no size or no pins")
    return abstract


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\s*\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text, path):
    tokens = [token for token in TOKENS.findall(text) if not token.startswith("/*") and not token.startswith("\\")]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # A simple attribute holds one word, and some libraries end it
            # with the line instead of a semicolon.
            if position + 2 >= count:
                raise Unreadable(f"{path}: no value of {name}")
            stack[-1].attributes.setdefault(name, []).append(unquote(tokens[position + 2]))
            position += 3
        elif following == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end >= count:
                raise Unreadable(f"{path}: unclosed '(' after {name}")
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            raise Unreadable(f"{path}: unexpected '{token}' after '{tokens[position - 1]}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", encoding="ascii", errors="replace") as lib:
        return parse_liberty(lib.read(), path)


def find_cell(library, name, path):
    for cell in library.children("cell"):
        if cell.args == [name]:
            return cell
    raise Unreadable(f"{path}: no cell {name}")


def cell_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if pin.attribute("direction") is None and bus.attribute("direction"):
                pin.attributes["direction"] = [bus.attribute("direction")]
            pins[pin.args[0]] = pin
    return pins


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


@dataclass
class Table:
    axes: list
    values: list

    def at(self, **points):
        if len(self.axes) == 1:
            ((_, index),) = self.axes
            (point,) = points.values()
            return interpolate(index, self.values[0], point)
        (first_name, first), (second_name, second) = self.axes
        column = [interpolate(second, row, points[second_name]) for row in self.values]
        return interpolate(first, column, points[first_name])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and point > index[upper]:
        upper += 1
    x1, x2 = index[upper - 1], index[upper]
    y1, y2 = values[upper - 1], values[upper]
    return y1 + (point - x1) * (y2 - y1) / (x2 - x1)


def read_table(group, library, path):
    template_name = group.args[0] if group.args else "scalar"
    templates = {template.args[0]: template for template in library.children("lu_table_template")}
    axes = []
    for axis in (1, 2):
        index = group.attributes.get(f"index_{axis}")
        variable = None
        if template_name in templates:
            template = templates[template_name]
            variable = template.attribute(f"variable_{axis}")
            if index is None and f"index_{axis}" in template.attributes:
                index = template.attributes[f"index_{axis}"]
        if variable is None:
            continue
        if index is None:
            raise Unreadable(f"{path}: template {template_name} has no index_{axis}")
        axes.append((variable, numbers(" ".join(index[0]))))
    values = [numbers(row) for row in group.attributes.get("values", [[]])[0]]
    if not axes or any(len(row) != len(axes[-1][1]) for row in values) \
            or len(values) != (len(axes[0][1]) if len(axes) == 2 else 1):
        raise Unreadable(f"{path}: table {group.kind} of template {template_name} does not fit its index")
    return Table(axes, values)


def related_arcs(pin):
    arcs = set()
    for timing in pin.children("timing"):
        arcs.add((timing.attribute("timing_type"), timing.attribute("related_pin")))
    return arcs


def check_scan_arcs(corner, cell, ports, clock, failed):
    """Each scan input needs setup and hold against the scan clock, and each
    scan output a rising edge from it, so that the scan modes are timed
    through the view."""
    pins = cell_pins(cell)
    scan = sorted(name for name in ports if name.startswith(("scan_in", "scan_out")))
    if not scan:
        failed.append(f"scan  {corner} view: the netlist has no scan ports")
        return 0
    missing = []
    for name in scan:
        if ports[name] == "input":
            needed = {("setup_rising", clock), ("hold_rising", clock)}
        else:
            needed = {("rising_edge", clock)}
        if name not in pins or not needed <= related_arcs(pins[name]):
            missing.append(name)
    if missing:
        failed.append(f"scan  {corner} view: {len(missing)} scan ports without arcs of {clock}, first {missing[0]}")
    return len(scan) - len(missing)


def tree_paths(pin, library, path):
    found = {}
    for timing in pin.children("timing"):
        kind = timing.attribute("timing_type")
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            rise = timing.children("cell_rise")
            if len(rise) != 1:
                raise Unreadable(f"{path}: {kind} of {pin.args[0]} has no cell_rise")
            found[kind] = read_table(rise[0], library, path)
    return found


# ----------------------------------------------------------------------------
# Constraints and reports
# ----------------------------------------------------------------------------

def read_arrivals(path, mode):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "mode" or words[0] != mode:
            continue
        if len(words) != 12:
            raise Unreadable(f"{path}:{number}: arrival line '{line.strip()}'")
        corner, clock = words[1:3]
        early, late, early_pin, late_pin = words[8:12]
        arrivals[(corner, clock)] = {"early": float(early), "late": float(late),
                                     "early_pin": early_pin, "late_pin": late_pin}
    if not arrivals:
        raise Unreadable(f"{path}: no arrivals in mode {mode}")
    return arrivals


def pairs(entries, option):
    found = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if not corner or not path:
            raise Unreadable(f"{option} '{entry}' is not CORNER=FILE")
        found.setdefault(corner, []).append(path)
    return found


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_ports(source, pins, ports, failed):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    wrong = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    if missing:
        failed.append(f"ports  {source}: {len(missing)} ports missing, first {missing[0]}")
    if extra:
        failed.append(f"ports  {source}: {len(extra)} pins not in the netlist, first {extra[0]}")
    for name in wrong[:5]:
        failed.append(f"ports  {source}: {name} is {pins[name]}, the netlist has {ports[name]}")
    if len(wrong) > 5:
        failed.append(f"ports  {source}: {len(wrong) - 5} more ports with the wrong direction")
    return len(ports) - len(missing) - len(wrong)


def check_sides(abstract, outline, ports, failed):
    edges, box = outline_edges(outline)
    if abstract.size != (box[2] - box[0], box[3] - box[1]):
        failed.append(f"sides  the LEF size {abstract.size} nm is not the outline's bounding box")
    counts = {}
    misplaced = []
    for port in sorted(ports):
        pin = abstract.pins.get(port)
        if pin is None:
            continue
        expected = expected_edge(port)
        if expected is None:
            failed.append(f"sides  {port} belongs to no port group of the floorplan")
            continue
        found = set()
        for _, rect in pin["shapes"]:
            found |= edges_of(rect, edges)
        if found != {expected}:
            seen = ", ".join(" ".join(edge) for edge in sorted(found)) or "no edge"
            misplaced.append(f"sides  {port} lies on {seen}, the floorplan puts it on the {' '.join(expected)} edge")
            continue
        counts[expected] = counts.get(expected, 0) + 1
    failed.extend(misplaced[:5])
    if len(misplaced) > 5:
        failed.append(f"sides  {len(misplaced) - 5} more pins off their edge")
    return counts


def check_footprint(abstract, outline, failed):
    if not abstract.footprint:
        failed.append(f"footprint  the LEF has no {FOOTPRINT_LAYER} footprint")
    elif len(abstract.footprint) > 1:
        failed.append(f"footprint  the LEF has {len(abstract.footprint)} {FOOTPRINT_LAYER} shapes, "
                      f"the DIEAREA is one polygon")
    elif cycle(abstract.footprint[0]) != cycle(outline):
        found = " ".join(f"({microns(x)} {microns(y)})" for x, y in abstract.footprint[0])
        wanted = " ".join(f"({microns(x)} {microns(y)})" for x, y in outline)
        failed.append(f"footprint  {FOOTPRINT_LAYER} {found} is not the DIEAREA {wanted}")

    regions = pieces(outline)
    counts = {"layers": 0, "obstructions": 0, "obstructions inside": 0, "pins": 0, "pins inside": 0}
    blocked = []
    for layer, rects in sorted(abstract.obstructions.items()):
        outside = [rect for rect in rects if not within(rect, regions)]
        if not ROUTING_LAYERS.fullmatch(layer):
            if outside:
                blocked.append(layer)
            continue
        counts["layers"] += 1
        counts["obstructions"] += len(rects)
        counts["obstructions inside"] += len(rects) - len(outside)
        if outside:
            first = " ".join(microns(value) for value in outside[0])
            failed.append(f"footprint  OBS on {layer}: {len(outside)} of {len(rects)} shapes outside the "
                          f"outline, first {first}")

    stray = []
    for name, pin in sorted(abstract.pins.items()):
        for layer, rect in pin["shapes"]:
            counts["pins"] += 1
            if within(rect, regions):
                counts["pins inside"] += 1
            else:
                stray.append(f"footprint  pin {name} on {layer} at {' '.join(microns(value) for value in rect)} "
                             f"lies outside the outline")
    failed.extend(stray[:5])
    if len(stray) > 5:
        failed.append(f"footprint  {len(stray) - 5} more pin shapes outside the outline")
    return counts, blocked


def driven_transition(driver, library, capacitance, path):
    outputs = [pin for pin in cell_pins(driver).values() if pin.attribute("direction") == "output"]
    if len(outputs) != 1:
        raise Unreadable(f"{path}: driver {driver.args[0]} has {len(outputs)} outputs")
    for timing in outputs[0].children("timing"):
        rise = timing.children("rise_transition")
        if rise:
            table = read_table(rise[0], library, path)
            return table.at(input_net_transition=0.0, total_output_net_capacitance=capacitance)
    raise Unreadable(f"{path}: driver {driver.args[0]} has no rise transition")


def scan_only(args):
    failed = []
    try:
        views = pairs(args.view, "--view")
        if not views or any(len(paths) != 1 for paths in views.values()) or not args.scan_clock:
            raise Unreadable("give one --view for each corner and --scan-clock")
        ports = read_netlist(args.netlist, args.top)
        cells = {corner: find_cell(read_liberty(path), args.top, path) for corner, (path,) in views.items()}
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL  read  {error}")
        print(f"{args.top} views: FAIL")
        return 1
    for corner, cell in cells.items():
        pins = {name: pin.attribute("direction") for name, pin in cell_pins(cell).items()}
        matched = check_ports(f"{corner} view", pins, ports, failed)
        scanned = check_scan_arcs(corner, cell, ports, args.scan_clock, failed)
        print(f"{corner:<8} {matched} ports with the netlist's direction, {scanned} scan ports with arcs of {args.scan_clock}")
    for problem in failed:
        print(f"FAIL  {problem}")
    print(f"{args.top} views: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Check the top's LEF abstract and timing views against its netlist, floorplan and clock arrival.")
    parser.add_argument("--top", required=True, help="module and cell name of the top")
    parser.add_argument("--netlist", required=True, help="the top's routed netlist")
    parser.add_argument("--def", dest="def_file", help="the top's routed DEF, for its outline")
    parser.add_argument("--lef", help="the top's LEF abstract")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB", help="the top's timing view")
    parser.add_argument("--driver-lib", action="append", default=[], metavar="CORNER=LIB",
                        help="kit library of the clock ports' driving cell")
    parser.add_argument("--driver", help="the clock ports' driving cell in the constraints")
    parser.add_argument("--arrival", help="the top's clock arrival report")
    parser.add_argument("--mode", default="func", help="mode of the views in the arrival report")
    parser.add_argument("--bound", type=float, default=INSERTION_BOUND_PS, help="insertion bound in ps")
    parser.add_argument("--scan-clock", help="clock whose arcs every scan port of the views must carry")
    parser.add_argument("--scan-only", action="store_true",
                        help="check only the views' ports and scan arcs, as for a partition")
    args = parser.parse_args()
    if args.scan_only:
        return scan_only(args)
    for option in ("def_file", "lef", "driver", "arrival"):
        if getattr(args, option) is None:
            parser.error(f"--{option.replace('_file', '')} is required")

    failed = []
    try:
        views = pairs(args.view, "--view")
        driver_libs = pairs(args.driver_lib, "--driver-lib")
        if not views or any(len(paths) != 1 for paths in views.values()):
            raise Unreadable("give one --view for each corner")
        for corner in views:
            if len(driver_libs.get(corner, [])) != 1:
                raise Unreadable(f"give one --driver-lib for {corner}")

        ports = read_netlist(args.netlist, args.top)
        outline = read_outline(args.def_file)
        abstract = read_lef(args.lef, args.top)
        arrivals = read_arrivals(args.arrival, args.mode)
        libraries = {}
        for corner, (path,) in views.items():
            library = read_liberty(path)
            if library.args != [f"{args.top}_{corner}"]:
                failed.append(f"ports  {path}: library {' '.join(library.args)}, not {args.top}_{corner}")
            libraries[corner] = (library, path)
        drivers = {}
        for corner, (path,) in driver_libs.items():
            if corner in views:
                library = read_liberty(path)
                drivers[corner] = (find_cell(library, args.driver, path), library, path)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL  read  {error}")
        print("top views: FAIL")
        return 1

    # Ports
    directions = {name: pin["direction"] for name, pin in abstract.pins.items()
                  if pin["use"] not in SUPPLY_USES}
    supplies = sorted(name for name, pin in abstract.pins.items() if pin["use"] in SUPPLY_USES)
    inputs = sum(1 for direction in ports.values() if direction == "input")
    print(f"netlist  {len(ports)} ports, {inputs} inputs and {len(ports) - inputs} outputs")
    matched = check_ports("LEF", directions, ports, failed)
    print(f"LEF      {matched} ports with the netlist's direction, supplies {' '.join(supplies) or 'none'}")
    if not supplies:
        failed.append("ports  LEF: no power or ground pin")
    cells = {}
    for corner, (library, path) in libraries.items():
        cell = find_cell(library, args.top, path)
        cells[corner] = cell
        pins = {name: pin.attribute("direction") for name, pin in cell_pins(cell).items()}
        matched = check_ports(f"{corner} view", pins, ports, failed)
        print(f"{corner:<8} {matched} ports with the netlist's direction")
        if args.scan_clock:
            scanned = check_scan_arcs(corner, cell, ports, args.scan_clock, failed)
            print(f"{corner:<8} {scanned} scan ports with arcs of {args.scan_clock}")

    # Sides
    counts = check_sides(abstract, outline, ports, failed)
    print()
    print(f"{'edge':<14} {'pins':>6}")
    for edge in sorted(counts):
        print(f"{' '.join(edge):<14} {counts[edge]:>6}")

    # Footprint
    counts, blocked = check_footprint(abstract, outline, failed)
    print()
    if len(abstract.footprint) == 1 and cycle(abstract.footprint[0]) == cycle(outline):
        print(f"footprint  {FOOTPRINT_LAYER} polygon equal to the DIEAREA, {len(outline)} vertices")
    elif not abstract.footprint:
        print(f"footprint  no {FOOTPRINT_LAYER} shape")
    else:
        print(f"footprint  {len(abstract.footprint)} {FOOTPRINT_LAYER} shapes, "
              f"not the DIEAREA of {len(outline)} vertices")
    print(f"footprint  {counts['obstructions inside']} of {counts['obstructions']} obstructions on "
          f"{counts['layers']} routing layers and {counts['pins inside']} of {counts['pins']} pin shapes "
          f"inside the outline")
    if blocked:
        print(f"note: the abstract's obstructions reach outside the outline on {len(blocked)} "
              f"of {len(abstract.obstructions)} layers, which are not routing layers")

    # Insertion
    # The views carry the tree of each clock without derates and for an ideal
    # pin, so they are compared with the report's ends without derates, read
    # behind the constraints' driving cell.
    print()
    print(f"{'corner':<8} {'clock':<9} {'end':<6} {'pin ps':>7} {'view ps':>8} "
          f"{'report':>8} {'diff':>6}  pin of the end")
    order = {corner: index for index, corner in enumerate(views)}
    for (corner, clock), arrival in sorted(arrivals.items(), key=lambda item: (order.get(item[0][0], len(order)), item[0])):
        if corner not in cells:
            failed.append(f"insertion  no view of the {corner} corner for {clock}")
            continue
        library, path = libraries[corner]
        pin = cell_pins(cells[corner]).get(clock)
        if pin is None:
            continue
        paths = tree_paths(pin, library, path)
        if set(paths) != {"min_clock_tree_path", "max_clock_tree_path"}:
            failed.append(f"insertion  {corner} view: {clock} has no clock tree paths")
            continue
        capacitance = float(pin.attribute("rise_capacitance", pin.attribute("capacitance", 0.0)))
        transition = driven_transition(*drivers[corner][:2], capacitance, drivers[corner][2])
        for end, kind in (("early", "min_clock_tree_path"), ("late", "max_clock_tree_path")):
            view = paths[kind].at(input_net_transition=transition)
            end_pin = arrival[f"{end}_pin"]
            difference = view - arrival[end]
            print(f"{corner:<8} {clock:<9} {end:<6} {transition:>7.1f} {view:>8.1f} "
                  f"{arrival[end]:>8.1f} {difference:>+6.1f}  {end_pin}")
            if abs(difference) > args.bound:
                failed.append(f"insertion  {corner} {clock} {end}: the view gives {view:.1f} ps, "
                              f"the report {arrival[end]:.1f} ps")
    print()
    for problem in failed:
        print(f"FAIL  {problem}")
    print(f"top views: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
