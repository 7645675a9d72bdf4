# ============================================================================
# test_scan_order.py: chains traced through a partition block
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ORDER = ROOT / "scripts" / "scan_order.py"
SWAP = ROOT / "scripts" / "swap_pins.py"

BLOCK = """\
module blk (scan_in,
    scan_out);
 input [1:0] scan_in;
 output [1:0] scan_out;

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(n0));
 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .SI(n0),
    .QN(n1));
 SDFHx1_ASAP7_75t_R second (.CLK(clk),
    .SI(n1),
    .QN(n2));
 INVx1_ASAP7_75t_R output0 (.A(n2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \\g.r[0]  (.CLK(clk),
    .SI(scan_in[1]),
    .QN(m1));
 BUFx2_ASAP7_75t_R output1 (.A(m1),
    .Y(scan_out[1]));
endmodule
"""

TOP = """\
module top (scan_in,
    scan_out);
 input [2:0] scan_in;
 output [2:0] scan_out;

 blk u_b (.scan_in({t1,
    t0}),
    .scan_out({o1,
    o0}));
 BUFx2_ASAP7_75t_R port0 (.A(scan_in[0]),
    .Y(t0));
 INVx1_ASAP7_75t_R port1 (.A(scan_in[1]),
    .Y(t1));
 BUFx2_ASAP7_75t_R out0 (.A(o0),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out1 (.A(o1),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \\top_r  (.CLK(clk),
    .SI(scan_in[2]),
    .QN(scan_out[2]));
endmodule
"""


def run(script, *words):
    result = subprocess.run([sys.executable, str(script), *map(str, words)], capture_output=True, text=True,
                            check=False)
    return result.returncode, result.stdout + result.stderr


def trace(tmp_path, top_text=TOP):
    (tmp_path / "blk.v").write_text(BLOCK)
    (tmp_path / "top.v").write_text(top_text)
    code, output = run(ORDER, tmp_path / "top.v", "--chains", 3, "--partition", f"blk={tmp_path / 'blk.v'}",
                       "--probes", tmp_path / "probes.svh", "--order", tmp_path / "order.txt")
    assert code == 0, output
    return output, (tmp_path / "probes.svh").read_text().splitlines(), (tmp_path / "order.txt").read_text()


def test_chains_through_the_block(tmp_path):
    output, probes, order = trace(tmp_path)
    assert "3 chains, 2 through partitions, lengths 2 1 1" in output
    assert "localparam int TRACED_LENGTH [3] = '{2, 1, 1};" in probes
    assert "localparam bit TRACED_PARITY [3] = '{1, 0, 1};" in probes
    assert "localparam int TRACED_OUTPUT [3] = '{0, 1, 2};" in probes
    assert "localparam string TRACED_BLOCK [3] = '{\"u_b\", \"u_b\", \"\"};" in probes
    assert "localparam string TRACED_MODULE [3] = '{\"blk\", \"blk\", \"\"};" in probes
    assert "localparam int TRACED_BLOCK_CHAIN [3] = '{0, 1, -1};" in probes
    assert order.splitlines() == ["0 0 u_b/first", "0 1 u_b/second", "1 0 u_b/\\g.r[0]", "2 0 \\top_r"]


def test_probe_inversions(tmp_path):
    _, probes, _ = trace(tmp_path)
    assert "assign chain_state[0][1] = dut.u_b.second.QN ^ 1'b1;" in probes
    assert "assign chain_state[0][0] = dut.u_b.first.QN ^ 1'b0;" in probes
    assert "assign chain_state[1][0] = dut.u_b.\\g.r[0] .QN ^ 1'b0;" in probes
    assert "assign chain_state[2][0] = dut.\\top_r .QN ^ 1'b0;" in probes


def test_swapped_block_inputs(tmp_path):
    (tmp_path / "good.v").write_text(TOP)
    code, output = run(SWAP, tmp_path / "good.v", "u_b/scan_in[0]", "u_b/scan_in[1]", "-o", tmp_path / "bad.v")
    assert code == 0, output
    assert "u_b/scan_in[0] on t0, u_b/scan_in[1] on t1" in output
    output, probes, _ = trace(tmp_path, (tmp_path / "bad.v").read_text())
    assert "chain 0 leaves at scan_out[1]" in output
    assert "chain 1 leaves at scan_out[0]" in output
    assert "localparam int TRACED_OUTPUT [3] = '{1, 0, 2};" in probes
    assert "localparam int TRACED_BLOCK_CHAIN [3] = '{1, 0, -1};" in probes


def test_swap_refuses_one_net(tmp_path):
    (tmp_path / "good.v").write_text(TOP)
    code, output = run(SWAP, tmp_path / "good.v", "u_b/scan_in[0]", "u_b/scan_in[0]", "-o", tmp_path / "bad.v")
    assert code == 1
    assert "are on one net" in output
    assert not (tmp_path / "bad.v").exists()
