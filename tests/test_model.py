# =============================================================================
# test_model.py : checks of the packet-level reference model
# =============================================================================

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import okavango_model as model  # noqa: E402
import generate_cases  # noqa: E402

D_PS = model.ORDER_DISTANCE_CYCLES * model.CORE_PERIOD_PS


def packet(port, timestamp, length=64, sequence=0, commit=0):
    return model.Packet(port=port, timestamp=timestamp, length=length, seed=timestamp + 7,
                        sequence=sequence, commit_time=commit)


# -----------------------------------------------------------------------------
# Admission
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("length, fate", [
    (1, "runt"), (48, "runt"), (49, "runt"), (63, "runt"), (64, "accept"),
    (1518, "accept"), (1536, "accept"), (1537, "oversize"), (1552, "oversize"),
])
def test_classify(length, fate):
    assert model.classify(length) == fate


def test_four_beat_runt():
    assert model.ingress_beat_count(63) == 4
    assert model.classify(63) == "runt"


def test_port_counters_and_room():
    port = model.IngressPort(0, discarding=False)
    assert port.offer(packet(0, 1, 60)) == "runt"
    assert port.offer(packet(0, 2, 1537)) == "oversize"
    for index in range(8):
        assert port.offer(packet(0, 10 + index, 256)) == "accept"
    assert port.used_beats == 128
    assert port.offer(packet(0, 30, 64)) == "full"
    port.release()
    assert port.offer(packet(0, 31, 256)) == "accept"
    assert (port.packets, port.drops, port.runts) == (9, 2, 1)
    port.reset()
    assert (port.packets, port.drops, port.runts) == (0, 0, 0)
    assert len(port.committed) == 8


def test_descriptor_entries_bound_short_packets():
    port = model.IngressPort(1, discarding=False)
    fates = [port.offer(packet(1, index, 64)) for index in range(33)]
    assert fates.count("accept") == 32
    assert fates[-1] == "full"


def test_runt_without_room_is_a_drop():
    port = model.IngressPort(2, discarding=False)
    for index in range(8):
        assert port.offer(packet(2, index, 256)) == "accept"
    assert port.offer(packet(2, 20, 40)) == "full"
    assert port.offer(packet(2, 21, 1)) == "runt"
    assert (port.packets, port.drops, port.runts) == (8, 1, 1)
    port.release()
    assert port.offer(packet(2, 22, 40)) == "runt"
    assert (port.packets, port.drops, port.runts) == (8, 1, 2)


def test_runt_test_comes_before_room_at_the_last_beat():
    port = model.IngressPort(2, discarding=False)
    for index in range(7):
        assert port.offer(packet(2, index, 256)) == "accept"
    assert port.offer(packet(2, 10, 13 * 16)) == "accept"
    assert port.used_beats == 125
    assert port.offer(packet(2, 11, 63)) == "runt"
    assert port.offer(packet(2, 12, 64)) == "full"
    assert port.offer(packet(2, 13, 48)) == "runt"


def test_descriptor_full_drops_a_runt():
    port = model.IngressPort(3, discarding=False)
    for index in range(32):
        port.offer(packet(3, index, 64))
    assert port.offer(packet(3, 40, 40)) == "full"
    assert port.offer(packet(3, 41, 16)) == "runt"
    assert (port.runts, port.drops) == (1, 1)


def test_discard_after_power_up_and_rx_reset():
    port = model.IngressPort(0)
    assert port.offer(packet(0, 1, 256)) == "discard"
    assert port.offer(packet(0, 2, 256)) == "accept"
    assert (port.packets, port.drops, port.runts) == (1, 1, 0)
    port.reset()
    assert port.offer(packet(0, 3, 16)) == "discard"
    assert port.offer(packet(0, 4, 16)) == "runt"
    assert (port.packets, port.drops, port.runts) == (0, 1, 1)
    assert len(port.committed) == 1


