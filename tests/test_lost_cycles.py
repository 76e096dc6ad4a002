# =============================================================================
# test_lost_cycles.py : causes given to lost egress cycles of a trace
# =============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import lost_cycles  # noqa: E402

WINDOW = "workload, overload after the drain"
QUIET = {
    "tx_tready": 1, "tx_tvalid": 1, "shedding": 0, "fifo_level": "0,0,0,0",
    "cur_valid": 1, "cur_port": 2, "timestamp": "5a00010000000040", "cur_start": 0, "cur_beats": 40,
    "cur_beat": 0, "remaining": 40, "cur_run": 1, "page_until": 40, "page_from": 40, "cur_live": 0,
    "next_live": 0, "page_end": 0, "ready_q": 1, "credit": 1, "alive": 4, "issue": 1, "stream_fill": 16,
    "link_fill": 0, "cur_half": 0, "cur_released": 0, "cur_answer": 0, "cur_answer_kind": 0,
    "cur_answer_beat": 96, "cur_takeover": 0, "stretch_moved": 0, "ahead_switch": 0, "convert_pending": 0,
    "convert_port": 0, "port_blocked": 0, "winner_valid": 0, "winner_fifo": 0, "winner_take": 0,
    "winner_answer": 0, "winner_conv": 0, "winner_live_ok": 0,
}


def line(cycle, **changes):
    state = dict(QUIET, **changes)
    return "EGRESS cycle=%d " % cycle + " ".join(f"{name}={value}" for name, value in state.items())


def write_trace(path, lines, window=(10, 30)):
    lines = lines + [f"{WINDOW}: 18 beats in 21 cycles with tx_tready high, cycles {window[0]} to {window[1]}"]
    path.write_text("\n".join(lines) + "\n")
    return path


def write_case(path):
    # One 640 B packet of port 2 with the timestamp above
    word = (2 << 120) | (640 << 92) | 0x5A00010000000040
    path.write_text(f"{word:032x}\n" + "ff" + "0" * 30 + "\n")
    return path


def test_causes_of_a_pause_and_a_page_wait(tmp_path, capsys):
    lines = [line(cycle) for cycle in range(5, 31)]

    # Takeover answer in cycle 12, so no issue in 13 and no beat in 17
    lines[12 - 5] = line(12, cur_answer=1, cur_takeover=1, cur_answer_beat=8, stretch_moved=1)
    lines[13 - 5] = line(13, ready_q=0, issue=0, page_until=8)
    lines[17 - 5] = line(17, tx_tvalid=0)

    # Page not filled after the issue in 20, so no issue in 21 and no beat in 25
    lines[21 - 5] = line(21, ready_q=0, issue=0)
    lines[25 - 5] = line(25, tx_tvalid=0)

    trace = write_trace(tmp_path / "sim.log", lines)
    case = write_case(tmp_path / "case.hex")
    assert lost_cycles.main([str(trace), "--case", str(case)]) == 0
    output = capsys.readouterr().out
    assert "21 cycles with tx_tready high, 2 without a beat" in output
    assert "lost 17: issue slot 13, takeover pause; port 2 packet 0 (640 B)" in output
    assert "lost 25: issue slot 21, page not filled" in output


def test_trace_without_egress_lines_fails(tmp_path):
    trace = write_trace(tmp_path / "sim.log", ["BENCH PASS"])
    assert lost_cycles.main([str(trace), "--case", str(write_case(tmp_path / "case.hex"))]) == 1


def test_missing_window_fails(tmp_path):
    trace = tmp_path / "sim.log"
    trace.write_text(line(10) + "\n")
    assert lost_cycles.main([str(trace), "--case", str(write_case(tmp_path / "case.hex"))]) == 1
