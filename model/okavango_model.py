# =============================================================================
# okavango_model.py : packet-level reference model of the merge buffer
# =============================================================================
"""Packet-level rules of Okavango-MB as seen at its ports.

The model holds what the testbench checks: which ingress packets are
accepted, counted as runts or dropped, how an accepted packet is formatted
on egress, which egress orders the ordering rule allows, and what the
counters read. It has no cycle timing of the core; the time of a commit and
of an egress beat come from outside, in core_clk cycles or in picoseconds.
"""

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

NUM_PORTS = 4
INGRESS_BYTES = 16
EGRESS_BYTES = 32
MIN_BYTES = 64
MAX_BYTES = 1536
MAX_BEATS = MAX_BYTES // INGRESS_BYTES
FIFO_BEATS = 128
DESC_ENTRIES = 32
COUNTER_MASK = (1 << 32) - 1

CORE_PERIOD_PS = 909
ORDER_DISTANCE_CYCLES = 24

# Register map (word offsets)
REG_ID = 0x000
REG_CONFIG = 0x004
REG_SNAPSHOT = 0x008
REG_STATUS = 0x00C
REG_EGRESS_PACKETS = 0x010
ID_VALUE = 0x4F4B4D42
CONFIG_DEFAULT = 0x0000_2060
CONFIG_MASK = 0x00FF_FFFF


def port_register(port, which):
    base = 0x020 + 0x10 * port
    return base + {"packets": 0x0, "drops": 0x4, "runts": 0x8}[which]


# -----------------------------------------------------------------------------
# Payload
# -----------------------------------------------------------------------------

MASK32 = 0xFFFF_FFFF


