# The many-seed workload script judged on a stand-in bench with known figures

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FAKE = ROOT / "tests" / "cases" / "throughput" / "fake_bench.sh"


def run(tmp_path, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "throughput_seeds.py"), "--bench", str(FAKE),
                           "--out", str(tmp_path), *map(str, arguments)], capture_output=True, text=True, cwd=ROOT,
                          timeout=60)


def test_seeds_that_meet_the_targets_pass(tmp_path):
    result = run(tmp_path, "--seeds", 2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "THROUGHPUT PASS 2 seeds" in result.stdout
    assert "   1   1692     423     423     422     423     422   PASS" in result.stdout


def test_a_slice_below_400_fails(tmp_path):
    result = run(tmp_path, "--seeds", 3)
    assert result.returncode == 1
    assert "MISS seed 3: slice 2 took 399 events per kcycle, below 400" in result.stdout
    assert "THROUGHPUT FAIL 1 misses over 3 seeds" in result.stdout


def test_a_total_it_cannot_meet_fails(tmp_path):
    result = run(tmp_path, "--seeds", 2, "--min-total", 1650)
    assert result.returncode == 1
    assert "MISS seed 2: 1643 events per kcycle in all, below 1650" in result.stdout


def test_a_run_without_figures_fails(tmp_path):
    result = run(tmp_path, "--seeds", 4)
    assert result.returncode == 1
    assert "MISS seed 4: no throughput figures" in result.stdout


def test_a_missing_bench_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "throughput_seeds.py"), "--bench",
                             str(tmp_path / "none"), "--out", str(tmp_path)], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "THROUGHPUT FAIL no bench" in result.stdout


def test_a_missing_design_description_fails(tmp_path):
    result = run(tmp_path, "--seeds", 1, "--design", tmp_path / "none.json")
    assert result.returncode == 1
    assert "THROUGHPUT FAIL no design description" in result.stdout
