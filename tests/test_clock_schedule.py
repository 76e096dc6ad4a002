# =============================================================================
# test_clock_schedule.py : the schedule judgement fails on a bad tree
# =============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import clock_schedule  # noqa: E402


def tree(spill=150.0, prefetch=190.0, merge=230.0, spread=0.0):
    sinks = []
    for index in range(8):
        sinks.append({"clock": "core_clk", "pin": f"u_spill.u_bank[{index}].u_ram/clk", "kind": "macro",
                      "port": False, "latency": spill})
        sinks.append({"clock": "core_clk", "pin": f"u_prefetch.head_reg[{index}]/CLK", "kind": "register",
                      "port": False, "latency": prefetch})
        sinks.append({"clock": "core_clk", "pin": f"u_merge2.winner_reg[{index}]/CLK", "kind": "register",
                      "port": False, "latency": merge})
        sinks.append({"clock": "core_clk", "pin": f"u_egress.tdata_reg[{index}]/CLK", "kind": "register",
                      "port": True, "latency": 230.0 + (spread if index == 0 else 0.0)})
        sinks.append({"clock": "core_clk", "pin": f"u_run_manager.state_reg[{index}]/CLK", "kind": "register",
                      "port": False, "latency": 225.0 + 10.0 * (index % 2)})
        for clock in ("rx_clk", "hclk"):
            sinks.append({"clock": clock, "pin": f"u_{clock}.reg[{index}]/CLK", "kind": "register",
                          "port": index < 4, "latency": 200.0})
    return sinks


def judge(sinks):
    report = clock_schedule.Report()
    clock_schedule.judge("SS", sinks, 1.0, report)
    return report


def test_tree_on_schedule_passes():
    report = judge(tree())
    assert report.misses == 0, "\n".join(report.lines)


def test_late_spill_bank_fails():
    report = judge(tree(spill=200.0))
    assert report.misses == 1, "\n".join(report.lines)
    assert any(line.startswith("MISS  spill macros") for line in report.lines)


def test_prefetch_group_moved_fails():
    report = judge(tree(prefetch=230.0))
    assert report.misses == 1, "\n".join(report.lines)
    assert any(line.startswith("MISS  prefetch registers 230.0 ps against 190.0") for line in report.lines)


def test_port_register_spread_fails():
    report = judge(tree(spread=45.0))
    assert any(line.startswith("MISS  core_clk port registers") for line in report.lines), "\n".join(report.lines)


def test_missing_group_fails():
    sinks = [sink for sink in tree() if not sink["pin"].startswith("u_prefetch.")]
    report = judge(sinks)
    assert any(line.startswith("MISS  prefetch registers: no sinks found") for line in report.lines)
