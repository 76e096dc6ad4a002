# =============================================================================
# test_egress_rate.py : checks of the egress path rate model
# =============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import egress_rate as rate  # noqa: E402

WINDOW_CYCLES = 4000
_runs = {}


def run(name, seed=1, policy=None):
    policy = policy or rate.BUILT_POLICY
    key = (name, seed, policy)
    if key not in _runs:
        _runs[key] = rate.run_case(name, policy, seed=seed)
    return _runs[key]


def window(result, label):
    for name, figure, _ in result["windows"]:
        if name == label:
            return figure
    raise KeyError(label)


def missed(reason):
    return pytest.mark.xfail(strict=True, reason=reason)


# -----------------------------------------------------------------------------
# Overload windows and drain
# -----------------------------------------------------------------------------

OVERLOAD_WINDOWS = [
    ("steady_64b", "steady_64b_egress_beats_per_cycle"),
    ("imix", "steady_egress_beats_per_cycle"),
    ("mixed", "steady_one_port_egress_beats_per_cycle"),
]


@pytest.mark.parametrize("case, label", OVERLOAD_WINDOWS)
def test_overload_window_is_long_enough(case, label):
    assert window(run(case), label)["ready"] >= WINDOW_CYCLES


@pytest.mark.parametrize("case, label", [
    pytest.param(*OVERLOAD_WINDOWS[0], marks=missed(
        "64 B overload below one beat a cycle: nearly every packet passes through a run, and its "
        "winner waits for page writes at the lowest bank priority")),
    pytest.param(*OVERLOAD_WINDOWS[1], marks=missed(
        "mixed-length overload below one beat a cycle: takeover answers, half copies not yet made "
        "and page writes")),
    pytest.param(*OVERLOAD_WINDOWS[2], marks=missed(
        "one fast port below one beat a cycle: long packets win from their FIFO head before their "
        "half copy is complete")),
])
def test_overload_window_holds_one_beat_a_cycle(case, label):
    figure = window(run(case), label)
    assert figure["beats"] == figure["ready"], (
        f"{label}: {figure['beats']} beats in {figure['ready']} cycles, "
        f"gaps by cause {dict(figure['bubbles'])}")


DRAIN_MISS = ("a packet committed in the stall without pages is placed only after tx_tready rises, "
              "wins with its copy running and is taken over inside the drain")


@pytest.mark.parametrize("seed", [
    1, 2, pytest.param(3, marks=missed(DRAIN_MISS)), pytest.param(4, marks=missed(DRAIN_MISS)), 5, 6,
])
def test_drain_holds_one_beat_a_cycle(seed):
    result = run("imix", seed)
    figure = window(result, "egress_beats_per_cycle")
    assert result["extra"]["backlog packets"] > 0
    assert figure["beats"] == figure["ready"], (
        f"drain: {figure['beats']} beats in {figure['ready']} cycles, gaps by cause {dict(figure['bubbles'])}")


# -----------------------------------------------------------------------------
# Drops, long packets and order
# -----------------------------------------------------------------------------

OVERLOAD_DROPS = ("overload drops while the spill has room: the whole copies that move packets into "
                  "the spill drain a FIFO more slowly than it fills")


@pytest.mark.parametrize("case", [
    "long_burst",
    pytest.param("imix", marks=missed(OVERLOAD_DROPS)),
    pytest.param("steady_64b", marks=missed(OVERLOAD_DROPS)),
    pytest.param("mixed", marks=missed(OVERLOAD_DROPS)),
])
def test_no_drop_while_the_spill_has_room(case):
    result = run(case)
    first = result["first_drop_with_room"]
    assert result["drops_with_room"] == 0, (
        f"{result['drops_with_room']} of {result['drops']} drops with spill room, "
        f"the first {first} at cycle {first.drop_cycle if first else None}")


def test_long_packet_oldest_at_commit():
    half_rate = run("long_oldest")["core"].ingress[0].packets[-1]
    assert half_rate.won_from == "fifo" and half_rate.decided - half_rate.commit_cycle < 10
    assert half_rate.last_accept - half_rate.first_accept + 1 > 1.8 * half_rate.egress_beats

    # Half copies made while it arrives let it leave at one beat a cycle
    early = rate.replace(rate.BUILT_POLICY, early_half=True)
    packet = run("long_oldest", policy=early)["core"].ingress[0].packets[-1]
    assert packet.last_accept - packet.first_accept + 1 == packet.egress_beats


