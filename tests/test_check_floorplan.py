# ============================================================================
# test_check_floorplan.py: floorplan check on a small placed partition
# ============================================================================

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
GOOD_DEF = (CASES / "floorplan_north.def").read_text()
GOOD_CONFIG = (CASES / "floorplan_north.mk").read_text()


def run(tmp_path, def_text=GOOD_DEF, config_text=GOOD_CONFIG):
    def_file = tmp_path / "place.def"
    config = tmp_path / "config.mk"
    def_file.write_text(def_text)
    config.write_text(config_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(def_file), str(config), "--vector-bits", "2"],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_good_floorplan_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "9 passed, 0 failed" in output


@pytest.mark.parametrize("old, new, failing", [
    ("( 30000 6000 ) FN", "( 30000 6000 ) E", "orientation"),
    ("u_read_register INVx1_ASAP7_75t_R + PLACED ( 25000 40000 )", "u_read_register INVx1_ASAP7_75t_R + PLACED ( 22000 40000 )", "keepouts"),
    ("+ HALO 2000 2000 2000 2000 ;\n    - u_bank1", "+ HALO 6000 6000 6000 6000 ;\n    - u_bank1", "keepouts"),
    ("+ PLACED ( 52000 100000 )", "+ PLACED ( 62000 100000 )", "fabric_pins"),
    ("+ PLACED ( 61000 100000 )", "+ PLACED ( 119000 50000 )", "fabric_pins"),
    ("+ PLACED ( 10000 0 )", "+ PLACED ( 100000 0 )", "arm_pins"),
    ("+ FLOATING u_flop7 ( IN SI ) ( OUT QN )", "+ FLOATING u_flop7 ( IN SI ) ( OUT QN ) u_flop6 ( IN SI ) ( OUT QN ) u_flop5 ( IN SI ) ( OUT QN )", "scan_chains"),
    ("+ LAYER M4 ( -12 0 ) ( 12 48 )", "+ LAYER M7 ( -12 0 ) ( 12 48 )", "layers"),
    ("COMPONENTS 12 ;", "COMPONENTS 12 ;\n    u_stray\n", "read"),
])
def test_bad_layout_fails(tmp_path, old, new, failing):
    assert old in GOOD_DEF
    code, output = run(tmp_path, def_text=GOOD_DEF.replace(old, new, 1))
    assert code == 1, output
    assert f"FAIL  {failing}" in output


@pytest.mark.parametrize("old, new, failing", [
    ("CORE_UTILIZATION  = 54", "CORE_UTILIZATION  = 65", "utilization"),
    ("PLACE_DENSITY     = 0.60", "PLACE_DENSITY     = 0.62", "place_density"),
    ("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7", "layers"),
    ("export MAX_ROUTING_LAYER = M6\n", "", "read"),
])
def test_bad_settings_fail(tmp_path, old, new, failing):
    assert old in GOOD_CONFIG
    code, output = run(tmp_path, config_text=GOOD_CONFIG.replace(old, new, 1))
    assert code == 1, output
    assert f"FAIL  {failing}" in output


def test_missing_chains_fail(tmp_path):
    start = GOOD_DEF.index("SCANCHAINS")
    end = GOOD_DEF.index("END SCANCHAINS") + len("END SCANCHAINS")
    code, output = run(tmp_path, def_text=GOOD_DEF[:start] + GOOD_DEF[end:])
    assert code == 1, output
    assert "FAIL  scan_chains" in output


def test_chain_report_stands_in(tmp_path):
    start = GOOD_DEF.index("SCANCHAINS")
    end = GOOD_DEF.index("END SCANCHAINS") + len("END SCANCHAINS")
    (tmp_path / "scan_chains.txt").write_text("# chain flops\n" + "".join(f"{chain} 40\n" for chain in range(8)))
    code, output = run(tmp_path, def_text=GOOD_DEF[:start] + GOOD_DEF[end:])
    assert code == 0, output


def test_open_chain_in_report_fails(tmp_path):
    start = GOOD_DEF.index("SCANCHAINS")
    end = GOOD_DEF.index("END SCANCHAINS") + len("END SCANCHAINS")
    lines = [f"{chain} 40 closed\n" for chain in range(7)] + ["7 40 open\n"]
    (tmp_path / "scan_chains.txt").write_text("".join(lines))
    code, output = run(tmp_path, def_text=GOOD_DEF[:start] + GOOD_DEF[end:])
    assert code == 1, output
    assert "FAIL  scan_chains" in output


