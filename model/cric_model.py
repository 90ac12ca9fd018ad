import argparse
import collections
import dataclasses
import math
import pathlib
import sys

import numpy as np

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))

from gen_taps import tap_table  # noqa: E402

# SIZES (Kermesite-CRIC specification, Sizes)
STATIONS = 8
PASSES = 48 // STATIONS
CHANNELS = 4
REPLICA_LENGTH = 512
COUNT_MODULO = 1 << 24
COUNT_HALF = 1 << 23

# FRAMES (Clocks, frames and sample counts; Output link O-4)
FRAME_NS = 500
FRAME_CYCLES = 60
CLK_NS = FRAME_NS / FRAME_CYCLES
FIRST_OUTPUT_FRAME = 2
RESET_CYCLE_NS = 250

# NUMBER FORMATS (N-1 to N-11)
WORD_MIN = -(1 << 15)
WORD_MAX = (1 << 15) - 1
GAIN_FRACTION_BITS = 14

# ENGINE (E-3, E-7, E-9)
MIN_PASS_LENGTH = 6
WORD0_READY_CYCLE = 3
ESTIMATE_LATENCY = 6
BUSY_TAIL = 7

# REFRESH
LFSR_MASK = 0x80200003
LFSR_RESET = (0x00000001, 0x8BADF00D)
LFSR_BITS = 32
DITHER_ROTATION = 8

# RESAMPLER
PHASES = 64
TAPS = 8
TAP_CENTRE = 4
TAP_FRACTION_BITS = 14
TAP_ROUNDING = 1 << (TAP_FRACTION_BITS - 1)
REALIGN_FRAMES = 74

# STATION TIMING (T-1, C-7)
PULSE_SPACING = 2000
NINTH_PULSE_OFFSET = 18000
NINTH_PULSE = 8
WINDOW_GAP = 513

# HOST PACKETS (Host link and packets)
TYPE_ASSIGN = 1
TYPE_UNASSIGN = 2
TYPE_TIMING = 3
PACKET_LENGTH = {TYPE_ASSIGN: 20, TYPE_UNASSIGN: 5, TYPE_TIMING: 9}
GRI_MIN = 20000
GRI_MAX = 262143
TIMING_DELAY_LIMIT = 1 << 18
FRACTION_MAX = 63
LATE_MARGIN = 8
HOST_PERIOD_NS = 40
BURST_PERIOD_NS = 4
STORED_BYTES = 20

# DROP KINDS (H-8 to H-13)
DROP_MALFORMED = 1
DROP_CUTOFF = 2
DROP_LATE = 3
DROP_OVERFLOW = 4
DROP_BUSY = 5
DROP_FIELD_MODULO = 8

# DECODER TIMING (H-7, C-5): the verdict falls in the third or fourth clk cycle after the cycle of the
# host_clk edge that samples host_frm at 0 after the last byte; a TIMING accepted from cycle 45 on is
# stored in cycle 0 or 1 of the next frame
VERDICT_FIRST_CYCLE = 3
VERDICT_LAST_CYCLE = 4
TIMING_HOLD_CYCLE = 45

# FIFO OVERFLOW AT 4 NS (H-5): 16 entries, one read a clk cycle after a two-flop synchroniser
BURST_SAFE_LENGTH = 16
BURST_OVERFLOW_LENGTH = 40

# FIFO FILL AT 1 NS (H-4, H-5; interface, Decoder timing): a flash packet's bytes arrive 1 ns apart, and each enters
# the FIFO at the host_clk edge after it. The decoder takes its first entry in the second or third clk cycle after
# the cycle of the writing edge, so no entry is freed within two clk periods of the first write. Byte 17 enters
# 16 periods after byte 1, within those two clk periods: it finds the 16 entries full.
FLASH_PERIOD_NS = 1
FIFO_ENTRIES = 16
FIRST_READ_CYCLES = 2

# BENCH TOLERANCE (bench vector format): drop fields may lag by up to 6 frames
DROP_LAG_FRAMES = 6
NOT_LATE_MARGIN = LATE_MARGIN + DROP_LAG_FRAMES + 10

# CONTROL ACTIONS (bench vector format)
ACTION_RESET = 0x01
ACTION_END = 0x02


class ModelError(AssertionError):
    """The stimulus leads outside the specification or the model's certainty."""


# NUMBER HELPERS


def saturate16(value):
    """Return sat16(value) and whether it clipped."""
    if value > WORD_MAX:
        return WORD_MAX, True
    if value < WORD_MIN:
        return WORD_MIN, True
    return value, False


def sat16(value):
    return saturate16(value)[0]


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def count_add(count, offset):
    return (count + offset) % COUNT_MODULO


def count_distance(later_count, earlier_count):
    return (later_count - earlier_count) % COUNT_MODULO


def is_later(a, b):
    """F-4: count a is later than b."""
    return 1 <= count_distance(a, b) <= COUNT_HALF - 1


def is_not_earlier(a, b):
    return a == b or is_later(a, b)


def count_min(a, b):
    return b if is_later(a, b) else a


