#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed layout against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

PARTITION_UTILIZATION_PCT = 54
REGION_DENSITY_MAX_PCT    = 60
HALO_MAX_UM               = 5.5
PARTITION_CHAINS          = 8
TOP_CHAINS                = 11
CHAIN_SPREAD_MAX          = 1
TOP_LAYER                 = {"partition": "M6", "top": "M7"}
UPRIGHT                   = {"N", "S", "FN", "FS"}
EDGE_TOLERANCE_UM         = 1.0

# The north variant's top-facing pins sit on the corridor side of the south
# arm, in the half nearer the bend. The east variant's face the bend itself.
FABRIC_EDGE    = {"vpi_partition_north": "north", "vpi_partition_east": "east"}
ARM_EDGE       = {"vpi_partition_north": "south", "vpi_partition_east": "south"}
OUTER_PREFIXES = ("axi_", "reg_", "clk_", "rst_", "scan_", "test_mode")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Fabric pin order
# ----------------------------------------------------------------------------

def fabric_order(inputs, output, vector_bits):
    names = []
    for group in (f"fabric_{inputs[0]}_", f"fabric_{output}_", f"fabric_{inputs[1]}_"):
        names += [group + "valid", group + "ready"]
        names += [f"{group}data[{bit}]" for bit in range(vector_bits)]
    return names


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if (line.startswith("MACRO ") or line.startswith("SITE ")) and len(words) == 2:
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return sizes, classes


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

SETTINGS = ("CORE_UTILIZATION", "CORE_UTILIZATION_TARGET", "PLACE_DENSITY", "MACRO_PLACE_HALO", "MAX_ROUTING_LAYER")


def read_config(path):
    # make evaluates the settings, so includes and derived values are read as the flow reads them
    lines = [f"include {Path(path).resolve()}", ".PHONY: settings", "settings:"]
    lines += [f"\t$(info {name}=$({name}))" for name in SETTINGS]
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as makefile:
        makefile.write("\n".join(lines) + "\n")
    try:
        result = subprocess.run(["make", "-s", "--no-print-directory", "-f", makefile.name, "settings"],
                                capture_output=True, text=True, check=False)
    finally:
        os.unlink(makefile.name)
    if result.returncode != 0:
        raise Unreadable(f"make could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name in SETTINGS and value.strip():
            settings[name] = value.strip()
    return settings


def setting(settings, name):
    value = settings.get(name)
    if value is None:
        raise Unreadable(f"{name} is not set in the flow settings")
    return value


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    halo: tuple = None


@dataclass
class Pin:
    name: str
    x: float
    y: float
    layer: str
    use: str


@dataclass
class Design:
    name: str = ""
    units: float = 0.0
    die: list = field(default_factory=list)
    components: list = field(default_factory=list)
    pins: list = field(default_factory=list)
    chains: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)
    wire_layers: set = field(default_factory=set)
    has_scanchains: bool = False


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|SCANCHAINS|NETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for item in body.split(";"):
        words = item.split()
        if words:
            if words[0] != "-":
                raise Unreadable(f"unexpected text in DEF section: {' '.join(words[:6])}")
            yield words


def read_def(path):
    text = Path(path).read_text()
    design = Design()

    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise Unreadable("the DEF has no DESIGN statement")
    design.name = match.group(1)

    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise Unreadable("the DEF has no UNITS statement")
    design.units = float(match.group(1))

    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not match:
        raise Unreadable("the DEF has no DIEAREA statement")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
    design.die = [(int(x) / design.units, int(y) / design.units) for x, y in points]
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    row = r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for site, x, y, across, up, step_x, step_y in re.findall(row, text, re.M):
        design.rows.append((site, int(x) / design.units, int(y) / design.units, int(across), int(up),
                            int(step_x) / design.units, int(step_y) / design.units))

    found = sections(text)
    for name in ("COMPONENTS", "PINS"):
        if name not in found:
            raise Unreadable(f"the DEF has no {name} section")

    for words in statements(found["COMPONENTS"]):
        design.components.append(read_component(words, design.units))

    for words in statements(found["PINS"]):
        pin = read_pin(words, design.units)
        if pin:
            design.pins.append(pin)

    if "SCANCHAINS" in found:
        design.has_scanchains = True
        for words in statements(found["SCANCHAINS"]):
            design.chains[words[1]] = count_chain(words)

    if "NETS" in found:
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", found["NETS"]):
            design.wire_layers.add(layer)

    return design


