"""The top's feed points: every vertical M7 pin shape under each of its rail's assumed M8 straps, and
a refusal where no strap crosses or a shape is not a vertical strap."""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import top_feed_points  # noqa: E402


def test_points_at_each_crossing():
    shapes = [("M7", 3.48, 1.071, 4.024, 245.979), ("M7", 14.28, 1.071, 14.824, 245.979)]
    points = top_feed_points.crossings(shapes, 2.0, 10.0, 247.05)
    heights = sorted({y for _, _, y in points})
    assert heights == [2.0 + 10.0 * k for k in range(25)]
    assert len(points) == 2 * 25
    assert {x for _, x, _ in points} == {3.752, 14.552}


def test_strap_outside_the_shape_gives_no_point():
    shapes = [("M7", 3.48, 103.0, 4.024, 111.0)]
    assert top_feed_points.crossings(shapes, 2.0, 10.0, 247.05) == []


def test_horizontal_shape_is_refused():
    with pytest.raises(top_feed_points.CannotRun):
        top_feed_points.crossings([("M7", 0.0, 0.0, 50.0, 0.5)], 2.0, 10.0, 247.05)


def test_pitch_must_be_positive():
    with pytest.raises(top_feed_points.CannotRun):
        top_feed_points.strap_heights(2.0, 0.0, 0.0, 100.0)


def test_bad_strap_argument_fails(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "top_feed_points.py"), "missing.odb",
                             "--strap", "VDD=two:10", "--out", str(tmp_path / "feeds.toml")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL top feed points" in result.stdout
    assert not (tmp_path / "feeds.toml").exists()
