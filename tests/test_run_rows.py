# The run table's rows from a level's stage figures, on small folders of figures

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "run_rows"


def run(case):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "run_rows.py"), str(CASES / case),
                           "blk", "trial", "abc1234"], capture_output=True, text=True, timeout=60)


def test_rows_in_stage_order_with_markers():
    result = run("good")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines() == [
        "place,blk,trial,abc1234,0.080,0.000,0.010,0,,100.0,900,40.0",
        "cts,blk,trial,abc1234,0.010,0.000,0.010,,,100.0,900,40.0",
        "grt,blk,trial,abc1234,-0.020,0.000,0.010,0,,100.0,900,40.0",
        "route,blk,trial,abc1234,-0.020,0.000,0.010,0,0,100.0,900,40.0",
        "final,blk,trial,abc1234,0.005,0.000,0.010,,2,100.0,900,40.0",
    ]


@pytest.mark.parametrize("case, message", [
    ("no_report", "stage route has figures but no DRC report"),
    ("bad_figures", "no hold_ns"),
    ("bad_report", "text without a violation entry"),
    ("missing", "no such build folder"),
])
def test_unreadable_input_fails(case, message):
    result = run(case)
    assert result.returncode == 1
    assert message in result.stderr
    assert result.stdout == ""
