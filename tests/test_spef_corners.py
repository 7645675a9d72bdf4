# ============================================================================
# test_spef_corners.py: corner check of the extracted parasitics
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spef_corners.py"
GOOD = (ROOT / "tests" / "cases" / "spef_corners.spef").read_text()


def run(tmp_path, slow=GOOD, typical=GOOD, fast=GOOD, design="vpi_partition_north"):
    corners = []
    for name, text in (("slow", slow), ("typical", typical), ("fast", fast)):
        path = tmp_path / f"{name}.spef"
        if text is not None:
            path.write_text(text)
        corners.append(f"{name}={path}")
    result = subprocess.run([sys.executable, str(SCRIPT), "--design", design, *corners],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_shared_rules_pass(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert any(line.split()[:4] == ["typical", "2", "0.0039", "1.0000"] for line in output.splitlines())
    assert output.endswith("spef corners: PASS\n")


def test_falling_totals_pass(tmp_path):
    code, output = run(tmp_path, slow=GOOD.replace("*D_NET *1 0.00140", "*D_NET *1 0.00160"),
                       fast=GOOD.replace("*D_NET *1 0.00140", "*D_NET *1 0.00120"))
    assert code == 0, output


@pytest.mark.parametrize("corner, old, new, message", [
    ("fast", "*D_NET *1 0.00140", "*D_NET *1 0.00150", "fast totals"),
    ("typical", "*D_NET *1 0.00140", "*D_NET *1 1.40", "typical totals"),
    ("fast", "*C_UNIT 1 PF", "*C_UNIT 1 NF", "fast totals"),
    ("typical", "*D_NET *2 0.00250", "*D_NET *5 0.00250", "typical: 1 nets not in slow and 1 missing"),
    ("slow", '*DESIGN "vpi_partition_north"', '*DESIGN "vpi_partition_east"', "describes vpi_partition_east"),
])
def test_bad_corner_fails(tmp_path, corner, old, new, message):
    assert old in GOOD
    code, output = run(tmp_path, **{corner: GOOD.replace(old, new, 1)})
    assert code == 1, output
    assert message in output
    assert output.endswith("spef corners: FAIL\n")


@pytest.mark.parametrize("old, new, message", [
    ("*C_UNIT 1 PF\n", "", "a net before the capacitance unit"),
    ("*C_UNIT 1 PF", "*C_UNIT 1 XF", "capacitance unit"),
    ("*D_NET *1 0.00140", "*D_NET *1", "net line"),
    ("*D_NET *2 0.00250", "*D_NET *1 0.00250", "given twice"),
])
def test_unreadable_file_fails(tmp_path, old, new, message):
    assert old in GOOD
    code, output = run(tmp_path, fast=GOOD.replace(old, new, 1))
    assert code == 1, output
    assert "FAIL  read" in output and message in output


def test_missing_file_fails(tmp_path):
    code, output = run(tmp_path, typical=None)
    assert code == 1, output
    assert "FAIL  read" in output