@pytest.mark.parametrize("case", sorted(rate.CASES))
def test_order_and_store(case):
    result = run(case)
    assert result["violations"] == 0
    assert result["over_distance"] == 0
    findings = result["core"].findings
    assert findings["store_mismatch"] == 0
    assert findings["store_overwrite"] == 0
    assert findings["half_done_wrap"] == 0


# -----------------------------------------------------------------------------
# Popped heads
# -----------------------------------------------------------------------------

def idle_port_traffic():
    traffic = [rate.port_schedule([64])]
    traffic += [rate.port_schedule([64] * 40, [30] * 40) for _ in range(3)]
    return traffic


def test_idle_port_does_not_block_the_merge():
    core = rate.Core(idle_port_traffic(), rate.always_ready).run(tail=2000)
    assert len(core.departures) == 121


def test_head_blocking_until_it_shows_stops_the_merge():
    policy = rate.replace(rate.BUILT_POLICY, stale_until_head=True)
    core = rate.Core(idle_port_traffic(), rate.always_ready, policy).run(tail=2000)
    assert len(core.departures) < 121


# -----------------------------------------------------------------------------
# Long packet waiting below the watermark
# -----------------------------------------------------------------------------

@pytest.mark.xfail(strict=True, reason=(
    "a port at the watermark is not urgent, so its waiting long packet is not placed and the next "
    "long packet is dropped while the spill has room"))
def test_long_packet_below_the_watermark_is_not_dropped():
    result = run("long_waits")
    assert result["drops_with_room"] == 0


def test_long_packet_below_the_watermark_drops_with_room():
    result = run("long_waits")
    assert result["core"].ingress[0].packets[0].placed is None
    assert result["drops_with_room"] > 0


def test_level_with_the_arriving_packet_places_the_waiting_packet():
    policy = rate.replace(rate.BUILT_POLICY, level_from="written")
    result = run("long_waits", policy=policy)
    assert result["core"].ingress[0].packets[0].placed is not None
    assert result["drops_with_room"] == 0


# -----------------------------------------------------------------------------
# Shedding in continuing overload
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("case, label", OVERLOAD_WINDOWS[:2])
def test_shed_set_holds_one_beat_a_cycle(case, label):
    figure = window(run(case, policy=rate.SHED_POLICY), label)
    assert figure["beats"] == figure["ready"] >= WINDOW_CYCLES


