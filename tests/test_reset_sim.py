# =============================================================================
# test_reset_sim.py : the reset simulation fails on a missing reset
# =============================================================================

import json
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "reset_sim"
RTL_FILES = json.loads((ROOT / "design.json").read_text())["files"]

# The skid buffer's count loses its reset, so the egress valid stays unknown
STREAMER = "rtl/egress_streamer.sv"
RESET_LINE = "      skid_count <= '0;\n"


def run_reset_sim(rtl_files, out):
    command = ["make", "--no-print-directory", "reset-sim",
               f"RESET_SIM_RTL={' '.join(rtl_files)}", f"RESET_SIM_OUT={out}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = out / "sim.log"
    return result, log.read_text() if log.exists() else ""


def test_design_passes():
    result, log = run_reset_sim(RTL_FILES, BUILD / "test_design")
    assert result.returncode == 0, result.stdout + result.stderr
    assert log.rstrip().endswith("RESET SIM PASS")


def test_missing_reset_fails():
    mutant = BUILD / "test_missing_reset"
    mutant.mkdir(parents=True, exist_ok=True)
    text = (ROOT / STREAMER).read_text()
    assert text.count(RESET_LINE) == 1
    (mutant / "egress_streamer.sv").write_text(text.replace(RESET_LINE, ""))
    files = [str(mutant / "egress_streamer.sv") if name == STREAMER else name for name in RTL_FILES]
    assert files != RTL_FILES

    result, log = run_reset_sim(files, mutant)
    assert result.returncode != 0, result.stdout
    assert "tx_tvalid unknown" in log
    assert "RESET SIM FAIL" in log