# REFRESH DITHER


class Lfsr:
    """R-4: 32-bit Galois LFSR, shifted right, feedback mask 0x80200003."""

    def __init__(self, state):
        self.state = state

    def step(self):
        feedback = self.state & 1
        self.state >>= 1
        if feedback:
            self.state ^= LFSR_MASK

    def dither(self, alpha):
        """Low alpha bits of the state rotated right by 8c, for channel c."""
        values = []
        for channel in range(CHANNELS):
            rotation = DITHER_ROTATION * channel
            rotated = ((self.state >> rotation) | (self.state << (LFSR_BITS - rotation))) & 0xFFFFFFFF
            values.append(rotated & ((1 << alpha) - 1))
        return values


def refresh_word(word, residual, estimate, sign, alpha, dither):
    """R-1 for one channel: return R' and whether it clipped."""
    step = (sign * (residual + estimate) - word + dither) >> alpha
    return saturate16(word + step)


# ENGINE


@dataclasses.dataclass
class EngineEntry:
    station: int
    opened_now: bool
    replica: list
    sign: int
    gains: list
    mu: int
    estimates: list = dataclasses.field(default_factory=lambda: [0] * CHANNELS)


@dataclasses.dataclass
class EngineResult:
    output: list
    residual: list
    busy: int
    output_saturated: bool
    gain_saturated: bool
    first_cycle: int
    pass_length: int


def issue_order(entries):
    """E-2: old windows ascending, then windows opening now ascending."""
    old = sorted((entry for entry in entries if not entry.opened_now), key=lambda entry: entry.station)
    new = sorted((entry for entry in entries if entry.opened_now), key=lambda entry: entry.station)
    return old + new


def issue_timing(entries):
    """E-3: first issue cycle and pass length."""
    count_old = sum(1 for entry in entries if not entry.opened_now)
    count_new = len(entries) - count_old
    pass_length = max(len(entries), MIN_PASS_LENGTH)
    first_cycle = max(0, WORD0_READY_CYCLE - count_old) if count_new else 0
    return first_cycle, pass_length


def run_engine(sample, entries, issues=None):
    """E-1 to E-10 for one frame; entries' gains and estimates are updated in place.

    issues: optional list that receives (cycle, station, pass, residual seen) for each issue.
    """
    order = issue_order(entries)
    residual = list(sample)
    if not order:
        return EngineResult(list(sample), residual, 0, False, False, 0, 0)
    first_cycle, pass_length = issue_timing(order)
    landing = collections.deque()
    gain_saturated = False
    cycle = first_cycle
    for pass_index in range(PASSES):
        for position, entry in enumerate(order):
            cycle = first_cycle + pass_index * pass_length + position
            while landing and landing[0][0] <= cycle:
                change = landing.popleft()[1]
                for channel in range(CHANNELS):
                    residual[channel] += change[channel]
            if issues is not None:
                issues.append((cycle, entry.station, pass_index, list(residual)))
            change = [0] * CHANNELS
            for channel in range(CHANNELS):
                signed_word = entry.sign * entry.replica[channel]
                gain = entry.gains[channel]
                if pass_index > 0:
                    gain, clipped = saturate16(gain + ((residual[channel] * signed_word) >> entry.mu))
                    gain_saturated |= clipped
                    entry.gains[channel] = gain
                estimate, clipped = saturate16((gain * signed_word) >> GAIN_FRACTION_BITS)
                gain_saturated |= clipped
                change[channel] = entry.estimates[channel] - estimate
                entry.estimates[channel] = estimate
            landing.append((cycle + ESTIMATE_LATENCY, change))
    while landing:
        change = landing.popleft()[1]
        for channel in range(CHANNELS):
            residual[channel] += change[channel]
    output = []
    output_saturated = False
    for channel in range(CHANNELS):
        value, clipped = saturate16(residual[channel])
        output.append(value)
        output_saturated |= clipped
    return EngineResult(output, residual, cycle + BUSY_TAIL, output_saturated, gain_saturated, first_cycle, pass_length)


# RESAMPLER


TAP_TABLE = np.array(tap_table(), dtype=np.int64)


def resample(words, known, phase, shift):
    """Q-2 on a whole replica: return the new words and which of them are known."""
    padded = np.zeros((REPLICA_LENGTH + 2 * TAPS, CHANNELS), dtype=np.int64)
    padded_known = np.ones(REPLICA_LENGTH + 2 * TAPS, dtype=bool)
    padded[TAPS:TAPS + REPLICA_LENGTH] = words
    padded_known[TAPS:TAPS + REPLICA_LENGTH] = known
    total = np.zeros((REPLICA_LENGTH, CHANNELS), dtype=np.int64)
    new_known = np.ones(REPLICA_LENGTH, dtype=bool)
    for tap in range(TAPS):
        offset = TAPS - TAP_CENTRE + shift + tap
        total += TAP_TABLE[phase, tap] * padded[offset:offset + REPLICA_LENGTH]
        new_known &= padded_known[offset:offset + REPLICA_LENGTH]
    new_words = np.clip((total + TAP_ROUNDING) >> TAP_FRACTION_BITS, WORD_MIN, WORD_MAX)
    return new_words, new_known