def swap_pins(def_text, first, second):
    places = {}
    for name in (first, second):
        match = re.search(rf"- {re.escape(name)} \+ NET [^;]*?\+ PLACED \( (-?\d+ -?\d+) \)", def_text)
        assert match, name
        places[name] = match
    (a, b) = sorted(places.values(), key=lambda match: match.start(1))
    return (def_text[:a.start(1)] + b.group(1) + def_text[a.end(1):b.start(1)]
            + a.group(1) + def_text[b.end(1):])


@pytest.mark.parametrize("first, second", [
    ("fabric_in0_valid", "fabric_in0_ready"),
    ("fabric_out_data[1]", "fabric_in1_valid"),
    ("fabric_in0_data[0]", "fabric_in1_data[1]"),
])
def test_swapped_fabric_pins_fail(tmp_path, first, second):
    code, output = run(tmp_path, def_text=swap_pins(GOOD_DEF, first, second))
    assert code == 1, output
    assert "FAIL  fabric_pins" in output and "out of order" in output


def top_def(swap_partitions=False, outer_pin_far=False, swap_pins=()):
    # An L of two 200 um arms, 60 um wide, with the fabric to the north-east
    lines = ["VERSION 5.8 ;", "DESIGN vpi_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 60000 ) ( 60000 60000 ) ( 60000 200000 ) ( 0 200000 ) ;",
             "COMPONENTS 1 ;",
             "    - u_buffer fakeregfile_128x64 + FIXED ( 10000 10000 ) N + HALO 2000 2000 2000 2000 ;",
             "END COMPONENTS"]
    pins = []
    for partition in range(4):
        order = partition if not swap_partitions else [1, 0, 3, 2][partition]
        names = []
        for group in (f"in{2 * partition}", f"out{partition}", f"in{2 * partition + 1}"):
            names += [f"fabric_{group}_valid", f"fabric_{group}_ready", f"fabric_{group}_data[0]"]
        for index, name in enumerate(names):
            step = 70000 + 60000 * (order % 2) + 1000 * index
            x, y = (step, 60000) if partition < 2 else (60000, step)
            pins.append((name, x, y))
    outer = ["clk_core", "clk_reg", "clk_test", "rst_core_n", "rst_reg_n", "test_mode", "scan_enable", "axi_arvalid", "reg_req"]
    for index, name in enumerate(outer):
        pins.append((name, 5000 + 1000 * index, 0))
    if outer_pin_far:
        pins[-1] = ("reg_req", 150000, 0)
    if swap_pins:
        places = {name: (x, y) for name, x, y in pins}
        first, second = swap_pins
        places[first], places[second] = places[second], places[first]
        pins = [(name, *places[name]) for name, _, _ in pins]
    lines.append(f"PINS {len(pins)} ;")
    for name, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append("SCANCHAINS 11 ;")
    for chain in range(11):
        lines.append(f"    - chain{chain} + START PIN scan_in[{32 + chain}] + FLOATING u_flop{chain} ( IN SI ) ( OUT QN ) + STOP PIN scan_out[{32 + chain}] ;")
    lines.append("END SCANCHAINS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


TOP_CONFIG = "export DESIGN_NAME = vpi_top\nexport MAX_ROUTING_LAYER = M7\n"


def run_top(tmp_path, def_text):
    def_file = tmp_path / "top.def"
    config = tmp_path / "top.mk"
    def_file.write_text(def_text)
    config.write_text(TOP_CONFIG)
    result = subprocess.run([sys.executable, str(SCRIPT), str(def_file), str(config), "--vector-bits", "1"],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout


def test_top_floorplan_passes(tmp_path):
    code, output = run_top(tmp_path, top_def())
    assert code == 0, output


@pytest.mark.parametrize("options, failing", [
    ({"swap_partitions": True}, "fabric_pins"),
    ({"outer_pin_far": True}, "outer_pins"),
    ({"swap_pins": ("fabric_in0_valid", "fabric_in0_ready")}, "fabric_pins"),
    ({"swap_pins": ("fabric_out2_data[0]", "fabric_in5_valid")}, "fabric_pins"),
    ({"swap_pins": ("fabric_in6_ready", "fabric_in7_ready")}, "fabric_pins"),
])
def test_top_floorplan_fails(tmp_path, options, failing):
    code, output = run_top(tmp_path, top_def(**options))
    assert code == 1, output
    assert f"FAIL  {failing}" in output
