#!/usr/bin/env python3
# =============================================================================
# lost_cycles.py : lost egress cycles of a window, with their causes
# =============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Issue to output register, with the skid buffer empty
OUTPUT_LATENCY = 4
ANSWER_KINDS = {0: "takeover", 1: "convert", 2: "refused"}
WINDOW_LINE = r"{}: \d+ beats in \d+ cycles with tx_tready high, cycles (\d+) to (\d+)"


class TraceError(Exception):
    pass


def number(text):
    """A printed value, or None where the simulator printed an unknown."""
    return int(text) if text.isdigit() else None


def read_trace(path, window_name):
    states = {}
    window = None
    pattern = re.compile(WINDOW_LINE.format(re.escape(window_name)))
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("EGRESS "):
            state = {}
            for item in line.split()[1:]:
                name, _, value = item.partition("=")
                state[name] = value if name in ("timestamp", "fifo_level") else number(value)
            states[state["cycle"]] = state
            continue
        match = pattern.search(line)
        if match:
            window = (int(match.group(1)), int(match.group(2)))
    if not states:
        raise TraceError(f"{path}: no EGRESS lines; was the run given +egress_trace?")
    if window is None:
        raise TraceError(f"{path}: no window line for '{window_name}'")
    return states, window


def read_packets(path):
    """(port, timestamp) to (sequence on its port, length) of a testbench case file."""
    packets = {}
    sequence = [0, 0, 0, 0]
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        if word >> 120 == 0xFF:
            break
        port = (word >> 120) & 0x3
        packets[(port, word & (2**64 - 1))] = (sequence[port], (word >> 92) & 0xFFF)
        sequence[port] += 1
    return packets


# -----------------------------------------------------------------------------
# Causes
# -----------------------------------------------------------------------------

def ready_cause(before):
    """Branch of the ready register's next state taken in the cycle before."""
    if before["winner_take"]:
        if before["winner_answer"]:
            return "conversion answer at the take"
        if before["winner_fifo"] and not before["winner_conv"]:
            return "live winner waits for its half copy"
        return "first page of the winner not filled"
    if before["stretch_moved"]:
        return "takeover pause" if before["cur_takeover"] else "conversion pause"
    if before["issue"]:
        if before["ahead_switch"]:
            return "switch to the converted stretch"
        if before["next_live"]:
            return "conversion pending" if before["port_blocked"] else "live pair waits for its half copy"
        return "page link not filled" if before["page_end"] else "page not filled"
    if before["cur_live"]:
        return "conversion pending" if before["port_blocked"] else "live pair waits for its half copy"
    return "page not filled"


def cause_of(states, slot):
    state = states.get(slot)
    before = states.get(slot - 1)
    if state is None or before is None:
        return "no trace"
    if state["issue"]:
        return "issued, lost after the issue"
    if not state["cur_valid"]:
        return "winner taken into an idle streamer" if state["winner_valid"] else "no winner"
    if not state["credit"]:
        return "credit"
    if state["ready_q"]:
        return "conversion pending" if state["port_blocked"] else "unknown"
    return ready_cause(before)


def last_answer(states, slot):
    port = states[slot]["cur_port"]
    for cycle in range(slot, slot - 200, -1):
        state = states.get(cycle)
        if state and state["cur_answer"] and state["cur_port"] == port:
            kind = ANSWER_KINDS.get(state["cur_answer_kind"], "?")
            return f"{kind} at beat {state['cur_answer_beat']} in cycle {cycle}"
    return "none in the 200 cycles before"


def describe(state, packets):
    sequence, length = packets.get((state["cur_port"], int(state["timestamp"], 16)), (None, None))
    name = f"port {state['cur_port']} packet {sequence} ({length} B)" if sequence is not None else \
        f"port {state['cur_port']} ts {state['timestamp']}"
    return name


def summary(state):
    fields = ("cur_beat", "remaining", "cur_run", "page_until", "page_from", "cur_live", "ready_q", "credit",
              "alive", "issue", "stream_fill", "link_fill", "cur_half", "cur_released", "convert_pending",
              "cur_answer", "cur_answer_beat", "stretch_moved", "winner_valid", "winner_fifo", "winner_take",
              "shedding")
    return " ".join(f"{name}={state[name]}" for name in fields)


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Lost egress cycles of a testbench window, with their causes")
    parser.add_argument("log", help="simulator log of a run with +egress_trace")
    parser.add_argument("--window", default="workload, overload after the drain",
                        help="window name as the testbench prints it")
    parser.add_argument("--case", default="tests/cases/workload.hex", help="case file, to name the packets")
    parser.add_argument("--before", type=int, default=3, help="cycles of state printed before each issue slot")
    args = parser.parse_args(argv)

    try:
        states, (first, last) = read_trace(args.log, args.window)
    except (OSError, TraceError) as error:
        print(f"lost_cycles: {error}", file=sys.stderr)
        return 1
    packets = read_packets(args.case)

    window = [c for c in range(first, last + 1) if c in states and states[c]["tx_tready"]]
    lost = [c for c in window if not states[c]["tx_tvalid"]]
    print(f"window {first} to {last}: {len(window)} cycles with tx_tready high, {len(lost)} without a beat")

    causes = Counter()
    for cycle in lost:
        slot = cycle - OUTPUT_LATENCY
        cause = cause_of(states, slot)
        causes[cause] += 1
        state = states.get(slot, states[cycle])
        print(f"\nlost {cycle}: issue slot {slot}, {cause}; {describe(state, packets)}; "
              f"last answer {last_answer(states, slot) if slot in states else 'unknown'}")
        for earlier in range(slot - args.before, slot + 1):
            if earlier in states:
                print(f"  {earlier:6d} {summary(states[earlier])}")

    print("\ncauses")
    for cause, count in causes.most_common():
        print(f"  {count:4d}  {cause}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
