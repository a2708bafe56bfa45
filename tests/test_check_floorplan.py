# Floorplan check on hand-written facts: a good slice passes, a bad one fails on every target

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"


def run_check(level, source):
    return subprocess.run([sys.executable, str(SCRIPT), level, str(source)],
                          capture_output=True, text=True, cwd=ROOT)


def test_good_floorplan_passes():
    result = run_check("pds_slice", CASES / "good_floorplan" / "facts.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_bad_floorplan_fails_on_each_target():
    result = run_check("pds_slice", CASES / "bad_floorplan" / "facts.json")
    assert result.returncode == 1
    expected = [
        "utilization 70.6% is over the target of 54.0%",
        "u_bitmap_lo_ram.u_macro is R0, expected MY",
        "u_ctx_ram.u_macro does not stand against the north edge",
        "u_tracker_ram.u_macro is R90",
        "lies in the keep-out of u_bitmap_hi_ram.u_macro",
        "pin core_clk is 30.0 um along the edge, not at its middle",
        "pin cfg_rdata[31] is on the east side, expected south",
        "layer M7 is used, above the level's top layer M6",
        "12 flops are not scan flops",
        "10 scan flops have SE off the scan_en port",
        "SLVT is 35.0% of cells",
        "u_tracker_ram.u_macro is 17.516 um wide and holds no cells",
        "3 scan chains, expected 4",
        "chain from scan_in[1] mixes clocks core_clk, hclk",
        "ends on the synchronizer first stage u_regs.u_req_sync.stage1",
        "100 scan flops are on no chain",
    ]
    for text in expected:
        assert text in result.stdout, text


def test_missing_input_cannot_pass():
    result = run_check("pds_slice", CASES / "bad_floorplan" / "missing.odb")
    assert result.returncode == 2


def test_missing_section_cannot_pass(tmp_path):
    facts = json.loads((CASES / "good_floorplan" / "facts.json").read_text())
    del facts["chains"]
    source = tmp_path / "facts.json"
    source.write_text(json.dumps(facts))
    result = run_check("pds_slice", source)
    assert result.returncode == 2
