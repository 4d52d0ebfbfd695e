"""scripts/antenna_gds.sh on a one-inverter layout: it fails on a long
Metal1 plate at the gate, passes without it, and fails when it can't run."""

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "antenna_gds.sh"
LAYOUT = ROOT / "tests" / "scripts" / "antenna_layout.py"


def layout(tmp_path, plate):
    gds = tmp_path / f"plate_{plate}.gds"
    subprocess.run(["klayout", "-b", "-r", str(LAYOUT), "-rd", f"out={gds}", "-rd", f"plate={plate}"],
                   check=True, capture_output=True)
    assert gds.exists()
    return gds


def check(gds, top, out, **env):
    return subprocess.run([str(SCRIPT), str(gds), top, str(out)], capture_output=True, text=True,
                          env={**os.environ, "ANTENNA_GDS_THREADS": "2", **env})


def test_plate_over_the_ratio_fails(tmp_path):
    result = check(layout(tmp_path, 10), "antenna_test", tmp_path / "bad")
    assert result.returncode == 1, result.stdout
    assert "Ant.b_Metal1" in result.stdout
    assert "markers in" in result.stdout


def test_short_strip_passes(tmp_path):
    result = check(layout(tmp_path, 0.01), "antenna_test", tmp_path / "good")
    assert result.returncode == 0, result.stdout
    assert "no marker" in result.stdout


def test_wrong_top_cell_fails(tmp_path):
    result = check(layout(tmp_path, 0.01), "no_such_cell", tmp_path / "top")
    assert result.returncode == 1
    assert "klayout ended with status" in result.stdout


def test_missing_gds_fails(tmp_path):
    result = check(tmp_path / "none.gds", "antenna_test", tmp_path / "none")
    assert result.returncode == 1
    assert "no GDS" in result.stdout


def test_missing_kit_fails(tmp_path):
    result = check(layout(tmp_path, 0.01), "antenna_test", tmp_path / "kit", PDK_ROOT=str(tmp_path))
    assert result.returncode == 1
    assert "no deck" in result.stdout
