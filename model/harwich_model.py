import math
from collections import deque
from dataclasses import dataclass

# CLOCKS AND SIZES
CORE_NS = 1.25                  # default period, releases 1.0 and 1.1
TX_NS = 2.56
REF_NS = 6.4
SLOT_CYCLES = 4

MIN_FRAME = 64
NUM_LLID = 240                  # RTL default

# CONTROL CHARACTERS
IDLE = 0x07
START = 0xFB
TERMINATE = 0xFD

# BUCKET UNITS
FRACTION = 16                   # bucket and rate LSB is 1/16 byte
BURST_UNIT = 64                 # table burst fields count 64-byte units
BUCKET_FLOOR = -2048 * FRACTION
CHANNEL_FRACTION = 256          # channel rate LSB is 1/256 byte per core cycle
MAX_PICKABLE = 3

# FEC IDLE RULE
DEFICIT_PER_FRAME_WORD = 14
DEFICIT_PER_IDLE_WORD = 64


# CRC
# IEEE 802.3 clause 65 preamble CRC, bits taken least significant first as they are sent
def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xE0
            else:
                crc >>= 1
    return crc


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0xEDB88320
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def fcs_bytes(data):
    return crc32(data).to_bytes(4, "little")


# CHANNEL WORDS
def pack_word(lanes, controls):
    txd = 0
    txc = 0
    for lane, (value, is_control) in enumerate(zip(lanes, controls)):
        txd |= value << (8 * lane)
        txc |= int(is_control) << lane
    return txd, txc


def unpack_word(txd, txc):
    lanes = [(txd >> (8 * lane)) & 0xFF for lane in range(8)]
    controls = [bool((txc >> lane) & 1) for lane in range(8)]
    return lanes, controls


def idle_word():
    return pack_word([IDLE] * 8, [True] * 8)


def start_lanes(llid):
    return [START, 0x55, 0xD5, 0x55, 0x55, 0x00, llid & 0xFF]


def start_crc8(llid):
    return crc8(start_lanes(llid)[2:7])


def start_word(llid):
    lanes = start_lanes(llid) + [start_crc8(llid)]
    return pack_word(lanes, [True] + [False] * 7)


def words_in_frame(length):
    # start word, full data words, and an end word that holds the terminate
    return length // 8 + 2


def frame_words(frame, llid):
    words = [start_word(llid)]
    full = len(frame) // 8
    for index in range(full):
        words.append(pack_word(frame[8 * index:8 * index + 8], [False] * 8))

    tail = list(frame[8 * full:])
    lanes = tail + [TERMINATE] + [IDLE] * (7 - len(tail))
    controls = [False] * len(tail) + [True] * (8 - len(tail))
    words.append(pack_word(lanes, controls))
    return words


# FEC IDLE RULE
class IdleDeficit:
    def __init__(self):
        self.deficit = 0

    def idle(self, count=1):
        self.deficit = max(0, self.deficit - DEFICIT_PER_IDLE_WORD * count)

    def frame(self, words):
        self.deficit += DEFICIT_PER_FRAME_WORD * words
        count = 0
        while count == 0 or self.deficit >= DEFICIT_PER_IDLE_WORD:
            self.idle()
            count += 1
        return count


def idle_words_after(length, deficit=0):
    counter = IdleDeficit()
    counter.deficit = deficit
    count = counter.frame(words_in_frame(length))
    return count, counter.deficit


# GATE MPCPDU
GATE_DESTINATION = bytes([0x01, 0x80, 0xC2, 0x00, 0x00, 0x01])
MPCP_TYPE = 0x8808
GATE_OPCODE = 0x0002
GATE_LENGTH = 64


@dataclass
class Grant:
    start: int
    length: int
    llid: int
    channel: int

    @classmethod
    def from_word(cls, word):
        return cls(start=word & 0xFFFFFFFF,
                   length=(word >> 32) & 0xFFFF,
                   llid=(word >> 48) & 0xFF,
                   channel=(word >> 56) & 1)

    def to_word(self):
        return (self.start & 0xFFFFFFFF) | (self.length & 0xFFFF) << 32 \
            | (self.llid & 0xFF) << 48 | (self.channel & 1) << 56


