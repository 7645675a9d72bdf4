#!/usr/bin/env python3
# ============================================================================
# scan_order.py: flop order of each scan chain in a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
# A scan input may reach its first flop through the port buffer and up to
# a few dozen hold buffers.
MAX_HOPS = 32


class Unreadable(Exception):
    pass


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return "BUF" in cell or cell.startswith("HB")


def is_inverter(cell):
    return "INV" in cell


def is_lockup(cell):
    return cell.startswith("DHL") or cell.startswith("DLL")


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    loads = {}
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = dict(PIN.findall(pins))
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in ("A", "SI") or (pin == "D" and is_lockup(cell)):
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise Unreadable(f"{path}: no cell instances found")
    return cells, loads


def next_link(net, out_port, cells, loads):
    """Follow buffers, inverters and lockup latches from net to the next SI pin or the port."""
    frontier = [(net, 0)]
    for _ in range(MAX_HOPS):
        following = []
        for node, inversions in frontier:
            if node == out_port:
                return ("port", None, inversions)
            for name, pin in loads.get(node, []):
                cell, connections = cells[name]
                if pin == "SI" and is_scan_flop(cell):
                    return ("flop", name, inversions)
                if pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                    following.append((connections.get("Y"), inversions + is_inverter(cell)))
                if pin == "D" and is_lockup(cell):
                    following.append((connections.get("Q"), inversions))
        frontier = [item for item in following if item[0]]
    return ("open", None, 0)


def trace(cells, loads, chain):
    net = f"scan_in[{chain}]"
    out_port = f"scan_out[{chain}]"
    flops = []
    inversions = []
    while len(flops) <= len(cells):
        kind, name, count = next_link(net, out_port, cells, loads)
        if kind == "open":
            raise Unreadable(f"chain {chain} is open after {len(flops)} flops at net {net}")
        inversions.append(count)
        if kind == "port":
            return flops, inversions
        flops.append(name)
        net = cells[name][1].get("QN")
        if net is None:
            raise Unreadable(f"chain {chain}: {name} has no QN connection")
    raise Unreadable(f"chain {chain} loops")


def probe_lines(chain, flops, inversions, top):
    # Each flop inverts, so the parity after flop i counts the flops behind
    # it as well as the inverters between them.
    lines = []
    parity = 0
    for position in range(len(flops) - 1, -1, -1):
        parity ^= inversions[position + 1] & 1
        name = flops[position]
        reference = f"{top}.{name} .QN" if name.startswith("\\") else f"{top}.{name}.QN"
        lines.append(f"assign chain_state[{chain}][{position}] = {reference} ^ 1'b{parity};")
        parity ^= 1
    parity ^= inversions[0] & 1
    return lines, parity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--first-chain", type=int, default=0, help="port index of the first chain")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--probes", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    try:
        cells, loads = read_netlist(args.netlist)
        probes = [f"localparam int TRACED_CHAINS = {args.chains};"]
        lengths = []
        parities = []
        order = []
        for chain in range(args.chains):
            port = args.first_chain + chain
            flops, inversions = trace(cells, loads, port)
            lines, parity = probe_lines(chain, flops, inversions, args.instance)
            probes += lines
            lengths.append(len(flops))
            parities.append(parity)
            order += [f"{port} {position} {name}" for position, name in enumerate(flops)]
    except (Unreadable, OSError, ValueError) as error:
        print(f"scan order: FAIL {error}")
        return 1

    probes.insert(1, f"localparam int TRACED_LENGTH [{args.chains}] = '{{{', '.join(map(str, lengths))}}};")
    probes.insert(2, f"localparam bit TRACED_PARITY [{args.chains}] = '{{{', '.join(map(str, parities))}}};")
    Path(args.probes).write_text("\n".join(probes) + "\n")
    Path(args.order).write_text("\n".join(order) + "\n")
    print(f"scan order: {args.chains} chains, lengths {' '.join(map(str, lengths))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
