# ============================================================================
# test_cell_census.py: cell census on a small routed level
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "cell_census.py"
CASES = ROOT / "tests" / "cases"
GOOD_DEF = (CASES / "census_level.def").read_text()
GOOD_SYNTH = (CASES / "census_level.v").read_text()
GOOD_LEF = (CASES / "census_cells.lef").read_text()


def run(tmp_path, def_text=GOOD_DEF, synth_text=GOOD_SYNTH, lef_text=GOOD_LEF):
    (tmp_path / "final.def").write_text(def_text)
    (tmp_path / "synth.v").write_text(synth_text)
    (tmp_path / "cells.lef").write_text(lef_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "census_level", "--holds",
                             "--def", str(tmp_path / "final.def"), "--synth", str(tmp_path / "synth.v"),
                             "--lef", str(tmp_path / "cells.lef")],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def row(output, kind):
    for line in output.splitlines():
        if line.strip().startswith(kind + " ") and line.split()[-1][0].isdigit():
            return line.split()
    raise AssertionError(f"no row {kind}:\n{output}")


def test_good_level_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "CENSUS PASS  census_level: 17 instances in 15 kinds" in output
    assert row(output, "placed cells")[2] == "11"
    assert row(output, "hold repair")[2] == "3"
    assert row(output, "scan flops")[2:] == ["2", "18.2%", "0.7"]
    assert row(output, "macros")[1:] == ["1", "apart", "50.0"]
    assert "synthesized netlist 5 cells, removed in layout 1, resized in layout 0" in output
    assert row(output, "scan inputs (SI)")[3] == "2"
    assert row(output, "port inputs")[2] == "1"


@pytest.mark.parametrize("old, new, message", [
    ("- hold7 BUFx2", "- mystery7 BUFx2", "mystery7 (BUFx2_ASAP7_75t_R, flow) matches no kind"),
    ("- hold7 BUFx2", "- hold7 INVx1", "hold7 (INVx1_ASAP7_75t_R, flow) matches no kind"),
    ("- FILLER_0_2 DECAPx1", "- FILLER_0_2 TAPCELL", "FILLER_0_2 (TAPCELL_ASAP7_75t_R, flow) matches no kind"),
    ("COMPONENTS 17 ;", "COMPONENTS 18 ;", "17 components read, 18 declared"),
    ("END COMPONENTS", "END COMPNENTS", "no COMPONENTS section"),
])
def test_bad_def_fails(tmp_path, old, new, message):
    assert old in GOOD_DEF
    code, output = run(tmp_path, def_text=GOOD_DEF.replace(old, new, 1))
    assert code == 1, output
    assert message in output
    assert "CENSUS FAIL" in output


def test_unsized_master_fails(tmp_path):
    code, output = run(tmp_path, lef_text=GOOD_LEF.replace("  SIZE 0.432 BY 0.27 ;\n", "", 1))
    assert code == 1, output
    assert "no size for BUFx4_ASAP7_75t_R" in output


def test_cut_netlist_fails(tmp_path):
    code, output = run(tmp_path, synth_text=GOOD_SYNTH.replace("endmodule", ""))
    assert code == 1, output
    assert "does not end with endmodule" in output


def test_synthesized_name_in_flow_rule_is_synthesized(tmp_path):
    synth = GOOD_SYNTH.replace("\\u_a.q$_DFF_P_ ", "hold9 ")
    def_text = GOOD_DEF.replace("u_a.q$_DFF_P_", "hold9")
    code, output = run(tmp_path, def_text=def_text, synth_text=synth)
    assert code == 0, output
    assert row(output, "scan flops")[2] == "2"
    assert row(output, "hold repair")[2] == "3"