def gate_mpcpdu(grant, timestamp, olt_mac, sync_time):
    body = bytearray()
    body += GATE_DESTINATION
    body += (olt_mac & (2**48 - 1)).to_bytes(6, "big")
    body += MPCP_TYPE.to_bytes(2, "big")
    body += GATE_OPCODE.to_bytes(2, "big")
    body += (timestamp & 0xFFFFFFFF).to_bytes(4, "big")
    body.append(0x01)
    body += (grant.start & 0xFFFFFFFF).to_bytes(4, "big")
    body += (grant.length & 0xFFFF).to_bytes(2, "big")
    body += (sync_time & 0xFFFF).to_bytes(2, "big")
    body += bytes(GATE_LENGTH - 4 - len(body))
    return bytes(body) + fcs_bytes(body)


def gate_words(grant, timestamp, olt_mac, sync_time):
    return frame_words(gate_mpcpdu(grant, timestamp, olt_mac, sync_time), grant.llid)


# MPCP TIME
TICK_PATTERN = (1, 0, 1, 0, 0)
SYNC_EDGES = 2


def mpcp_time_after_edges(edges, start=0):
    # edges counts ref_clk rising edges from the release of ref_rst_n
    counting = max(0, edges - SYNC_EDGES)
    periods, rest = divmod(counting, len(TICK_PATTERN))
    return (start + periods * sum(TICK_PATTERN) + sum(TICK_PATTERN[:rest])) & 0xFFFFFFFF


class MpcpTime:
    def __init__(self):
        self.edges = 0
        self.value = 0

    def edge(self, load=None):
        self.edges += 1
        if self.edges > SYNC_EDGES:
            step = TICK_PATTERN[(self.edges - SYNC_EDGES - 1) % len(TICK_PATTERN)]
            self.value = (self.value + step) & 0xFFFFFFFF
        if load is not None:
            self.value = load & 0xFFFFFFFF
        return self.value


# TIMES AFTER RESETS AND LOADS
# Edge counts of the interface note, section Times after a reset or a time load. Every edge is a rising edge, and
# "the n-th edge after t" counts only edges later than t.
READY_AFTER_RESTART = 9         # ref edges after ref_rst_n rises
REQUEST_AFTER_WRITE = 3         # ref edges after the core edge that takes a TIME_LOAD write
LOAD_AFTER_REQUEST = 4          # ref edges, the count then equals the loaded value
READY_AFTER_REQUEST = 7         # ref edges
GATE_AFTER_READY = 8            # tx edges, start word of the first GATE
VALID_AFTER_READY = 4           # core edges, STATUS bit 2 and TIME_NOW
VALID_AFTER_FALL = 3            # core edges
READ_BEFORE_RVALID = 1          # core edges from the edge that samples a read to the edge that raises rvalid
WRITE_BEFORE_BVALID = 1         # core edges from the edge that takes a write to the edge that raises bvalid
SYNC_EDGES_RESET = 2            # edges of a reset synchronizer
CHANNEL_HOLD = 128              # core cycles of the read hold after a channel or core reset
FIRST_READ_AFTER_HOLD = 17      # core edges to the first slot that can read a waiting frame
AXI_AFTER_AXI_RELEASE = 3       # axi edges
GRANT_AFTER_CORE_RELEASE = 4    # core edges
DESCRIPTOR_AFTER_CORE_RELEASE = 259


def clock_edges(period, offset, until):
    count = int((until - offset) / period) + 2
    return [offset + n * period for n in range(count) if offset + n * period <= until]


def edge_after(edges, at, count):
    later = [edge for edge in edges if edge > at]
    return later[count - 1]


def write_edge(bvalid_edge, core_edges):
    return core_edges[core_edges.index(bvalid_edge) - WRITE_BEFORE_BVALID]


def read_edge(rvalid_edge, core_edges):
    return core_edges[core_edges.index(rvalid_edge) - READ_BEFORE_RVALID]


def ready_after_restart(release, ref_edges):
    return edge_after(ref_edges, release, READY_AFTER_RESTART)


def load_edges(write_edge, ref_edges):
    """Ref edges at which time_ready falls, the count takes the loaded value and time_ready rises."""
    request = edge_after(ref_edges, write_edge, REQUEST_AFTER_WRITE)
    return (request, edge_after(ref_edges, request, LOAD_AFTER_REQUEST),
            edge_after(ref_edges, request, READY_AFTER_REQUEST))


def first_gate(ready, tx_edges):
    return edge_after(tx_edges, ready, GATE_AFTER_READY)


def core_valid_from(ready, core_edges):
    return edge_after(core_edges, ready, VALID_AFTER_READY)


def core_valid_until(fall, core_edges):
    return edge_after(core_edges, fall, VALID_AFTER_FALL)