def read_component(words, units):
    name, master = words[1], words[2]
    place = None
    halo = None
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
            index += 6
        elif word == "HALO":
            index += 1
            if words[index] == "SOFT":
                index += 1
            halo = tuple(int(value) / units for value in words[index:index + 4])
            index += 4
        else:
            index += 1
    if place is None:
        raise Unreadable(f"component {name} is not placed")
    return Component(name, master, place[0], place[1], place[2], halo)


def read_pin(words, units):
    name = words[1]
    layer = None
    place = None
    use = "SIGNAL"
    index = 2
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "USE":
            use = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        index += 1
    if use in ("POWER", "GROUND"):
        return None
    if place is None or layer is None:
        raise Unreadable(f"pin {name} has no placed shape")
    return Pin(name, place[0], place[1], layer, use)


def count_chain(words):
    flops = 0
    index = 0
    while index < len(words):
        if words[index] in ("FLOATING", "ORDERED"):
            index += 1
            while index < len(words) and words[index] != "+":
                if words[index] == "(":
                    index = words.index(")", index) + 1
                    continue
                flops += 1
                index += 1
        else:
            index += 1
    return flops


def read_chain_report(path):
    lengths = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if len(text) not in (2, 3) or not text[0].isdigit() or not text[1].isdigit():
            raise Unreadable(f"{path}:{number}: expected 'chain flops [closed|open]', got '{line.strip()}'")
        if len(text) == 3 and text[2] not in ("closed", "open"):
            raise Unreadable(f"{path}:{number}: expected 'closed' or 'open', got '{text[2]}'")
        # A chain that does not reach its own scan output counts as empty
        lengths[text[0]] = 0 if text[2:] == ["open"] else int(text[1])
    return lengths


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def outline(component, sizes):
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0.0) * max(height, 0.0)


def die_edge(pin, box):
    x0, y0, x1, y1 = box
    distances = {"west": abs(pin.x - x0), "east": abs(pin.x - x1), "south": abs(pin.y - y0), "north": abs(pin.y - y1)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= EDGE_TOLERANCE_UM else None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise Unreadable(f"layer {name} is not a metal layer of the kit")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {name:<14} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, text):
        print(f"n/a   {name:<14} {text}")


def check_utilization(report, design, level, settings, sizes, classes):
    if level != "partition":
        report.skip("utilization", "the top's outline is drawn from the arms, not from a utilization")
        return
    if "CORE_UTILIZATION" in settings:
        name = "CORE_UTILIZATION"
        start = float(setting(settings, name))
    else:
        name = "CORE_UTILIZATION_TARGET"
        start = 100.0 * float(setting(settings, name))
    report.item("utilization", abs(start - PARTITION_UTILIZATION_PCT) < 1e-6,
                f"{name} gives {start:g}% (start at {PARTITION_UTILIZATION_PCT}%)")

    target = 100.0 * float(setting(settings, "PLACE_DENSITY"))
    report.item("place_density", target <= REGION_DENSITY_MAX_PCT,
                f"PLACE_DENSITY {target:g}% (at most {REGION_DENSITY_MAX_PCT}%)")

    if not design.rows:
        raise Unreadable("the DEF has no ROW statements")
    rows = []
    for site, x, y, across, up, step_x, step_y in design.rows:
        if site not in sizes:
            raise Unreadable(f"no LEF size for site {site}")
        width, height = sizes[site]
        rows.append((x, y, x + max(step_x, width) * (across - 1) + width, y + max(step_y, height) * (up - 1) + height))

    zones = []
    cells = 0.0
    for component in design.components:
        width, height = sizes[component.master]
        if classes.get(component.master) == "BLOCK":
            halo = component.halo or (0, 0, 0, 0)
            x0, y0, x1, y1 = outline(component, sizes)
            zones.append((x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3]))
        else:
            cells += width * height
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows)
    blocked = sum(overlap(zone, row) for zone in zones for row in rows)
    free = row_area - blocked
    if free <= 0:
        raise Unreadable("the macros and their halos cover every row")
    density = 100.0 * cells / free
    report.item("density", density <= REGION_DENSITY_MAX_PCT,
                f"{density:.1f}% of the rows outside macros and halos (at most {REGION_DENSITY_MAX_PCT}%)")


