"""The four-state reset check passes on the RTL and fails on a copy that loses one reset."""
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "xprop.py"


def run_check(*arguments):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog (iverilog, vvp) is needed by the four-state check")
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], cwd=ROOT, capture_output=True, text=True,
                          timeout=900)


def test_rtl_has_no_unknown_control_output():
    result = run_check()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "XPROP PASS" in result.stdout


def test_lost_reset_is_seen(tmp_path):
    source = (ROOT / "rtl" / "pds_top_ahb.sv").read_text()
    reset_line = "      ahb_hreadyout <= 1'b1;\n      ahb_hresp <= 1'b0;\n      launched <= 1'b0;"
    assert reset_line in source
    broken = tmp_path / "pds_top_ahb.sv"
    broken.write_text(source.replace(reset_line, "      ahb_hresp <= 1'b0;\n      launched <= 1'b0;", 1))
    result = run_check("--replace", f"rtl/pds_top_ahb.sv={broken}")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unknown control output" in result.stdout