def status_read(sampling_edge, fall, ready, core_edges):
    """STATUS bit 2 as taken by a register read at the given core edge, around a fall and a rise of time_ready."""
    if sampling_edge <= core_valid_until(fall, core_edges):
        return True
    return sampling_edge > core_valid_from(ready, core_edges)


def mpcp_time_at(at, ref_edges, release, load=None):
    """MPCP time after the last ref edge up to at, counted from the release of ref_rst_n and from a load
    (value, edge) when one is given."""
    value = 0
    edges = [edge for edge in ref_edges if release < edge <= at]
    for number, edge in enumerate(edges, start=1):
        if number > SYNC_EDGES:
            value += TICK_PATTERN[(number - SYNC_EDGES - 1) % len(TICK_PATTERN)]
        if load is not None and edge == load[1]:
            value = load[0]
    return value & 0xFFFFFFFF


def channel_hold_end(release, tx_edges, core_edges):
    synchronized = edge_after(tx_edges, release, SYNC_EDGES_RESET)
    seen = edge_after(core_edges, synchronized, 2)
    return core_edges.index(seen) + CHANNEL_HOLD


def first_read_window(release, tx_edges, core_edges):
    """Indices of the first and the last core edge at which the first read for the channel can be taken."""
    hold_end = channel_hold_end(release, tx_edges, core_edges)
    return hold_end + FIRST_READ_AFTER_HOLD, hold_end + FIRST_READ_AFTER_HOLD + 3


def first_axi_after_core_reset(release, core_edges, axi_edges):
    synchronized = edge_after(core_edges, release, SYNC_EDGES_RESET)
    return edge_after(axi_edges, synchronized, 2)


def first_axi_after_axi_reset(release, axi_edges):
    return edge_after(axi_edges, release, AXI_AFTER_AXI_RELEASE)


def first_grant_after_core_reset(release, core_edges):
    return edge_after(core_edges, release, GRANT_AFTER_CORE_RELEASE)


def first_descriptor_after_core_reset(release, core_edges):
    return edge_after(core_edges, release, DESCRIPTOR_AFTER_CORE_RELEASE)


# UNDERRUN COUNTERS
# CNT_UNDERRUN0 and CNT_UNDERRUN1 from release 1.1 count the frames of their channel that a late read cut. A frame
# ended by a core reset (its error word) or by a channel reset does not count. Both clear on a core reset and keep
# their value through a channel or ref reset.
COUNTER_MODULUS = 2**32
CUT_CAUSES = ("late read", "core reset", "channel reset")
COUNT_AFTER_ERROR_WORD = 3      # core edges after the tx edge that sends the error word, without delays
COUNT_AFTER_ERROR_WORD_SILICON = 4
COUNTING_AFTER_CORE_RESET = 16  # core cycles out of reset before a cut frame counts again


class UnderrunCounters:
    def __init__(self):
        self.values = [0, 0]

    def frame_cut(self, channel, cause="late read"):
        if cause not in CUT_CAUSES:
            raise ValueError(f"unknown cause {cause!r}")
        if cause == "late read":
            self.values[channel] = (self.values[channel] + 1) % COUNTER_MODULUS

    def core_reset(self):
        self.values = [0, 0]

    def channel_reset(self, channel):
        pass

    def ref_reset(self):
        pass

    def read(self, channel):
        return self.values[channel]


def underrun_count_edge(error_word_edge, core_edges, delays=False):
    """Core edge by which a cut frame shows in its counter."""
    count = COUNT_AFTER_ERROR_WORD_SILICON if delays else COUNT_AFTER_ERROR_WORD
    return edge_after(core_edges, error_word_edge, count)


def underrun_counting_from(release, core_edges):
    """Core edge after which a frame cut on a channel counts again, once the core has left its reset at the second
    core edge after core_rst_n rises and been out of it for 16 cycles."""
    left = edge_after(core_edges, release, SYNC_EDGES_RESET)
    return edge_after(core_edges, left, COUNTING_AFTER_CORE_RESET)


def stamp_error(stamp, time_at_port, phy_offset):
    difference = (stamp - phy_offset - time_at_port) & 0xFFFFFFFF
    return difference - 2**32 if difference >= 2**31 else difference


def stamp_within_one_tick(stamp, time_at_port, phy_offset):
    return abs(stamp_error(stamp, time_at_port, phy_offset)) <= 1


# BUCKET ARITHMETIC
def sweep_period_cycles(num_llid=NUM_LLID):
    return SLOT_CYCLES * math.ceil(num_llid / 3)


