#!/usr/bin/env python3
# ============================================================================
# flat_summary.py: tables and verdict from flat timing sessions
# ============================================================================

import argparse
import sys

KINDS = ("session", "file", "link", "annotation", "gap", "header", "row", "path", "note", "problem", "end")


def read_session(path, problems):
    lines = []
    try:
        with open(path) as handle:
            for number, text in enumerate(handle, 1):
                kind, _, rest = text.rstrip("\n").partition(" ")
                if kind not in KINDS:
                    problems.append(f"{path}:{number}: unparsed line '{text.strip()}'")
                    continue
                lines.append((kind, rest))
    except OSError as error:
        problems.append(f"no report from {path} ({error.strerror})")
        return []
    if not lines or lines[-1][0] != "end":
        problems.append(f"{path} is incomplete, so its session stopped early{last_error(path)}")
    return lines


def last_error(path):
    log = path[:-4] + ".log" if path.endswith(".txt") else None
    try:
        with open(log) as handle:
            errors = [text.strip() for text in handle if "ERROR" in text or text.startswith("Error")]
    except (OSError, TypeError):
        return ""
    return f" ({errors[-1]})" if errors else ""


def print_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    for cells in [header] + rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    problems = []
    files = {}
    tables = {}
    headers = {}
    notes = []
    for path in arguments.reports:
        for kind, rest in read_session(path, problems):
            if kind == "file":
                role, _, name = rest.partition(" ")
                files.setdefault(role, [])
                if name not in files[role]:
                    files[role].append(name)
            elif kind == "header":
                cells = rest.split()
                headers[cells[0]] = cells[1:]
            elif kind == "row":
                cells = rest.split()
                tables.setdefault(cells[0], []).append(cells[1:])
            elif kind in ("link", "annotation", "gap", "path", "note"):
                notes.append(f"{path.rsplit('/', 1)[-1]}: {kind} {rest}")
            elif kind == "problem" and rest not in problems:
                problems.append(rest)

    # Files read
    print("Files read:")
    for role, names in files.items():
        for name in names:
            print(f"  {role:12} {name}")

    # Tables
    for kind, rows in tables.items():
        header = headers.get(kind)
        if header is None or any(len(row) != len(header) for row in rows):
            problems.append(f"the {kind} rows do not match their header")
            continue
        print(f"\n{kind.capitalize()}:")
        print_table(header, rows)

    # Details
    print("\nDetails:")
    for note in notes:
        print(f"  {note}")

    print("\nProblems:" if problems else "\nProblems: none")
    for problem in problems:
        print(f"  {problem}")

    verdict = "FAIL" if problems else "PASS"
    print(f"{arguments.title} {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
