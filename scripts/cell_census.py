#!/usr/bin/env python3
# ============================================================================
# cell_census.py: cells of a routed level by kind
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# Each instance of the DEF must match exactly one rule. A rule holds the
# kind, the origin (in the synthesized netlist, added by the flow, or
# either), an instance name pattern and a master pattern.
SYNTH, FLOW, ANY = "synth", "flow", "any"

CLOCK_TREE = (r"clkbuf_\w+|clk_(core|reg|test)?_?port\d*|bank_clock_buffer_\d+"
              r"|macro_clock_buffer_\d+|partition_trunk_\d+_\d+")
DELAY_STRINGS = r"top_string\d*|register_delay\d*|partition_trim_\d+|group_trim_\d+"
MACRO_MASTERS = r"fakeram|fakeregfile|vpi_partition_"

RULES = [
    ("synthesized logic", SYNTH, r".*", rf"(?!SDF|TIE|{MACRO_MASTERS})"),
    ("scan flops",        SYNTH, r".*", r"SDF"),
    ("tie cells",         ANY,   r".*", r"TIE"),
    # Hold repair may resize a port buffer into a hold buffer cell in place.
    ("port buffers",      FLOW,  r"(input|output|input_port|mode_port)\d+|\w+_band\d*", r"BUF|HB"),
    ("clock tree",        FLOW,  CLOCK_TREE, r"BUF|INV|CKINV"),
    ("delay strings",     FLOW,  DELAY_STRINGS, r"BUF"),
    ("lockup latches",    FLOW,  r"scan_lockup_\d+_\d+", r"DHL|DLL"),
    # Buffers that design repair puts behind a tie cell at a partition pin
    # are named after the partition, as the tie is.
    ("design repair",     FLOW,  r"(load_slew|wire|max_length|max_cap|fanout|edge_repeater|mode_repeater|slew_repeater)\d+"
                                 r"|u_partition\d+_\d+", r"BUF|HB"),
    ("setup repair",      FLOW,  r"(rebuffer|split|clone|remap)\d+", r".*"),
    ("hold repair",       FLOW,  r"(hold|scan_hold)\d+", r"BUF|HB|DLY"),
    ("macros",            SYNTH, r".*", MACRO_MASTERS),
    ("taps",              FLOW,  r"TAP_TAPCELL_ROW_\w+", r"TAPCELL"),
    ("endcaps",           FLOW,  r"PHY_EDGE_ROW_\w+", r"TAPCELL"),
    ("fillers",           FLOW,  r"FILLER_\w+", r"FILLER"),
    ("decaps",            FLOW,  r"FILLER_\w+", r"DECAP"),
]
APART = {"macros", "taps", "endcaps", "fillers", "decaps"}
KINDS = [rule[0] for rule in RULES]

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(unescape(pin))
            elif macro and words[:2] == ["END", macro]:
                macro = pin = None
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes, outputs


def read_synth(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    if not re.search(r"\bendmodule\s*$", text):
        raise Unreadable(f"{path}: does not end with endmodule")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign",
                "supply0", "supply1", "tri", "endmodule"}
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(text):
        master, name = match.groups()
        if master in keywords:
            continue
        instances[unescape(name.lstrip("\\"))] = master
    if not instances:
        raise Unreadable(f"{path}: no cell instances")
    return instances