def realign_parameters(old_fraction, new_fraction):
    """Q-1: phase and shift."""
    phase = (new_fraction - old_fraction) % PHASES
    shift = 1 if new_fraction < old_fraction else 0
    return phase, shift


# HOST PACKETS


@dataclasses.dataclass
class Packet:
    cnv: int
    length: int
    burst: bool
    data: list
    flash: bool = False

    def byte_list(self):
        stored = list(self.data[:STORED_BYTES]) + [0] * max(0, STORED_BYTES - len(self.data))
        return (stored + [0] * self.length)[:self.length]

    def period_ns(self):
        if self.flash:
            return FLASH_PERIOD_NS
        return BURST_PERIOD_NS if self.burst else HOST_PERIOD_NS


@dataclasses.dataclass
class Command:
    kind: int
    station: int
    fields: dict


def field(data, first, count):
    value = 0
    for index in range(first, first + count):
        value = (value << 8) | data[index]
    return value


def parse_fields(kind, data):
    """Field values and whether they lie in range (H-11)."""
    if kind == TYPE_ASSIGN:
        gri = field(data, 1, 3)
        delay = field(data, 4, 3)
        pulses = data[10] & 0x0F
        fields = {
            "gri": gri,
            "delay": delay,
            "start": field(data, 7, 3),
            "parity": data[10] >> 7,
            "pulses": pulses,
            "code_a": field(data, 11, 2),
            "code_b": field(data, 13, 2),
            "gain": signed16(field(data, 15, 2)),
            "mu": data[17],
            "alpha": data[18],
        }
        valid = (
            GRI_MIN <= gri <= GRI_MAX
            and delay < gri
            and (data[10] & 0x70) == 0
            and pulses in (8, 9)
            and fields["code_a"] < (1 << 9)
            and fields["code_b"] < (1 << 9)
            and fields["mu"] < (1 << 6)
            and fields["alpha"] < (1 << 4)
        )
        return fields, valid
    if kind == TYPE_UNASSIGN:
        return {"start": field(data, 1, 3)}, True
    fields = {"delay": field(data, 1, 3), "fraction": data[4], "start": field(data, 5, 3)}
    valid = fields["delay"] < TIMING_DELAY_LIMIT and fields["fraction"] <= FRACTION_MAX
    return fields, valid


def flash_overflows(packet):
    """H-4, H-5: a flash packet fits if it has at most 16 bytes; byte 17 finds the FIFO full before any read."""
    if packet.length <= FIFO_ENTRIES:
        return False
    if FIFO_ENTRIES * FLASH_PERIOD_NS < FIRST_READ_CYCLES * CLK_NS:
        return True
    raise ModelError(f"flash packet of {packet.length} bytes may or may not overflow the FIFO")


def burst_overflows(packet):
    """H-5: whether a packet overflows the FIFO; a length between the bounds is not certain."""
    if packet.flash:
        return flash_overflows(packet)
    if not packet.burst:
        return False
    if packet.length <= BURST_SAFE_LENGTH:
        return False
    if packet.length >= BURST_OVERFLOW_LENGTH:
        return True
    raise ModelError(f"burst of {packet.length} bytes may or may not overflow the FIFO")


def classify_packet(packet, decode_count, slot_busy):
    """H-8 to H-13 in table order: return (drop kind or 0, command)."""
    if burst_overflows(packet):
        return DROP_OVERFLOW, None
    data = packet.byte_list()
    kind = data[0] >> 4
    station = data[0] & 0x0F
    if kind not in PACKET_LENGTH or station >= STATIONS:
        return DROP_MALFORMED, None
    expected = PACKET_LENGTH[kind]
    if packet.length < expected:
        return DROP_CUTOFF, None
    if packet.length > expected:
        return DROP_MALFORMED, None
    if sum(data) % 256 != 0:
        return DROP_MALFORMED, None
    fields, valid = parse_fields(kind, data)
    if not valid:
        return DROP_MALFORMED, None
    distance = count_distance(fields["start"], decode_count)
    if not LATE_MARGIN <= distance <= COUNT_HALF - 1:
        return DROP_LATE, Command(kind, station, fields)
    if kind != TYPE_TIMING and slot_busy:
        return DROP_BUSY, Command(kind, station, fields)
    return 0, Command(kind, station, fields)


def decode_frame(packet):
    """Earliest cnv index of the frame in which the decoder can hold the packet's end."""
    if burst_overflows(packet):
        return packet.cnv
    return packet.cnv + (packet.period_ns() * packet.length) // FRAME_NS