def sweep_period_slots(num_llid=NUM_LLID):
    return sweep_period_cycles(num_llid) // SLOT_CYCLES


def sweep_period_ns(num_llid=NUM_LLID, core_ns=CORE_NS):
    return sweep_period_cycles(num_llid) * core_ns


def rate_units(bits_per_second, num_llid=NUM_LLID, core_ns=CORE_NS):
    # table rate for a given line rate, in 1/16 byte per sweep period
    return round(bits_per_second / 8 * sweep_period_ns(num_llid, core_ns) * 1e-9 * FRACTION)


def rate_bits_per_second(units, num_llid=NUM_LLID, core_ns=CORE_NS):
    return units / FRACTION * 8 / (sweep_period_ns(num_llid, core_ns) * 1e-9)


def channel_rate_bits_per_second(units, core_ns=CORE_NS):
    return units / CHANNEL_FRACTION * 8 / (core_ns * 1e-9)


def burst_limit(burst_units):
    return burst_units * BURST_UNIT * FRACTION


def refill(value, rate, burst_units):
    return min(value + rate, burst_limit(burst_units))


def charge(value, length):
    return max(value - length * FRACTION, BUCKET_FLOOR)


def colour(committed, peak):
    if committed >= 0:
        return "green"
    if peak >= 0:
        return "yellow"
    return None


# TABLE WORDS
@dataclass
class LlidConfig:
    committed_rate: int = 0
    peak_rate: int = 0
    committed_burst: int = 0
    peak_burst: int = 0
    group: int = 0
    channels: int = 0           # bit 0 channel 0, bit 1 channel 1

    def to_word(self):
        return (self.committed_rate & 0xFFFF) | (self.peak_rate & 0xFFFF) << 16 \
            | (self.committed_burst & 0xFFF) << 32 | (self.peak_burst & 0xFFF) << 44 \
            | (self.group & 0x3F) << 56 | (self.channels & 3) << 62

    @classmethod
    def from_word(cls, word):
        return cls(committed_rate=word & 0xFFFF,
                   peak_rate=(word >> 16) & 0xFFFF,
                   committed_burst=(word >> 32) & 0xFFF,
                   peak_burst=(word >> 44) & 0xFFF,
                   group=(word >> 56) & 0x3F,
                   channels=(word >> 62) & 3)


@dataclass
class GroupConfig:
    rate: int = 0
    burst: int = 0

    def to_word(self):
        return (self.rate & 0xFFFF) | (self.burst & 0xFFF) << 16

    @classmethod
    def from_word(cls, word):
        return cls(rate=word & 0xFFFF, burst=(word >> 16) & 0xFFF)


@dataclass
class ChannelConfig:
    rate: int = 0x400
    burst: int = 0x2000


@dataclass
class Load:
    length: int = 64
    traffic_class: int = 0
    interval_ns: float = None   # None keeps the queue backlogged


# SCHEDULER AND SHAPER
FAULTS = {
    "hints_ignore_group",       # sweep sets hints whatever the group sign
    "yellow_charges_committed",
    "skipped_refill_lost",      # sweep skips an entry in CHARGE and drops its refill
    "sweep_overwrites_charge",  # a sweep write to a group in CHARGE drops the charge
}


@dataclass
class Decision:
    llid: int
    channel: int
    slot: int
    squashed: bool = False


@dataclass
class SentFrame:
    llid: int
    channel: int
    length: int
    decided_ns: float
    start_ns: float


class Channel:
    def __init__(self, config, room_frames, fetch_ns):
        self.config = config
        self.bucket = config.burst * CHANNEL_FRACTION
        self.room_frames = room_frames
        self.fetch_ns = fetch_ns
        self.deficit = IdleDeficit()
        self.free_cycle = 0
        self.waiting = deque()

    def refill(self, cycles):
        self.bucket = min(self.bucket + self.config.rate * cycles, self.config.burst * CHANNEL_FRACTION)

    def has_room(self, now_ns):
        while self.waiting and self.waiting[0] <= now_ns:
            self.waiting.popleft()
        return len(self.waiting) < self.room_frames

    def send(self, length, decided_ns):
        ready_cycle = math.ceil((decided_ns + self.fetch_ns) / TX_NS)
        start_cycle = max(ready_cycle, self.free_cycle)
        self.deficit.idle(start_cycle - self.free_cycle)
        words = words_in_frame(length)
        idles = self.deficit.frame(words)
        self.free_cycle = start_cycle + words + idles
        start_ns = start_cycle * TX_NS
        self.waiting.append(start_ns)
        return start_ns