# -----------------------------------------------------------------------------
# Beat formatting
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("length", [64, 65, 80, 96, 100, 1518, 1536])
def test_egress_beats(length):
    item = packet(2, 0x1234_5678_9ABC_DEF0, length)
    beats = model.egress_beats(item)
    assert len(beats) == (length + 31) // 32
    data = b"".join(d.to_bytes(32, "little") for d, _, _, _ in beats)
    assert data[:length] == model.payload_bytes(item.seed, length)
    for index, (_, keep, last, user) in enumerate(beats):
        assert last == (index == len(beats) - 1)
        if last:
            assert keep == (1 << (length - 32 * index)) - 1
        else:
            assert keep == (1 << 32) - 1
        assert user == ((2 << 64) | item.timestamp if index == 0 else 0)


def test_ingress_and_egress_carry_the_same_bytes():
    item = packet(3, 99, 1000)
    ingress = model.ingress_beats(item)
    egress = model.egress_beats(item)
    assert len(ingress) == 63
    assert ingress[-1][1] == (1 << 8) - 1
    assert ingress[0][3] == 99 and all(beat[3] == 0 for beat in ingress[1:])
    for index, (data, keep, _, _) in enumerate(egress):
        low = ingress[2 * index][0]
        high = ingress[2 * index + 1][0] if 2 * index + 1 < len(ingress) else 0
        mask = sum(0xFF << (8 * byte) for byte in range(32) if keep >> byte & 1)
        assert data == ((high << 128) | low) & mask


def test_payload_word_is_32_bit():
    assert all(0 <= model.payload_word(seed, word) < 1 << 32
               for seed in (0, 1, 0xFFFF_FFFF) for word in (0, 383))
    assert model.payload_word(1, 0) != model.payload_word(2, 0)


# -----------------------------------------------------------------------------
# Ordering rule
# -----------------------------------------------------------------------------

def beats(start, count=2):
    return [start + beat * model.CORE_PERIOD_PS for beat in range(count)]


def stream(items):
    """Back-to-back departures from `start`, each packet's beats in a row."""
    result = []
    time = 0
    for item in items:
        count = model.egress_beat_count(item.length)
        result.append((item, beats(time, count)))
        time += count * model.CORE_PERIOD_PS
    return result


FILLER = [packet(2, 10 + index, sequence=index) for index in range(5)]


def test_rule_is_silent_before_enough_beats():
    newer = packet(1, 200)
    older = packet(0, 100)
    assert model.rule_marks(stream([newer, older])) == [None, None]


def test_older_committed_packet_must_lead():
    older = packet(0, 100, commit=-D_PS)
    newer = packet(1, 200, commit=-D_PS)
    assert model.order_violations(stream(FILLER + [older, newer])) == []
    found = model.order_violations(stream(FILLER + [newer, older]))
    assert [reason for _, _, reason in found] == ["older packet left later"]


def test_late_commit_within_distance_is_free():
    departures = stream(FILLER + [packet(1, 200), packet(0, 100)])
    mark = model.rule_marks(departures)[5]
    assert mark == 0
    late = packet(0, 100, commit=mark - D_PS + 1)
    assert model.order_violations(stream(FILLER + [packet(1, 200), late])) == []
    early = packet(0, 100, commit=mark - D_PS)
    assert model.order_violations(stream(FILLER + [packet(1, 200), early]))


def test_equal_timestamps_are_free():
    first = packet(0, 100, commit=-D_PS)
    second = packet(1, 100, commit=-D_PS)
    assert model.order_violations(stream(FILLER + [second, first])) == []


def test_port_order():
    first = packet(3, 100, sequence=0)
    second = packet(3, 300, sequence=1)
    found = model.order_violations(stream([second, first]))
    assert [reason for _, _, reason in found] == ["port order"]