def verdict_cycles(packet):
    """H-7: earliest and latest verdict cycle, counted from cycle 0 of the packet's cnv frame.

    The bench starts a packet at the first host_clk rise after adc_cnv rises, at most one 40 ns period later,
    and samples host_frm at 0 length + 1 periods after that rise. A 4 ns burst can leave up to one FIFO entry
    per byte ahead of the last one, and the decoder takes one entry a cycle.
    """
    end_ns = packet.period_ns() * (packet.length + 1)
    backlog = packet.length if packet.burst or packet.flash else 0
    earliest = math.floor(end_ns / CLK_NS) + VERDICT_FIRST_CYCLE
    latest = math.ceil((end_ns + HOST_PERIOD_NS) / CLK_NS) + VERDICT_LAST_CYCLE + backlog
    return earliest, latest


def first_timed_frame(verdict_cycle):
    """C-5: frames from the verdict's cnv frame to the first frame whose window starts see the TIMING."""
    frame, cycle = divmod(verdict_cycle, FRAME_CYCLES)
    return frame + (1 if cycle < TIMING_HOLD_CYCLE else 2)


def timing_frame(packet):
    """cnv index of the first frame whose window starts an accepted TIMING can change (C-5)."""
    earliest, latest = verdict_cycles(packet)
    first = first_timed_frame(earliest)
    if first != first_timed_frame(latest):
        raise ModelError(f"TIMING at cnv {packet.cnv}: its verdict may fall in cycles {earliest} to {latest}, "
                         "on both sides of a storage boundary (C-5)")
    return packet.cnv + first


def end_time_ns(packet):
    """Latest time, from the packet's cnv edge, at which host_frm is low again.

    A flash packet starts at the first host_clk rise after the cnv edge, up to one 40 ns period later.
    """
    lead_ns = HOST_PERIOD_NS if packet.flash else 0
    return lead_ns + packet.period_ns() * (packet.length + 2)


# PACKET BUILDERS


def with_checksum(data):
    return data + [(-sum(data)) % 256]


def big_endian(value, count):
    return [(value >> (8 * (count - 1 - index))) & 0xFF for index in range(count)]


def assign_bytes(station, gri, delay, start, parity=0, pulses=8, code_a=0, code_b=0, gain=1 << 14, mu=20, alpha=2):
    data = [(TYPE_ASSIGN << 4) | station]
    data += big_endian(gri, 3) + big_endian(delay, 3) + big_endian(start % COUNT_MODULO, 3)
    data.append((parity << 7) | pulses)
    data += big_endian(code_a, 2) + big_endian(code_b, 2) + big_endian(gain & 0xFFFF, 2)
    data += [mu, alpha]
    return with_checksum(data)


def unassign_bytes(station, start):
    return with_checksum([(TYPE_UNASSIGN << 4) | station] + big_endian(start % COUNT_MODULO, 3))


def timing_bytes(station, delay, fraction, start):
    data = [(TYPE_TIMING << 4) | station] + big_endian(delay, 3) + [fraction] + big_endian(start % COUNT_MODULO, 3)
    return with_checksum(data)


def make_packet(cnv, data, length=None, burst=False, flash=False):
    length = len(data) if length is None else length
    return Packet(cnv, length, burst, list(data[:STORED_BYTES]), flash)


# STATIONS


@dataclasses.dataclass
class Timing:
    delay: int
    fraction: int
    sample: int
    deferred: bool = False


@dataclasses.dataclass
class Commitment:
    """A decided pulse that opens later: with the new timing (granted) or the old one (refused)."""
    start: int
    timing: object
    needs_realign: bool


class Station:
    def __init__(self, number):
        self.number = number
        self.assigned = False
        self.gri = 0
        self.delay = 0
        self.fraction = 0
        self.group_start = 0
        self.parity = 0
        self.pulses = 8
        self.codes = (0, 0)
        self.gains = [0] * CHANNELS
        self.mu = 0
        self.alpha = 0
        self.empty = False
        self.pulse = 0
        self.window_open = False
        self.k = 0
        self.sign = 1
        self.last_start = 0
        self.pending = None
        self.commitment = None
        self.replica = np.zeros((REPLICA_LENGTH, CHANNELS), dtype=np.int64)
        self.known = np.zeros(REPLICA_LENGTH, dtype=bool)

    def forget_replica(self):
        self.known[:] = False

    def pulse_base(self):
        """T-1: nominal time of the next pulse."""
        if self.pulse == NINTH_PULSE:
            return count_add(self.group_start, NINTH_PULSE_OFFSET)
        return count_add(self.group_start, PULSE_SPACING * self.pulse)

    def old_start(self):
        return count_add(self.pulse_base(), self.delay)

    def new_start(self, timing):
        return count_add(self.pulse_base(), timing.delay)

    def selects(self, timing):
        """C-7: whether the next pulse is the selected pulse of the TIMING."""
        start = self.new_start(timing)
        if not is_not_earlier(start, timing.sample):
            return False
        return WINDOW_GAP <= count_distance(start, self.last_start) <= COUNT_HALF - 1

    def pulse_sign(self):
        """T-3."""
        code = self.codes[self.parity]
        return -1 if (code >> self.pulse) & 1 else 1

    def advance_pulse(self):
        """T-4."""
        self.pulse += 1
        if self.pulse == self.pulses:
            self.pulse = 0
            self.group_start = count_add(self.group_start, self.gri)
            self.parity ^= 1

    def read_word(self, k):
        if self.empty:
            return [0] * CHANNELS
        if not self.known[k]:
            raise ModelError(f"station {self.number} reads unknown replica word {k}")
        return [int(value) for value in self.replica[k]]


