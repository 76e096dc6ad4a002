# =============================================================================
# egress_rate.py : cycle model of the two-source egress path
# =============================================================================

import argparse
import random
import sys
from collections import Counter, deque
from dataclasses import dataclass, fields, replace

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

NUM_PORTS       = 4
NUM_RUNS        = 6
NUM_BANKS       = 4
FIFO_BEATS      = 128
DESC_ENTRIES    = 32
MAX_BEATS       = 96
PAGE_BEATS      = 16
EMPTY_PAGES     = 39
PAGE_RESERVE    = 6
STORE_SLOTS     = 64
PREFETCH_DEPTH  = 4
QUEUE_ENTRIES   = 4
BUFFER_BEATS    = 3
DESC_QUEUE      = 2
CREDITS         = 5
WATERMARK       = 96
STALL_CYCLES    = 32
ORDER_DISTANCE  = 24
HELD_CYCLES     = 8
ROOM_COVER      = 19    # beats that arrive in 25 cycles: HELD_CYCLES and the conversion latency

# A core_clk period (909 ps) is 8 time units and an rx_clk period (1,250 ps)
# is 11, so every beat arrives on its exact edge.
CORE_UNITS      = 8
RX_UNITS        = 11

# -----------------------------------------------------------------------------
# Latencies in core_clk cycles
# -----------------------------------------------------------------------------

COMMIT_VISIBLE  = 5     # last ingress beat to committed pointer in the core
ROOM_DELAY      = 6     # release pointer to the room seen by the rx side
OUTPUT_LATENCY  = 4     # streamer issue to output register
FILL_SEEN       = 2     # page write grant to a read of that beat
HALF_SEEN       = 2     # half-copy grant to a live read of that pair
HALF_SEEN_MERGE = 3     # half-copy grant to the first merge's usable test
REQUEST_DELAY   = 1     # takeover or conversion request to the engine
ANSWER_DELAY    = 1     # engine answer to the streamer's ready register
PREFETCH_RETURN = 3     # descriptor read grant to its slot
WALK_LOAD       = 1     # walker descriptor load
SPARE_REFILL    = 2     # spare page taken to valid again
STALE_HOLD      = 2     # cycles a popped head without a next one blocks

BANK_KINDS = ("stream", "prefetch", "descriptor", "half", "whole")
PORT_KINDS = ("live", "half", "whole")


@dataclass(frozen=True)
class Policy:
    urgent_level: int = WATERMARK      # level above which a port places and copies whole first
    whole_over_half: str = "urgent"    # "urgent", "pressed" (urgent or stalled), "always" or "never"
    finish_pair: bool = True           # a whole copy ends its pair before the walker reads
    place_when: str = "half"           # "half" (half copy done, urgent or stalled), "urgent", "stalled" or "any"
    page_reserve: int = PAGE_RESERVE   # pages a placement leaves free
    pick_blocks: bool = True           # a pick blocks its head's win even when it cannot be placed
    placed_pop_blocks: bool = False    # a head popped by a placement blocks for a cycle, two without a next
    convert_when: str = "credit"       # "credit" (credit out), "held" (stalled, out for long, or urgent),
                                       # or "room" (stalled, out for long, or room below ROOM_COVER)
    copy_pop: str = "written"          # a copy entry leaves the queue at its last beat "written" or "read"
    write_delay: int = 1               # FIFO read to spill write request
    answer_wait: int = 0               # cycles an answer that moves a stretch boundary stops the streamer
    engine_turn: str = "cycle"         # engine write order rotates every "cycle", or per "bank" after a grant
    takeover_at: str = "take"          # "take", "decide", or "reach" (the stream comes near the copy front)
    take_back: bool = True             # a converted packet goes live again after a stall
    walker_skip: str = "pair"          # "pair", "packet" or "jump" (to it) a cycle behind the release pointer
    stale_until_head: bool = False     # a popped head blocks until the next one shows
    absorb: str = "always"             # "always", or "burst" (no refill with tx_tready high once full)
    sending_writes_first: bool = False # engine writing the packet being sent goes first among engines
    stall_half: str = "never"          # half copies in a stall "never", or once the spill is "full"
    takeover_k: str = "read"           # takeover from the next pair "read", or the first not "written"
    pick_yields: bool = False          # first merge skips the head the second merge is about to take
    early_half: bool = False           # half copies below the rx write pointer
    win_pop_blocks: bool = True        # a head popped by a win blocks while its next is on its way
    level_from: str = "committed"      # urgency from the "committed" level, or the "written" one (arriving packet)
    shed: str = "never"                # "never", "drop" (a drop with spill room), "saturated" (egress busy)
                                       # or "pressure" (stalled, sending or a port over the watermark)
    shed_cycles: int = 256             # consecutive egress beats that show a continuing overload
    shed_quiet: int = 64               # cycles without pressure (or with no port over the watermark) that end it
    shed_mark: int = 0                 # "pressure": an egress beat counts only while some port's level is above this
    takeover_margin: int = 4           # takeover_at "reach": beats ahead of the first unwritten one
    reach_from: int = 0                # takeover_at "reach": written beats at the take below which it is asked at once
    write_order: str = "oldest"        # "oldest" buffered beat only, or any whole-copy beat whose bank is "free"
    buffer_beats: int = BUFFER_BEATS   # copy buffer depth, beats in flight included
    urgent_writes: str = "turn"        # "turn" (engines in turn), or "first" (urgent whole copies before other engines)
    early_half_when: str = "always"    # half copies of the arriving packet "always", or only while the port is "calm"
    read_urgency: str = "fill"         # whole copy first at the read port from the "fill" level or the "committed" one
    walker_share: int = 0              # with whole copies first, the walker still reads one cycle in this many (0 never)
    place_ahead: int = 0               # with tx_tready high, older candidates a head needs before it is placed (0 any)
    shed_low: str = "pressed"          # a tx_tready-low cycle is "pressed"; "place": pressed, and a head may be
                                       # placed while shedding once tx_tready has been low for shed_hold cycles;
                                       # or "neutral": not pressed, and shedding ends after shed_hold low cycles
    shed_hold: int = 2                 # shed_low "place" or "neutral": low cycles in a row
    stall_pressed: bool = True         # a cycle of a stall (tx_tready low past STALL_CYCLES) is pressed
    shed_level: str = "fill"           # level that shed_mark is compared with: "fill" or "committed"
    offer_mark: int = 0                # "pressure": a count of arriving beats, less two a cycle, above this presses
                                       # by itself and is needed for any other pressure outside shedding (0 off)


# Policy sets
PLAN_POLICY = Policy()
REVISED_POLICY = replace(PLAN_POLICY, takeover_at="decide", stall_half="full", sending_writes_first=True,
                         takeover_k="written", pick_yields=True)
BUILT_POLICY = replace(PLAN_POLICY, place_when="urgent", page_reserve=8, pick_blocks=False,
                       whole_over_half="pressed", finish_pair=False, stall_half="full",
                       convert_when="held", placed_pop_blocks=True, copy_pop="read", write_delay=2,
                       answer_wait=2, engine_turn="bank", take_back=False, walker_skip="jump")
SHED_POLICY = replace(BUILT_POLICY, early_half=True, win_pop_blocks=False, level_from="written", shed="pressure", shed_quiet=8)
REACH_POLICY = replace(SHED_POLICY, takeover_at="reach", takeover_margin=8, write_order="free", buffer_beats=4,
                       sending_writes_first=True)
ROOM_POLICY = replace(BUILT_POLICY, level_from="written", takeover_at="reach", takeover_margin=8,
                      write_order="free", buffer_beats=4)
LIVE_POLICY = replace(SHED_POLICY, shed_mark=64, shed_cycles=128, convert_when="room", whole_over_half="always",
                      shed_low="place", shed_hold=2, offer_mark=64)
POLICY_SETS = {"plan": PLAN_POLICY, "revised": REVISED_POLICY, "built": BUILT_POLICY, "shed": SHED_POLICY,
               "reach": REACH_POLICY, "room": ROOM_POLICY, "live": LIVE_POLICY}
DEFAULT_POLICY = BUILT_POLICY


def room_pages(policy):
    """Free pages that let a placement of the longest packet and a descriptor page through."""
    return policy.page_reserve + MAX_BEATS // PAGE_BEATS + 1


def parse_policy(items, policy=None):
    policy = policy or DEFAULT_POLICY
    kinds = {f.name: f.type for f in fields(Policy)}
    for item in items:
        name, _, value = item.partition("=")
        if name not in kinds:
            raise SystemExit(f"unknown policy setting {name}")
        kind = kinds[name]
        if kind in ("int", int):
            value = int(value)
        elif kind in ("bool", bool):
            value = value.lower() in ("1", "true", "yes", "on")
        policy = replace(policy, **{name: value})
    return policy


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