def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, with_nets=False):
    text = Path(path).read_text()
    declared, body = def_section(text, "COMPONENTS", path)
    components = {}
    for number, entry in enumerate(body.split(";")):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component {number} not understood: {entry[:60]!r}")
        components[unescape(words[1])] = words[2]
    if len(components) != declared:
        raise Unreadable(f"{path}: {len(components)} components read, {declared} declared")
    if not with_nets:
        return components, None

    _, body = def_section(text, "NETS", path)
    nets = {}
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        head = entry.split("+", 1)[0].split(";", 1)[0]
        name = head.split()[0]
        nets[name] = [(unescape(inst), unescape(pin))
                      for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------


def classify(components, synth):
    compiled = [(kind, origin, re.compile(name + r"\Z"), re.compile(master))
                for kind, origin, name, master in RULES]
    kinds = {}
    faults = []
    for name, master in components.items():
        origin = SYNTH if name in synth else FLOW
        matches = [kind for kind, rule_origin, name_rule, master_rule in compiled
                   if rule_origin in (origin, ANY) and name_rule.match(name) and master_rule.match(master)]
        if len(matches) != 1:
            found = " and ".join(matches) if matches else "no kind"
            faults.append(f"{name} ({master}, {origin}) matches {found}")
            continue
        kinds[name] = matches[0]
    return kinds, faults


def tally(components, kinds, sizes):
    counts = collections.Counter()
    areas = collections.Counter()
    missing = set()
    for name, kind in kinds.items():
        master = components[name]
        counts[kind] += 1
        if master in sizes:
            areas[kind] += sizes[master]
        else:
            missing.add(master)
    return counts, areas, missing

# ----------------------------------------------------------------------------
# Hold buffers by what they feed
# ----------------------------------------------------------------------------

def hold_sinks(components, kinds, nets, outputs):
    def is_output(inst, pin):
        return pin in outputs.get(components.get(inst), ())

    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def is_hold(inst):
        return kinds.get(inst) == "hold repair"

    def driver(net, skip):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if inst != skip and is_output(inst, pin):
                return (inst, pin)
        return (None, None)

    def head(buffer):
        inst, pin = buffer, None
        seen = set()
        while inst not in seen:
            seen.add(inst)
            source, pin = driver(pin_net.get((inst, "A")), inst)
            if source is None or not is_hold(source):
                return source
            inst = source
        return None

    def loads(buffer, seen):
        found = []
        for inst, pin in nets.get(pin_net.get((buffer, "Y")), []):
            if inst == buffer or (inst != "PIN" and is_output(inst, pin)):
                continue
            if is_hold(inst):
                if inst not in seen:
                    seen.add(inst)
                    found += loads(inst, seen)
            else:
                found.append((inst, pin))
        return found

    groups = collections.Counter()
    for buffer in (name for name, kind in kinds.items() if kind == "hold repair"):
        source = head(buffer)
        sinks = set()
        for inst, pin in loads(buffer, {buffer}):
            master = components.get(inst, "")
            if inst == "PIN":
                sinks.add("output ports")
            elif master.startswith("SDF") and pin == "SI":
                sinks.add("scan inputs (SI)")
            elif re.match(r"DHL|DLL", master) and kinds.get(inst) == "lockup latches":
                sinks.add("scan inputs (SI)")
            elif master.startswith(("SDF", "DFF")) and pin == "D":
                sinks.add("flop data inputs (D)")
            elif re.match(MACRO_MASTERS, master):
                sinks.add("macro and partition pins")
            else:
                sinks.add("other logic")
        if source == "PIN" or kinds.get(source) == "port buffers":
            group = "port inputs"
        elif len(sinks) == 1:
            group = sinks.pop()
        elif not sinks:
            group = "no load"
        else:
            group = "mixed loads"
        groups[group] += 1
    return groups

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------


def report(level, counts, areas, synthesized, removed, resized, holds):
    placed = sum(counts[kind] for kind in KINDS if kind not in APART)
    placed_area = sum(areas[kind] for kind in KINDS if kind not in APART)
    print(f"{level}")
    print(f"  {'Kind':<22} {'Cells':>8} {'Share':>7} {'Area (um2)':>12}")
    for kind in KINDS:
        if kind in APART:
            continue
        share = 100.0 * counts[kind] / placed if placed else 0.0
        print(f"  {kind:<22} {counts[kind]:>8} {share:>6.1f}% {areas[kind]:>12.1f}")
    print(f"  {'placed cells':<22} {placed:>8} {100.0:>6.1f}% {placed_area:>12.1f}")
    for kind in KINDS:
        if kind in APART:
            print(f"  {kind:<22} {counts[kind]:>8} {'apart':>7} {areas[kind]:>12.1f}")
    print(f"  synthesized netlist {synthesized} cells, removed in layout {removed}, resized in layout {resized}")
    if holds is not None:
        total = sum(holds.values())
        print(f"  hold buffers by what they feed ({total})")
        for group, count in holds.most_common():
            print(f"    {group:<26} {count:>8} {100.0 * count / total if total else 0.0:>6.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell sizes (repeat)")
    parser.add_argument("--level", help="name printed for the level")
    parser.add_argument("--holds", action="store_true", help="sort hold buffers by what they feed")
    args = parser.parse_args()
    level = args.level or Path(args.def_file).parent.name

    try:
        sizes, outputs = read_lef(args.lef)
        synth = read_synth(args.synth)
        components, nets = read_def(args.def_file, with_nets=args.holds)
    except (Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"CENSUS FAIL  {level}: {error}")
        return 1

    kinds, faults = classify(components, synth)
    if faults:
        for fault in faults[:20]:
            print(f"  unclassified: {fault}")
        print(f"CENSUS FAIL  {level}: {len(faults)} instances not in exactly one kind")
        return 1

    counts, areas, missing = tally(components, kinds, sizes)
    if missing:
        print(f"CENSUS FAIL  {level}: no size for {', '.join(sorted(missing)[:5])}")
        return 1

    synthesized = sum(1 for master in synth.values() if not re.match(MACRO_MASTERS, master))
    removed = sum(1 for name in synth if name not in components)
    resized = sum(1 for name, master in synth.items()
                  if name in components and components[name] != master
                  and kinds[name] != "scan flops")
    holds = hold_sinks(components, kinds, nets, outputs) if args.holds else None
    report(level, counts, areas, synthesized, removed, resized, holds)
    print(f"CENSUS PASS  {level}: {len(components)} instances in {len(KINDS)} kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
