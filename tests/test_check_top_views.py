# ============================================================================
# test_check_top_views.py: view check on a small L-shaped top
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_top_views.py"
CASES = ROOT / "tests" / "cases"

FILES = {
    "netlist": "top_views.v",
    "def": "top_views.def",
    "lef": "top_views.lef",
    "view": "top_views_slow.lib",
    "driver": "top_views_driver_slow.lib",
    "arrival": "top_views_arrival.txt",
}
GOOD = {key: (CASES / name).read_text() for key, name in FILES.items()}


def run(tmp_path, **changed):
    paths = {}
    for key, name in FILES.items():
        paths[key] = tmp_path / name
        paths[key].write_text(changed.get(key, GOOD[key]))
    command = [sys.executable, str(SCRIPT), "--top", "vpi_top", "--netlist", paths["netlist"],
               "--def", paths["def"], "--lef", paths["lef"], "--view", f"slow={paths['view']}",
               "--driver-lib", f"slow={paths['driver']}", "--driver", "BUFx4_ASAP7_75t_R",
               "--arrival", paths["arrival"]]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def changed(key, old, new):
    assert old in GOOD[key], old
    return {key: GOOD[key].replace(old, new, 1)}


def test_good_views_pass(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "netlist  8 ports, 4 inputs and 4 outputs" in output
    assert "slow     8 ports with the netlist's direction" in output
    assert any(line.split()[:2] == ["north", "inner"] and line.split()[2] == "3" for line in output.splitlines())
    rows = [line.split() for line in output.splitlines() if line.startswith("slow     clk_")]
    assert len(rows) == 4
    assert rows[0][:7] == ["slow", "clk_core", "early", "5.0", "605.0", "605.2", "-0.2"]
    assert "footprint  OVERLAP polygon equal to the DIEAREA, 6 vertices" in output
    assert "footprint  2 of 2 obstructions on 1 routing layers and 10 of 10 pin shapes inside the outline" in output
    assert "note:" not in output
    assert output.endswith("top views: PASS\n")


FOOTPRINT = "    LAYER OVERLAP ;\n     POLYGON  0 0 0 40 10 40 10 20 40 20 40 0 ;\n"


@pytest.mark.parametrize("old, new", [
    ("POLYGON  0 0 0 40 10 40 10 20 40 20 40 0", "POLYGON  10 20 10 40 0 40 0 0 40 0 40 20"),
    ("POLYGON  0 0 0 40 10 40 10 20 40 20 40 0", "POLYGON  0 0 0 40 10 40\n       10 20 40 20 40 0 0 0"),
    ("    LAYER M1 ;", "    LAYER LVTN ;\n     RECT  0 -0.027 40 40.027 ;\n    LAYER M1 ;"),
])
def test_footprint_variants_pass(tmp_path, old, new):
    code, output = run(tmp_path, **changed("lef", old, new))
    assert code == 0, output
    assert output.endswith("top views: PASS\n")


@pytest.mark.parametrize("key, old, new, message", [
    ("lef", "  PIN fabric_out0_valid\n    DIRECTION INPUT", "  PIN spare_valid\n    DIRECTION INPUT",
     "ports  LEF: 1 ports missing, first fabric_out0_valid"),
    ("lef", "  PIN axi_wvalid\n    DIRECTION OUTPUT", "  PIN axi_wvalid\n    DIRECTION INPUT",
     "axi_wvalid is input, the netlist has output"),
    ("lef", "USE GROUND", "USE SIGNAL", "ports  LEF: 1 pins not in the netlist, first VSS"),
    ("view", 'pin("reg_ack") {\n      direction : output;', 'pin("reg_ack") {\n      direction : input;',
     "slow view: reg_ack is input, the netlist has output"),
    ("view", 'pin("fabric_in0_data[0]")', 'pin("fabric_in0_data[2]")', "slow view: 1 ports missing"),
    ("view", "library (vpi_top_slow)", "library (vpi_top_fast)", "library vpi_top_fast, not vpi_top_slow"),
    ("netlist", " output reg_ack;", " input reg_ack;", "LEF: reg_ack is output, the netlist has input"),
    ("lef", "RECT  9.916 30 10 30.024", "RECT  30 19.916 30.024 20",
     "fabric_in4_ready lies on north inner, the floorplan puts it on the east inner edge"),
    ("lef", "RECT  5 0 5.024 0.084", "RECT  5 1 5.024 1.084",
     "axi_wvalid lies on no edge, the floorplan puts it on the south outer edge"),
    ("lef", "SIZE 40 BY 40", "SIZE 40 BY 44", "not the outline's bounding box"),
    ("def", "( 10000 20000 ) ( 40000 20000 )", "( 10000 30000 ) ( 40000 30000 )",
     "fabric_in0_data[0] lies on no edge"),
    ("arrival", "605.2     805.0", "611.2     805.0", "insertion  slow clk_core early: the view gives 605.0 ps"),
    ("arrival", "185.0     215.0", "185.0     209.0", "insertion  slow clk_reg late"),
    ("view", "timing_type : max_clock_tree_path;", "timing_type : combinational;",
     "slow view: clk_core has no clock tree paths"),
    ("driver", '"10, 20", \\\n            "10, 20"', '"30, 40", \\\n            "30, 40"', "insertion  slow clk_core"),
    ("lef", "POLYGON  0 0 0 40 10 40 10 20 40 20 40 0", "POLYGON  0 0 0 40 40 40 40 0",
     "footprint  OVERLAP (0 0) (0 40) (40 40) (40 0) is not the DIEAREA (0 0) (0 40) (10 40) (10 20) (40 20) (40 0)"),
    ("lef", "POLYGON  0 0 0 40 10 40 10 20 40 20 40 0", "RECT  0 0 40 40",
     "footprint  OVERLAP (0 0) (0 40) (40 40) (40 0) is not the DIEAREA"),
    ("lef", "POLYGON  0 0 0 40 10 40 10 20 40 20 40 0", "POLYGON  0 0 0 40 12 40 12 20 40 20 40 0",
     "footprint  OVERLAP (0 0) (0 40) (12 40) (12 20) (40 20) (40 0) is not the DIEAREA"),
    ("lef", "POLYGON  0 0 0 40 10 40 10 20 40 20 40 0", "POLYGON  0 0 0 40 10 40 10 20 40 0",
     "is not the DIEAREA"),
    ("lef", FOOTPRINT, "", "footprint  the LEF has no OVERLAP footprint"),
    ("lef", FOOTPRINT, FOOTPRINT + "     RECT  0 0 1 1 ;\n", "footprint  the LEF has 2 OVERLAP shapes"),
    ("lef", "RECT  0 20 10 40", "RECT  0 20 40 40",
     "footprint  OBS on M1: 1 of 2 shapes outside the outline, first 0 20 40 40"),
    ("lef", "    LAYER M1 ;", "    LAYER M2 ;\n     POLYGON  20 25 20 35 30 35 30 25 ;\n    LAYER M1 ;",
     "footprint  OBS on M2: 1 of 1 shapes outside the outline, first 20 25 30 35"),
    ("lef", "RECT  0 0 40 20 ;\n     RECT  0 20 10 40 ;", "RECT  0 -0.027 40 40.027 ;",
     "footprint  OBS on M1: 1 of 1 shapes outside the outline, first 0 -0.027 40 40.027"),
    ("lef", "RECT  21 19.916 21.024 20", "RECT  21 20 21.024 20.084",
     "footprint  pin fabric_in0_data[1] on M5 at 21 20 21.024 20.084 lies outside the outline"),
    ("lef", "RECT  0 4 40 5", "RECT  0 -0.009 40 0.009", "footprint  pin VSS on M9 at 0 -0.009 40 0.009"),
])
def test_bad_input_fails(tmp_path, key, old, new, message):
    code, output = run(tmp_path, **changed(key, old, new))
    assert code == 1, output
    assert message in output
    assert output.endswith("top views: FAIL\n")


@pytest.mark.parametrize("key, old, new, message", [
    ("lef", "MACRO vpi_top", "MACRO vpi_top_old", "no macro vpi_top"),
    ("view", "    }\n  }\n}\n", "    }\n  }\n", "unbalanced braces"),
    ("arrival", "u_reg_flop/CLK  u_reg_flop/CLK      185.0", "u_reg_flop/CLK  u_reg_flop/CLK", "arrival line"),
    ("def", "DIEAREA", "DIE", "no DIEAREA"),
    ("netlist", " output [1:0] fabric_in0_data;", " output [1:0] fabric_in0_data;\n output reg_ack;",
     "port reg_ack declared twice"),
    ("driver", "cell (BUFx4_ASAP7_75t_R)", "cell (BUFx2_ASAP7_75t_R)", "no cell BUFx4_ASAP7_75t_R"),
    ("lef", "RECT  20 19.916 20.024 20", "POLYGON  20 19.916 20 20 20.024 20 20.024 19.916", "polygon of pin"),
    ("lef", "    LAYER M1 ;", "    LAYER M2 ;\n     POLYGON  0 0 5 5 5 0 ;\n    LAYER M1 ;", "not rectilinear"),
])
def test_unreadable_input_fails(tmp_path, key, old, new, message):
    code, output = run(tmp_path, **changed(key, old, new))
    assert code == 1, output
    assert "FAIL  read" in output and message in output


# ----------------------------------------------------------------------------
# Scan arcs
# ----------------------------------------------------------------------------

sys.path.insert(0, str(ROOT / "scripts"))
import check_top_views  # noqa: E402

SCAN_VIEW = """library (vpi_top_slow) {
  cell (vpi_top) {
    pin("scan_in[0]") {
      direction : input;
      timing() { related_pin : "clk_test"; timing_type : setup_rising; }
      timing() { related_pin : "clk_test"; timing_type : hold_rising; }
    }
    pin("scan_out[0]") {
      direction : output;
      timing() { related_pin : "clk_test"; timing_type : rising_edge; }
    }
  }
}
"""
SCAN_PORTS = {"scan_in[0]": "input", "scan_out[0]": "output", "clk_test": "input"}


def scan_check(view, ports=SCAN_PORTS, clock="clk_test"):
    library = check_top_views.parse_liberty(view, "view")
    cell = check_top_views.find_cell(library, "vpi_top", "view")
    failed = []
    count = check_top_views.check_scan_arcs("slow", cell, ports, clock, failed)
    return count, failed


def test_scan_arcs_pass():
    assert scan_check(SCAN_VIEW) == (2, [])


@pytest.mark.parametrize("view, ports, clock, message", [
    (SCAN_VIEW.replace("hold_rising", "setup_falling"), SCAN_PORTS, "clk_test",
     "1 scan ports without arcs of clk_test, first scan_in[0]"),
    (SCAN_VIEW, SCAN_PORTS, "clk_core", "2 scan ports without arcs of clk_core, first scan_in[0]"),
    (SCAN_VIEW.replace('pin("scan_out[0]")', 'pin("spare_out")'), SCAN_PORTS, "clk_test",
     "1 scan ports without arcs of clk_test, first scan_out[0]"),
    (SCAN_VIEW, {"clk_test": "input"}, "clk_test", "the netlist has no scan ports"),
])
def test_scan_arcs_missing_fail(view, ports, clock, message):
    count, failed = scan_check(view, ports, clock)
    assert any(message in problem for problem in failed), failed


def test_scan_clock_without_scan_ports_fails(tmp_path):
    paths = {}
    for key, name in FILES.items():
        paths[key] = tmp_path / name
        paths[key].write_text(GOOD[key])
    command = [sys.executable, str(SCRIPT), "--top", "vpi_top", "--netlist", paths["netlist"],
               "--def", paths["def"], "--lef", paths["lef"], "--view", f"slow={paths['view']}",
               "--driver-lib", f"slow={paths['driver']}", "--driver", "BUFx4_ASAP7_75t_R",
               "--arrival", paths["arrival"], "--scan-clock", "clk_test"]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "FAIL  scan  slow view: the netlist has no scan ports" in result.stdout


def test_scan_only_fails_without_scan_ports(tmp_path):
    netlist = tmp_path / "top_views.v"
    view = tmp_path / "top_views_slow.lib"
    netlist.write_text(GOOD["netlist"])
    view.write_text(GOOD["view"])
    command = [sys.executable, str(SCRIPT), "--scan-only", "--top", "vpi_top", "--netlist", netlist,
               "--view", f"slow={view}", "--scan-clock", "clk_core"]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert "FAIL  scan  slow view: the netlist has no scan ports" in result.stdout
    assert result.stdout.endswith("vpi_top views: FAIL\n")