@pytest.mark.parametrize("seed", range(1, 7))
def test_shed_set_drain_is_exact(seed):
    figure = window(run("imix", seed, policy=rate.SHED_POLICY), "egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


@pytest.mark.parametrize("case", sorted(rate.CASES))
def test_shed_set_order_and_store(case):
    result = run(case, policy=rate.SHED_POLICY)
    assert result["violations"] == 0
    assert result["over_distance"] == 0
    assert result["core"].counts["refills_over_6"] == 0
    findings = result["core"].findings
    assert findings["store_mismatch"] == 0
    assert findings["store_overwrite"] == 0
    assert findings["half_done_wrap"] == 0


@pytest.mark.xfail(strict=True, reason=(
    "one fast port: a long run of wins starves the port's walker, and placements made before the "
    "overload shows as continuing are taken over"))
def test_shed_set_holds_one_beat_a_cycle_with_one_fast_port():
    figure = window(run("mixed", policy=rate.SHED_POLICY), "steady_one_port_egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


@pytest.mark.xfail(strict=True, reason=(
    "whole copies write at the lowest bank priority and fall behind the arrival while early half "
    "copies and page streams take the banks"))
@pytest.mark.parametrize("case", ["long_burst", "long_waits"])
def test_shed_set_no_drop_while_the_spill_has_room(case):
    assert run(case, policy=rate.SHED_POLICY)["drops_with_room"] == 0


# -----------------------------------------------------------------------------
# Takeover at the copy front
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("case, label", OVERLOAD_WINDOWS[:2])
def test_reach_set_holds_one_beat_a_cycle(case, label):
    figure = window(run(case, policy=rate.REACH_POLICY), label)
    assert figure["beats"] == figure["ready"] >= WINDOW_CYCLES


@pytest.mark.parametrize("seed", range(1, 7))
def test_reach_set_drain_is_exact(seed):
    figure = window(run("imix", seed, policy=rate.REACH_POLICY), "egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


@pytest.mark.parametrize("case", ["long_burst", "long_waits"])
def test_reach_set_no_drop_while_the_spill_has_room(case):
    assert run(case, policy=rate.REACH_POLICY)["drops_with_room"] == 0


@pytest.mark.parametrize("case", sorted(rate.CASES))
def test_reach_set_order_and_store(case):
    result = run(case, policy=rate.REACH_POLICY)
    assert result["violations"] == 0
    assert result["over_distance"] == 0
    assert result["core"].counts["refills_over_6"] == 0
    findings = result["core"].findings
    assert findings["store_mismatch"] == 0
    assert findings["store_overwrite"] == 0
    assert findings["half_done_wrap"] == 0


@pytest.mark.xfail(strict=True, reason=(
    "one fast port: packets placed before the shed state starts win with their copy running, and "
    "a long run of port 0 wins starves its walker"))
def test_reach_set_holds_one_beat_a_cycle_with_one_fast_port():
    figure = window(run("mixed", policy=rate.REACH_POLICY), "steady_one_port_egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


# -----------------------------------------------------------------------------
# Burst after a busy egress
# -----------------------------------------------------------------------------

def busy_run(policy, load=0.9):
    key = ("busy_burst", load, policy)
    if key not in _runs:
        _runs[key] = rate.run_case("busy_burst", policy, load=load)
    return _runs[key]


SHED_IN_BURST = ("the pressure count of the busy egress carries into the burst, so the spill sheds "
                 "inside it and ports drop while the spill has room")


@pytest.mark.xfail(strict=True, reason=SHED_IN_BURST)
@pytest.mark.parametrize("policy", [rate.SHED_POLICY, rate.REACH_POLICY], ids=["shed", "reach"])
def test_burst_after_a_busy_egress_is_not_dropped(policy):
    assert busy_run(policy)["drops_with_room"] == 0


def test_burst_after_a_busy_egress_is_kept_without_shedding():
    result = busy_run(rate.replace(rate.REACH_POLICY, shed="never"))
    assert result["drops"] > 0
    assert result["drops_with_room"] == 0


def test_busy_egress_is_below_its_rate():
    figure = window(busy_run(rate.REACH_POLICY), "busy_egress_beats_per_cycle")
    assert figure["beats"] < 0.9 * figure["ready"]


# -----------------------------------------------------------------------------
# Level with the arriving packet and free copy writes, no shedding
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("case", ["long_burst", "long_waits", "imix"])
def test_room_set_no_drop_while_the_spill_has_room(case):
    assert run(case, policy=rate.ROOM_POLICY)["drops_with_room"] == 0


def test_room_set_keeps_a_burst_after_a_busy_egress():
    result = busy_run(rate.ROOM_POLICY)
    assert result["drops"] > 0
    assert result["drops_with_room"] == 0


@pytest.mark.parametrize("case, label", OVERLOAD_WINDOWS)
def test_room_set_windows_above_the_built_set(case, label):
    room = window(run(case, policy=rate.ROOM_POLICY), label)
    built = window(run(case), label)
    assert room["beats"] * built["ready"] > built["beats"] * room["ready"]


@pytest.mark.xfail(strict=True, reason=(
    "every port is urgent, so each departure comes from a run, and the banks carry about 0.8 "
    "egress beats a cycle of 64 B packets through the runs"))
def test_room_set_holds_one_beat_a_cycle():
    figure = window(run("steady_64b", policy=rate.ROOM_POLICY), "steady_64b_egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


@pytest.mark.parametrize("case", sorted(rate.CASES))
def test_room_set_order_and_store(case):
    result = run(case, policy=rate.ROOM_POLICY)
    assert result["violations"] == 0
    assert result["over_distance"] == 0
    assert result["core"].counts["refills_over_6"] == 0
    findings = result["core"].findings
    assert findings["store_mismatch"] == 0
    assert findings["store_overwrite"] == 0
    assert findings["half_done_wrap"] == 0


# -----------------------------------------------------------------------------
# Live-rate set: shedding in continuing overload, built in the RTL
# -----------------------------------------------------------------------------

LIVE_WINDOWS = OVERLOAD_WINDOWS[:2] + [("refusals", "overload_refusals_egress_beats_per_cycle")]


@pytest.mark.parametrize("case, label", LIVE_WINDOWS)
def test_live_set_holds_one_beat_a_cycle(case, label):
    figure = window(run(case, policy=rate.LIVE_POLICY), label)
    assert figure["beats"] == figure["ready"]


@missed("one port's run of 64 B wins outlasts its half copies, and packets placed before shedding "
        "starts win before their whole copy ends")
def test_live_set_holds_one_beat_a_cycle_with_one_fast_port():
    figure = window(run("mixed", policy=rate.LIVE_POLICY), "steady_one_port_egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


@pytest.mark.parametrize("seed", range(1, 7))
def test_live_set_drain_is_exact(seed):
    figure = window(run("imix", seed, policy=rate.LIVE_POLICY), "egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


@pytest.mark.parametrize("case", ["e2_burst", "busy_e2_burst", "long_waits"])
def test_live_set_takes_the_burst_without_a_drop(case):
    assert run(case, policy=rate.LIVE_POLICY)["drops"] == 0


def test_live_set_longer_burst_drops():
    result = rate.run_case("e2_burst", rate.LIVE_POLICY, count=rate.E2_BURST_PACKETS + 8)
    assert result["drops"] > 0


@missed("the spill's placements and run departures share the banks with the live stream, so the burst "
        "leaves at 0.97 beats a cycle")
def test_live_set_burst_leaves_at_one_beat_a_cycle():
    figure = window(run("e2_burst", policy=rate.LIVE_POLICY), "e2_burst_egress_beats_per_cycle")
    assert figure["beats"] == figure["ready"]


def test_live_set_refusals_convert_nothing():
    assert run("refusals", policy=rate.LIVE_POLICY)["core"].counts["conversions"] == 0


@pytest.mark.parametrize("case", sorted(rate.CASES))
def test_live_set_order_and_store(case):
    result = run(case, policy=rate.LIVE_POLICY)
    assert result["violations"] == 0
    assert result["over_distance"] == 0
    findings = result["core"].findings
    assert findings["store_mismatch"] == 0
    assert findings["store_overwrite"] == 0
    assert findings["half_done_wrap"] == 0


def stall_drops_with_room(policy):
    result = rate.run_case("stall_in_overload", policy)
    _, with_room = rate.drop_figures(result["core"])
    return [packet for packet in with_room if 1000 <= packet.drop_cycle < 1300]


@missed("with stall cycles left out of the shedding count, as the RTL has them, the core places heads "
        "for 128 cycles after a stall in continuing overload before it sheds again, and the egress "
        "carries 0.9888 beats a cycle in that window")
def test_live_set_without_stall_count_keeps_the_rate_after_a_stall_in_overload():
    policy = rate.replace(rate.LIVE_POLICY, stall_pressed=False)
    assert window(run("stall_in_overload", policy=policy), "stall_in_overload_egress_beats_per_cycle")["rate"] == 1.0


def test_live_set_places_soon_after_a_stall_starts():
    # Drops with room in a stall that starts while the spill sheds, against the placement latency
    held = stall_drops_with_room(rate.replace(rate.LIVE_POLICY, shed_low="pressed"))
    assert len(stall_drops_with_room(rate.LIVE_POLICY)) < len(held)


@missed("a stall that starts while the spill sheds finds every FIFO full, so packets that start before "
        "the first placements free room are dropped while the spill has pages")
def test_live_set_no_drop_with_room_in_a_stall_after_overload():
    assert not stall_drops_with_room(rate.LIVE_POLICY)


@missed("two ports of 1,518 B packets at 73% of the egress drop after a stall of 200 cycles while the "
        "spill has room, with or without shedding")
def test_live_set_no_drop_with_room_after_a_stall_at_load():
    assert run("stall_at_load", policy=rate.LIVE_POLICY)["drops_with_room"] == 0
