#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: SLVT share of the cells in final netlists
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 32.0

DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1|tri)\b")
HEADER      = re.compile(r"^module\s+(\w+)\b")
ASSIGNMENT  = re.compile(r"^assign\s+\S.*=.*\S$", re.S)
INSTANCE    = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)
COMMENT     = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MACRO       = re.compile(r"^(fakeram|fakeregfile|vpi_partition)")
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def count_cells(path):
    text = COMMENT.sub("", Path(path).read_text())
    if not re.search(r"\bendmodule\s*$", text):
        raise Unreadable("netlist does not end with endmodule")
    text = re.sub(r"\bendmodule\b", ";", text)
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    if not modules:
        raise Unreadable("no module")

    counts = {"cells": 0, "slvt": 0, "macros": 0, "physical": 0}
    for number, statement in enumerate(text.split(";")):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement) or HEADER.match(statement) \
                or ASSIGNMENT.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Unreadable(f"statement {number} not understood: {statement[:60]!r}")
        cell = match.group(1)
        if cell in modules:
            continue
        if MACRO.match(cell):
            counts["macros"] += 1
        elif PHYSICAL.match(cell):
            counts["physical"] += 1
        else:
            counts["cells"] += 1
            counts["slvt"] += cell.endswith("_SL")
    if counts["cells"] == 0:
        raise Unreadable("no standard cells")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LEVEL=PATH")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    failed = []
    print(f"{'Level':<22} {'Cells':>8} {'SLVT':>7} {'Share':>7}  Result")
    for entry in args.netlists:
        level, _, path = entry.rpartition("=")
        level = level or Path(path).parent.name
        try:
            counts = count_cells(path)
        except (Unreadable, OSError, UnicodeDecodeError) as error:
            print(f"{level:<22} {'-':>8} {'-':>7} {'-':>7}  FAIL {error}")
            failed.append(level)
            continue
        share = 100.0 * counts["slvt"] / counts["cells"]
        verdict = "ok" if share <= args.limit else "FAIL"
        if verdict != "ok":
            failed.append(level)
        print(f"{level:<22} {counts['cells']:>8} {counts['slvt']:>7} {share:>6.1f}%  {verdict}")

    if failed:
        print(f"SLVT FAIL  {', '.join(failed)} above {args.limit:g}% or unreadable")
        return 1
    print(f"SLVT PASS  every level at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
