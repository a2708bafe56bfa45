"""A generator read of a failure-table bank sees a report to its word that was read before it."""
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
BANK = ROOT / "rtl" / "pds_pathmon_bank.sv"
SOURCES = ["rtl/pds_sram_256x64.sv", "sim/models/fakeram_256x64.sv", "tests/pathmon/pds_bank_forward_tb.sv"]
FORWARD_LINE = "    m1_forward <= m2_write && m2_word == issue_word;\n"


def run_bench(bank, scratch):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog (iverilog, vvp) is needed by the bank bench")
    image = scratch / "bank.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "pds_bank_forward_tb", str(bank), *SOURCES],
                           cwd=ROOT, capture_output=True, text=True, timeout=300)
    assert build.returncode == 0, build.stdout + build.stderr
    run = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    return run.stdout + run.stderr


def test_generator_read_takes_the_forwarded_word(tmp_path):
    output = run_bench(BANK, tmp_path)
    assert "BANK FORWARD PASS: 3 trials" in output, output


def test_bank_without_forwarding_is_seen(tmp_path):
    source = BANK.read_text()
    assert source.count(FORWARD_LINE) == 1
    broken = tmp_path / "pds_pathmon_bank.sv"
    broken.write_text(source.replace(FORWARD_LINE, "    m1_forward <= 1'b0;\n"))
    output = run_bench(broken, tmp_path)
    assert "BANK FORWARD FAIL: 1 of 3 trials" in output, output
    assert "found value 1 clean" in output, output