def test_merge_order_obeys_the_rule():
    items = []
    for port in range(4):
        for index in range(10):
            items.append(packet(port, 1000 * index + 37 * port, 64 + 97 * index,
                                sequence=index, commit=5000 * index + 300 * port))
    order = model.merge_order(items, decision_ps=2 * model.CORE_PERIOD_PS)
    assert len(order) == len(items)
    assert model.order_violations(order) == []


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def test_registers():
    registers = model.Registers()
    assert registers.read(model.REG_ID) == model.ID_VALUE
    assert registers.read(model.REG_CONFIG) == model.CONFIG_DEFAULT
    assert model.config_word(96, 32) == model.CONFIG_DEFAULT
    registers.write(model.REG_CONFIG + 2, 0xFFFF_FFFF)
    assert registers.read(model.REG_CONFIG) == model.CONFIG_MASK
    registers.write(model.REG_ID, 0)
    assert registers.read(model.REG_ID) == model.ID_VALUE
    assert registers.read(0x014) == 0
    port = model.IngressPort(2, discarding=False)
    port.offer(packet(2, 1, 64))
    registers.capture([port], egress_packets=1, status=0x0401_3A11)
    assert registers.read(model.port_register(2, "packets")) == 1
    fields = model.status_fields(registers.read(model.REG_STATUS))
    assert fields == {"spill_mode": 1, "open_runs": 1, "free_pages": 0x3A,
                      "max_open_runs": 1, "max_refill_cycles": 4}
    registers.reset()
    assert registers.read(model.REG_CONFIG) == model.CONFIG_DEFAULT
    assert registers.read(model.REG_EGRESS_PACKETS) == 0


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------

def test_generator_is_deterministic(tmp_path):
    for folder in ("first", "second"):
        subprocess.run([sys.executable, str(ROOT / "model" / "generate_cases.py"),
                        "--out", str(tmp_path / folder)], check=True, capture_output=True)
    names = sorted(path.name for path in (tmp_path / "first").iterdir())
    assert len(names) == len(generate_cases.CASES)
    for name in names:
        text = (tmp_path / "first" / name).read_text()
        assert text == (tmp_path / "second" / name).read_text()
        assert text.startswith("// generated by python3 model/generate_cases.py")
        assert text.rstrip().endswith(generate_cases.END_RECORD)


def test_committed_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "generate_cases.py"),
                    "--out", str(tmp_path)], check=True, capture_output=True)
    for path in tmp_path.iterdir():
        assert (ROOT / "tests" / "cases" / path.name).read_text() == path.read_text()


def test_case_records_decode():
    for line in (ROOT / "tests" / "cases" / "drops.hex").read_text().splitlines():
        if line.startswith("//") or line == generate_cases.END_RECORD:
            continue
        word = int(line, 16)
        port = word >> 120
        length = (word >> 92) & 0xFFF
        assert port < 4 and 1 <= length < 4096


def test_case_longer_than_the_bench_reads_is_refused(tmp_path):
    traffic = generate_cases.Traffic("long", 1)
    for _ in range(generate_cases.MAX_RECORDS):
        traffic.add(0, 64)
    with pytest.raises(AssertionError):
        traffic.write(tmp_path)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def test_runs_open_in_order_of_falling_timestamps():
    table = model.RunTable(6)
    assert [table.place(ts) for ts in (400, 300, 200, 100)] == [0, 1, 2, 3]
    assert table.place(150) == 3
    assert table.place(450) == 0
    assert table.win() == 3


def test_rising_ports_never_hold_more_than_four_runs():
    for seed in range(300):
        rng = random.Random(seed)
        table = model.RunTable(8)
        last = [rng.randrange(1 << 20) for _ in range(model.NUM_PORTS)]
        for _ in range(200):
            if table.open_count() and rng.random() < 0.4:
                table.win()
                continue
            port = rng.randrange(model.NUM_PORTS)
            last[port] += rng.choice([1, 4, rng.randrange(1, 1 << 16)])
            table.place(last[port])
        assert table.most <= 4, seed


def test_a_falling_port_can_open_a_fifth_run():
    table = model.RunTable(6)
    for ts in (400, 300, 200, 100, 50):
        table.place(ts)
    assert table.most == 5


# -----------------------------------------------------------------------------
# Falling timestamps
# -----------------------------------------------------------------------------

def test_unordered_packets_keep_only_their_port_order():
    rising = packet(0, 150, sequence=0, commit=-D_PS)
    first = packet(2, 300, sequence=5, commit=-D_PS)
    fallen = packet(2, 100, sequence=6, commit=-D_PS)
    departures = stream(FILLER + [first, rising, fallen])
    reasons = sorted(reason for _, _, reason in model.order_violations(departures))
    assert reasons == ["older packet left later", "older packet left later"]
    for item in (first, fallen):
        item.ordered = False
    assert model.order_violations(departures) == []
    swapped = model.order_violations(stream(FILLER + [fallen, rising, first]))
    assert [(earlier.sequence, later.sequence, reason) for earlier, later, reason in swapped] == [(6, 5, "port order")]
    late = packet(1, 120, sequence=0, commit=-D_PS)
    found = model.order_violations(stream(FILLER + [first, rising, fallen, late]))
    assert [(earlier.port, later.port) for earlier, later, _ in found] == [(0, 1)]