@dataclasses.dataclass
class Realignment:
    station: int
    start: int
    start_count: int
    old_word0: list
    phase: int
    shift: int


# CHIP


@dataclasses.dataclass
class FrameRecord:
    frame: int
    cnv: int
    count: int
    sample: list
    output: list
    mask: int
    busy: int
    drop_kind: int
    drop_count: int
    realign_busy: bool
    output_saturated: bool
    gain_saturated: bool
    refresh_saturated: bool
    stations: list
    residual: list = dataclasses.field(default_factory=list)

    def output_bytes(self):
        data = []
        for value in self.output:
            data += [(value >> 8) & 0xFF, value & 0xFF]
        data += [(self.count >> 16) & 0xFF, (self.count >> 8) & 0xFF, self.count & 0xFF]
        data.append((self.drop_kind << 5) | ((self.mask >> 8) & 0x03))
        data.append(self.mask & 0xFF)
        data.append(self.busy)
        flags = self.drop_count << 5
        flags |= int(self.realign_busy) << 4
        flags |= int(self.output_saturated) << 3
        flags |= int(self.gain_saturated) << 2
        flags |= int(self.refresh_saturated) << 1
        data.append(flags)
        return data


@dataclasses.dataclass
class Event:
    cnv: int
    frame: int
    count: int
    name: str
    station: int = -1
    detail: dict = dataclasses.field(default_factory=dict)