def check_keepouts(report, design, settings, sizes, classes):
    macros = [component for component in design.components if classes.get(component.master) == "BLOCK"]
    if not macros:
        raise Unreadable("the DEF places no macro")
    configured = settings.get("MACRO_PLACE_HALO")
    problems = []
    for macro in macros:
        halo = macro.halo
        if halo is None:
            if configured is None:
                raise Unreadable(f"{macro.name} has no halo in the DEF and MACRO_PLACE_HALO is not set")
            values = [float(value) for value in configured.split()]
            halo = (values[0], values[1], values[0], values[1])
        if max(halo) > HALO_MAX_UM:
            problems.append(f"{macro.name} halo {max(halo):g} um")
        x0, y0, x1, y1 = outline(macro, sizes)
        zone = (x0 - halo[0], y0 - halo[1], x1 + halo[2], y1 + halo[3])
        for other in design.components:
            if other is macro:
                continue
            if overlap(zone, outline(other, sizes)) > 1e-6:
                problems.append(f"{other.name} inside the keep-out of {macro.name}")
    report.item("keepouts", not problems,
                "; ".join(problems[:5]) if problems else f"{len(macros)} macros, halos at most {HALO_MAX_UM} um, nothing inside")


def check_orientation(report, design, classes):
    turned = [f"{component.name} ({component.orient})" for component in design.components
              if classes.get(component.master) == "BLOCK" and component.orient not in UPRIGHT]
    report.item("orientation", not turned,
                "rotated: " + ", ".join(turned) if turned else "every macro is upright or mirrored")


def check_partition_pins(report, design, vector_bits):
    box = bounding_box(design.die)
    fabric_edge = FABRIC_EDGE[design.name]
    arm_edge = ARM_EDGE[design.name]
    by_name = {pin.name: pin for pin in design.pins}

    expected = fabric_order(("in0", "in1"), "out", vector_bits)
    missing = [name for name in expected if name not in by_name]
    if missing:
        report.item("fabric_pins", False, f"{len(missing)} fabric pins missing, first {missing[0]}")
        return
    off_edge = [name for name in expected if die_edge(by_name[name], box) != fabric_edge]
    along = "x" if fabric_edge in ("north", "south") else "y"
    positions = [getattr(by_name[name], along) for name in expected]
    out_of_order = [expected[index] for index in range(1, len(expected)) if positions[index] <= positions[index - 1]]
    problems = []
    if off_edge:
        problems.append(f"{len(off_edge)} not on the {fabric_edge} edge, first {off_edge[0]}")
    if out_of_order:
        problems.append(f"{len(out_of_order)} out of order, first {out_of_order[0]}")
    report.item("fabric_pins", not problems,
                "; ".join(problems) if problems else f"{len(expected)} pins on the {fabric_edge} edge in order from the bend")

    arm = [pin for pin in design.pins if not pin.name.startswith("fabric_")]
    half = (box[0] + box[2]) / 2
    misplaced = []
    for pin in arm:
        if die_edge(pin, box) != arm_edge:
            misplaced.append(pin.name)
        elif design.name == "vpi_partition_north" and pin.x > half:
            misplaced.append(pin.name)
    where = f"the {arm_edge} edge" + (", western half" if design.name == "vpi_partition_north" else "")
    report.item("arm_pins", not misplaced,
                f"{len(misplaced)} not on {where}, first {misplaced[0]}" if misplaced else f"{len(arm)} pins on {where}")


