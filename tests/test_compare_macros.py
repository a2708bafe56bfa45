# Macro placements of the final revision against the first, on small DEF files

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "compare_macros"


def run(layout, reference="first.def", patterns=("fakeram_*",)):
    arguments = [str(CASES / reference), str(CASES / layout)]
    for pattern in patterns:
        arguments += ["--macro", pattern]
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_macros.py"), *arguments],
                          capture_output=True, text=True, cwd=ROOT, timeout=60)


def test_macros_kept_while_cells_move_pass():
    result = run("replaced.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_bitmap_hi_ram.u_macro          fakeram_256x128 FIXED (40.014 25.344) N  same" in result.stdout
    assert result.stdout.rstrip().endswith("COMPARE MACROS PASS: 2 macros where " + str(CASES / "first.def") + " has them")


@pytest.mark.parametrize("layout, line", [
    ("moved.def", "u_bitmap_hi_ram.u_macro          fakeram_256x128 FIXED (40.014 25.344) N -> "
                  "fakeram_256x128 FIXED (40.014 25.392) N  DIFFERS"),
    ("flipped.def", "u_bitmap_lo_ram.u_macro          fakeram_256x128 FIXED (1.080 25.344) FN -> "
                    "fakeram_256x128 FIXED (1.080 25.344) N  DIFFERS"),
    ("missing.def", "u_bitmap_hi_ram.u_macro          fakeram_256x128 FIXED (40.014 25.344) N -> absent  DIFFERS"),
    ("added.def", "u_fastq_ram.u_macro              absent -> fakeram_256x64 FIXED (92.610 67.344) N  DIFFERS"),
    ("unplaced.def", "-> fakeram_256x128 UNPLACED  DIFFERS"),
])
def test_a_changed_macro_fails(layout, line):
    result = run(layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert line in result.stdout
    assert "COMPARE MACROS FAIL: 1 of" in result.stdout


@pytest.mark.parametrize("layout, message", [
    ("garbled.def", "placement of u_bitmap_hi_ram.u_macro reads 'FIXED ( 40014 ) N'"),
    ("miscounted.def", "COMPONENTS declares 5, the section holds 4"),
    ("absent.def", "No such file or directory"),
])
def test_an_unreadable_layout_fails(layout, message):
    result = run(layout)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.startswith("COMPARE MACROS FAIL: ")
    assert message in result.stdout


def test_a_reference_without_macros_fails():
    result = run("first.def", patterns=("pds_slice",))
    assert result.returncode == 1
    assert "COMPARE MACROS FAIL: no macro of pds_slice in" in result.stdout