class Chip:
    """Frame-level model of the core from one reset to the next."""

    def __init__(self, base_cnv, log):
        self.base_cnv = base_cnv
        self.log = log
        self.stations = [Station(number) for number in range(STATIONS)]
        self.lfsrs = [Lfsr(state) for state in LFSR_RESET]
        self.slot = None
        # Accepted TIMINGs not yet stored (C-5): (first frame they can change, station, Timing)
        self.arriving = []
        self.realignment = None
        self.reservation = None
        self.drop_kind = 0
        self.drop_count = 0
        self.frame = 0

    # BOOKKEEPING

    def count(self):
        return (self.frame - 1) % COUNT_MODULO

    def event(self, name, station=-1, **detail):
        self.log.append(Event(self.base_cnv + self.frame, self.frame, self.count(), name, station, detail))

    # FRAME STEPS

    def close_finished_windows(self):
        for station in self.stations:
            if not station.window_open:
                continue
            if station.k == REPLICA_LENGTH - 1:
                station.window_open = False
                if station.empty:
                    station.empty = False
                    self.event("filled", station.number)
            else:
                station.k += 1

    def end_realignment(self):
        if self.realignment and self.frame - self.realignment.start >= REALIGN_FRAMES:
            self.event("realign_end", self.realignment.station)
            self.realignment = None

    def stop_realignment_of(self, number):
        """C-4: stop a running or reserved re-alignment before this frame."""
        if self.realignment and self.realignment.station == number:
            self.event("realign_stop", number)
            self.realignment = None
        if self.reservation == number:
            self.event("reservation_stop", number)
            self.reservation = None

    def apply_setup(self):
        if self.slot is None or self.slot.fields["start"] != self.count():
            return
        command = self.slot
        self.slot = None
        station = self.stations[command.station]
        self.stop_realignment_of(station.number)
        station.commitment = None
        if station.pending and is_later(self.count(), station.pending.sample):
            self.event("timing_delete", station.number)
            station.pending = None
        station.window_open = False
        if command.kind == TYPE_UNASSIGN:
            station.assigned = False
            self.event("unassign", station.number)
            return
        fields = command.fields
        station.assigned = True
        station.gri = fields["gri"]
        station.delay = fields["delay"]
        station.fraction = 0
        station.group_start = fields["start"]
        station.parity = fields["parity"]
        station.pulses = fields["pulses"]
        station.codes = (fields["code_a"], fields["code_b"])
        station.gains = [fields["gain"]] * CHANNELS
        station.mu = fields["mu"]
        station.alpha = fields["alpha"]
        station.empty = True
        station.pulse = 0
        # C-7: an earlier window does not count; every start not earlier than G0 meets the gap
        station.last_start = count_add(fields["start"], -WINDOW_GAP)
        # C-4: a kept TIMING loses its deferred mark
        if station.pending is not None:
            station.pending.deferred = False
        station.forget_replica()
        self.event("assign", station.number)

    def open_window(self, station, timing=None, needs_realign=False):
        if station.window_open:
            raise ModelError(f"station {station.number} opens a window while one is open (T-5)")
        station.sign = station.pulse_sign()
        pulse = station.pulse
        if timing is not None:
            if needs_realign:
                self.start_realignment(station, timing.fraction)
            station.delay = timing.delay
            station.fraction = timing.fraction
        station.window_open = True
        station.k = 0
        station.last_start = self.count()
        station.commitment = None
        station.advance_pulse()
        self.event("open", station.number, pulse=pulse, sign=station.sign, delay=station.delay,
                   fraction=station.fraction, empty=station.empty, new_timing=timing is not None)

    def start_realignment(self, station, new_fraction):
        if station.empty or not station.assigned:
            raise ModelError("re-alignment of an empty or unassigned station (C-12)")
        if self.realignment is not None:
            raise ModelError("two re-alignments at once (Q-4)")
        phase, shift = realign_parameters(station.fraction, new_fraction)
        old_word0 = station.read_word(0)
        station.replica, station.known = resample(station.replica, station.known, phase, shift)
        self.realignment = Realignment(station.number, self.frame, self.count(), old_word0, phase, shift)
        self.event("realign_start", station.number, phase=phase, shift=shift)

    def check_not_passed(self, station, start):
        if is_later(self.count(), start):
            raise ModelError(f"station {station.number} misses its window start {start}")

    def open_committed_windows(self):
        for station in self.stations:
            commitment = station.commitment
            if not station.assigned or commitment is None:
                continue
            self.check_not_passed(station, commitment.start)
            if commitment.start != self.count():
                continue
            if commitment.needs_realign:
                self.reservation = None
            self.open_window(station, commitment.timing, commitment.needs_realign)

    def resampler_free_for(self, start):
        """C-9: no reservation and any running re-alignment ended before start."""
        if self.reservation is not None:
            return False
        if self.realignment is None:
            return True
        return not is_later(count_add(self.realignment.start_count, REALIGN_FRAMES), start)

    def grant(self, station, timing, start, needs_realign):
        station.pending = None
        self.event("grant", station.number, start=start, realign=needs_realign,
                   delay=timing.delay, fraction=timing.fraction)
        if start == self.count():
            self.open_window(station, timing, needs_realign)
            return
        station.commitment = Commitment(start, timing, needs_realign)
        if needs_realign:
            self.reservation = station.number

    def refuse(self, station, old):
        station.pending.deferred = True
        self.event("refuse", station.number, start=old)
        if old == self.count():
            self.open_window(station)
            return
        station.commitment = Commitment(old, None, False)

    def decide_and_open(self):
        requests = []
        for station in self.stations:
            if not station.assigned or station.window_open or station.commitment is not None:
                continue
            old = station.old_start()
            timing = station.pending
            if timing is not None and station.selects(timing):
                new = station.new_start(timing)
                decision = count_min(new, old)
                self.check_not_passed(station, decision)
                if decision != self.count():
                    continue
                needs_realign = timing.fraction != station.fraction and not station.empty
                if needs_realign:
                    requests.append((station, timing, new, old))
                else:
                    self.grant(station, timing, new, False)
            else:
                self.check_not_passed(station, old)
                if old == self.count():
                    self.open_window(station)
        requests.sort(key=lambda request: (not request[1].deferred, request[0].number))
        for rank, (station, timing, new, old) in enumerate(requests):
            if rank == 0 and self.resampler_free_for(new):
                self.grant(station, timing, new, True)
            else:
                self.refuse(station, old)

    def engine_entries(self):
        entries = []
        for station in self.stations:
            if not station.window_open:
                continue
            realigning = self.realignment is not None and self.realignment.station == station.number
            if realigning and station.k == 0:
                word = self.realignment.old_word0
            else:
                word = station.read_word(station.k)
            entries.append(EngineEntry(station.number, station.k == 0, word, station.sign, station.gains, station.mu))
        return entries

    def refresh(self, entries, result):
        """R-1 to R-4: two lanes, stations 2m and 2m+1 in cycle 60 - NSTA/2 + m."""
        by_station = {entry.station: entry for entry in entries}
        saturated = False
        for number in range(STATIONS):
            entry = by_station.get(number)
            if entry is None:
                continue
            if self.realignment is not None and self.realignment.station == number:
                continue
            station = self.stations[number]
            lfsr = self.lfsrs[number % 2]
            dither = lfsr.dither(station.alpha)
            word = []
            for channel in range(CHANNELS):
                value, clipped = refresh_word(entry.replica[channel], result.residual[channel],
                                              entry.estimates[channel], entry.sign, station.alpha, dither[channel])
                word.append(value)
                saturated |= clipped
            lfsr.step()
            station.replica[station.k] = word
            station.known[station.k] = True
        return saturated

    def decode(self, packet):
        kind, command = classify_packet(packet, self.count(), self.slot is not None)
        if kind:
            self.drop_kind = kind
            self.drop_count = (self.drop_count + 1) % DROP_FIELD_MODULO
            self.event("drop", command.station if command else -1, kind=kind, packet=packet)
            return
        if command.kind == TYPE_TIMING:
            fields = command.fields
            first = timing_frame(packet) - self.base_cnv
            self.arriving.append((first, command.station, Timing(fields["delay"], fields["fraction"], fields["start"])))
            self.event("timing_accept", command.station, packet=packet, first=first)
            return
        self.slot = command
        self.event("setup_accept", command.station, packet=packet)

    def store_timings(self):
        """C-5: accepted TIMINGs become pending, in arrival order, in the frame before the first that they change."""
        waiting = []
        for first, number, timing in self.arriving:
            if first <= self.frame:
                raise ModelError(f"station {number}: a TIMING for frame {first} is stored after it")
            if first == self.frame + 1:
                self.stations[number].pending = timing
                self.event("timing_store", number)
            else:
                waiting.append((first, number, timing))
        self.arriving = waiting

    def step(self, sample, packets):
        """One frame: sample is None in frame 0; packets are those decoded in this frame."""
        record = None
        if sample is not None:
            self.close_finished_windows()
            self.end_realignment()
            self.apply_setup()
            self.open_committed_windows()
            self.decide_and_open()
            entries = self.engine_entries()
            result = run_engine(sample, entries)
            refresh_saturated = self.refresh(entries, result)
            mask = sum(1 << entry.station for entry in entries)
            details = [self.station_detail(entry) for entry in issue_order(entries)]
            record = FrameRecord(self.frame, self.base_cnv + self.frame, self.count(), list(sample),
                                 result.output, mask, result.busy, 0, 0, self.realignment is not None,
                                 result.output_saturated, result.gain_saturated, refresh_saturated, details,
                                 result.residual)
        for packet in packets:
            self.decode(packet)
        self.store_timings()
        if record is not None:
            record.drop_kind = self.drop_kind
            record.drop_count = self.drop_count
        self.frame += 1
        return record

    def station_detail(self, entry):
        station = self.stations[entry.station]
        return {
            "station": entry.station,
            "k": station.k,
            "sign": entry.sign,
            "empty": station.empty,
            "word": list(entry.replica),
            "gains": list(entry.gains),
            "estimates": list(entry.estimates),
        }


