#!/usr/bin/env python3
# ============================================================================
# flat_against_signoff.py: flat timing held to sign-off's figures
# ============================================================================

import argparse
import json
import os
import re
import sys

TOLERANCE_PS = 1.0
CORNERS = {"slow": "SS", "fast": "FF"}
MAX_KINDS = {"setup", "output_setup", "recovery", "gating_setup"}
MIN_KINDS = {"hold", "output_hold", "removal", "gating_hold"}
PORT_NAME = re.compile(r"^(axi|reg)_")
ITEM_TEXT = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?) ns \([^)]*\), (\S+) to (\S+)$")
FLAT_FIELDS = ["side", "kind", "flat_ps", "counted_ps", "window_ps", "credit_ps", "reference", "end", "start"]


class Unreadable(Exception):
    pass


def in_top(name):
    return not name.startswith("u_partition")


# ----------------------------------------------------------------------------
# Sign-off's figures
# ----------------------------------------------------------------------------

def report_items(signoff, mode, corner):
    """Path items of report.json's slack check: {(side, end, start): ps}."""
    path = os.path.join(signoff, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no slack items ({error})")
    found = {}
    for item in items:
        try:
            kind, item_mode, item_corner = item["name"].split("/")
            text = item["text"]
        except (KeyError, ValueError, AttributeError):
            raise Unreadable(f"{path}: unparsed slack item {item!r}")
        if (item_mode, item_corner) != (mode, CORNERS[corner]):
            continue
        if kind in MAX_KINDS:
            side = "max"
        elif kind in MIN_KINDS:
            side = "min"
        else:
            continue
        match = ITEM_TEXT.match(text)
        if not match:
            raise Unreadable(f"{path}: unparsed slack item {item['name']}: '{text}'")
        slack, start, end = match.groups()
        found[(side, end, start)] = float(slack) * 1000.0
    return found


def endpoint_rows(signoff, mode, corner):
    """Sign-off's slack of every endpoint: [(side, role, is_port, ps, end, start)]."""
    path = os.path.join(signoff, "timing", mode, CORNERS[corner], "sta.tsv")
    rows = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Unreadable(f"{path}:{number}: unparsed slack row '{line.strip()}'")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed slack '{fields[4]}'")
                rows.append((fields[1], fields[2], fields[3] == "1", slack, fields[5], fields[6]))
    except OSError as error:
        raise Unreadable(f"no sign-off timing for {mode} {corner} ({path}: {error.strerror})")
    if not rows:
        raise Unreadable(f"{path}: no slack rows")
    return rows


def references(signoff, mode, corner):
    path = os.path.join(signoff, "timing", mode, CORNERS[corner], "sta.tsv")
    found = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("nearest\t"):
                found.append(line.rstrip("\n").split("\t", 1)[1])
    return found


# ----------------------------------------------------------------------------
# Candidates for a flat session
# ----------------------------------------------------------------------------

def candidates(signoff, mode, corner):
    lines = []
    for (side, end, start), slack in sorted(report_items(signoff, mode, corner).items()):
        if in_top(end) and in_top(start):
            lines.append((side, "report", slack, end, start))
    for side, role, is_port, slack, end, start in endpoint_rows(signoff, mode, corner):
        if not (in_top(end) and in_top(start)):
            continue
        if is_port and PORT_NAME.match(end) and "/" in start:
            source = "output"
        elif not is_port and PORT_NAME.match(start) and role in ("setup", "hold"):
            source = "input"
        elif not is_port and "/" in start and role in ("setup", "hold"):
            source = "register"
        else:
            continue
        lines.append((side, source, slack, end, start))
    return lines


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_flat(path):
    """Rows of a flat session's file; the file must end with its last line."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Unreadable(f"no flat figures from {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != FLAT_FIELDS:
        raise Unreadable(f"{path}: header is not {' '.join(FLAT_FIELDS)}")
    if lines[-1] != "end":
        raise Unreadable(f"{path} is incomplete, so its session stopped early")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(FLAT_FIELDS):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        rows.append(dict(zip(FLAT_FIELDS, fields)))
    return rows


def session_of(path):
    match = re.search(r"against_([a-z]+)_(slow|fast)\.tsv$", path)
    if not match:
        raise Unreadable(f"{path}: name gives no mode and corner")
    return match.groups()


def compare_session(signoff, path, problems, table, notes):
    mode, corner = session_of(path)
    flat = read_flat(path)
    items = report_items(signoff, mode, corner)
    by_end = {(side, end, start): slack for side, _, _, slack, end, start in endpoint_rows(signoff, mode, corner)}

    kinds = {}
    windows = []
    for row in flat:
        side, kind, end, start = row["side"], row["kind"], row["end"], row["start"]
        key = (side, end, start)
        signoff_ps = items.get(key) if kind == "report" else by_end.get(key)
        label = f"{mode} {corner} {side} {kind} {start} -> {end}"
        if signoff_ps is None:
            problems.append(f"{label}: sign-off lists no figure")
            continue
        try:
            flat_ps = float(row["flat_ps"])
            counted = float(row["counted_ps"])
        except ValueError:
            problems.append(f"{label}: flat timing gives no figure (sign-off {signoff_ps:.1f} ps)")
            continue
        apart = flat_ps - signoff_ps
        kinds.setdefault(kind.split(">")[0].rstrip("0123456789"), []).append(abs(apart))
        data_side = f"{counted - signoff_ps:+.1f}" if row["reference"] != "-" else ""
        table.append((mode, corner, side, kind, f"{signoff_ps:.1f}", f"{flat_ps:.1f}", f"{apart:+.1f}", data_side,
                      start, end))
        if row["reference"] != "-":
            windows.append((abs(counted - signoff_ps), apart, end))
        if abs(apart) > TOLERANCE_PS:
            problems.append(f"{label}: flat {flat_ps:.1f} ps, sign-off {signoff_ps:.1f} ps, "
                            f"{apart:+.1f} ps apart")

    for needed in ("input", "output", "group"):
        if needed not in kinds:
            problems.append(f"{mode} {corner}: no {needed} paths compared")
    counts = ", ".join(f"{kind} {len(values)} (up to {max(values):.2f} ps)" for kind, values in sorted(kinds.items()))
    notes.append(f"{mode} {corner}: {counts}")
    flat_references = sorted({row["reference"] for row in flat if row["reference"] != "-"})
    notes.append(f"{mode} {corner}: reference registers, sign-off {references(signoff, mode, corner)}, "
                 f"flat {flat_references}")
    if windows:
        rest, apart, end = max(windows)
        notes.append(f"{mode} {corner}: outputs with a reference register, {len(windows)} compared, up to "
                     f"{max(abs(window[1]) for window in windows):.1f} ps apart, and up to {rest:.2f} ps "
                     f"when flat timing counts from the reference's data-side arrival as sign-off does")


BOUNDARY_FIELDS = ["side", "direction", "pin"]
PARTITION_PIN = re.compile(r"^u_partition[0-9]+/[^/]+$")


def read_boundary(path):
    """Partition pins that a flat session timed: {(side, direction): set of pins}."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise Unreadable(f"no partition pins from {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != BOUNDARY_FIELDS:
        raise Unreadable(f"{path}: header is not {' '.join(BOUNDARY_FIELDS)}")
    if lines[-1] != "end":
        raise Unreadable(f"{path} is incomplete, so its session stopped early")
    found = {(side, direction): set() for side in ("max", "min") for direction in ("input", "output", "constant")}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 3 or (fields[0], fields[1]) not in found or not PARTITION_PIN.match(fields[2]):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        found[(fields[0], fields[1])].add(fields[2])
    return found


def compare_boundary(signoff, path, problems, notes):
    """Partition inputs that sign-off times as endpoints against those that flat
    timing times, and the partition outputs from which sign-off's worst paths
    start against the outputs that flat timing times or finds held constant."""
    mode, corner = session_of(path)
    flat = read_boundary(re.sub(r"against_([a-z]+_(?:slow|fast))\.tsv$", r"boundary_\1.tsv", path))
    ends = {"max": set(), "min": set()}
    starts = {"max": set(), "min": set()}
    for side, role, is_port, slack, end, start in endpoint_rows(signoff, mode, corner):
        if PARTITION_PIN.match(end) and role in ("setup", "hold", "recovery", "removal"):
            ends[side].add(end)
        if PARTITION_PIN.match(start):
            starts[side].add(start)
    for side in ("max", "min"):
        flat_inputs = flat[(side, "input")]
        only_signoff = sorted(ends[side] - flat_inputs)
        only_flat = sorted(flat_inputs - ends[side])
        constant = starts[side] & flat[(side, "constant")]
        notes.append(f"{mode} {corner} {side}: partition inputs timed, sign-off {len(ends[side])}, "
                     f"flat {len(flat_inputs)}; partition outputs timed flat {len(flat[(side, 'output')])}, "
                     f"sign-off's worst paths start at {len(starts[side])}, of which {len(constant)} "
                     f"are held constant by the mode in flat timing {sorted(constant)[:4]}")
        if only_signoff or only_flat:
            problems.append(f"{mode} {corner} {side}: partition inputs timed differ, sign-off "
                            f"{len(ends[side])}, flat {len(flat_inputs)}; only sign-off {only_signoff[:4]}, "
                            f"only flat {only_flat[:4]}")
        untimed = sorted(starts[side] - flat[(side, "output")] - flat[(side, "constant")])
        if untimed:
            problems.append(f"{mode} {corner} {side}: {len(untimed)} partition outputs start sign-off paths "
                            f"but are not timed flat, first {untimed[:4]}")


def print_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    for cells in [header] + rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())


def compare(arguments):
    problems, table, notes = [], [], []
    for path in arguments.flat:
        try:
            compare_session(arguments.signoff, path, problems, table, notes)
            compare_boundary(arguments.signoff, path, problems, notes)
        except Unreadable as error:
            problems.append(str(error))

    print(f"Sign-off run: {arguments.signoff}")
    print("\nLargest differences:")
    table.sort(key=lambda row: -abs(float(row[6])))
    print_table(["mode", "corner", "side", "kind", "signoff_ps", "flat_ps", "apart_ps", "data_side_ps", "start", "end"],
                table[:arguments.rows])
    print("\nDetails:")
    for note in notes:
        print(f"  {note}")
    print("\nProblems:" if problems else "\nProblems: none")
    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    apart = sum(problem.endswith(" ps apart") for problem in problems)
    print(f"FLAT AGAINST SIGN-OFF {verdict} ({len(table) - apart} of {len(table)} paths within {TOLERANCE_PS:g} ps)")
    return 1 if problems else 0


def write_candidates(arguments):
    try:
        lines = candidates(arguments.signoff, arguments.mode, arguments.corner)
    except Unreadable as error:
        print(f"flat against sign-off: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        for side, source, slack, end, start in lines:
            handle.write(f"{side}\t{source}\t{slack:.3f}\t{end}\t{start}\n")
    print(f"{arguments.output}: {len(lines)} candidates")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("--signoff", required=True)
    paths.add_argument("--mode", required=True)
    paths.add_argument("--corner", required=True, choices=sorted(CORNERS))
    paths.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--signoff", required=True)
    check.add_argument("--rows", type=int, default=20)
    check.add_argument("flat", nargs="+")
    arguments = parser.parse_args()
    return write_candidates(arguments) if arguments.command == "paths" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
