# =============================================================================
# test_cell_mix.py : the hold-buffer and SLVT check fails on bad layouts
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "cell_mix.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


def write_layout(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 20000 20000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for index, (name, master) in enumerate(cells):
        lines.append(f"    - {name} {master} + PLACED ( {index * 1000} 0 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    return path


def run_check(layout):
    if not all(lef.exists() for lef in LEFS):
        pytest.fail(f"platform LEFs missing under {PLATFORM}")
    command = [sys.executable, str(CHECK), "--def", str(layout), "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


# Twenty logic cells and the filler that the shares leave out
BASE = [(f"logic{index}", "NAND2xp33_ASAP7_75t_R") for index in range(20)] + \
       [("FILLER_0", "FILLERxp5_ASAP7_75t_R"), ("TAP_0", "TAPCELL_ASAP7_75t_R")]


def test_within_targets_passes(tmp_path):
    cells = BASE + [("hold1", "BUFx2_ASAP7_75t_R"), ("fast1", "INVx1_ASAP7_75t_SL")]
    result = run_check(write_layout(tmp_path / "good.def", cells))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 misses" in result.stdout


def test_hold_area_over_target_fails(tmp_path):
    cells = BASE + [(f"hold{index}", "BUFx4_ASAP7_75t_R") for index in range(4)]
    result = run_check(write_layout(tmp_path / "hold.def", cells))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  hold buffers 4 cells" in result.stdout


def test_slvt_over_target_fails(tmp_path):
    cells = BASE + [(f"fast{index}", "INVx1_ASAP7_75t_SL") for index in range(8)]
    result = run_check(write_layout(tmp_path / "slvt.def", cells))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "MISS  SLVT 8 of 28 cells" in result.stdout


def test_unknown_master_fails(tmp_path):
    cells = BASE + [("odd", "NOSUCHCELL_ASAP7_75t_R")]
    result = run_check(write_layout(tmp_path / "unknown.def", cells))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot check" in result.stdout


def test_hold_name_on_logic_fails(tmp_path):
    cells = BASE + [("hold7", "NAND2xp33_ASAP7_75t_R")]
    result = run_check(write_layout(tmp_path / "named.def", cells))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "not a buffer" in result.stdout