# RUN FROM BENCH VECTORS


@dataclasses.dataclass
class Control:
    cnv: int
    action: int
    argument: int


@dataclasses.dataclass
class RunResult:
    frames: list
    records: list
    events: list
    warnings: list
    epochs: list


def epoch_bounds(controls):
    """(first cnv, last cnv, ends by reset) of each stretch between resets."""
    bounds = []
    base = 0
    ends = [control for control in controls if control.action in (ACTION_RESET, ACTION_END)]
    if not ends or ends[-1].action != ACTION_END:
        raise ModelError("control list must end with one end-of-run event")
    for control in ends:
        if control.cnv < base:
            raise ModelError(f"control event at cnv {control.cnv} before its stretch starts at {base}")
        bounds.append((base, control.cnv, control.action == ACTION_RESET))
        base = control.cnv + 1
    return bounds


def check_packet_spacing(packets):
    for previous, packet in zip(packets, packets[1:]):
        free_ns = (packet.cnv - previous.cnv) * FRAME_NS
        if free_ns < end_time_ns(previous) + HOST_PERIOD_NS:
            raise ModelError(f"packet at cnv {packet.cnv} starts before the previous one has ended")


def assign_packets(packets, bounds, warnings):
    """Packets decoded in each stretch, keyed by frame; packets cut by a reset are dropped silently."""
    per_epoch = [collections.defaultdict(list) for _ in bounds]
    for packet in packets:
        placed = False
        for index, (first, last, by_reset) in enumerate(bounds):
            if not first <= packet.cnv <= last:
                continue
            placed = True
            if packet.cnv < first + 2:
                warnings.append(f"packet at cnv {packet.cnv} starts before the host domain is surely out of reset")
            decoded = decode_frame(packet)
            if not by_reset:
                if decoded <= last:
                    per_epoch[index][decoded - first].append(packet)
                continue
            reset_ns = last * FRAME_NS + RESET_CYCLE_NS
            earliest_end_ns = packet.cnv * FRAME_NS + packet.period_ns() * packet.length
            if earliest_end_ns > reset_ns:
                continue
            if decoded + DROP_LAG_FRAMES + 2 >= last:
                warnings.append(f"packet at cnv {packet.cnv} ends too close to the reset at cnv {last}")
            per_epoch[index][decoded - first].append(packet)
        if not placed:
            warnings.append(f"packet at cnv {packet.cnv} falls outside every stretch")
    return per_epoch


def stated_sample(packet):
    data = packet.byte_list()
    kind = data[0] >> 4
    if kind == TYPE_ASSIGN:
        return field(data, 7, 3)
    if kind == TYPE_TIMING:
        return field(data, 5, 3)
    return field(data, 1, 3)


def packet_type(packet):
    return packet.byte_list()[0] >> 4


