# =============================================================================
# test_check_timing_model.py : the model check fails on wrong arcs
# =============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_timing_model.py"
MODEL = ROOT / "tests" / "cases" / "timing_model.lib"
PORTS = ROOT / "tests" / "cases" / "timing_model_ports.tsv"


def run_check(model=MODEL, ports=PORTS):
    command = [sys.executable, str(CHECK), "--lib", str(model), "--flat", str(ports), "--cell", "tiny"]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def planted(tmp_path, name, old, new, source=MODEL):
    text = source.read_text()
    assert text.count(old) == 1, f"{old!r} must stand once in {source.name}"
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def test_matching_model_passes():
    result = run_check()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 misses" in result.stdout


def test_wrong_setup_arc_fails(tmp_path):
    model = planted(tmp_path, "setup.lib", '"-30.0,-20.0"', '"-30.0,-12.0"')
    result = run_check(model=model)
    assert result.returncode == 1
    assert "MISS  din setup rise against clk: model -21.000, flat -25.000" in result.stdout


def test_wrong_clock_to_output_fails(tmp_path):
    model = planted(tmp_path, "late.lib", '"420,440,460"', '"420,445,460"')
    result = run_check(model=model)
    assert result.returncode == 1
    assert "MISS  dout late fall against clk" in result.stdout


def test_missing_hold_arc_fails(tmp_path):
    model = planted(tmp_path, "hold.lib", "timing_type : hold_rising;", "timing_type : min_pulse_width;")
    result = run_check(model=model)
    assert result.returncode == 1
    assert "MISS  din: no hold arc for a rise edge against clk" in result.stdout


def test_removed_output_arc_fails(tmp_path):
    arc = """        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("300");
          }
          cell_fall(scalar) {
            values("310");
          }
        }
"""
    model = planted(tmp_path, "no_arc.lib", arc, "")
    result = run_check(model=model)
    assert result.returncode == 1
    assert "MISS  q[0]: no late arc for a rise edge against clk in the model" in result.stdout
    assert "MISS  q[0]: no early arc for a fall edge against clk in the model" in result.stdout


def test_arc_without_flat_path_fails(tmp_path):
    ports = tmp_path / "ports.tsv"
    ports.write_text("".join(line for line in PORTS.read_text().splitlines(keepends=True)
                             if not line.startswith("din\tclk\thold\tfall")))
    result = run_check(ports=ports)
    assert result.returncode == 1
    assert "MISS  din: model hold arc for a fall edge against clk with no flat path" in result.stdout


def test_wrong_capacitance_fails(tmp_path):
    model = planted(tmp_path, "capacitance.lib", "capacitance : 1.2;", "capacitance : 1.3;")
    result = run_check(model=model)
    assert result.returncode == 1
    assert "MISS  din capacitance" in result.stdout


def test_truncated_model_fails(tmp_path):
    model = tmp_path / "truncated.lib"
    model.write_text(MODEL.read_text()[:2000])
    result = run_check(model=model)
    assert result.returncode != 0
    assert "check_timing_model.py:" in result.stderr


def test_empty_flat_report_fails(tmp_path):
    ports = tmp_path / "ports.tsv"
    ports.write_text(PORTS.read_text().splitlines(keepends=True)[0])
    result = run_check(ports=ports)
    assert result.returncode != 0
