# =============================================================================
# test_clock_schedule.py : the schedule judgement fails on a bad tree
# =============================================================================

import os
import subprocess
import sys
from pathlib import Path

import pytest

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


def moved(sinks, pin, delta):
    return [dict(sink, latency=sink["latency"] + delta) if sink["pin"] == pin else sink for sink in sinks]


def scaled(sinks, factor):
    return [dict(sink, latency=sink["latency"] * factor) for sink in sinks]


def judge(sinks):
    report = clock_schedule.Report()
    clock_schedule.judge("SS", sinks, 1.0, report)
    return report


def misses(report, group):
    return [line for line in report.lines if line.startswith(f"MISS  {group}")]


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
    assert any(line.startswith("MISS  prefetch registers worst sink u_prefetch.head_reg[0]/CLK 230.0 ps against 190.0")
               for line in report.lines), "\n".join(report.lines)


def test_one_late_sink_fails_with_the_group_mean_inside():
    sinks = moved(tree(), "u_prefetch.head_reg[5]/CLK", 24.0)
    report = judge(sinks)
    assert report.misses == 1, "\n".join(report.lines)
    assert misses(report, "prefetch registers") == [
        "MISS  prefetch registers worst sink u_prefetch.head_reg[5]/CLK 214.0 ps against 190.0, offset +24.0 "
        "(within 15), 1 outside; mean  193.0  min  190.0  max  214.0  n 8  spread 24.0"]


def test_one_early_sink_fails_with_the_group_mean_inside():
    sinks = moved(tree(), "u_merge2.winner_reg[3]/CLK", -15.5)
    report = judge(sinks)
    assert report.misses == 1, "\n".join(report.lines)
    assert "u_merge2.winner_reg[3]/CLK 214.5 ps against 230.0, offset -15.5" in misses(report, "merge registers")[0]


def test_sink_on_the_window_edge_passes():
    sinks = moved(moved(tree(), "u_spill.u_bank[2].u_ram/clk", 15.0), "u_spill.u_bank[6].u_ram/clk", -15.0)
    report = judge(sinks)
    assert report.misses == 0, "\n".join(report.lines)
    assert any(line.startswith("pass  spill macros worst sink u_spill.u_bank[2].u_ram/clk 165.0 ps against 150.0")
               for line in report.lines), "\n".join(report.lines)


def test_port_register_spread_fails():
    report = judge(tree(spread=45.0))
    assert any(line.startswith("MISS  core_clk port registers") for line in report.lines), "\n".join(report.lines)


def test_missing_group_fails():
    sinks = [sink for sink in tree() if not sink["pin"].startswith("u_prefetch.")]
    report = judge(sinks)
    assert any(line.startswith("MISS  prefetch registers: no sinks found") for line in report.lines)


# Whole script, with a stand-in for the timer that writes the latency tables
TIMER = """#!{python}
import os, shutil, sys
table = os.environ.get("TABLE_" + os.environ["SCHEDULE_CORNER"])
if table:
    shutil.copy(table, os.environ["SCHEDULE_OUT"])
sys.exit(int(os.environ.get("TIMER_EXIT", "0")))
"""


def write_table(path, sinks, extra=""):
    lines = ["clock\tpin\tkind\tport\tlatency_ps"]
    for sink in sinks:
        lines.append(f"{sink['clock']}\t{sink['pin']}\t{sink['kind']}\t{int(sink['port'])}\t{sink['latency']:.2f}")
    path.write_text("\n".join(lines) + "\n" + extra)
    return path


def run_script(tmp_path, slow, fast, arguments=(), timer_exit=0):
    timer = tmp_path / "bin" / "openroad"
    timer.parent.mkdir(exist_ok=True)
    timer.write_text(TIMER.format(python=sys.executable))
    timer.chmod(0o755)
    layout = tmp_path / "okavango_mb.def"
    layout.write_text("DESIGN okavango_mb ;\n")
    env = dict(os.environ, PATH=f"{timer.parent}{os.pathsep}{os.environ['PATH']}", TIMER_EXIT=str(timer_exit))
    for corner, table in (("SS", slow), ("FF", fast)):
        env.pop(f"TABLE_{corner}", None)
        if table is not None:
            env[f"TABLE_{corner}"] = str(table)
    command = [sys.executable, str(ROOT / "scripts" / "clock_schedule.py"), "--def", str(layout),
               "--out", str(tmp_path / "out"), "--threads", "1", *arguments]
    return subprocess.run(command, env=env, capture_output=True, text=True)


