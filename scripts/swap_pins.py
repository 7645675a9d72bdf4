#!/usr/bin/env python3
# ============================================================================
# swap_pins.py: netlist copy with two pin connections swapped
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PIN_NAME = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)/(\w+)(?:\[(\d+)\])?")
ITEM     = re.compile(r"[^{},\s]+")


class Unreadable(Exception):
    pass


def net_span(text, name):
    """Start and end of the net on one pin, or pin bit, named INSTANCE/PIN[BIT]."""
    match = PIN_NAME.fullmatch(name)
    if not match:
        raise Unreadable(f"{name}: want INSTANCE/PIN or INSTANCE/PIN[BIT]")
    instance, pin, bit = match.groups()
    head = re.search(rf"^\s*[A-Za-z_][\w$]*\s+{re.escape(instance)}\s*\(", text, re.M)
    if not head:
        raise Unreadable(f"{name}: no instance {instance}")
    end = text.index(");", head.end())
    connection = re.compile(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)").search(text, head.end(), end)
    if not connection:
        raise Unreadable(f"{name}: {instance} has no pin {pin}")
    if bit is None:
        return connection.span(1)

    # A bus pin is connected by a concatenation, most significant bit first,
    # and its lowest bit is taken as bit 0.
    items = list(ITEM.finditer(connection.group(1)))
    if not connection.group(1).startswith("{") or int(bit) >= len(items):
        raise Unreadable(f"{name}: no bit {bit} in {connection.group(1)[:60]}")
    item = items[len(items) - 1 - int(bit)]
    return connection.start(1) + item.start(), connection.start(1) + item.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("first", help="INSTANCE/PIN or INSTANCE/PIN[BIT]")
    parser.add_argument("second", help="INSTANCE/PIN or INSTANCE/PIN[BIT]")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        spans = sorted([net_span(text, args.first), net_span(text, args.second)])
    except (Unreadable, OSError, ValueError) as error:
        print(f"swap pins: FAIL {error}")
        return 1
    (first_start, first_end), (second_start, second_end) = spans
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    if first_end > second_start or first_net == second_net:
        print(f"swap pins: FAIL {args.first} and {args.second} are on one net")
        return 1

    swapped = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
    Path(args.output).write_text(swapped)
    print(f"swap pins: {args.first} on {text[slice(*net_span(text, args.first))]}, "
          f"{args.second} on {text[slice(*net_span(text, args.second))]}, swapped in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