class Scheduler:
    def __init__(self, llids, groups, channels=None, loads=None, num_llid=NUM_LLID,
                 faults=(), room_frames=8, fetch_ns=100.0, full_at_start=True, core_ns=CORE_NS):
        unknown = set(faults) - FAULTS
        if unknown:
            raise ValueError(f"unknown faults {sorted(unknown)}")
        self.faults = frozenset(faults)
        self.num_llid = num_llid
        self.slot_ns = SLOT_CYCLES * core_ns
        self.period = sweep_period_slots(num_llid)
        self.llids = {index: config for index, config in llids.items() if index < num_llid}
        self.groups = dict(groups)
        channels = channels or [ChannelConfig(), ChannelConfig()]
        self.channels = [Channel(config, room_frames, fetch_ns) for config in channels]
        self.loads = loads or {}

        # BUCKET STATE
        self.committed = [0] * num_llid
        self.peak = [0] * num_llid
        self.group_bucket = [0] * 64
        if full_at_start:
            for index, config in self.llids.items():
                self.committed[index] = burst_limit(config.committed_burst)
                self.peak[index] = burst_limit(config.peak_burst)
            for group, config in self.groups.items():
                self.group_bucket[group] = burst_limit(config.burst)
        self.group_open = [value >= 0 for value in self.group_bucket]
        self.hint_green = [False] * num_llid
        self.hint_yellow = [False] * num_llid
        for index in self.llids:
            self.set_hints(index)

        # QUEUES
        self.queued = {}
        self.next_arrival = {}
        for index in self.llids:
            load = self.loads.get(index)
            if load is None:
                self.queued[index] = 0
            elif load.interval_ns is None:
                self.queued[index] = math.inf
            else:
                self.queued[index] = 0
                self.next_arrival[index] = 0.0
        self.in_flight = {index: 0 for index in self.llids}
        self.pointer = {}
        self.pipeline = []
        self.late_group_write = None

        self.slot = 0
        self.sent = []
        self.allowed = 0
        self.denied = 0
        self.samples = {}

    # HINTS
    def set_hints(self, index):
        group = self.llids[index].group
        if self.group_open[group] or "hints_ignore_group" in self.faults:
            self.hint_green[index] = self.committed[index] >= 0
            self.hint_yellow[index] = self.peak[index] >= 0
        else:
            self.hint_green[index] = False
            self.hint_yellow[index] = False

    def pickable(self, index):
        return min(MAX_PICKABLE, self.queued[index] - self.in_flight[index])

    # SWEEP
    def in_charge(self, slot):
        for decision in self.pipeline:
            if decision.slot == slot - 2 and not decision.squashed:
                return decision
        return None

    def sweep(self, slot):
        position = slot % self.period
        charging = self.in_charge(slot)

        for index in range(3 * position, min(3 * position + 3, self.num_llid)):
            if index not in self.llids:
                continue
            if "skipped_refill_lost" in self.faults and charging and charging.llid == index:
                continue
            config = self.llids[index]
            self.committed[index] = refill(self.committed[index], config.committed_rate, config.committed_burst)
            self.peak[index] = refill(self.peak[index], config.peak_rate, config.peak_burst)
            self.set_hints(index)

        for group, config in self.groups.items():
            if group // 2 != position:
                continue
            charging_group = charging and self.llids[charging.llid].group == group
            if "skipped_refill_lost" in self.faults and charging_group:
                continue
            if "sweep_overwrites_charge" in self.faults and charging_group:
                self.late_group_write = (group, refill(self.group_bucket[group], config.rate, config.burst))
                continue
            self.group_bucket[group] = refill(self.group_bucket[group], config.rate, config.burst)
            self.group_open[group] = self.group_bucket[group] >= 0

    # CHARGE
    def charge(self, decision, now_ns):
        index = decision.llid
        config = self.llids[index]
        group = config.group
        length = self.head_length(index)
        channel = self.channels[decision.channel]
        shade = colour(self.committed[index], self.peak[index])
        allow = shade is not None and self.group_bucket[group] >= 0 and channel.bucket >= 0

        self.in_flight[index] -= 1
        if allow:
            if shade == "green" or "yellow_charges_committed" in self.faults:
                self.committed[index] = charge(self.committed[index], length)
            self.peak[index] = charge(self.peak[index], length)
            self.group_bucket[group] = charge(self.group_bucket[group], length)
            channel.bucket -= length * CHANNEL_FRACTION
            self.queued[index] -= 1
            self.allowed += 1
            start_ns = channel.send(length, now_ns + 2 * self.slot_ns)
            self.sent.append(SentFrame(index, decision.channel, length, now_ns, start_ns))
        else:
            self.denied += 1
            for younger in self.pipeline:
                if younger.llid == index and younger.slot > decision.slot and not younger.squashed:
                    younger.squashed = True
                    self.in_flight[index] -= 1

        if self.late_group_write and self.late_group_write[0] == group:
            self.group_bucket[group] = self.late_group_write[1]
        self.late_group_write = None
        self.group_open[group] = self.group_bucket[group] >= 0
        self.set_hints(index)

    def head_length(self, index):
        load = self.loads.get(index)
        return load.length if load else MIN_FRAME

    # PICK
    def candidates(self, channel_index, now_ns):
        channel = self.channels[channel_index]
        if channel.bucket < 0 or not channel.has_room(now_ns):
            return None
        best = None
        for index, config in self.llids.items():
            if not (config.channels >> channel_index) & 1:
                continue
            if self.pickable(index) <= 0:
                continue
            if not (self.hint_green[index] or self.hint_yellow[index]):
                continue
            load = self.loads.get(index)
            traffic_class = load.traffic_class if load else 0
            key = (0 if self.hint_green[index] else 1, traffic_class)
            if best is None or key < best[0]:
                best = (key, [index])
            elif key == best[0]:
                best[1].append(index)
        return best

    def pick(self, slot, now_ns):
        preferred = slot % 2
        for channel_index in (preferred, 1 - preferred):
            best = self.candidates(channel_index, now_ns)
            if best is None:
                continue
            key, indices = best
            pointer = self.pointer.get(key[1], 0)
            chosen = min(indices, key=lambda index: (index - pointer) % self.num_llid)
            self.pointer[key[1]] = (chosen + 1) % self.num_llid
            self.in_flight[chosen] += 1
            self.pipeline.append(Decision(chosen, channel_index, slot))
            return

    # ARRIVALS
    def arrive(self, now_ns):
        for index, due in self.next_arrival.items():
            while due <= now_ns:
                self.queued[index] += 1
                due += self.loads[index].interval_ns
            self.next_arrival[index] = due

    # SLOT STEP
    def step(self):
        slot = self.slot
        now_ns = slot * self.slot_ns
        for channel in self.channels:
            channel.refill(SLOT_CYCLES)
        self.arrive(now_ns)
        self.sweep(slot)

        decision = self.in_charge(slot)
        if decision:
            self.charge(decision, now_ns)
        self.pipeline = [entry for entry in self.pipeline if entry.slot > slot - 3]

        self.pick(slot, now_ns)
        self.slot += 1

    def run(self, slots, watch=(), sample_from=0, sample_to=None):
        for _ in range(slots):
            self.step()
            if sample_from < self.slot and (sample_to is None or self.slot <= sample_to):
                for index in watch:
                    entry = self.samples.setdefault(index, {"committed": [math.inf, -math.inf],
                                                            "peak": [math.inf, -math.inf]})
                    for name, value in (("committed", self.committed[index]), ("peak", self.peak[index])):
                        entry[name][0] = min(entry[name][0], value)
                        entry[name][1] = max(entry[name][1], value)

    def bytes_in_window(self, start_ns, end_ns):
        totals = {}
        for frame in self.sent:
            if start_ns <= frame.start_ns < end_ns:
                totals[frame.llid] = totals.get(frame.llid, 0) + frame.length
        return totals


def predict(llids, groups, loads, warmup_cycles, window_cycles, channels=None,
            num_llid=NUM_LLID, faults=(), watch=(), full_at_start=True, core_ns=CORE_NS):
    scheduler = Scheduler(llids, groups, channels, loads, num_llid=num_llid, faults=faults,
                          full_at_start=full_at_start, core_ns=core_ns)
    end_cycles = warmup_cycles + window_cycles
    slots = math.ceil(end_cycles / SLOT_CYCLES) + 64
    scheduler.run(slots, watch=watch, sample_from=warmup_cycles // SLOT_CYCLES,
                  sample_to=end_cycles // SLOT_CYCLES)
    start_ns = warmup_cycles * core_ns
    end_ns = end_cycles * core_ns
    return scheduler, scheduler.bytes_in_window(start_ns, end_ns)