def step_back_packets():
    """Packets of the bursts case's step-back phase in commit order, with
    their commit times in picoseconds."""
    traffic = generate_cases.case_bursts()
    phase = 7
    items = []
    for port, _, length, record_phase, flags, timestamp, start in traffic.records:
        if record_phase != phase:
            continue
        item = model.Packet(port=port, timestamp=timestamp, length=length, seed=0,
                            commit_time=(start + model.ingress_beat_count(length)) * 1250,
                            ordered=not flags & generate_cases.UNORDERED)
        items.append(item)
    items.sort(key=lambda item: item.commit_time)
    return items


def test_step_back_phase_opens_every_run():
    items = step_back_packets()
    plug, placed = items[0], items[1:]
    assert plug.length == 1536 and all(item.timestamp > plug.timestamp for item in placed if item.ordered)

    # Ports 0, 1 and 3 rise, port 2 falls
    for port in range(model.NUM_PORTS):
        stamps = [item.timestamp for item in placed if item.port == port]
        assert (stamps == sorted(stamps)) == (port != generate_cases.STEP_BACK_PORT)
    assert {item.port for item in items if not item.ordered} == {generate_cases.STEP_BACK_PORT}

    # Six runs open, one for each packet of port 2, and every later packet
    # waits, as NUM_RUNS is 6 and each fall takes its run for itself
    table = model.RunTable(6)
    runs = [table.place(item.timestamp, item.port) for item in placed]
    assert table.most == 6 and table.open_count() == 6
    assert runs[:6] == [0, 1, 2, 3, 4, 5]
    assert runs[6:] == [None] * (len(placed) - 6)
    assert all(len(run) == 1 for run in table.runs)

    # Port 0's waiting head is older than run 4's tail and agrees with it
    # above the low 16 bits
    waiting = [item for item, run in zip(placed, runs) if run is None]
    assert [item.port for item in waiting if item.port != 1] == [0, 3]
    tail = table.runs[4][-1]
    assert 0 < tail - waiting[-2].timestamp and tail >> 16 == waiting[-2].timestamp >> 16

    # Drain: each waiting head is the oldest when it wins, and for ports 0 and
    # 3 the head of run 4 or 5 beside it is newer and agrees with it above the
    # low 16 or 8 bits
    by_stamp = {item.timestamp: item for item in items}
    order = [plug]
    beside = {0: (4, 16), 3: (5, 8)}
    left = [item.timestamp for item in waiting]
    while table.open_count() or left:
        heads = [run[0] if run else None for run in table.runs]
        index = table.win(left, [by_stamp[stamp].port for stamp in left])
        if index is None:
            head = min(left)
            if by_stamp[head].port in beside:
                run, bits = beside[by_stamp[head].port]
                newer = table.runs[run][0]
                assert 0 < newer - head and newer >> bits == head >> bits
            left.remove(head)
            order.append(by_stamp[head])
        else:
            order.append(by_stamp[heads[index]])
    assert len(order) == len(items)

    # The ordering rule holds among the rising ports, and port 2 breaks it
    for position, item in enumerate(items):
        item.sequence = sum(1 for other in items[:position] if other.port == item.port)
    time = max(item.commit_time for item in items) + D_PS
    departures = []
    for item in order:
        count = model.egress_beat_count(item.length)
        departures.append((item, beats(time, count)))
        time += count * model.CORE_PERIOD_PS
    assert model.order_violations(departures) == []
    for item in items:
        item.ordered = True
    assert model.order_violations(departures)

    # Port 2 leaves in the order of arrival
    falling = [item for item in items if item.port == generate_cases.STEP_BACK_PORT]
    assert [item for item in order if item.port == generate_cases.STEP_BACK_PORT] == falling
