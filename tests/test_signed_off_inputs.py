# =============================================================================
# test_signed_off_inputs.py : hand-off inputs against a sign-off report
# =============================================================================

import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "signed_off_inputs.py"


def signed_off_build(tmp_path):
    build = tmp_path / "build"
    (build / "flow" / "final").mkdir(parents=True)
    files = {"build/flow/final/okavango_mb.def": "DESIGN okavango_mb ;\n",
             "build/flow/final/okavango_mb.gds": "layout\n"}
    for key, text in files.items():
        (build / key[len("build/"):]).write_text(text)
    inputs = {key: hashlib.sha256(text.encode()).hexdigest() for key, text in files.items()}
    inputs["design.json"] = hashlib.sha256((ROOT / "design.json").read_bytes()).hexdigest()
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"verdict": "PASS", "inputs": inputs}))
    return build, report


def run_check(build, report, *files):
    command = [sys.executable, str(CHECK), "--report", str(report), "--build", str(build), *files]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_same_files_pass(tmp_path):
    build, report = signed_off_build(tmp_path)
    result = run_check(build, report, "design.json")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "sign-off verdict PASS, 0 misses" in result.stdout


def test_changed_layout_fails(tmp_path):
    build, report = signed_off_build(tmp_path)
    (build / "flow" / "final" / "okavango_mb.def").write_text("DESIGN okavango_mb ;\n# moved\n")
    result = run_check(build, report)
    assert result.returncode == 1
    assert "MISS  build/flow/final/okavango_mb.def" in result.stdout


def test_missing_layout_fails(tmp_path):
    build, report = signed_off_build(tmp_path)
    (build / "flow" / "final" / "okavango_mb.gds").unlink()
    result = run_check(build, report)
    assert result.returncode == 1
    assert "okavango_mb.gds is missing" in result.stdout


def test_file_outside_the_run_fails(tmp_path):
    build, report = signed_off_build(tmp_path)
    result = run_check(build, report, "flow/constraints/shift.sdc")
    assert result.returncode == 1
    assert "MISS  flow/constraints/shift.sdc: not among the inputs" in result.stdout


def test_unreadable_report_fails(tmp_path):
    build, report = signed_off_build(tmp_path)
    report.write_text("{")
    result = run_check(build, report)
    assert result.returncode != 0