def check_sensitivity(events, warnings):
    """Outcomes that would change if the decoder took a packet up to 6 frames later than the model.

    A TIMING's first frame is exact (timing_frame), so only its late check is judged here.
    """
    applies = [event for event in events if event.name in ("assign", "unassign")]
    for event in events:
        packet = event.detail.get("packet")
        if packet is None:
            continue
        kind = event.detail.get("kind", 0)
        latency = range(event.cnv + 1, event.cnv + DROP_LAG_FRAMES + 1)
        setup_decision = event.name == "setup_accept" or kind == DROP_BUSY
        if setup_decision:
            for apply in applies:
                if apply.cnv in latency:
                    warnings.append(f"packet at cnv {packet.cnv}: the setup slot frees at cnv {apply.cnv}, "
                                    "within the decoder's latency")
        if setup_decision or event.name == "timing_accept":
            if count_distance(stated_sample(packet), event.count) < NOT_LATE_MARGIN:
                warnings.append(f"packet at cnv {packet.cnv}: stated sample is within {NOT_LATE_MARGIN} "
                                "samples of the decode count")


def run(adc_words, packets, controls, trace=None):
    """Expected output frames of a bench run.

    adc_words: one 64-bit word per conversion; packets: Packet list in send order;
    controls: Control list; trace: optional (first cnv, last cnv) to print.
    """
    packets = [packet for packet in packets if packet.length > 0]
    check_packet_spacing(packets)
    bounds = epoch_bounds(controls)
    warnings = []
    per_epoch = assign_packets(packets, bounds, warnings)
    frames = []
    records = []
    events = []
    for (first, last, by_reset), decoded in zip(bounds, per_epoch):
        chip = Chip(first, events)
        final_frame = last - first
        last_kept_sample = final_frame - 3 if by_reset else final_frame - 2
        for frame in range(final_frame):
            cnv = first + frame
            sample = None
            if frame >= 1:
                if cnv - 1 >= len(adc_words):
                    raise ModelError(f"adc.hex has no line {cnv - 1}")
                sample = unpack_sample(adc_words[cnv - 1])
            record = chip.step(sample, decoded.get(frame, []))
            if record is None:
                continue
            if trace and trace[0] <= cnv <= trace[1]:
                print(format_trace(record))
            if record.frame - 1 <= last_kept_sample:
                frames.append(record.output_bytes())
                records.append(record)
    check_sensitivity(events, warnings)
    return RunResult(frames, records, events, warnings, bounds)


def unpack_sample(word):
    return [signed16(word >> (16 * channel)) for channel in range(CHANNELS)]


def pack_sample(values):
    word = 0
    for channel, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * channel)
    return word


def format_trace(record):
    parts = [f"cnv {record.cnv:6d} frame {record.frame:6d} sample {record.count:6d}",
             f"x {record.sample}", f"busy {record.busy:2d}", f"mask {record.mask:02x}"]
    if record.stations:
        parts.append(f"r {record.residual}")
    parts.append(f"y {record.output}")
    lines = [" ".join(parts)]
    for detail in record.stations:
        lines.append(f"    station {detail['station']} k {detail['k']:3d} s {detail['sign']:+d} "
                     f"empty {int(detail['empty'])} R {detail['word']} g {detail['gains']} e {detail['estimates']}")
    return "\n".join(lines)


# VECTOR FILES


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_packets(path):
    packets = []
    for word in read_hex(path):
        length = (word >> 168) & 0xFF
        if length == 0:
            continue
        data = [(word >> (152 - 8 * index)) & 0xFF for index in range(STORED_BYTES)]
        packets.append(Packet(word >> 176, length, bool((word >> 160) & 1), data, bool((word >> 161) & 1)))
    return packets


def read_controls(path):
    return [Control(word >> 40, (word >> 32) & 0xFF, word & 0xFFFFFFFF) for word in read_hex(path)]


def frame_hex(frame):
    return "".join(f"{value:02x}" for value in frame)


def run_folder(folder, trace=None):
    folder = pathlib.Path(folder)
    return run(read_hex(folder / "adc.hex"), read_packets(folder / "host.hex"),
               read_controls(folder / "control.hex"), trace)


def main():
    parser = argparse.ArgumentParser(description="Run the frame model on a bench vector folder.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--trace", help="cnv range FIRST:LAST to print frame by frame")
    parser.add_argument("--events", action="store_true", help="print the station and host event log")
    arguments = parser.parse_args()
    trace = None
    if arguments.trace:
        first, last = arguments.trace.split(":")
        trace = (int(first), int(last))
    result = run_folder(arguments.folder, trace)
    if arguments.events:
        for event in result.events:
            detail = {key: value for key, value in event.detail.items() if key != "packet"}
            print(f"cnv {event.cnv:6d} sample {event.count:6d} {event.name:16s} station {event.station:2d} {detail}")
    for warning in result.warnings:
        print(f"WARNING {warning}")
    expected_path = arguments.folder / "expected.hex"
    if expected_path.exists():
        expected = expected_path.read_text().split()
        produced = [frame_hex(frame) for frame in result.frames]
        mismatches = [index for index, (left, right) in enumerate(zip(expected, produced)) if left != right]
        if len(expected) != len(produced) or mismatches:
            print(f"MISMATCH: {len(produced)} frames against {len(expected)}; first differences {mismatches[:5]}")
            sys.exit(1)
        print(f"MATCH: {len(produced)} frames")
    else:
        print(f"{len(result.frames)} frames")


if __name__ == "__main__":
    main()