def check_top_pins(report, design, vector_bits):
    box = bounding_box(design.die)
    by_name = {pin.name: pin for pin in design.pins}
    problems = []
    lines = {}
    for partition in range(4):
        expected = fabric_order((f"in{2 * partition}", f"in{2 * partition + 1}"), f"out{partition}", vector_bits)
        missing = [name for name in expected if name not in by_name]
        if missing:
            problems.append(f"partition {partition}: {len(missing)} fabric pins missing")
            continue
        along, across = ("x", "y") if partition < 2 else ("y", "x")
        positions = [getattr(by_name[name], along) for name in expected]
        levels = {round(getattr(by_name[name], across), 3) for name in expected}
        if len(levels) != 1:
            problems.append(f"partition {partition}: fabric pins not on one edge")
        if any(positions[index] <= positions[index - 1] for index in range(1, len(positions))):
            problems.append(f"partition {partition}: fabric pins out of order")
        if any(die_edge(by_name[name], box) in ("west", "south") for name in expected):
            problems.append(f"partition {partition}: fabric pins on the outer edge")
        lines[partition] = (min(positions), levels.pop() if levels else None)
    if not problems:
        if lines[0][0] >= lines[1][0] or lines[2][0] >= lines[3][0]:
            problems.append("the near partitions' fabric pins are not nearer the bend")
    report.item("fabric_pins", not problems, "; ".join(problems) if problems else "four groups on the inner edges, in order")

    if problems:
        return
    bend_x = lines[2][1]
    bend_y = lines[0][1]
    outer = [pin for pin in design.pins if pin.name.startswith(OUTER_PREFIXES)]
    misplaced = []
    for pin in outer:
        edge = die_edge(pin, box)
        if not ((edge == "south" and pin.x <= bend_x) or (edge == "west" and pin.y <= bend_y)):
            misplaced.append(pin.name)
    report.item("outer_pins", not misplaced,
                f"{len(misplaced)} not on the outer edge at the bend, first {misplaced[0]}" if misplaced
                else f"{len(outer)} pins on the outer edge at the bend")


def check_chains(report, design, level, chain_report):
    if design.has_scanchains:
        lengths = design.chains
        source = "the DEF's SCANCHAINS"
    elif chain_report and Path(chain_report).exists():
        lengths = read_chain_report(chain_report)
        source = chain_report
    else:
        report.item("scan_chains", False, f"neither SCANCHAINS in the DEF nor a chain report ({chain_report})")
        return
    wanted = PARTITION_CHAINS if level == "partition" else TOP_CHAINS
    counts = list(lengths.values())
    spread = max(counts) - min(counts) if counts else 0
    ok = len(counts) == wanted and spread <= CHAIN_SPREAD_MAX and min(counts, default=0) > 0
    report.item("scan_chains", ok,
                f"{len(counts)} chains (want {wanted}), {min(counts, default=0)} to {max(counts, default=0)} flops, from {source}")


def check_layers(report, design, level, settings):
    limit = TOP_LAYER[level]
    configured = setting(settings, "MAX_ROUTING_LAYER")
    used = {pin.layer for pin in design.pins} | design.wire_layers
    above = sorted(layer for layer in used if layer_number(layer) > layer_number(limit))
    ok = configured == limit and not above
    text = f"MAX_ROUTING_LAYER {configured} (want {limit})"
    if above:
        text += f"; pins or wires on {', '.join(above)}"
    report.item("layers", ok, text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        return []
    return sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lef", "*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and its flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed design (DEF)")
    parser.add_argument("config", help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF with macro sizes (repeatable)")
    parser.add_argument("--chains", help="chain report, one 'chain flops' line each (default: scan_chains.txt beside the DEF)")
    parser.add_argument("--vector-bits", type=int, default=256)
    args = parser.parse_args()

    report = Report()
    try:
        design = read_def(args.def_file)
        settings = read_config(args.config)
        sizes, classes = read_lef_sizes(default_lefs() + args.lef)
        if not sizes:
            raise Unreadable("no LEF was read: set FLOW_HOME or give --lef")
        unknown = sorted({component.master for component in design.components if component.master not in sizes})
        if unknown:
            raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
        if design.name in FABRIC_EDGE:
            level = "partition"
        elif design.name == "vpi_top":
            level = "top"
        else:
            raise Unreadable(f"design {design.name} is none of the three levels")
        chains = args.chains or str(Path(args.def_file).with_name("scan_chains.txt"))

        print(f"{design.name}: {args.def_file}, {args.config}")
        check_utilization(report, design, level, settings, sizes, classes)
        check_keepouts(report, design, settings, sizes, classes)
        check_orientation(report, design, classes)
        if level == "partition":
            check_partition_pins(report, design, args.vector_bits)
        else:
            check_top_pins(report, design, args.vector_bits)
        check_chains(report, design, level, chains)
        check_layers(report, design, level, settings)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        report.item("read", False, str(error))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
