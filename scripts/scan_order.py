#!/usr/bin/env python3
# ============================================================================
# scan_order.py: flop order of each scan chain in a netlist
# ============================================================================

import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)")
PORT     = re.compile(r"^\s*(?:input|output|inout)\s+\[(\d+):(\d+)\]\s*([A-Za-z_][\w$]*)\s*;", re.M)
SELECT   = re.compile(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]")
BIT_PIN  = re.compile(r"\\?(scan_in|scan_out)\[(\d+)\]")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")
# A scan input may reach its first flop, or a partition pin, through the
# port buffer and a few dozen hold buffers.
MAX_HOPS = 64

Chain = namedtuple("Chain", "flops inversions output blocks")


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


def bus_nets(connection, bits):
    """Nets of a bus pin connection, by bit, for a pin declared with the given bits, MSB first."""
    nets = []
    for item in connection.strip().removeprefix("{").removesuffix("}").split(","):
        item = item.strip()
        select = SELECT.fullmatch(item)
        if select:
            name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            nets += [f"{name}[{index}]" for index in range(high, low + step, step)]
        elif item:
            nets.append(item)
    if len(nets) != len(bits):
        raise Unreadable(f"connection of {len(nets)} nets to a pin of {len(bits)} bits")
    return dict(zip(bits, nets))


class Netlist:
    """Cells of one module, with the scan pins of the partition blocks it instantiates."""

    def __init__(self, path, blocks=None):
        self.path = path
        self.blocks = blocks or {}
        self.loads = {}
        self.cells = {}
        self.block_outputs = {}
        self.traced = {}
        text = Path(path).read_text()
        self.buses = {name: (int(high), int(low)) for high, low, name in PORT.findall(text)}
        body = text[text.index(";") + 1:]
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("input", "output", "wire", "inout", "assign", "module"):
                continue
            connections = dict(PIN.findall(pins))
            self.cells[name] = (cell, connections)
            if cell in self.blocks:
                self.read_block_pins(name, self.blocks[cell], connections)
                continue
            for pin, net in connections.items():
                if pin in ("A", "SI") or (pin == "D" and is_lockup(cell)):
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise Unreadable(f"{path}: no cell instances found")

    def read_block_pins(self, name, block, connections):
        outputs = {}
        for pin, connection in connections.items():
            single = BIT_PIN.fullmatch(pin)
            if single:
                nets = {int(single.group(2)): connection}
                pin = single.group(1)
            elif pin in ("scan_in", "scan_out"):
                high, low = block.buses[pin]
                step = -1 if high >= low else 1
                try:
                    nets = bus_nets(connection, list(range(high, low + step, step)))
                except Unreadable as error:
                    raise Unreadable(f"{self.path}: {name}.{pin}: {error}") from error
            else:
                continue
            for bit, net in nets.items():
                if pin == "scan_in":
                    self.loads.setdefault(net, []).append((name, f"scan_in[{bit}]"))
                else:
                    outputs[bit] = net
        self.block_outputs[name] = outputs

    def next_link(self, net):
        """Follow buffers, inverters and lockup latches from net to the next SI pin, block or scan_out port."""
        frontier = [(net, 0)]
        for _ in range(MAX_HOPS):
            following = []
            for node, inversions in frontier:
                port = SCAN_OUT.fullmatch(node)
                if port:
                    return ("port", int(port.group(1)), inversions)
                for name, pin in self.loads.get(node, []):
                    cell, connections = self.cells[name]
                    if cell in self.blocks:
                        return ("block", (name, int(pin[len("scan_in["):-1])), inversions)
                    if pin == "SI" and is_scan_flop(cell):
                        return ("flop", name, inversions)
                    if pin == "A" and (is_buffer(cell) or is_inverter(cell)):
                        following.append((connections.get("Y"), inversions + is_inverter(cell)))
                    if pin == "D" and is_lockup(cell):
                        following.append((connections.get("Q"), inversions))
            frontier = [item for item in following if item[0]]
        return ("open", None, 0)

    def trace(self, chain):
        """Flops from scan_in[chain] to the scan_out port it reaches, into any blocks on the way."""
        if chain in self.traced:
            return self.traced[chain]
        net = f"scan_in[{chain}]"
        flops = []
        inversions = []
        blocks = []
        carried = 0
        for _ in range(len(self.cells) + 1):
            kind, target, count = self.next_link(net)
            if kind == "open":
                raise Unreadable(f"chain {chain} is open after {len(flops)} flops at net {net}")
            if kind == "port":
                inversions.append(carried + count)
                self.traced[chain] = Chain(flops, inversions, target, blocks)
                return self.traced[chain]
            if kind == "flop":
                inversions.append(carried + count)
                carried = 0
                flops.append((target,))
                net = self.cells[target][1].get("QN")
                if net is None:
                    raise Unreadable(f"chain {chain}: {target} has no QN connection")
                continue

            # Splice in the block's own chain
            instance, bit = target
            module = self.cells[instance][0]
            try:
                inner = self.blocks[module].trace(bit)
            except Unreadable as error:
                raise Unreadable(f"chain {chain}: in {instance} ({module}), {error}") from error
            carried += count
            for position, flop in enumerate(inner.flops):
                inversions.append(carried + inner.inversions[position])
                flops.append((instance,) + flop)
                carried = 0
            carried += inner.inversions[-1]
            blocks.append((instance, module, bit, inner.output))
            net = self.block_outputs[instance].get(inner.output)
            if net is None:
                raise Unreadable(f"chain {chain}: {instance} scan_out[{inner.output}] is not connected")
        raise Unreadable(f"chain {chain} loops")


