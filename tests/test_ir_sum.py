# Sum of the top's drop at each partition and the partition's own, on small sign-off outputs

import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "ir_sum"


def run(top=CASES / "top", slice_run=CASES / "slice", pathmon_run=CASES / "pathmon", slices=(0, 1, 2, 3)):
    arguments = ["--top", top, "--max-pct", 3.0]
    for index in slices:
        arguments += ["--partition", f"u_slice{index}={slice_run}"]
    arguments += ["--partition", f"u_pathmon={pathmon_run}"]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "ir_sum.py"), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT, timeout=60)


def copy_of(tmp_path, case):
    return pathlib.Path(shutil.copytree(CASES / case, tmp_path / case))


def test_sums_within_the_limit_pass():
    result = run()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_pathmon  VDD  top  2.351 %" in result.stdout
    assert "sum  2.772 %" in result.stdout
    assert "worst 2.772 % on VDD at u_pathmon" in result.stdout
    assert result.stdout.rstrip().endswith("IR SUM PASS")


def test_a_sum_over_three_percent_fails():
    result = run(pathmon_run=CASES / "pathmon_over")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "sum  3.066 % (at most 3)  FAIL" in result.stdout
    assert result.stdout.rstrip().endswith("IR SUM FAIL")


def test_a_missing_voltage_file_fails(tmp_path):
    top = copy_of(tmp_path, "top")
    (top / "ir" / "VSS.voltage.csv").unlink()
    result = run(top=top)
    assert result.returncode == 1
    assert "IR SUM FAIL:" in result.stdout and "VSS.voltage.csv" in result.stdout


def test_a_missing_supply_line_fails(tmp_path):
    top = copy_of(tmp_path, "top")
    log = top / "ir" / "VDD.log"
    log.write_text(log.read_text().replace("Supply voltage", "Supply"))
    result = run(top=top)
    assert result.returncode == 1
    assert "no single supply voltage line" in result.stdout


def test_a_garbled_voltage_row_fails(tmp_path):
    top = copy_of(tmp_path, "top")
    with open(top / "ir" / "VDD.voltage.csv", "a") as stream:
        stream.write("u_slice0,VDD,M1,189.6750\n")
    result = run(top=top)
    assert result.returncode == 1
    assert "VDD.voltage.csv:9: 4 fields" in result.stdout


def test_an_unreadable_voltage_fails(tmp_path):
    top = copy_of(tmp_path, "top")
    path = top / "ir" / "VSS.voltage.csv"
    path.write_text(path.read_text().replace("0.014636", "nan?"))
    result = run(top=top)
    assert result.returncode == 1
    assert "voltage 'nan?'" in result.stdout


def test_an_unparsed_drop_item_fails(tmp_path):
    pathmon = copy_of(tmp_path, "pathmon")
    report = json.loads((pathmon / "report.json").read_text())
    report["checks"]["ir"]["items"][0]["text"] = "VDD is not in one piece; see the check grid"
    (pathmon / "report.json").write_text(json.dumps(report))
    result = run(pathmon_run=pathmon)
    assert result.returncode == 1
    assert "drop/VDD reads" in result.stdout


def test_an_empty_ir_section_fails(tmp_path):
    slice_run = copy_of(tmp_path, "slice")
    report = json.loads((slice_run / "report.json").read_text())
    report["checks"]["ir"]["items"] = []
    (slice_run / "report.json").write_text(json.dumps(report))
    result = run(slice_run=slice_run)
    assert result.returncode == 1
    assert "the ir check has no drop items" in result.stdout


def test_a_partition_left_out_fails():
    result = run(slices=(0, 1, 2))
    assert result.returncode == 1
    assert "no partition run for u_slice3" in result.stdout


def test_a_run_of_the_wrong_partition_fails():
    result = run(slice_run=CASES / "pathmon")
    assert result.returncode == 1
    assert "u_slice0 is pds_slice in pds_top, and its run is of pds_pathmon" in result.stdout
