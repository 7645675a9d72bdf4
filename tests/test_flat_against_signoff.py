# ============================================================================
# test_flat_against_signoff.py: flat timing held to sign-off's figures
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_against_signoff.py"
CASES = ROOT / "tests" / "cases"
FLAT = (CASES / "against_capture_fast.tsv").read_text()
BOUNDARY = (CASES / "boundary_capture_fast.tsv").read_text()


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def signoff_copy(tmp_path):
    folder = tmp_path / "signoff"
    shutil.copytree(CASES / "against_signoff", folder)
    return folder


def compare(tmp_path, flat=FLAT, signoff=None, boundary=BOUNDARY):
    path = tmp_path / "against_capture_fast.tsv"
    path.write_text(flat)
    (tmp_path / "boundary_capture_fast.tsv").write_text(boundary)
    return run("compare", "--signoff", signoff or CASES / "against_signoff", path)


AGREEING = FLAT.replace("-17.283\t40.531", "40.283\t40.531")


def test_candidates_keep_paths_in_the_top(tmp_path):
    output = tmp_path / "paths.tsv"
    code, text = run("paths", "--signoff", CASES / "against_signoff", "--mode", "capture",
                     "--corner", "fast", "-o", output)
    assert code == 0, text
    rows = [line.split("\t") for line in output.read_text().splitlines()]
    sources = sorted((row[0], row[1], row[3]) for row in rows)
    assert sources == [
        ("min", "input", "u_mem_engine.w_outstanding[2]$_DFFE_PP_/D"),
        ("min", "output", "axi_wdata[78]"),
        ("min", "register", "scan_lockup_34_0/D"),
        ("min", "report", "axi_wdata[78]"),
        ("min", "report", "u_mem_engine.w_outstanding[2]$_DFFE_PP_/D"),
    ]
    assert ["min", "output", "40.493"] == rows[[row[1] for row in rows].index("output")][:3]


def test_agreeing_figures_pass(tmp_path):
    code, text = compare(tmp_path, FLAT.replace("-17.283\t40.531", "40.283\t40.531"))
    assert code == 0, text
    assert "Problems: none" in text
    assert text.rstrip().endswith("FLAT AGAINST SIGN-OFF PASS (5 of 5 paths within 1 ps)")


def test_shifted_figure_fails_with_both_figures(tmp_path):
    flat = FLAT.replace("-17.283\t40.531", "40.283\t40.531").replace("551.143\t551.143", "549.143\t549.143")
    code, text = compare(tmp_path, flat)
    assert code == 1
    assert ("capture fast min group0>1 u_mem_engine.axi_araddr[28]$_DFF_P_/QN -> scan_lockup_34_0/D: "
            "flat 549.1 ps, sign-off 551.5 ps, -2.4 ps apart") in text
    assert "FLAT AGAINST SIGN-OFF FAIL" in text


def test_outputs_compare_the_timer_figure(tmp_path):
    flat = FLAT.replace("-17.283\t40.531", "40.283\t40.531")
    code, text = compare(tmp_path, flat)
    assert code == 0, text
    code, text = compare(tmp_path, FLAT)
    assert code == 1
    assert "-> axi_wdata[78]: flat -17.3 ps, sign-off 40.5 ps, -57.8 ps apart" in text
    assert "up to 57.8 ps apart, and up to 0.04 ps when flat timing counts" in text


def test_missing_flat_figure_fails(tmp_path):
    code, text = compare(tmp_path, FLAT.replace("0.648\t0.648\t0.000\t0.000\t-\tu_mem", "-\t-\t-\t-\t-\tu_mem", 1))
    assert code == 1
    assert "flat timing gives no figure (sign-off 0.7 ps)" in text


def test_incomplete_flat_file_fails(tmp_path):
    code, text = compare(tmp_path, FLAT.replace("end\n", ""))
    assert code == 1
    assert "is incomplete, so its session stopped early" in text


def test_missing_kind_fails(tmp_path):
    flat = "".join(line for line in FLAT.splitlines(True) if "\tgroup0>1\t" not in line)
    code, text = compare(tmp_path, flat)
    assert code == 1
    assert "capture fast: no group paths compared" in text


def test_figure_that_signoff_does_not_list_fails(tmp_path):
    signoff = signoff_copy(tmp_path)
    table = signoff / "timing" / "capture" / "FF" / "sta.tsv"
    table.write_text("".join(line for line in table.read_text().splitlines(True) if "scan_lockup_34_0" not in line))
    code, text = compare(tmp_path, signoff=signoff)
    assert code == 1
    assert "-> scan_lockup_34_0/D: sign-off lists no figure" in text


def test_unparsed_signoff_item_fails(tmp_path):
    signoff = signoff_copy(tmp_path)
    report = signoff / "report.json"
    report.write_text(report.read_text().replace("0.000723 ns (at least 0)", "met"))
    code, text = compare(tmp_path, signoff=signoff)
    assert code == 1
    assert "unparsed slack item hold/capture/FF: 'met, axi_wready to" in text


def test_unparsed_signoff_row_fails(tmp_path):
    signoff = signoff_copy(tmp_path)
    table = signoff / "timing" / "capture" / "FF" / "sta.tsv"
    table.write_text(table.read_text().replace("\t0.551503\t", "\tnone\t"))
    code, text = compare(tmp_path, signoff=signoff)
    assert code == 1
    assert "unparsed slack 'none'" in text


def test_missing_signoff_run_fails(tmp_path):
    code, text = compare(tmp_path, signoff=tmp_path / "absent")
    assert code == 1
    assert "no slack items" in text


def test_partition_input_timed_flat_only_fails(tmp_path):
    boundary = BOUNDARY.replace("end\n", "max\tinput\tu_partition0/feed_data[0]\nend\n")
    code, text = compare(tmp_path, AGREEING, boundary=boundary)
    assert code == 1
    assert "partition inputs timed differ, sign-off 0, flat 1; only sign-off [], only flat ['u_partition0/feed_data[0]']" in text


def test_partition_output_held_constant_passes(tmp_path):
    signoff = signoff_copy(tmp_path)
    table = signoff / "timing" / "capture" / "FF" / "sta.tsv"
    table.write_text(table.read_text() + "slack\tmax\toutput setup\t1\t4.310434\tfabric_in0_valid\tu_partition0/fabric_in0_valid\n")
    code, text = compare(tmp_path, AGREEING, signoff=signoff)
    assert code == 1
    assert "1 partition outputs start sign-off paths but are not timed flat, first ['u_partition0/fabric_in0_valid']" in text
    boundary = BOUNDARY.replace("end\n", "max\tconstant\tu_partition0/fabric_in0_valid\nend\n")
    code, text = compare(tmp_path, AGREEING, signoff=signoff, boundary=boundary)
    assert code == 0, text
    assert "of which 1 are held constant by the mode in flat timing ['u_partition0/fabric_in0_valid']" in text


def test_missing_boundary_file_fails(tmp_path):
    path = tmp_path / "against_capture_fast.tsv"
    path.write_text(AGREEING)
    code, text = run("compare", "--signoff", CASES / "against_signoff", path)
    assert code == 1
    assert "no partition pins from" in text