def payload_word(seed, index):
    """32-bit word `index` of the payload of the packet with `seed`.

    The testbench computes the same function, so the hash uses only
    32-bit multiplies, adds and shifts.
    """
    x = (seed * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


def payload_bytes(seed, length):
    words = (length + 3) // 4
    data = bytearray()
    for index in range(words):
        data += payload_word(seed, index).to_bytes(4, "little")
    return bytes(data[:length])


# -----------------------------------------------------------------------------
# Packets and beats
# -----------------------------------------------------------------------------

@dataclass
class Packet:
    port: int
    timestamp: int
    length: int
    seed: int
    gap: int = 0
    sequence: int = 0
    commit_time: int = None
    ordered: bool = True

    @property
    def beats(self):
        return ingress_beat_count(self.length)


def ingress_beat_count(length):
    return max(1, (length + INGRESS_BYTES - 1) // INGRESS_BYTES)


def egress_beat_count(length):
    return (length + EGRESS_BYTES - 1) // EGRESS_BYTES


def keep_mask(byte_count):
    return (1 << byte_count) - 1


def ingress_beats(packet):
    """Ingress beats (tdata, tkeep, tlast, tuser) of `packet`.

    Bytes past the end of the packet in the last beat are driven with the
    payload hash too; the block must not pass them on as valid.
    """
    count = packet.beats
    beats = []
    for beat in range(count):
        data = 0
        for lane in range(4):
            data |= payload_word(packet.seed, 4 * beat + lane) << (32 * lane)
        last = beat == count - 1
        if last:
            keep = keep_mask(packet.length - INGRESS_BYTES * (count - 1))
        else:
            keep = keep_mask(INGRESS_BYTES)
        user = packet.timestamp if beat == 0 else 0
        beats.append((data, keep, last, user))
    return beats


def classify(length):
    """Fate of a packet of `length` bytes that finds room: accept, runt or oversize."""
    if length < MIN_BYTES:
        return "runt"
    if length > MAX_BYTES:
        return "oversize"
    return "accept"


def egress_beats(packet):
    """Egress beats (tdata, tkeep, tlast, tuser) of an accepted packet.

    tdata holds the packet's bytes from bit 0 upwards. tkeep is all ones but
    on the last beat, where it is contiguous from bit 0. tuser carries the
    timestamp in bits 63:0 and the port in bits 65:64 on the first beat and
    is zero on the others. Bytes that tkeep marks empty are returned as
    zero here and are not compared.
    """
    data = payload_bytes(packet.seed, packet.length)
    count = egress_beat_count(packet.length)
    beats = []
    for beat in range(count):
        chunk = data[EGRESS_BYTES * beat:EGRESS_BYTES * (beat + 1)]
        last = beat == count - 1
        beats.append((
            int.from_bytes(chunk, "little"),
            keep_mask(len(chunk)),
            last,
            (packet.port << 64) | packet.timestamp if beat == 0 else 0,
        ))
    return beats


# -----------------------------------------------------------------------------
# Ingress port: admission and counters
# -----------------------------------------------------------------------------

@dataclass
class IngressPort:
    """Admission of one port against the room in its FIFO.

    `used_beats` and `used_descriptors` hold what is committed and not yet
    taken by the core; the caller frees them with `release`. The rules are
    checked beat by beat: beat 97 drops an oversize packet, a beat other than
    the last drops the packet when the data FIFO is full (or, at the first
    beat, the descriptor FIFO), and at the last beat the runt test comes
    before the room test. A packet dropped for lack of room therefore counts
    as a drop whatever its length, and a one-beat packet is always a runt.

    A port leaves every rx reset, power-up included, discarding beats up to
    and including the first last beat, which count as one drop.
    """
    port: int
    used_beats: int = 0
    used_descriptors: int = 0
    packets: int = 0
    drops: int = 0
    runts: int = 0
    discarding: bool = True
    committed: list = field(default_factory=list)

    def room_before_last(self, packet):
        """Room at every beat that comes before the deciding one."""
        beats = min(packet.beats, MAX_BEATS + 1) - 1
        if beats == 0:
            return True
        return (self.used_descriptors < DESC_ENTRIES
                and self.used_beats + beats <= FIFO_BEATS)

    def offer(self, packet):
        if self.discarding:
            self.discarding = False
            self.drops = (self.drops + 1) & COUNTER_MASK
            return "discard"
        if not self.room_before_last(packet):
            self.drops = (self.drops + 1) & COUNTER_MASK
            return "full"
        fate = classify(packet.length)
        if fate == "runt":
            self.runts = (self.runts + 1) & COUNTER_MASK
            return "runt"
        if fate == "oversize":
            self.drops = (self.drops + 1) & COUNTER_MASK
            return "oversize"
        if self.used_beats + packet.beats > FIFO_BEATS:
            self.drops = (self.drops + 1) & COUNTER_MASK
            return "full"
        self.used_beats += packet.beats
        self.used_descriptors += 1
        self.packets = (self.packets + 1) & COUNTER_MASK
        self.committed.append(packet)
        return "accept"

    def release(self):
        packet = self.committed.pop(0)
        self.used_beats -= packet.beats
        self.used_descriptors -= 1
        return packet

    def reset(self):
        """rx reset: counters clear, committed packets stay, and the port
        discards up to the next last beat."""
        self.packets = 0
        self.drops = 0
        self.runts = 0
        self.discarding = True


# -----------------------------------------------------------------------------
# Ordering rule
# -----------------------------------------------------------------------------

def rule_marks(departures):
    """Time of beat R for each departure, or None where the rule is silent.

    `departures` lists (packet, beat_times) in egress order since the last
    core reset, beat_times holding the acceptance time of each egress beat.
    R is the beat x + 8 beats ahead of the packet's first beat, x being the
    beat count of the packet just before it.
    """
    marks = []
    beats = []
    previous = None
    for packet, beat_times in departures:
        mark = None
        if previous is not None and len(beats) >= previous + 8:
            mark = beats[len(beats) - previous - 8]
        marks.append(mark)
        beats.extend(beat_times)
        previous = len(beat_times)
    return marks


def order_violations(departures, distance_ps=ORDER_DISTANCE_CYCLES * CORE_PERIOD_PS):
    """Pairs that break the ordering rule in an egress sequence.

    `departures` is as for rule_marks. A packet A must leave before a packet
    B of another port when A's timestamp is older and A's last ingress beat
    (its commit_time) came at least `distance_ps` before B's beat R. Equal
    timestamps may leave in either order, and one port's packets leave in
    arrival order. A packet whose `ordered` is false comes from a port whose
    timestamps fell, which has no ordering guarantee against other ports: it
    is left out of that rule, as the earlier and as the later packet, and
    keeps only the arrival order of its port. Returns (earlier, later,
    reason) for each violation.
    """
    violations = []
    marks = rule_marks(departures)
    last_of_port = {}
    for position, (packet, _) in enumerate(departures):
        previous = last_of_port.get(packet.port)
        if previous is not None and previous.sequence > packet.sequence:
            violations.append((previous, packet, "port order"))
        last_of_port[packet.port] = packet
        if not packet.ordered:
            continue
        for (earlier, _), mark in zip(departures[:position], marks[:position]):
            if earlier.port == packet.port or not earlier.ordered or mark is None:
                continue
            if packet.timestamp < earlier.timestamp and packet.commit_time + distance_ps <= mark:
                violations.append((earlier, packet, "older packet left later"))
    return violations


def merge_order(packets, decision_ps, distance_ps=ORDER_DISTANCE_CYCLES * CORE_PERIOD_PS):
    """One legal egress order: a merge that picks the oldest packet committed
    at least `distance_ps` ago, one decision every `decision_ps`.

    Used by the case generator to state what the directed cases expect; the
    block may choose any other order that the rule allows.
    """
    queues = {port: [p for p in packets if p.port == port] for port in range(NUM_PORTS)}
    time = 0
    order = []
    while any(queues.values()):
        heads = [q[0] for q in queues.values() if q and q[0].commit_time + distance_ps <= time]
        if not heads:
            time = min(q[0].commit_time for q in queues.values() if q) + distance_ps
            continue
        winner = min(heads, key=lambda p: (p.timestamp, p.port))
        queues[winner.port].pop(0)
        count = egress_beat_count(winner.length)
        order.append((winner, [time + beat * CORE_PERIOD_PS for beat in range(count)]))
        time += max(decision_ps, count * CORE_PERIOD_PS)
    return order


# -----------------------------------------------------------------------------
# Runs of the first merge
# -----------------------------------------------------------------------------

class RunTable:
    """Placement of packets into sorted runs, at packet level.

    A packet joins the open run whose tail is the newest one not newer than
    its timestamp, equal tails going to the lower run, or opens the lowest
    free run. With every run open and none fitting, the packet waits at its
    FIFO head and takes part in the second merge from there. A win takes the
    oldest run head that is the earliest placed packet of its port not yet
    won, and a run closes when its last packet is won. A packet placed below
    the newest timestamp that its port placed since it last had no placed
    packet waiting is a fall, and its run takes no later packet. Packets
    placed without a port count as ports of their own.
    """

    def __init__(self, size):
        self.runs = [None] * size
        self.ports = [None] * size
        self.shut = [False] * size
        self.most = 0
        self.placed = {}
        self.bound = {}

    def open_count(self):
        return sum(run is not None for run in self.runs)

    def place(self, timestamp, port=None):
        """Index of the run that takes `timestamp`, or None when it waits."""
        fall = bool(self.placed.get(port)) and timestamp < self.bound[port]
        fitting = [index for index, run in enumerate(self.runs)
                   if run is not None and run[-1] <= timestamp and not self.shut[index]]
        if fitting:
            index = max(fitting, key=lambda i: (self.runs[i][-1], -i))
            self.runs[index].append(timestamp)
            self.ports[index].append(port)
        elif None in self.runs:
            index = self.runs.index(None)
            self.runs[index] = [timestamp]
            self.ports[index] = [port]
        else:
            return None
        self.shut[index] = fall
        if port is not None:
            self.placed.setdefault(port, []).append(timestamp)
            if not fall:
                self.bound[port] = timestamp
        self.most = max(self.most, self.open_count())
        return index

    def earliest(self, index):
        """Whether the head of run `index` may win: it is the earliest placed
        packet not yet won of its port."""
        port = self.ports[index][0]
        return port is None or self.placed[port][0] == self.runs[index][0]

    def win(self, waiting=(), waiting_ports=None):
        """Takes the oldest of the run heads that may win and of the `waiting`
        FIFO heads, a FIFO head only while its port (in `waiting_ports`, if
        given) has no placed packet that has not won.

        Returns the index of the run won, or None when a waiting FIFO head is
        the oldest, which the caller then removes. Ties go to the lower run,
        and runs come before FIFO heads.
        """
        ports = waiting_ports if waiting_ports is not None else [None] * len(waiting)
        heads = [(run[0], 0, index) for index, run in enumerate(self.runs) if run is not None and self.earliest(index)]
        heads += [(timestamp, 1, 0) for timestamp, port in zip(waiting, ports) if not self.placed.get(port)]
        _, kind, index = min(heads)
        if kind == 1:
            return None
        self.runs[index].pop(0)
        port = self.ports[index].pop(0)
        if port is not None:
            self.placed[port].pop(0)
        if not self.runs[index]:
            self.runs[index] = None
            self.ports[index] = None
        return index


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

def status_fields(word):
    return {
        "spill_mode": word & 1,
        "open_runs": (word >> 4) & 0xF,
        "free_pages": (word >> 8) & 0x7F,
        "max_open_runs": (word >> 16) & 0xF,
        "max_refill_cycles": (word >> 24) & 0xF,
    }


def config_word(watermark, stall_cycles):
    return ((stall_cycles & 0xFFFF) << 8) | (watermark & 0xFF)


@dataclass
class Registers:
    """AHB register file as the bus sees it, with snapshots of the counters."""
    config: int = CONFIG_DEFAULT
    snapshot: dict = field(default_factory=dict)

    def write(self, address, data):
        address &= 0xFFC
        if address == REG_CONFIG:
            self.config = data & CONFIG_MASK

    def read(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return self.config
        if address == REG_SNAPSHOT:
            return 0
        return self.snapshot.get(address, 0)

    def capture(self, ports, egress_packets, status=0):
        self.snapshot = {REG_STATUS: status & MASK32, REG_EGRESS_PACKETS: egress_packets & MASK32}
        for port in ports:
            self.snapshot[port_register(port.port, "packets")] = port.packets
            self.snapshot[port_register(port.port, "drops")] = port.drops
            self.snapshot[port_register(port.port, "runts")] = port.runts

    def reset(self):
        self.config = CONFIG_DEFAULT
        self.snapshot = {}