def reference(top, path):
    parts = [top, *path, "QN"]
    return ".".join(f"{part} " if part.startswith("\\") else part for part in parts)


def probe_lines(chain, traced, top):
    # Each flop inverts, so the parity after flop i counts the flops behind
    # it as well as the inverters between them.
    lines = []
    parity = 0
    for position in range(len(traced.flops) - 1, -1, -1):
        parity ^= traced.inversions[position + 1] & 1
        lines.append(f"assign chain_state[{chain}][{position}] = {reference(top, traced.flops[position])} ^ 1'b{parity};")
        parity ^= 1
    parity ^= traced.inversions[0] & 1
    return lines, parity


def sv_array(kind, name, values):
    return f"localparam {kind} {name} [{len(values)}] = '{{{', '.join(values)}}};"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--first-chain", type=int, default=0, help="port index of the first chain")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a partition block that the netlist instantiates")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--probes", required=True)
    parser.add_argument("--order", required=True)
    args = parser.parse_args()

    try:
        blocks = {}
        for item in args.partition:
            module, separator, path = item.partition("=")
            if not separator:
                raise ValueError(f"--partition {item}: want MODULE=NETLIST")
            blocks[module] = Netlist(path)
        netlist = Netlist(args.netlist, blocks)
        chains = [netlist.trace(args.first_chain + chain) for chain in range(args.chains)]
    except (Unreadable, OSError, ValueError) as error:
        print(f"scan order: FAIL {error}")
        return 1

    # A chain that leaves at another port is written out as traced, so that
    # the bench reports it along with what the shift shows.
    probes = [f"localparam int TRACED_CHAINS = {args.chains};"]
    parities = []
    order = []
    for chain, traced in enumerate(chains):
        port = args.first_chain + chain
        lines, parity = probe_lines(chain, traced, args.instance)
        probes += lines
        parities.append(parity)
        order += [f"{port} {position} {'/'.join(path)}" for position, path in enumerate(traced.flops)]
        if traced.output != port:
            print(f"scan order: chain {port} leaves at scan_out[{traced.output}]")

    entered = [traced.blocks[0] if traced.blocks else ("", "", -1, -1) for traced in chains]
    probes[1:1] = [
        sv_array("int", "TRACED_LENGTH", [str(len(traced.flops)) for traced in chains]),
        sv_array("bit", "TRACED_PARITY", [str(parity) for parity in parities]),
        sv_array("int", "TRACED_OUTPUT", [str(traced.output) for traced in chains]),
        sv_array("string", "TRACED_BLOCK", [f'"{block[0]}"' for block in entered]),
        sv_array("string", "TRACED_MODULE", [f'"{block[1]}"' for block in entered]),
        sv_array("int", "TRACED_BLOCK_CHAIN", [str(block[2]) for block in entered]),
    ]
    Path(args.probes).write_text("\n".join(probes) + "\n")
    Path(args.order).write_text("\n".join(order) + "\n")
    through = sum(1 for traced in chains if traced.blocks)
    print(f"scan order: {args.chains} chains, {through} through partitions, "
          f"lengths {' '.join(str(len(traced.flops)) for traced in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