def test_script_passes_a_tree_on_schedule(tmp_path):
    result = run_script(tmp_path, write_table(tmp_path / "ss.tsv", tree()),
                        write_table(tmp_path / "ff.tsv", scaled(tree(), 0.5)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 misses" in result.stdout


def test_script_fails_one_late_sink_at_ff(tmp_path):
    fast = moved(scaled(tree(), 0.5), "u_prefetch.head_reg[1]/CLK", 20.0)
    result = run_script(tmp_path, write_table(tmp_path / "ss.tsv", tree()), write_table(tmp_path / "ff.tsv", fast))
    assert result.returncode == 1, result.stdout + result.stderr
    ff = result.stdout.split("== FF")[1]
    assert "MISS  prefetch registers worst sink u_prefetch.head_reg[1]/CLK 115.0 ps against 95.0, offset +20.0" in ff
    assert "1 misses" in result.stdout


def test_script_fails_without_a_table(tmp_path):
    result = run_script(tmp_path, write_table(tmp_path / "ss.tsv", tree()), None)
    assert result.returncode != 0
    assert "openroad failed at FF" in result.stderr


def test_script_fails_when_the_timer_fails(tmp_path):
    table = write_table(tmp_path / "ss.tsv", tree())
    result = run_script(tmp_path, table, table, timer_exit=1)
    assert result.returncode != 0
    assert "openroad failed at SS" in result.stderr


def test_script_reads_no_table_of_an_earlier_run(tmp_path):
    slow = write_table(tmp_path / "ss.tsv", tree())
    fast = write_table(tmp_path / "ff.tsv", scaled(tree(), 0.5))
    assert run_script(tmp_path, slow, fast).returncode == 0
    result = run_script(tmp_path, slow, None)
    assert result.returncode != 0
    assert "openroad failed at FF" in result.stderr


@pytest.mark.parametrize("line", [
    "rx_clk\tu_rx_clk.extra_reg/CLK\tregister\t0\tnan\n",
    "rx_clk\tu_rx_clk.extra_reg/CLK\tregister\t0\t-1e+30\n",
    "rx_clk\tu_rx_clk.extra_reg/CLK\tregister\t0\tinf\n",
    "rx_clk\tu_rx_clk.extra_reg/CLK\tregister\t0\n",
    "rx_clk\tu_rx_clk.extra_reg/CLK\tregister\t0\t200.00\t1\n",
    "rx_clk\tu_rx_clk.extra_reg/CLK\tlatch\t0\t200.00\n",
    "rx_clk\tu_rx_clk.extra_reg/CLK\tregister\tyes\t200.00\n",
    "\n",
])
def test_script_fails_on_an_unparsed_line(tmp_path, line):
    table = write_table(tmp_path / "ss.tsv", tree(), extra=line)
    result = run_script(tmp_path, table, write_table(tmp_path / "ff.tsv", scaled(tree(), 0.5)))
    assert result.returncode != 0, result.stdout
    assert "unparsed line" in result.stderr


def test_script_fails_on_a_wrong_header(tmp_path):
    table = tmp_path / "ss.tsv"
    table.write_text(write_table(tmp_path / "good.tsv", tree()).read_text().replace("latency_ps", "latency_ns"))
    result = run_script(tmp_path, table, write_table(tmp_path / "ff.tsv", scaled(tree(), 0.5)))
    assert result.returncode != 0, result.stdout
    assert "header" in result.stderr


@pytest.mark.parametrize("item", ["SS=missing.spef", "TT={spef}", "{spef}"])
def test_script_fails_on_missing_or_unknown_parasitics(tmp_path, item):
    spef = tmp_path / "SS.spef"
    spef.write_text("*SPEF \"IEEE 1481-1998\"\n")
    result = run_script(tmp_path, write_table(tmp_path / "ss.tsv", tree()),
                        write_table(tmp_path / "ff.tsv", scaled(tree(), 0.5)),
                        arguments=["--spef", item.format(spef=spef)])
    assert result.returncode != 0, result.stdout
    assert "--spef" in result.stderr
