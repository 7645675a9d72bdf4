#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py: eqcheck job for a placed netlist against the RTL
# ============================================================================

import argparse
import re
from pathlib import Path

# Findings of the reference under which an x of the RTL may take any value.
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def drop_output(netlist, port):
    """Turns an output port into an inner wire, so that it is not compared."""
    text = netlist.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"error: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2 " + port + ";", text)
    if count != 1:
        raise SystemExit(f"error: no single declaration of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1200)
    args = parser.parse_args()

    inputs = args.folder / "in"
    text = args.netlist.read_text()
    candidate = inputs / "net.v"
    candidate.write_text(text)
    for port in args.remove_port:
        text = drop_output(candidate, port)
        candidate.write_text(text)

    findings = set()
    found = inputs / "ref.found"
    if found.exists():
        for line in found.read_text().splitlines():
            if line.strip():
                findings.add(line.split()[0])
    golden_x = "dont_care" if findings & LOOSE_FINDINGS else "free"

    constants = ", ".join(f"{name}: 0" for name in args.constant)
    libraries = ", ".join(f"'{lib}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        "threads: 8",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (args.folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
