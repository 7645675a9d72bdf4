#!/usr/bin/env python3
# ============================================================================
# spef_corners.py: extracted corners of one level against each other
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Totals may differ by rounding alone where corners share their rules
ROUNDING = 1e-6

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class Unreadable(Exception):
    pass


@dataclass
class Parasitics:
    design: str = ""
    unit: float = 0.0
    nets: dict = field(default_factory=dict)

    @property
    def total(self):
        return sum(self.nets.values())


def read_spef(path):
    parasitics = Parasitics()
    names = {}
    in_map = False
    with open(path, encoding="ascii", errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            if not line.startswith("*"):
                continue
            words = line.split()
            keyword = words[0]
            if keyword == "*NAME_MAP":
                in_map = True
                continue
            if in_map and re.fullmatch(r"\*\d+", keyword):
                if len(words) != 2:
                    raise Unreadable(f"{path}:{number}: name map line '{line.strip()}'")
                names[keyword] = words[1]
                continue
            in_map = False
            if keyword == "*DESIGN":
                parasitics.design = line.split(None, 1)[1].strip().strip('"')
            elif keyword == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                    raise Unreadable(f"{path}:{number}: capacitance unit '{line.strip()}'")
                parasitics.unit = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif keyword == "*D_NET":
                if len(words) != 3:
                    raise Unreadable(f"{path}:{number}: net line '{line.strip()}'")
                if not parasitics.unit:
                    raise Unreadable(f"{path}:{number}: a net before the capacitance unit")
                name = names.get(words[1], words[1])
                if name in parasitics.nets:
                    raise Unreadable(f"{path}:{number}: net {name} given twice")
                parasitics.nets[name] = float(words[2]) * parasitics.unit
    if not parasitics.design:
        raise Unreadable(f"{path}: no *DESIGN line")
    if not parasitics.nets:
        raise Unreadable(f"{path}: no nets")
    return parasitics


def main():
    parser = argparse.ArgumentParser(
        description="Compare the extracted parasitics of one level across corners, largest RC first.")
    parser.add_argument("--design", required=True, help="module that every file must describe")
    parser.add_argument("corners", nargs="+", metavar="CORNER=SPEF",
                        help="corner name and file, from maximum to minimum RC")
    args = parser.parse_args()

    failed = []
    rows = []
    try:
        corners = []
        for entry in args.corners:
            name, _, path = entry.partition("=")
            if not name or not path:
                raise Unreadable(f"'{entry}' is not CORNER=SPEF")
            corners.append((name, path, read_spef(path)))
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL  read  {error}")
        print("spef corners: FAIL")
        return 1

    first_name, _, first = corners[0]
    for name, path, parasitics in corners:
        if parasitics.design != args.design:
            failed.append(f"{name}: the file describes {parasitics.design}, not {args.design}")
        only_here = parasitics.nets.keys() - first.nets.keys()
        only_first = first.nets.keys() - parasitics.nets.keys()
        if only_here or only_first:
            example = sorted(only_here or only_first)[0]
            failed.append(f"{name}: {len(only_here)} nets not in {first_name} and {len(only_first)} missing, "
                          f"first {example}")
        rows.append((name, len(parasitics.nets), parasitics.total, parasitics.total / first.total, path))

    for (upper, _, upper_total, _, _), (lower, _, lower_total, _, _) in zip(rows, rows[1:]):
        if lower_total > upper_total * (1 + ROUNDING):
            failed.append(f"{lower} totals {lower_total:.4f} pF, more than {upper_total:.4f} pF at {upper}")

    print(f"{'corner':<10} {'nets':>8} {'total (pF)':>12} {'ratio':>7}  file")
    for name, count, total, ratio, path in rows:
        print(f"{name:<10} {count:>8} {total:>12.4f} {ratio:>7.4f}  {path}")
    for problem in failed:
        print(f"FAIL  {problem}")
    print(f"spef corners: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
