# =============================================================================
# test_check_floorplan.py : the floorplan check fails on bad layouts
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
    PLATFORM / "lef" / "fakeram_256x128.lef",
]


def run_check(layout):
    if not all(lef.exists() for lef in LEFS):
        pytest.fail(f"platform LEFs missing under {PLATFORM}")
    command = [sys.executable, str(CHECK), "--def", str(layout),
               "--config", str(ROOT / "flow" / "config.mk"), "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_rotated_bank_fails():
    result = run_check(ROOT / "tests" / "cases" / "floorplan_bank_rotated.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  u_spill.u_bank\\[2\\].u_ram orientation R180" in result.stdout


def test_unreadable_layout_fails(tmp_path):
    layout = tmp_path / "truncated.def"
    text = (ROOT / "tests" / "cases" / "floorplan_bank_rotated.def").read_text()
    layout.write_text(text.replace("DIEAREA", "DIE"))
    result = run_check(layout)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot check" in result.stdout