class Packet:
    def __init__(self, port, sequence, beats, rx_start, phase):
        self.port = port
        self.sequence = sequence
        self.beats = beats
        self.rx_start = rx_start
        self.timestamp = RX_UNITS * rx_start + phase
        self.start = None
        self.accepted = False
        self.drop_cycle = None
        self.commit_unit = None
        self.commit_cycle = None
        self.visible_cycle = None
        self.placed = None
        self.decided = None
        self.won_from = None
        self.written = None
        self.page_from = 0
        self.copy_done = None
        self.pages = 0
        self.converted = False
        self.takeover_sent = False
        self.early_answer = None
        self.first_accept = None
        self.last_accept = None
        self.egress_index = None

    @property
    def half_end(self):
        """FIFO address just past the last half-copy beat."""
        return self.start + 2 * (self.beats // 2)

    @property
    def egress_beats(self):
        return (self.beats + 1) // 2

    def __repr__(self):
        return f"P{self.port}.{self.sequence}({self.beats})"


def beats_of(length):
    return (length + 15) // 16


# -----------------------------------------------------------------------------
# Ingress port, rx side
# -----------------------------------------------------------------------------

class Ingress:
    def __init__(self, port, traffic, phase):
        self.port = port
        self.phase = phase
        self.packets = []
        rx = 0
        for sequence, (beats, gap) in enumerate(traffic):
            rx += gap
            self.packets.append(Packet(port, sequence, beats, rx, phase))
            rx += beats
        self.end_rx = rx
        self.index = 0
        self.write = 0
        self.commits = 0
        self.dropping = False
        self.drops = []
        self.offered = 0

    def end_cycle(self):
        return (RX_UNITS * self.end_rx + self.phase) // CORE_UNITS

    def edge(self, cycle):
        edge = -(-(CORE_UNITS * cycle - self.phase) // RX_UNITS)
        if RX_UNITS * edge + self.phase < CORE_UNITS * (cycle + 1):
            return edge
        return None

    def step(self, cycle, released_beats, released_descs):
        edge = self.edge(cycle)
        if edge is None or self.index >= len(self.packets):
            return None
        packet = self.packets[self.index]
        beat = edge - packet.rx_start
        if beat < 0:
            return None
        self.offered += 1

        # Admission beat by beat
        if beat == 0:
            packet.start = self.write
            self.dropping = self.commits - released_descs >= DESC_ENTRIES
            if self.dropping:
                packet.drop_cycle = cycle
        if not self.dropping:
            if self.write - released_beats < FIFO_BEATS:
                self.write += 1
            else:
                self.dropping = True
                self.write = packet.start
                packet.drop_cycle = cycle

        # Commit or drop at the last beat
        if beat < packet.beats - 1:
            return None
        self.index += 1
        if self.dropping:
            self.drops.append(packet)
            self.dropping = False
            return None
        packet.accepted = True
        packet.commit_unit = RX_UNITS * edge + self.phase
        packet.commit_cycle = cycle
        packet.visible_cycle = cycle + COMMIT_VISIBLE
        self.commits += 1
        return packet

    def in_progress(self):
        """Packet being written and the write pointer."""
        if self.index < len(self.packets) and not self.dropping:
            packet = self.packets[self.index]
            if packet.start is not None:
                return packet, self.write
        return None, self.write


# -----------------------------------------------------------------------------
# Port FIFO, core side
# -----------------------------------------------------------------------------

class PortFifo:
    def __init__(self, port):
        self.port = port
        self.pending = deque()
        self.visible = []
        self.data_visible = 0
        self.head_index = 0
        self.head = None
        self.next = None
        self.head_before = None
        self.popped_at = -10

    def show(self, cycle):
        while self.pending and self.pending[0].visible_cycle <= cycle:
            packet = self.pending.popleft()
            self.visible.append(packet)
            self.data_visible = packet.start + packet.beats

    def clock(self, pop, cycle):
        self.head_before = self.head
        if pop:
            self.head = self.next
            self.next = None
            self.head_index += 1
            self.popped_at = cycle
            return
        if self.head is None and self.head_index < len(self.visible):
            self.head = self.visible[self.head_index]
        if self.next is None and self.head is not None and self.head_index + 1 < len(self.visible):
            self.next = self.visible[self.head_index + 1]


# -----------------------------------------------------------------------------
# Copy engine
# -----------------------------------------------------------------------------

class Entry:
    def __init__(self, kind, packet):
        self.kind = kind
        self.packet = packet
        self.beat = 0
        self.won = False
        self.stop = False
        self.outstanding = 0
        self.written_to = 0


class CopyEngine:
    def __init__(self, port, fifo, core):
        self.port = port
        self.fifo = fifo
        self.core = core
        self.queue = []
        self.pushes = []
        self.pos = 0
        self.strobe = None
        self.strobe_next = None
        self.buffer = deque()
        self.inflight = deque()
        self.walk_index = 0
        self.walk_packet = None
        self.walk_pair = 0
        self.half_done = 0
        self.half_history = []
        self.store = [None] * STORE_SLOTS
        self.store_live = deque()
        self.takeovers = []
        self.convert_at = None
        self.answers = deque()
        self.released_descs = 0
        self.use = None
        self.share_count = 0

    def level(self):
        return self.fifo.data_visible - self.pos

    def fill_level(self, cycle):
        """Level for urgency, with the packet being written when the policy says so."""
        level = self.level()
        if self.core.policy.level_from == "written":
            _, written = self.core.written_seen(self.port, cycle)
            level = max(level, written - self.pos)
        return level

    def order_room(self):
        return len(self.queue) + len(self.pushes) < QUEUE_ENTRIES

    def half_seen(self, cycle, delay):
        index = cycle - delay
        if index < 0:
            return 0
        return self.half_history[index]

    def has_half(self, address, cycle):
        done = self.half_seen(cycle, HALF_SEEN)
        if done > address:
            return True
        # The 8-bit compare of the RTL passes wrongly once half_done lags by more than 128.
        if 1 <= ((done - address) & 0xFF) <= 128:
            self.core.findings["half_done_wrap"] += 1
        return False

    def set_pos(self, address):
        self.pos = address
        while self.store_live and self.store_live[0] < address:
            self.store_live.popleft()
        visible = self.fifo.visible
        while self.released_descs < len(visible):
            packet = visible[self.released_descs]
            if packet.start + packet.beats > address:
                break
            self.released_descs += 1

    # -------------------------------------------------------------------------
    # Takeover and conversion
    # -------------------------------------------------------------------------

    def answer(self, cycle, kind, packet, beat):
        self.answers.append((cycle + ANSWER_DELAY, kind, packet, beat))

    def handle_requests(self, cycle):
        waiting = []
        for visible, packet in self.takeovers:
            if visible > cycle:
                waiting.append((visible, packet))
                continue
            entry = next((e for e in self.queue if e.packet is packet), None)
            if entry is None:
                self.answer(cycle, "takeover", packet, packet.beats)
            elif entry is not self.queue[0]:
                entry.won = True
            elif entry.kind == "live":
                self.answer(cycle, "takeover", packet, entry.beat)
            elif self.core.policy.takeover_k == "written":
                self.cancel_unwritten(entry)
                self.go_live(entry, cycle)
            elif entry.beat % 2 == 0 or entry.beat == packet.beats:
                self.go_live(entry, cycle)
            else:
                entry.stop = True
        self.takeovers = waiting

        if self.convert_at is not None and self.convert_at <= cycle:
            self.convert_at = None
            self.convert(cycle)

    def cancel_unwritten(self, entry):
        # Beats read but not yet written are dropped and read again live, because the
        # FIFO releases a pair only once its copy is written.
        keep = entry.written_to
        for queue in (self.inflight, self.buffer):
            kept = [item for item in queue if not (item[3] is entry and item[4] >= keep)]
            entry.outstanding -= len(queue) - len(kept)
            queue.clear()
            queue.extend(kept)
        entry.beat = keep
        self.set_pos(entry.packet.start + keep)

    def go_live(self, entry, cycle):
        packet = entry.packet
        entry.stop = False
        entry.won = False
        if entry.beat >= packet.beats:
            self.answer(cycle, "takeover", packet, packet.beats)
            return
        entry.kind = "live"
        self.core.counts["takeovers"] += 1
        self.answer(cycle, "takeover", packet, entry.beat)

    def convert(self, cycle):
        core = self.core
        head = self.queue[0] if self.queue else None
        if head is None or head.kind != "live":
            self.answer(cycle, "refused", head and head.packet, 0)
            return
        packet = head.packet
        pages = (packet.beats - 1) // PAGE_BEATS - head.beat // PAGE_BEATS + 1
        if cycle < core.spare_ready[self.port] or core.free_pages < pages:
            core.counts["refusals"] += 1
            self.answer(cycle, "refused", packet, head.beat)
            return
        core.spare_ready[self.port] = cycle + SPARE_REFILL
        core.take_pages(pages)
        packet.pages += pages
        if packet.written is None:
            packet.written = [None] * packet.beats
        packet.page_from = head.beat
        head.written_to = head.beat
        head.kind = "copy"
        core.counts["conversions"] += 1
        self.answer(cycle, "convert", packet, head.beat)

    # -------------------------------------------------------------------------
    # Half-copy walker
    # -------------------------------------------------------------------------

    def walker_step(self, cycle, stalled):
        """Next half-copy address to read, or None while loading or skipping."""
        core = self.core
        visible = self.fifo.visible
        packet = self.walk_packet

        # Cancel a half copy made ahead of a packet that was dropped
        if packet is not None and not packet.accepted and packet.drop_cycle is not None \
                and packet.drop_cycle <= cycle - ROOM_DELAY:
            self.half_done = min(self.half_done, packet.start)
            self.walk_packet = None
            packet = None

        # Next descriptor through the walk port, a cycle after it shows
        if packet is None:
            if self.walk_index < len(visible):
                if cycle < visible[self.walk_index].visible_cycle + WALK_LOAD:
                    return None
                packet = self.walk_packet = visible[self.walk_index]
                self.walk_pair = 0
            elif core.policy.early_half:
                arriving, _ = core.written_seen(self.port, cycle)
                if arriving is None or arriving.start != self.fifo.data_visible:
                    return None
                packet = self.walk_packet = arriving
                self.walk_pair = 0
            else:
                return None
        if self.walk_done(packet):
            return None

        first = packet.start + 2 * self.walk_pair
        if first < self.pos:
            if core.policy.walker_skip == "packet" and packet.start + packet.beats <= self.pos:
                self.walk_pair = packet.beats
            elif core.policy.walker_skip == "jump":
                self.walk_pair = min((self.pos - packet.start + 1) // 2, packet.beats)
            else:
                self.walk_pair += 1
            self.walk_done(packet)
            return None
        if stalled:
            return None
        if not packet.accepted:
            _, written = core.written_seen(self.port, cycle)
            if first + 1 >= written:
                return None
            if core.policy.early_half_when == "calm" and self.fill_level(cycle) > core.policy.urgent_level:
                return None
        return first + 1

    def walk_done(self, packet):
        # On to the next descriptor after the last full pair
        if 2 * self.walk_pair + 1 < packet.beats:
            return False
        visible = self.fifo.visible
        if self.walk_index < len(visible) and visible[self.walk_index] is packet:
            self.walk_packet = None
            self.walk_index += 1
        return True

    # -------------------------------------------------------------------------
    # Read port
    # -------------------------------------------------------------------------

    def read_port(self, cycle, no_half, stalled):
        policy = self.core.policy
        self.use = None

        if self.strobe is not None:
            packet, beat = self.strobe
            self.strobe = None
            head = self.queue[0] if self.queue else None
            if head is None or head.kind != "live" or head.packet is not packet or head.beat != beat:
                raise AssertionError(f"cycle {cycle}: live read of {packet} beat {beat} while the "
                                     f"queue head is {head and (head.kind, head.packet, head.beat)}")
            head.beat = min(beat + 2, packet.beats)
            self.set_pos(packet.start + head.beat)
            if head.beat >= packet.beats:
                self.queue.pop(0)
                self.promote(cycle)
            self.use = "live"
            self.walker_step(cycle, True)
            return

        room = len(self.buffer) + len(self.inflight) < policy.buffer_beats
        head = self.queue[0] if self.queue else None
        copy_ok = room and head is not None and head.kind == "copy" and head.beat < head.packet.beats
        half_address = self.walker_step(cycle, no_half)
        half_ok = room and half_address is not None
        if policy.read_urgency == "committed":
            urgent = self.level() > policy.urgent_level
        else:
            urgent = self.fill_level(cycle) > policy.urgent_level
        if copy_ok and policy.finish_pair and (head.stop or head.beat % 2 == 1):
            whole_first = True
        elif policy.whole_over_half == "always":
            whole_first = True
        elif policy.whole_over_half == "urgent":
            whole_first = urgent
        elif policy.whole_over_half == "pressed":
            whole_first = urgent or stalled
        else:
            whole_first = False
        if whole_first and half_ok and policy.walker_share:
            self.share_count += 1
            if self.share_count >= policy.walker_share:
                self.share_count = 0
                whole_first = False
        if copy_ok and (whole_first or not half_ok):
            self.copy_read(head, cycle)
            self.use = "whole"
        elif half_ok:
            self.inflight.append((cycle + policy.write_delay, "half", half_address, None, None))
            self.walk_pair += 1
            self.walk_done(self.walk_packet)
            self.use = "half"

    def copy_read(self, entry, cycle):
        packet = entry.packet
        beat = entry.beat
        self.inflight.append((cycle + self.core.policy.write_delay, "whole", packet.start + beat, entry, beat))
        entry.outstanding += 1
        entry.beat += 1
        if entry.beat % 2 == 0 or entry.beat == packet.beats:
            if self.core.policy.takeover_k == "read":
                self.set_pos(packet.start + entry.beat)
            if entry.stop:
                self.go_live(entry, cycle)
        if self.core.policy.copy_pop == "read" and entry.beat >= packet.beats and entry.kind == "copy":
            self.queue.pop(0)
            self.promote(cycle)

    def promote(self, cycle):
        # Finished copies leave, won ones go live
        while self.queue:
            head = self.queue[0]
            if head.kind == "copy" and head.beat >= head.packet.beats and head.outstanding == 0:
                self.queue.pop(0)
                continue
            if head.won:
                self.go_live(head, cycle)
            break

    # -------------------------------------------------------------------------
    # Spill write of the buffer head
    # -------------------------------------------------------------------------

    def write_request(self, cycle):
        while self.inflight and self.inflight[0][0] <= cycle:
            self.buffer.append(self.inflight.popleft())
        if not self.buffer:
            return None
        return self.write_bank(self.buffer[0])

    @staticmethod
    def write_bank(item):
        _, kind, address, _, beat = item
        if kind == "half":
            return (address >> 1) % STORE_SLOTS % NUM_BANKS
        return beat % NUM_BANKS

    def write_choices(self):
        """Buffered beats that may be written next, oldest first, with their banks."""
        choices = []
        half_seen = False
        for index, item in enumerate(self.buffer):
            if item[1] == "half":
                # Half copies stay in order, because half_done is a single pointer.
                if not half_seen:
                    choices.append((self.write_bank(item), index))
                half_seen = True
            else:
                choices.append((self.write_bank(item), index))
            if self.core.policy.write_order == "oldest":
                break
        return choices

    def urgent_whole(self, cycle):
        return (self.buffer and any(item[1] == "whole" for item in self.buffer)
                and self.fill_level(cycle) > self.core.policy.urgent_level)

    def write_granted(self, cycle, index=0):
        item = self.buffer[index]
        del self.buffer[index]
        _, kind, address, entry, beat = item
        if kind == "half":
            slot = (address >> 1) % STORE_SLOTS
            old = self.store[slot]
            if old is not None and old != address and old >= self.pos:
                self.core.findings["store_overwrite"] += 1
            self.store[slot] = address
            if address >= self.pos:
                self.store_live.append(address)
            self.half_done = max(self.half_done, address + 1)
            return "half"
        packet = entry.packet
        packet.written[beat] = cycle
        entry.outstanding -= 1
        done = entry.written_to
        while done < packet.beats and packet.written[done] is not None:
            done += 1
        if done < packet.beats:
            done -= done % 2
        if done > entry.written_to:
            entry.written_to = done
            if self.core.policy.takeover_k == "written" and entry.kind == "copy" and self.queue \
                    and self.queue[0] is entry:
                self.set_pos(packet.start + entry.written_to)
        if packet.copy_done is None and all(w is not None for w in packet.written[packet.page_from:]):
            packet.copy_done = cycle
        if entry.kind == "copy" and entry.beat >= packet.beats and entry.outstanding == 0:
            if self.queue and self.queue[0] is entry:
                self.queue.pop(0)
                self.promote(cycle)
        return "whole"

    def clock(self, cycle):
        self.queue.extend(self.pushes)
        self.pushes = []
        self.promote(cycle)
        self.strobe = self.strobe_next
        self.strobe_next = None
        self.half_history.append(self.half_done)


# -----------------------------------------------------------------------------
# Runs and prefetch slots
# -----------------------------------------------------------------------------

class Run:
    def __init__(self, index):
        self.index = index
        self.count = 0
        self.tail = None
        self.slots = deque()
        self.inflight = deque()
        self.chain = deque()
        self.queued = 0
        self.chain_index = 0
        self.chain_read = 0
        self.desc_pages = 0
        self.inserts = deque()
        self.refill_from = None

    @property
    def open(self):
        return self.count > 0

    def claim(self):
        return len(self.slots) + len(self.inflight) + len(self.inserts)

    def chain_empty(self):
        return not self.chain and self.queued == 0


# -----------------------------------------------------------------------------
# Streamer state of the packet being sent
# -----------------------------------------------------------------------------

class Sending:
    def __init__(self, packet, from_pages):
        self.packet = packet
        self.beat = 0
        self.segments = [(0, "page" if from_pages else "live")]
        self.waiting = from_pages
        self.converted = packet.converted
        self.take_back = packet.converted

    def source(self, beat):
        kind = self.segments[0][1]
        for start, segment in self.segments:
            if start <= beat:
                kind = segment
        return kind

    def set_from(self, beat, kind):
        self.segments = [s for s in self.segments if s[0] < beat] + [(beat, kind)]

    @property
    def remaining(self):
        return self.packet.beats - self.beat


# -----------------------------------------------------------------------------
# Core
# -----------------------------------------------------------------------------

class Core:
    def __init__(self, traffic, ready, policy=None, phases=None):
        self.policy = policy or DEFAULT_POLICY
        self.room_pages = room_pages(self.policy)
        phases = phases or [0, 3, 6, 9]
        self.ready = ready
        self.ingress = [Ingress(p, traffic[p], phases[p]) for p in range(NUM_PORTS)]
        self.fifos = [PortFifo(p) for p in range(NUM_PORTS)]
        self.engines = [CopyEngine(p, self.fifos[p], self) for p in range(NUM_PORTS)]
        self.runs = [Run(r) for r in range(NUM_RUNS)]
        self.cycle = 0
        self.release_history = [[] for _ in range(NUM_PORTS)]
        self.desc_history = [[] for _ in range(NUM_PORTS)]
        self.written_history = [[] for _ in range(NUM_PORTS)]

        # Pages
        self.free_pages = EMPTY_PAGES
        self.spare_ready = [0] * NUM_PORTS
        self.desc_spare_ready = 0

        # Second merge
        self.cand_run = [None] * NUM_RUNS
        self.cand_fifo = [None] * NUM_PORTS
        self.cand_stale = [None] * NUM_PORTS
        self.stale_more = [False] * NUM_PORTS
        self.winner = None
        self.winner_fresh = None
        self.winner_next = None
        self.pop_win = [False] * NUM_PORTS
        self.decision_reason = None

        # First merge
        self.spill_mode = False
        self.low_count = 0
        self.hold = None
        self.held_port = None
        self.placed_port = None
        self.pop_place = [False] * NUM_PORTS
        self.pop_place_next = [False] * NUM_PORTS
        self.desc_queue = deque()
        self.absorbing = True
        self.shedding = False
        self.saturated = 0
        self.quiet = 0
        self.shed_from = []
        self.drop_seen = 0
        self.offer = 0
        self.offer_history = deque([0] * COMMIT_VISIBLE)

        # Prefetcher
        self.request = None

        # Streamer
        self.sending = None
        self.issued = 0
        self.accepted = 0
        self.output = deque()
        self.convert_wait = [False] * NUM_PORTS
        self.credit_out = 0
        self.rotate = 0
        self.bank_turn = [0] * NUM_BANKS
        self.stream_hold = 0

        # Records
        self.departures = []
        self.beat_cycles = []
        self.egress_beats = 0
        self.record = []
        self.counts = Counter()
        self.findings = Counter()
        self.max_refill = 0
        self.most_runs = 0

    def take_pages(self, count):
        self.free_pages -= count
        if self.free_pages < 0:
            raise AssertionError(f"cycle {self.cycle}: free pages below zero")

    def give_pages(self, count):
        self.free_pages += count

    def written_seen(self, port, cycle):
        index = cycle - ROOM_DELAY
        if index < 0:
            return None, 0
        return self.written_history[port][index]

    def stalled(self):
        return self.low_count > STALL_CYCLES

    def traffic_end(self):
        return max(ingress.end_cycle() for ingress in self.ingress)

    def packets(self):
        return [packet for ingress in self.ingress for packet in ingress.packets]

    # -------------------------------------------------------------------------
    # One core_clk cycle
    # -------------------------------------------------------------------------

    def step(self):
        c = self.cycle
        ready = self.ready(c, self)
        stalled = self.stalled()

        # Ingress edges and commits
        index = c - ROOM_DELAY
        for p in range(NUM_PORTS):
            released = self.release_history[p][index] if index >= 0 else 0
            descs = self.desc_history[p][index] if index >= 0 else 0
            packet = self.ingress[p].step(c, released, descs)
            if packet is not None:
                self.fifos[p].pending.append(packet)
            self.fifos[p].show(c)

        # Output register
        accepted = False
        if ready and self.output and self.output[0][0] <= c:
            _, packet, last = self.output.popleft()
            accepted = True
            if packet.first_accept is None:
                packet.first_accept = c
                packet.egress_index = self.egress_beats
                self.departures.append(packet)
            self.egress_beats += 1
            self.beat_cycles.append(c)
            if last:
                packet.last_accept = c
        alive = self.issued - self.accepted

        # Pops and orders of the last winner
        fresh = self.winner_fresh
        self.winner_fresh = None
        direct_take = None
        if fresh is not None:
            packet, run = fresh
            engine = self.engines[packet.port]
            if run is not None:
                self.run_pop(run, c)
                if self.policy.takeover_at == "decide":
                    engine.takeovers.append((c + REQUEST_DELAY, packet))
                    packet.takeover_sent = True
            else:
                self.pop_win[packet.port] = True
                direct_take = packet.port
                engine.pushes.append(Entry("live", packet))

        self.place_held(c, direct_take)
        decided = self.decide(c)
        if self.decision_reason == "head in placement" and ready and not stalled:
            self.findings["placement_delays_decision"] += 1
        self.pick(c, direct_take)
        bank_taken = [None] * NUM_BANKS
        reason = self.stream(c, alive, bank_taken)
        self.credit_out = self.credit_out + 1 if alive >= CREDITS else 0

        # Copy engines
        for engine in self.engines:
            engine.handle_requests(c)
        no_half = stalled and not (self.policy.stall_half == "full" and self.free_pages < self.room_pages)
        for engine in self.engines:
            engine.read_port(c, no_half, stalled)

        self.arbitrate(c, bank_taken)
        self.prefetch(c)
        self.clock(c, ready, accepted)

        self.accepted += accepted
        self.record.append((ready, accepted, self.free_pages, tuple(bank_taken),
                            tuple(e.use for e in self.engines),
                            tuple(len(e.store_live) for e in self.engines),
                            sum(r.open for r in self.runs), decided, reason))
        self.cycle += 1

    # -------------------------------------------------------------------------
    # Second merge
    # -------------------------------------------------------------------------

    def decide(self, c):
        self.decision_reason = None
        sending = self.sending
        if self.winner is not None:
            self.decision_reason = "winner register full"
            return False
        if sending is not None and sending.remaining > 4:
            self.decision_reason = "streamer busy"
            return False
        for r, run in enumerate(self.runs):
            if run.open and self.cand_run[r] is None and not run.inserts:
                self.decision_reason = "run head missing"
                return False

        # Oldest candidate, runs before FIFO heads on a tie
        best = None
        for r in range(NUM_RUNS):
            packet = self.cand_run[r]
            if packet is not None and (best is None or packet.timestamp < best[0]):
                best = (packet.timestamp, r, None)
        for p in range(NUM_PORTS):
            packet = self.cand_fifo[p] or self.cand_stale[p]
            if packet is not None and (best is None or packet.timestamp < best[0]):
                best = (packet.timestamp, None, p)
        if best is None:
            self.decision_reason = "no candidate"
            return False
        _, run, port = best
        if run is not None:
            packet = self.cand_run[run]
            packet.won_from = "run"
        else:
            packet = self.cand_fifo[port]
            if packet is None:
                self.decision_reason = "popped head blocking"
                return False
            held = self.placed_port if not self.policy.pick_blocks else self.held_port
            if held == port or self.pop_place[port] or self.pop_win[port]:
                self.decision_reason = "head in placement"
                return False
            if not self.engines[port].order_room():
                self.findings["order_room_wait"] += 1
                self.decision_reason = "no order room"
                return False
            packet.won_from = "fifo"
        packet.decided = c
        self.winner_next = (packet, run)
        self.counts["decisions"] += 1
        return True

    def run_pop(self, r, c):
        run = self.runs[r]
        run.slots.popleft()
        run.count -= 1
        if run.count > 0:
            run.refill_from = c - 1
            return
        run.tail = None
        if run.desc_pages:
            self.give_pages(run.desc_pages)
            run.desc_pages = 0
        run.chain_index = run.chain_read = 0

    # -------------------------------------------------------------------------
    # First merge
    # -------------------------------------------------------------------------

    def place_held(self, c, direct_take):
        """Placement of the head picked in the cycle before."""
        self.pop_place_next = [False] * NUM_PORTS
        hold = self.hold
        self.held_port = hold.port if hold is not None else None
        self.placed_port = None
        if hold is not None and self.spill_mode and direct_take != hold.port:
            self.place(hold, c)

    def pick(self, c, direct_take):
        """Pick of the oldest usable head, placed in the next cycle."""
        policy = self.policy
        hold = self.hold
        self.hold = None
        stalled = self.stalled()
        if policy.absorb == "burst":
            idle = not any(r.open for r in self.runs) and all(e.level() <= WATERMARK for e in self.engines)
            if stalled or idle:
                self.absorbing = True
            if not self.absorbing and not stalled:
                return
        if not self.spill_mode:
            return
        if self.shedding and not stalled and not (policy.shed_low == "place" and self.low_count >= policy.shed_hold):
            return
        pick = None
        for p in range(NUM_PORTS):
            fifo = self.fifos[p]
            packet = fifo.head_before
            if packet is None or fifo.popped_at >= c - 1 or self.pop_place[p] or self.pop_win[p]:
                continue
            if direct_take == p or (hold is not None and hold.port == p) or self.pop_place_next[p]:
                continue
            if policy.pick_yields and p == self.about_to_win(c):
                continue
            engine = self.engines[p]
            if policy.place_when == "any" or stalled:
                usable = True
            elif policy.place_when == "stalled":
                usable = False
            elif engine.fill_level(c) > policy.urgent_level:
                usable = True
            elif policy.place_when == "half":
                usable = engine.half_seen(c, HALF_SEEN_MERGE) >= packet.half_end
            else:
                usable = False
            if usable and policy.place_ahead and not stalled:
                usable = self.older_candidates(packet) >= policy.place_ahead
            if usable and (pick is None or packet.timestamp < pick.timestamp):
                pick = packet
        self.hold = pick

    def older_candidates(self, packet):
        """Candidates of the second merge older than a head, which win before it."""
        older = [q for q in self.cand_run if q is not None and q.timestamp < packet.timestamp]
        for p, fifo in enumerate(self.fifos):
            if p != packet.port:
                older += [q for q in (self.cand_fifo[p], fifo.next) if q is not None and q.timestamp < packet.timestamp]
        return len(older)

    def about_to_win(self, c):
        """Port whose head is the oldest candidate while a decision is due next cycle."""
        if self.winner_next is not None or (self.winner is not None and self.sending is not None):
            return None
        if self.sending is not None and self.sending.remaining > 6:
            return None
        best = None
        for packet in self.cand_run:
            if packet is not None and (best is None or packet.timestamp < best.timestamp):
                best = packet
        port = None
        for p in range(NUM_PORTS):
            packet = self.cand_fifo[p]
            if packet is not None and (best is None or packet.timestamp < best.timestamp):
                best = packet
                port = p
        return port

    def place(self, packet, c):
        policy = self.policy
        p = packet.port
        engine = self.engines[p]
        fits = [run for run in self.runs if run.open and run.tail <= packet.timestamp]
        if fits:
            run = max(fits, key=lambda r: (r.tail, -r.index))
        else:
            free = [run for run in self.runs if not run.open]
            if not free:
                self.findings["placement_no_run"] += 1
                return
            run = free[0]
        pages = -(-packet.beats // PAGE_BEATS)
        direct = run.chain_empty() and not run.inflight and run.claim() < PREFETCH_DEPTH
        needs_page = not direct and run.chain_index % PAGE_BEATS == 0
        if self.free_pages < pages + policy.page_reserve + needs_page:
            if not self.stalled():
                self.absorbing = False
            return
        if c < self.spare_ready[p] or not engine.order_room():
            return
        if not direct and (len(self.desc_queue) >= DESC_QUEUE or (needs_page and c < self.desc_spare_ready)):
            return

        self.take_pages(pages + needs_page)
        packet.pages = pages
        packet.written = [None] * packet.beats
        packet.placed = c
        self.spare_ready[p] = c + SPARE_REFILL
        run.count += 1
        run.tail = packet.timestamp
        if direct:
            run.inserts.append((c + 1, packet))
        else:
            if needs_page:
                run.desc_pages += 1
                self.desc_spare_ready = c + SPARE_REFILL
            self.desc_queue.append((c + 1, run, run.chain_index, packet))
            run.queued += 1
            run.chain_index += 1
        engine.pushes.append(Entry("copy", packet))
        self.pop_place_next[p] = True
        self.placed_port = p
        self.counts["placements"] += 1
        self.most_runs = max(self.most_runs, sum(r.open for r in self.runs))

    # -------------------------------------------------------------------------
    # Streamer
    # -------------------------------------------------------------------------

    def stream(self, c, alive, bank_taken):
        for engine in self.engines:
            while engine.answers and engine.answers[0][0] <= c:
                _, kind, packet, beat = engine.answers.popleft()
                self.take_answer(kind, packet, beat, engine.port)

        sending = self.sending
        winner = self.winner

        # Conversion requests
        if self.policy.convert_when == "credit":
            asking = alive >= CREDITS
        else:
            asking = self.stalled() or alive >= CREDITS
        if asking:
            ports = []
            if sending is not None and not sending.waiting and sending.source(sending.beat) == "live":
                ports.append(sending.packet.port)
            if winner is not None and winner[1] is None and not winner[0].converted:
                ports.append(winner[0].port)
            for p in ports:
                if not self.convert_wait[p] and self.wants_conversion(p, alive):
                    self.convert_wait[p] = True
                    self.engines[p].convert_at = c + REQUEST_DELAY

        # Take the read port back once credit returns
        if (self.policy.take_back and sending is not None and alive < CREDITS and sending.converted
                and not sending.take_back and not sending.waiting):
            sending.take_back = True
            sending.waiting = True
            self.engines[sending.packet.port].takeovers.append((c + REQUEST_DELAY, sending.packet))

        if sending is None:
            if winner is not None:
                self.take_winner(c)
                return "taking winner"
            return "no winner: " + (self.decision_reason or "decided this cycle")
        if alive >= CREDITS:
            return "no credit"
        if c < self.stream_hold:
            return "takeover answer"

        # Readiness of the next pair
        packet = sending.packet
        beat = sending.beat
        single = beat + 1 == packet.beats
        kind = sending.source(beat)
        if kind == "page":
            written = packet.written
            if self.policy.takeover_at == "reach" and not packet.takeover_sent:
                self.request_at_copy_front(c, sending)
            for b in (beat,) if single else (beat, beat + 1):
                if written is None or written[b] is None or written[b] > c - FILL_SEEN:
                    return "takeover answer" if sending.waiting else "page fill"
            banks = [beat % NUM_BANKS] if single else [beat % NUM_BANKS, (beat + 1) % NUM_BANKS]
        else:
            engine = self.engines[packet.port]
            if sending.waiting:
                return "takeover answer"
            if self.convert_wait[packet.port]:
                return "conversion"
            banks = []
            if not single:
                address = packet.start + beat + 1
                if not engine.has_half(address, c):
                    return "half copy"
                slot = (address >> 1) % STORE_SLOTS
                if engine.store[slot] != address:
                    self.findings["store_mismatch"] += 1
                banks = [slot % NUM_BANKS]
            engine.strobe_next = (packet, beat)

        # Issue
        for bank in banks:
            bank_taken[bank] = "stream"
        last = sending.remaining <= 2
        sending.beat = min(beat + 2, packet.beats)
        self.issued += 1
        self.output.append((c + OUTPUT_LATENCY, packet, last))
        if kind == "page" and packet.pages and sending.beat % PAGE_BEATS == 0 and not last:
            packet.pages -= 1
            self.give_pages(1)
        if last:
            if packet.pages:
                self.give_pages(packet.pages)
                packet.pages = 0
            self.sending = None
            if self.winner is not None:
                self.take_winner(c)
        return None

    @staticmethod
    def written_prefix(packet):
        written = packet.written or []
        count = 0
        while count < len(written) and written[count] is not None:
            count += 1
        return count

    def request_at_copy_front(self, c, sending):
        # The copy goes on while the stream reads pages ahead of it, and the takeover is
        # asked for only once the stream comes within the margin of the first unwritten beat.
        packet = sending.packet
        written = packet.written
        reach = min(sending.beat + self.policy.takeover_margin, packet.beats)
        if written is not None and all(written[b] is not None for b in range(sending.beat, reach)):
            return
        self.engines[packet.port].takeovers.append((c + REQUEST_DELAY, packet))
        packet.takeover_sent = True
        sending.waiting = True

    def wants_conversion(self, port, alive):
        if self.policy.convert_when == "credit" or self.stalled():
            return True
        if self.policy.convert_when == "room":
            # At once only when the room, arriving packet counted, cannot cover the wait. A
            # shedding port drops instead, so only a long wait converts.
            short = FIFO_BEATS - self.engines[port].fill_level(self.cycle) < ROOM_COVER and not self.shedding
            return alive >= CREDITS and (self.credit_out >= HELD_CYCLES or short)

        # A single refused beat does not count, because a converted packet leaves at the copy rate.
        urgent = self.engines[port].level() > WATERMARK
        return alive >= CREDITS and (self.credit_out >= HELD_CYCLES or urgent)

    def take_winner(self, c):
        packet, run = self.winner
        self.winner = None
        from_pages = run is not None or packet.converted
        self.sending = Sending(packet, from_pages)
        if self.policy.takeover_at == "reach" and not packet.takeover_sent and \
                self.written_prefix(packet) >= self.policy.reach_from:
            self.sending.waiting = False
        elif from_pages and not packet.takeover_sent:
            self.engines[packet.port].takeovers.append((c + REQUEST_DELAY, packet))
            packet.takeover_sent = True
        if packet.early_answer is not None:
            self.apply_answer(self.sending, packet.early_answer)

    def apply_answer(self, sending, beat):
        sending.waiting = False
        if beat < sending.packet.beats:
            sending.set_from(beat, "live")
            self.stream_hold = self.cycle + self.policy.answer_wait

    def take_answer(self, kind, packet, beat, port):
        sending = self.sending
        if kind in ("convert", "refused"):
            self.convert_wait[port] = False
        if kind == "refused":
            return
        if kind == "convert":
            if sending is not None and sending.packet is packet:
                sending.set_from(beat, "page")
                sending.converted = True
                sending.take_back = False
                self.stream_hold = self.cycle + self.policy.answer_wait
            elif self.winner is not None and self.winner[0] is packet:
                packet.converted = True
            else:
                raise AssertionError(f"conversion of {packet}, which is neither sent nor won")
            return
        # A take-back can be answered after its packet has left, and its tag then matches nothing.
        if sending is not None and sending.packet is packet:
            self.apply_answer(sending, beat)
        elif self.winner is not None and self.winner[0] is packet:
            packet.early_answer = beat
        else:
            self.counts["stale_answers"] += 1

    # -------------------------------------------------------------------------
    # Bank arbiter
    # -------------------------------------------------------------------------

    def arbitrate(self, c, bank_taken):
        request = self.request
        if request is not None:
            run = self.runs[request]
            bank = run.chain_read % NUM_BANKS
            if bank_taken[bank] is None:
                bank_taken[bank] = "prefetch"
                run.inflight.append((c + PREFETCH_RETURN, run.chain.popleft()))
                run.chain_read += 1
                if run.chain_read % PAGE_BEATS == 0 and run.desc_pages:
                    run.desc_pages -= 1
                    self.give_pages(1)
                if run.chain_empty() and run.chain_read == run.chain_index:
                    if run.desc_pages:
                        self.give_pages(run.desc_pages)
                        run.desc_pages = 0
                    run.chain_index = run.chain_read = 0
                self.request = None

        if self.desc_queue and self.desc_queue[0][0] <= c:
            _, run, index, packet = self.desc_queue[0]
            bank = index % NUM_BANKS
            if bank_taken[bank] is None:
                bank_taken[bank] = "descriptor"
                self.desc_queue.popleft()
                run.queued -= 1
                run.chain.append(packet)

        wants = [engine.write_request(c) for engine in self.engines]
        if self.policy.write_order == "free" or self.policy.urgent_writes == "first":
            self.arbitrate_engines(c, bank_taken)
            return
        if self.policy.engine_turn == "bank":
            for bank in range(NUM_BANKS):
                if bank_taken[bank] is not None:
                    continue
                for k in range(NUM_PORTS):
                    p = (self.bank_turn[bank] + k) % NUM_PORTS
                    if wants[p] == bank:
                        bank_taken[bank] = self.engines[p].write_granted(c)
                        self.bank_turn[bank] = (p + 1) % NUM_PORTS
                        break
            return
        order = [(self.rotate + k) % NUM_PORTS for k in range(NUM_PORTS)]
        if self.policy.sending_writes_first and self.sending is not None:
            sent = self.sending.packet
            order.sort(key=lambda p: not (self.engines[p].buffer and self.engines[p].buffer[0][3] is not None
                                          and self.engines[p].buffer[0][3].packet is sent))
        for p in order:
            bank = wants[p]
            if bank is not None and bank_taken[bank] is None:
                bank_taken[bank] = self.engines[p].write_granted(c)
        self.rotate = (self.rotate + 1) % NUM_PORTS

    def arbitrate_engines(self, c, bank_taken):
        # Each engine writes at most one beat a cycle. Urgent whole copies go first
        # when the policy says so, then the engines in turn.
        order = [(self.rotate + k) % NUM_PORTS for k in range(NUM_PORTS)]
        self.rotate = (self.rotate + 1) % NUM_PORTS
        if self.policy.urgent_writes == "first":
            order.sort(key=lambda p: not self.engines[p].urgent_whole(c))
        if self.policy.sending_writes_first and self.sending is not None:
            sent = self.sending.packet
            order.sort(key=lambda p: not any(item[3] is not None and item[3].packet is sent
                                             for item in self.engines[p].buffer))
        for p in order:
            engine = self.engines[p]
            for bank, index in engine.write_choices():
                if bank_taken[bank] is None:
                    bank_taken[bank] = engine.write_granted(c, index)
                    break

    # -------------------------------------------------------------------------
    # Prefetcher
    # -------------------------------------------------------------------------

    def prefetch(self, c):
        for run in self.runs:
            while run.inflight and run.inflight[0][0] <= c:
                run.slots.append(run.inflight.popleft()[1])
            while run.inserts and run.inserts[0][0] <= c:
                run.slots.append(run.inserts.popleft()[1])
        if self.request is not None:
            return
        best = None
        for run in self.runs:
            if not run.chain:
                continue
            claim = run.claim()
            if claim >= PREFETCH_DEPTH:
                continue
            key = (claim > 1, run.index)
            if best is None or key < best:
                best = key
        if best is not None:
            self.request = best[1]

    # -------------------------------------------------------------------------
    # Registers at the clock edge
    # -------------------------------------------------------------------------

    def shed_state(self, c, ready, accepted):
        """Continuing overload: no placement while tx_tready is high."""
        policy = self.policy
        if policy.shed == "never":
            return
        over = any(e.fill_level(c) > WATERMARK for e in self.engines)
        if policy.shed == "pressure":
            levels = [e.fill_level(c) if policy.shed_level == "fill" else e.level() for e in self.engines]
            filling = any(level > policy.shed_mark for level in levels)
            if policy.shed_low == "neutral" and not ready:
                if self.low_count + 1 >= policy.shed_hold:
                    # A held refusal starts a stall: the spill takes packets again, and the count restarts
                    self.saturated = 0
                    self.quiet = 0
                    if self.shedding:
                        self.shedding = False
                        self.shed_from.append(("end", c))
                return
            if policy.shed_low == "neutral":
                pressed = (accepted and filling) or over
            else:
                pressed = not ready or (accepted and filling) or over
            if policy.offer_mark:
                # Arriving beats cross with the written pointer, COMMIT_VISIBLE cycles late
                self.offer_history.append(sum(ingress.offered for ingress in self.ingress))
                arrived = self.offer_history[-1] - self.offer_history[-2]
                self.offer_history.popleft()
                self.offer = min(255, max(0, self.offer + arrived - 2))
                pressed = self.offer > policy.offer_mark or (pressed and self.shedding and filling)
            if not policy.stall_pressed and not ready and self.low_count >= STALL_CYCLES:
                pressed = False

        else:
            pressed = accepted
        self.saturated = self.saturated + 1 if pressed else 0
        if policy.shed == "pressure":
            self.quiet = 0 if pressed else self.quiet + 1
        else:
            self.quiet = 0 if over else self.quiet + 1
        if self.shedding:
            if self.quiet >= policy.shed_quiet or (policy.shed != "pressure" and self.low_count > STALL_CYCLES):
                self.shedding = False
                self.saturated = 0
                self.shed_from.append(("end", c))
            return
        enter = False
        if policy.shed in ("saturated", "pressure"):
            enter = self.saturated >= policy.shed_cycles
        elif not ready:
            return
        elif policy.shed == "drop":
            # Drop seen through the counter crossing
            seen = [packet for ingress in self.ingress for packet in ingress.drops
                    if packet.drop_cycle == c - ROOM_DELAY]
            enter = bool(seen) and all(r[2] >= self.room_pages for r in self.record[-16:])
        if enter:
            self.shedding = True
            self.shed_from.append(("start", c))

    def clock(self, c, ready, accepted=False):
        # Winner register
        if self.winner_next is not None:
            self.winner = self.winner_next
            self.winner_fresh = self.winner_next
            self.winner_next = None

        # FIFO heads and their candidates, the next head after a pop
        for p in range(NUM_PORTS):
            fifo = self.fifos[p]
            pop = self.pop_place[p] or self.pop_win[p]
            before = fifo.head
            fifo.clock(pop, c)
            if pop and self.pop_place[p] and self.policy.placed_pop_blocks:
                self.cand_fifo[p] = None
                self.cand_stale[p] = before
                self.stale_more[p] = fifo.head is None
            elif pop:
                # A popped head blocks only while a visible entry is still on its way to the
                # head register. A packet not yet visible is covered by the ordering distance.
                loading = fifo.head_index < len(fifo.visible)
                blocking = fifo.head is None and (loading or self.policy.stale_until_head)
                blocking = blocking and (self.policy.win_pop_blocks or self.policy.stale_until_head)
                self.cand_fifo[p] = fifo.head
                self.cand_stale[p] = before if blocking else None
            elif self.stale_more[p]:
                self.stale_more[p] = False
            elif before is not None:
                self.cand_fifo[p] = before
                self.cand_stale[p] = None
            else:
                self.cand_fifo[p] = None
                if not self.policy.stale_until_head and c >= fifo.popped_at + STALE_HOLD:
                    self.cand_stale[p] = None
        self.pop_place = self.pop_place_next
        self.pop_win = [False] * NUM_PORTS

        # Run heads and refill time
        for r, run in enumerate(self.runs):
            self.cand_run[r] = run.slots[0] if run.slots else None
            if run.refill_from is not None and self.cand_run[r] is not None:
                refill = c + 1 - run.refill_from
                self.max_refill = max(self.max_refill, refill)
                if refill > 6:
                    self.counts["refills_over_6"] += 1
                run.refill_from = None

        self.shed_state(c, ready, accepted)

        # Spill mode
        over = any(e.fill_level(c) > WATERMARK for e in self.engines)
        enter = over or self.low_count > STALL_CYCLES
        placed = any(self.pop_place)
        self.spill_mode = enter or (self.spill_mode and (any(r.open for r in self.runs) or placed))
        self.low_count = 0 if ready else self.low_count + 1

        # Engines, and pointers for the rx side
        for p, engine in enumerate(self.engines):
            engine.clock(c)
            self.release_history[p].append(engine.pos)
            self.desc_history[p].append(engine.released_descs)
            self.written_history[p].append(self.ingress[p].in_progress())

    # -------------------------------------------------------------------------
    # Run to the end of traffic and drain
    # -------------------------------------------------------------------------

    def run(self, tail=20000):
        end = self.traffic_end()
        while self.cycle < end + tail:
            self.step()
            if self.cycle > end and self.done():
                break
        return self

    def done(self):
        return (all(e.index >= len(e.packets) for e in self.ingress)
                and all(not f.pending and f.head is None for f in self.fifos)
                and self.sending is None and self.winner is None and not self.output
                and not any(r.open for r in self.runs))


# -----------------------------------------------------------------------------
# Figures over a window of cycles
# -----------------------------------------------------------------------------

def window_figures(core, first, last):
    record = core.record[first:last + 1]
    cycles = len(record)
    ready = sum(1 for r in record if r[0])
    beats = sum(1 for r in record if r[1])
    banks = [[0] * len(BANK_KINDS) for _ in range(NUM_BANKS)]
    ports = [[0] * len(PORT_KINDS) for _ in range(NUM_PORTS)]
    store_sum = [0] * NUM_PORTS
    store_max = [0] * NUM_PORTS
    used_sum = 0
    used_max = 0
    free_min = EMPTY_PAGES
    decisions = 0
    runs_max = 0
    bubbles = Counter()
    for offset, (rdy, acc, free, taken, uses, store, runs, decided, _) in enumerate(record):
        for bank, kind in enumerate(taken):
            if kind is not None:
                banks[bank][BANK_KINDS.index(kind)] += 1
        for port, kind in enumerate(uses):
            if kind is not None:
                ports[port][PORT_KINDS.index(kind)] += 1
        for port in range(NUM_PORTS):
            store_sum[port] += store[port]
            store_max[port] = max(store_max[port], store[port])
        used_sum += EMPTY_PAGES - free
        used_max = max(used_max, EMPTY_PAGES - free)
        free_min = min(free_min, free)
        decisions += decided
        runs_max = max(runs_max, runs)
        if rdy and not acc:
            issue = first + offset - OUTPUT_LATENCY
            bubbles[core.record[issue][8] if issue >= 0 else "start"] += 1
    cycles = max(cycles, 1)
    return {
        "first": first, "last": last, "cycles": len(record), "ready": ready, "beats": beats,
        "rate": beats / ready if ready else 0.0,
        "banks": [[count / cycles for count in bank] for bank in banks],
        "ports": [[count / cycles for count in port] for port in ports],
        "store_mean": [total / cycles for total in store_sum], "store_max": store_max,
        "pages_mean": used_sum / cycles, "pages_max": used_max, "free_min": free_min,
        "decisions": decisions / cycles, "runs_max": runs_max, "bubbles": bubbles,
    }


def drop_figures(core):
    drops = [packet for ingress in core.ingress for packet in ingress.drops]
    with_room = []
    for packet in drops:
        first = max(0, packet.drop_cycle - 16)
        if min(r[2] for r in core.record[first:packet.drop_cycle + 1]) >= core.room_pages:
            with_room.append(packet)
    return drops, with_room


def order_figures(core):
    """Largest overtaking lag and the pairs that break the ordering rule.

    The lag is taken from the older packet's commit (its last ingress beat) to
    the decision of a newer packet of another port that left before it.
    """
    departures = core.departures
    beat_cycles = core.beat_cycles
    marks = []
    previous = None
    for packet in departures:
        mark = None
        if previous is not None and packet.egress_index >= previous + 8:
            mark = beat_cycles[packet.egress_index - previous - 8]
        marks.append(mark)
        previous = packet.egress_beats
    worst_lag = None
    over_distance = 0
    violations = []
    for position, packet in enumerate(departures):
        for earlier in range(position - 1, -1, -1):
            other = departures[earlier]
            if other.decided < packet.commit_cycle:
                break
            if other.port != packet.port and other.timestamp > packet.timestamp:
                lag = other.decided - packet.commit_cycle
                worst_lag = lag if worst_lag is None else max(worst_lag, lag)
                over_distance += lag > ORDER_DISTANCE
                break

        # Older packet committed D cycles before beat R
        threshold = packet.commit_unit + ORDER_DISTANCE * CORE_UNITS
        for earlier in range(position - 1, -1, -1):
            mark = marks[earlier]
            if mark is None or (mark + 1) * CORE_UNITS < threshold:
                break
            other = departures[earlier]
            if other.port != packet.port and other.timestamp > packet.timestamp:
                violations.append((packet, other))
                break
    return worst_lag, over_distance, violations


def longest_streak(core, port):
    best = 0
    streak = 0
    for packet in core.departures:
        streak = streak + 1 if packet.port == port else 0
        best = max(best, streak)
    return best


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def always_ready(cycle, core):
    return True


def port_schedule(lengths, gaps=None):
    gaps = gaps or [0] * len(lengths)
    return [(beats_of(length), gap) for length, gap in zip(lengths, gaps)]


def imix_lengths(rng, rx_cycles):
    lengths = []
    total = 0
    while total < rx_cycles:
        length = rng.choices((64, 594, 1518), weights=(7, 4, 1))[0]
        lengths.append(length)
        total += beats_of(length)
    return lengths


def rx_cycles_for(core_cycles):
    return core_cycles * CORE_UNITS // RX_UNITS


class StallUntilFull:
    """tx_tready low until the spill is nearly full, high from a while after."""

    def __init__(self, settle=150):
        self.settle = settle
        self.full_at = None
        self.rise = None

    def __call__(self, cycle, core):
        if self.rise is None:
            if core.free_pages < core.room_pages:
                self.full_at = cycle
                self.rise = cycle + self.settle
            return False
        return cycle >= self.rise


def case_steady_64b(policy, length=6000, seed=1):
    count = rx_cycles_for(length) // 4
    traffic = [port_schedule([64] * count) for _ in range(NUM_PORTS)]
    core = Core(traffic, always_ready, policy).run()
    first = core.departures[0].first_accept
    windows = [("steady_64b_egress_beats_per_cycle", first, core.traffic_end(), True)]
    return core, windows, {}


def refusing_ready(cycle, core):
    return cycle % 20 != 19


def case_refusals(policy, length=6000, seed=1):
    # Continuing overload with the writer refusing one beat in twenty
    count = rx_cycles_for(length) // 4
    traffic = [port_schedule([64] * count) for _ in range(NUM_PORTS)]
    core = Core(traffic, refusing_ready, policy).run()
    first = core.departures[0].first_accept
    windows = [("overload_refusals_egress_beats_per_cycle", first, core.traffic_end(), True)]
    return core, windows, {}


def case_imix(policy, length=9000, seed=1):
    rng = random.Random(seed)
    traffic = [port_schedule(imix_lengths(rng, rx_cycles_for(length))) for _ in range(NUM_PORTS)]
    ready = StallUntilFull()
    core = Core(traffic, ready, policy).run()
    rise = ready.rise
    backlog = [p for p in core.packets() if p.copy_done is not None and p.copy_done < rise]
    drain_end = max(p.last_accept for p in backlog)
    windows = [("egress_beats_per_cycle", rise, drain_end, True),
               ("steady_egress_beats_per_cycle", drain_end + 1, core.traffic_end(), True)]
    extra = {"stall until": ready.full_at, "tx_tready high from": rise, "backlog packets": len(backlog)}
    return core, windows, extra


def case_mixed(policy, length=6000, seed=1):
    rx = rx_cycles_for(length)
    traffic = [port_schedule([64] * (rx // 4))]
    traffic += [port_schedule([1518] * (rx // 95)) for _ in range(3)]
    core = Core(traffic, always_ready, policy).run()

    # Overload starts once every port has committed a packet
    loaded = max(ingress.packets[0].visible_cycle for ingress in core.ingress)
    first = min(p.first_accept for p in core.departures if p.first_accept >= loaded)
    windows = [("steady_one_port_egress_beats_per_cycle", first, core.traffic_end(), True)]
    return core, windows, {"longest run of port 0 wins": longest_streak(core, 0)}


def case_long_oldest(policy, length=1200, seed=1):
    rx = rx_cycles_for(length)
    traffic = [port_schedule([64] * 4 + [1518], [20, 20, 20, 20, 20])]
    for port in range(1, NUM_PORTS):
        count = rx // 44
        traffic.append(port_schedule([64] * count, [40] * count))
    core = Core(traffic, always_ready, policy).run()
    long = core.ingress[0].packets[-1]
    span = long.last_accept - long.first_accept + 1
    older = [p for p in core.packets() if p.accepted and p.timestamp < long.timestamp
             and (p.decided is None or p.decided > long.commit_cycle + COMMIT_VISIBLE)]
    extra = {
        "long packet": f"{long.egress_beats} beats in {span} cycles, {long.egress_beats / span:.3f} a cycle",
        "commit to decision": long.decided - long.commit_cycle,
        "won from": long.won_from,
        "older packets left after its commit": len(older),
    }
    first = core.departures[0].first_accept
    windows = [("light_load_egress_beats_per_cycle", first, core.traffic_end(), False)]
    return core, windows, extra


def case_long_burst(policy, length=None, seed=1, bursts=3):
    traffic = []
    for port in range(NUM_PORTS):
        lengths = []
        gaps = []
        for burst in range(bursts):
            lengths += [1518] + [64] * 40
            gaps += [0 if burst == 0 else 400] + [0] * 40
        traffic.append(port_schedule(lengths, gaps))
    core = Core(traffic, always_ready, policy, phases=[0, 1, 2, 3]).run()
    first = core.departures[0].first_accept
    windows = [("burst_egress_beats_per_cycle", first, core.traffic_end(), False)]
    return core, windows, {}


def case_long_waits(policy, length=None, seed=1):
    # Port 0 sends three 1,518 B packets at once behind the other ports' long packets,
    # so its first one waits while the second arrives into too little room.
    traffic = [port_schedule([1518] * 3, [10, 0, 0])]
    for port in range(1, NUM_PORTS):
        count = 60
        traffic.append(port_schedule([1518] + [64] * count, [0] + [8] * count))
    core = Core(traffic, always_ready, policy).run()
    first = core.departures[0].first_accept
    waiting = core.ingress[0].packets[0]
    extra = {
        "port 0 first packet": f"commit {waiting.commit_cycle}, placed {waiting.placed}, decided {waiting.decided}",
        "port 0 drops": len(core.ingress[0].drops),
    }
    windows = [("long_waits_egress_beats_per_cycle", first, core.traffic_end(), False)]
    return core, windows, extra


def busy_schedule(lengths, load, rx_cycles):
    """Packets of the given lengths in turn, spaced so that four ports fill the egress to load."""
    duty = load * 2 * RX_UNITS / CORE_UNITS / NUM_PORTS
    schedule = []
    rx = 0.0
    sent = 0
    while rx < rx_cycles:
        beats = beats_of(lengths[len(schedule) % len(lengths)])
        rx += beats / duty
        gap = round(rx) - sent - beats
        schedule.append((beats, max(gap, 0)))
        sent += beats + max(gap, 0)
    return schedule


def case_busy_burst(policy, length=1000, seed=1, load=0.9, lengths=(64, 594, 64, 1518, 64, 594)):
    # The egress is kept busy below its rate for longer than shed_cycles, and the
    # ports then burst as in long_burst.
    rx = rx_cycles_for(length)
    traffic = []
    for port in range(NUM_PORTS):
        turn = lengths[port:] + lengths[:port]
        schedule = busy_schedule(turn, load, rx)
        schedule += port_schedule([1518] + [64] * 40)
        traffic.append(schedule)
    core = Core(traffic, always_ready, policy, phases=[0, 1, 2, 3]).run()
    first = core.departures[0].first_accept
    burst = min(ingress.packets[-41].timestamp // CORE_UNITS for ingress in core.ingress)
    extra = {
        "burst from": burst,
        "shed state": core.shed_from[:6],
    }
    windows = [("busy_egress_beats_per_cycle", first, burst, False)]
    return core, windows, extra


E2_BURST_PACKETS = 24        # 64 B packets behind the 1,518 B one that the spill takes without a drop
BUSY_BURST_PACKETS = 8       # the same after 1,000 cycles of a busy egress


def case_e2_burst(policy, length=None, seed=1, count=E2_BURST_PACKETS, busy=False):
    # Four ports start a 1,518 B packet together, then back-to-back 64 B packets
    traffic = []
    for port in range(NUM_PORTS):
        schedule = []
        if busy:
            lengths = (64, 594, 64, 1518, 64, 594)
            schedule = busy_schedule(lengths[port:] + lengths[:port], 0.9, rx_cycles_for(1000))
        schedule += port_schedule([1518] + [64] * count)
        traffic.append(schedule)
    core = Core(traffic, always_ready, policy, phases=[0, 1, 2, 3]).run()
    first = core.departures[0].first_accept
    windows = [("e2_burst_egress_beats_per_cycle", first, core.traffic_end(), False)]
    return core, windows, {"64 B packets behind the long one": count}


class StallBetween:
    """tx_tready low from one cycle to another."""

    def __init__(self, start, end):
        self.start = start
        self.end = end

    def __call__(self, cycle, core):
        return not self.start <= cycle < self.end


def case_stall_in_overload(policy, length=3000, seed=1, start=1000, cycles=300):
    # Continuing 64 B overload, then a stall: the spill must take packets at once
    count = rx_cycles_for(length) // 4
    traffic = [port_schedule([64] * count) for _ in range(NUM_PORTS)]
    core = Core(traffic, StallBetween(start, start + cycles), policy).run()
    stall_drops = [packet for ingress in core.ingress for packet in ingress.drops
                   if start <= packet.drop_cycle < start + cycles]
    windows = [("stall_in_overload_egress_beats_per_cycle", start + cycles, core.traffic_end(), False)]
    return core, windows, {"drops in the stall": len(stall_drops)}


def case_stall_at_load(policy, length=2000, seed=1, start=200, cycles=200):
    # Two ports of 1,518 B packets half a packet apart, 73% of the egress, and one stall
    traffic = [port_schedule([1518] * (length // 130 + 1), [48] + [0] * (length // 130)),
               port_schedule([1518] * (length // 130 + 1)), [], []]
    core = Core(traffic, StallBetween(start, start + cycles), policy).run()
    windows = [("stall_at_load_egress_beats_per_cycle", start + cycles, core.traffic_end(), False)]
    return core, windows, {}


def case_busy_e2_burst(policy, length=None, seed=1):
    return case_e2_burst(policy, count=BUSY_BURST_PACKETS, busy=True)


CASES = {
    "steady_64b": case_steady_64b,
    "imix": case_imix,
    "mixed": case_mixed,
    "long_oldest": case_long_oldest,
    "long_burst": case_long_burst,
    "long_waits": case_long_waits,
    "busy_burst": case_busy_burst,
    "refusals": case_refusals,
    "e2_burst": case_e2_burst,
    "busy_e2_burst": case_busy_e2_burst,
    "stall_in_overload": case_stall_in_overload,
    "stall_at_load": case_stall_at_load,
}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def run_case(name, policy=None, **options):
    core, windows, extra = CASES[name](policy or DEFAULT_POLICY, **options)
    figures = [(label, window_figures(core, first, last), must) for label, first, last, must in windows]
    drops, with_room = drop_figures(core)
    lag, over_distance, violations = order_figures(core)
    return {
        "name": name, "core": core, "windows": figures, "extra": extra,
        "drops": len(drops), "drops_with_room": len(with_room),
        "first_drop_with_room": with_room[0] if with_room else None,
        "worst_lag": lag, "over_distance": over_distance, "violations": len(violations),
        "first_violation": violations[0] if violations else None,
    }


def format_result(result):
    core = result["core"]
    lines = [f"case {result['name']}"]
    for key, value in result["extra"].items():
        lines.append(f"  {key:<38} {value}")
    for label, figure, must in result["windows"]:
        lines.append(f"  {label:<38} {figure['beats']} beats / {figure['ready']} cycles "
                     f"= {figure['rate']:.4f}  (cycles {figure['first']} to {figure['last']})")
        lines.append(f"    {'bank slots a cycle':<36} " + "  ".join(f"{k:>10}" for k in BANK_KINDS))
        for bank in range(NUM_BANKS):
            lines.append(f"    {'bank ' + str(bank):<36} "
                         + "  ".join(f"{v:10.3f}" for v in figure["banks"][bank]))
        lines.append(f"    {'FIFO read port a cycle':<36} " + "  ".join(f"{k:>10}" for k in PORT_KINDS)
                     + f"  {'store mean':>10}  {'store max':>9}")
        for port in range(NUM_PORTS):
            lines.append(f"    {'port ' + str(port):<36} "
                         + "  ".join(f"{v:10.3f}" for v in figure["ports"][port])
                         + f"  {figure['store_mean'][port]:10.1f}  {figure['store_max'][port]:9d}")
        lines.append(f"    {'run pages used, mean and max':<36} {figure['pages_mean']:.1f}, {figure['pages_max']}"
                     f"  (least left {figure['free_min']} of {EMPTY_PAGES})")
        lines.append(f"    {'decisions a cycle':<36} {figure['decisions']:.3f}")
        lines.append(f"    {'most runs open':<36} {figure['runs_max']}")
        if figure["bubbles"]:
            causes = ", ".join(f"{cause} {count}" for cause, count in figure["bubbles"].most_common())
            lines.append(f"    {'cycles without a beat, by cause':<36} {causes}")
    lines.append(f"  {'drops (with spill room)':<38} {result['drops']} ({result['drops_with_room']})")
    lines.append(f"  {'most runs open':<38} {core.most_runs}")
    lines.append(f"  {'placements, decisions':<38} {core.counts['placements']}, {core.counts['decisions']}")
    lines.append(f"  {'takeovers, conversions, refusals':<38} {core.counts['takeovers']}, "
                 f"{core.counts['conversions']}, {core.counts['refusals']}")
    lines.append(f"  {'longest refill (over 6)':<38} {core.max_refill} ({core.counts['refills_over_6']})")
    lag = result["worst_lag"]
    if lag is None:
        lines.append(f"  {'largest overtaking lag':<38} none")
    else:
        lines.append(f"  {'largest overtaking lag':<38} {lag} cycles from commit, "
                     f"{lag - COMMIT_VISIBLE} from visibility ({result['over_distance']} over {ORDER_DISTANCE})")
    lines.append(f"  {'ordering rule violations':<38} {result['violations']}")
    found = {k: v for k, v in core.findings.items() if v}
    if found:
        lines.append(f"  {'findings':<38} " + ", ".join(f"{k} {v}" for k, v in found.items()))
    return "\n".join(lines)


def summary_table(results):
    lines = [f"{'case':<12} {'window':<38} {'rate':>7} {'drops':>6} {'room':>5} "
             f"{'runs':>5} {'takeover':>9} {'convert':>8} {'lag':>5} {'order':>6}",
             "-" * 104]
    for result in results:
        core = result["core"]
        for label, figure, _ in result["windows"]:
            lag = result["worst_lag"]
            lines.append(f"{result['name']:<12} {label:<38} {figure['rate']:7.4f} {result['drops']:6d} "
                         f"{result['drops_with_room']:5d} {core.most_runs:5d} "
                         f"{core.counts['takeovers']:9d} {core.counts['conversions']:8d} "
                         f"{'-' if lag is None else lag:>5} {result['violations']:6d}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cycle model of the Okavango-MB egress path")
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    parser.add_argument("--all", action="store_true")
    parser.add_argument("--policy-set", choices=sorted(POLICY_SETS), default="built")
    parser.add_argument("--policy", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    names = list(CASES) if args.all else (args.case or [])
    if not names:
        parser.error("give --case NAME or --all")
    policy = parse_policy(args.policy, POLICY_SETS[args.policy_set])
    print(f"policy {args.policy_set}: {policy}")
    results = []
    for name in names:
        result = run_case(name, policy, seed=args.seed)
        print(format_result(result))
        print()
        results.append(result)
    print(summary_table(results))
    failed = [r for r in results for _, figure, must in r["windows"] if must and figure["beats"] != figure["ready"]]
    failed += [r for r in results if r["drops_with_room"]]
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
