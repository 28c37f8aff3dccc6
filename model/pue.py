import dataclasses
import math

# GEOMETRY AND TIMING

CARRIERS = 8
BINS = 256
BEATS = 128
TERMS = 8
BIN_MASK = (1 << 64) - 1

READY_TO_START = 4      # beat edge X to the start decision
START_TO_CYCLE0 = 4     # start decision to pass cycle 0
START_TO_PARTITION = 2  # start decision to the partition's pass_start sample
RESUME_CYCLE = 256
TAP_CYCLE = 20
LAST_WRITE_CYCLE = 275
HOLD_OFF = 288
COUNTER_LIMIT = 65535

NORM_ONE = 1 << 28
NORM_FLOOR = 1 << 26
IDENTITY = (16384, 0)
ZERO = (0, 0)

# REGISTER MAP

ID = 0x000
ENABLE = 0x004
BLOCKS = 0x008
STEP = 0x00C
TIMEOUT = 0x010
STATUS = 0x014
MISSED = 0x018
ERR_SHORT = 0x01C
ERR_LONG = 0x020
ERR_REPEAT = 0x024
PASS_COUNT = 0x028
MODEL_FAULT = 0x02C

ID_VALUE = 0x50554531

WRITE_MASKS = {
    ENABLE: 0x000000FF,
    BLOCKS: 0x00000007,
    STEP: 0x000F0F0F,
    TIMEOUT: 0x0000FFFF,
}

CLEAR_MASKS = {
    MISSED: 0xFF,
    ERR_SHORT: 0xFF,
    ERR_LONG: 0xFF,
    ERR_REPEAT: 0xFF,
    MODEL_FAULT: 0x01,
}

RESET_VALUES = {
    ENABLE: 0x000000FF,
    BLOCKS: 0x00000000,
    STEP: 0x00080004,
    TIMEOUT: 0x00000000,
}


# INTEGER FUNCTIONS

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def pack(values, width):
    word = 0
    for position, value in enumerate(values):
        assert fits(value, width), (value, width)
        word |= (value & ((1 << width) - 1)) << (width * position)
    return word


def unpack(word, width, count):
    return [signed(word >> (width * position), width) for position in range(count)]


# GRADIENT AND ACCUMULATION

def split_bin(word):
    values = unpack(word, 8, 8)
    x_x = (values[0], values[1])
    x_y = (values[2], values[3])
    e_x = (values[4], values[5])
    e_y = (values[6], values[7])
    return x_x, x_y, e_x, e_y


def join_bin(x_x, x_y, e_x, e_y):
    return pack([*x_x, *x_y, *e_x, *e_y], 8)


def product(error, spectrum):
    re = (error[0] * spectrum[0] + error[1] * spectrum[1]) >> 3
    im = (error[1] * spectrum[0] - error[0] * spectrum[1]) >> 3
    assert fits(re, 14) and fits(im, 14)
    return re, im


def gradient(word):
    x_x, x_y, e_x, e_y = split_bin(word)
    terms = []
    for error, spectrum in ((e_x, x_x), (e_x, x_y), (e_y, x_x), (e_y, x_y)):
        terms.extend(product(error, spectrum))
    return terms


def accumulate(word, terms):
    return [sat(value + term, 16) for value, term in zip(word, terms)]


# RESIDUAL UPDATE

def leak(value, shift):
    if shift == 0:
        return 0
    return value >> shift


def update_residual(residual, drained, res_shift, leak_shift):
    return [sat(value - leak(value, leak_shift) - (term >> res_shift), 16)
            for value, term in zip(residual, drained)]


# SHARED MODEL UPDATE

def update_model(a, b, total, model_shift):
    assert all(fits(value, 19) for value in total)
    step = [value >> model_shift for value in total]
    m11 = (a[0] - step[0], a[1] - step[1])
    m12 = (-b[0] - step[2], b[1] - step[3])
    m21 = (b[0] - step[4], b[1] - step[5])
    m22 = (a[0] - step[6], -a[1] - step[7])
    assert all(fits(value, 20) for entry in (m11, m12, m21, m22) for value in entry)
    return m11, m12, m21, m22


def average(m11, m12, m21, m22):
    pa = (sat((m11[0] + m22[0]) >> 1, 16), sat((m11[1] - m22[1]) >> 1, 16))
    pb = (sat((m21[0] - m12[0]) >> 1, 16), sat((m21[1] + m12[1]) >> 1, 16))
    return pa, pb


def norm(pa, pb):
    return pa[0] * pa[0] + pa[1] * pa[1] + pb[0] * pb[0] + pb[1] * pb[1]


# Reciprocal square root: n is brought into [1, 4) by an even power of two, and 1/sqrt of that
# is interpolated between 65 table nodes, 32 over [1, 2) and 32 over [2, 4).
RSQRT_NODES = [1 + index / 32 for index in range(32)] + [2 + index / 16 for index in range(33)]
RSQRT_TABLE = [round(65536 / math.sqrt(node)) for node in RSQRT_NODES]
RSQRT_SLOPE = [RSQRT_TABLE[index] - RSQRT_TABLE[index + 1] for index in range(64)]


def norm_exponent(n):
    for exponent in (-1, 0, 1):
        if n < 1 << (30 + 2 * exponent):
            return exponent
    return 2


def scale(n):
    exponent = norm_exponent(n)
    u = n << 2 if exponent < 0 else n >> (2 * exponent)
    if u < 1 << 29:
        index = (u >> 23) - 32
        fraction = (u >> 13) & 1023
    else:
        index = (u >> 24)
        fraction = (u >> 14) & 1023
    return RSQRT_TABLE[index] - ((RSQRT_SLOPE[index] * fraction) >> 10), exponent


def normalize(pa, pb):
    n = norm(pa, pb)
    if n < NORM_FLOOR:
        return IDENTITY, ZERO, True
    y, exponent = scale(n)
    shift = 16 + exponent
    a = tuple((value * y + (1 << (shift - 1))) >> shift for value in pa)
    b = tuple((value * y + (1 << (shift - 1))) >> shift for value in pb)
    assert all(fits(value, 16) for value in a + b)
    return a, b, False


def project(a, b, total, model_shift):
    pa, pb = average(*update_model(a, b, total, model_shift))
    return normalize(pa, pb)


# TAP COMBINER

def shared_taps(a, b):
    return [a[0], a[1], -b[0], b[1], b[0], b[1], a[0], -a[1]]


def combine(a, b, residual):
    taps = []
    for shared, value in zip(shared_taps(a, b), residual):
        assert fits(shared + value, 18)
        taps.append(sat((shared + value) >> 4, 12))
    return taps


def model_word(a, b):
    return pack([*a, *b], 16)


def unpack_model(word):
    values = unpack(word, 16, 4)
    return (values[0], values[1]), (values[2], values[3])


def tap_word(taps):
    return pack(taps, 12)


# CYCLE MODEL

@dataclasses.dataclass(frozen=True)
class Beat:
    cycle: int
    carrier: int
    start: bool
    index: int
    data: int


@dataclasses.dataclass
class Pass:
    start: int                  # edge of the start decision
    cycle0: int
    members: int
    cause: str                  # all, timeout or holdoff
    counter: int                # timeout counter before the decision
    ready_edges: dict           # member carrier to its ready beat edge
    drains: list
    totals: list
    taps: list
    monitor: list
    fault: bool


class Carrier:

    def __init__(self, lanes):
        assert lanes in (1, 2)
        self.lanes = lanes
        self.accumulators = [[0] * TERMS for _ in range(BINS)]
        self.residuals = [[0] * TERMS for _ in range(BINS)]
        self.counted = 0
        self.in_block = False
        self.block_counted = False
        self.block_beats = 0
        self.block_indices = set()
        self.long_armed = False
        self.ready_edge = None
        self.ready_log = []
        self.seen_until = -1
        self.pause_from = -1
        self.pause_until = -1

    def needed(self, blocks):
        return blocks * (3 - self.lanes)

    def seen_ready(self, edge):
        if self.ready_edge is not None and edge >= self.ready_edge + READY_TO_START:
            return True
        return edge <= self.seen_until

    def paused(self, edge):
        return self.pause_from <= edge < self.pause_until

    def take(self, edge, beat, blocks):
        paused = self.paused(edge)
        events = []

        # block framing
        if beat.start:
            if self.in_block and not paused:
                events.append('short')
            self.in_block = True
            self.long_armed = False
            self.block_beats = 0
            self.block_indices = set()
            self.block_counted = not paused and self.counted < self.needed(blocks)
            if self.block_counted:
                self.counted += 1
        elif not self.in_block:
            if self.long_armed and not paused:
                events.append('long')
            return events

        # counted beat
        self.block_beats += 1
        if self.block_counted:
            if beat.index in self.block_indices:
                events.append('repeat')
            self.block_indices.add(beat.index)
            self.add(beat.index, beat.data)

        if self.block_beats == BEATS:
            self.in_block = False
            self.block_counted = False
            self.long_armed = True
        self.update_ready(edge, blocks)
        return events

    def add(self, index, data):
        if self.lanes == 2:
            bins = (2 * index, 2 * index + 1)
        elif self.counted % 2:
            bins = (2 * index,)
        else:
            bins = (2 * index + 1,)
        for bin in bins:
            word = (data >> (64 * (bin & 1))) & BIN_MASK
            self.accumulators[bin] = accumulate(self.accumulators[bin], gradient(word))

    def update_ready(self, edge, blocks):
        ready = self.counted >= self.needed(blocks) and not self.block_counted
        if ready and self.ready_edge is None:
            self.ready_edge = edge
            self.ready_log.append(edge)
        if not ready:
            self.ready_edge = None

    def drain(self, edge):
        words = self.accumulators
        self.accumulators = [[0] * TERMS for _ in range(BINS)]
        self.counted = 0
        self.ready_edge = None
        self.seen_until = edge + START_TO_CYCLE0
        self.pause_from = edge + START_TO_PARTITION
        self.pause_until = edge + START_TO_CYCLE0 + RESUME_CYCLE
        return words


class Engine:

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.carriers = [Carrier(lanes) for _ in range(CARRIERS)]
        self.model = [(IDENTITY, ZERO)] * BINS
        self.settings = dict(RESET_VALUES)
        self.sticky = {offset: 0 for offset in CLEAR_MASKS}
        self.pass_count = 0
        self.passes = []
        self.edge = 0
        self.counter = 0
        self.last_start = None
        self.wanted_before = False

    # REGISTERS

    def write(self, offset, value):
        if offset in WRITE_MASKS:
            self.settings[offset] = value & WRITE_MASKS[offset]
        elif offset in CLEAR_MASKS:
            self.sticky[offset] &= ~value & 0xFF
        if offset == BLOCKS:
            for carrier in self.carriers:
                carrier.update_ready(self.edge, self.blocks())

    def read(self, offset):
        if offset == ID:
            return ID_VALUE
        if offset in self.settings:
            return self.settings[offset]
        if offset in self.sticky:
            return self.sticky[offset]
        if offset == PASS_COUNT:
            return self.pass_count & 0xFFFFFFFF
        if offset == STATUS:
            return self.status()
        return 0

    def status(self):
        edge = self.edge - 1
        active = 0
        if self.last_start is not None:
            cycle0 = self.last_start + START_TO_CYCLE0
            active = int(cycle0 <= edge <= cycle0 + HOLD_OFF - 1)
        ready = 0
        for number, carrier in enumerate(self.carriers):
            if carrier.ready_edge is not None:
                ready |= 1 << number
        return 1 | active << 1 | ready << 8

    def blocks(self):
        return self.settings[BLOCKS] + 1

    def enable(self):
        return self.settings[ENABLE]

    # SIMULATION

    def run(self, beats, until, passes=None):
        schedule = {}
        for beat in beats:
            if self.edge <= beat.cycle <= until:
                schedule.setdefault(beat.cycle, []).append(beat)
        for edge in range(self.edge, until + 1):
            if passes is not None and len(self.passes) >= passes:
                break
            self.sequence(edge)
            taken = set()
            for beat in schedule.get(edge, ()):
                assert beat.carrier not in taken, beat
                taken.add(beat.carrier)
                self.take(edge, beat)
            self.edge = edge + 1
        return self.passes

    def take(self, edge, beat):
        if not self.enable() >> beat.carrier & 1:
            return
        carrier = self.carriers[beat.carrier]
        for event in carrier.take(edge, beat, self.blocks()):
            offset = {'short': ERR_SHORT, 'long': ERR_LONG, 'repeat': ERR_REPEAT}[event]
            self.sticky[offset] |= 1 << beat.carrier

    def seen(self, edge):
        seen = 0
        for number, carrier in enumerate(self.carriers):
            if self.enable() >> number & 1 and carrier.seen_ready(edge):
                seen |= 1 << number
        return seen

    def sequence(self, edge):
        seen = self.seen(edge)
        timeout = self.settings[TIMEOUT]
        all_ready = self.enable() != 0 and seen == self.enable()
        timed_out = timeout != 0 and seen != 0 and self.counter >= timeout
        wanted = all_ready or timed_out
        free = self.last_start is None or edge - self.last_start >= HOLD_OFF
        if wanted and free:
            if self.wanted_before:
                cause = 'holdoff'
            elif all_ready:
                cause = 'all'
            else:
                cause = 'timeout'
            self.start(edge, seen, cause)
        self.wanted_before = wanted
        if seen == 0:
            self.counter = 0
        else:
            self.counter = min(self.counter + 1, COUNTER_LIMIT)

    def start(self, edge, members, cause):
        step = self.settings[STEP]
        res_shift = step & 0xF
        leak_shift = step >> 8 & 0xF
        model_shift = step >> 16 & 0xF
        self.sticky[MISSED] |= self.enable() & ~members
        self.pass_count += 1
        self.last_start = edge

        # drain
        ready_edges = {}
        drains = [None] * CARRIERS
        for number, carrier in enumerate(self.carriers):
            if members >> number & 1:
                ready_edges[number] = carrier.ready_edge
                drains[number] = carrier.drain(edge)

        # adder tree and model
        totals = []
        monitor = []
        fault = False
        for bin in range(BINS):
            total = [0] * TERMS
            for words in drains:
                if words is not None:
                    total = [value + term for value, term in zip(total, words[bin])]
            totals.append(total)
            a, b = self.model[bin]
            a, b, bin_fault = project(a, b, total, model_shift)
            self.model[bin] = (a, b)
            fault = fault or bin_fault
            monitor.append(model_word(a, b))
        if fault:
            self.sticky[MODEL_FAULT] |= 1

        # residuals and taps
        taps = []
        for number, carrier in enumerate(self.carriers):
            words = []
            for bin in range(BINS):
                if drains[number] is not None:
                    carrier.residuals[bin] = update_residual(
                        carrier.residuals[bin], drains[number][bin], res_shift, leak_shift)
                a, b = self.model[bin]
                words.append(tap_word(combine(a, b, carrier.residuals[bin])))
            taps.append(words)

        self.passes.append(Pass(
            start=edge,
            cycle0=edge + START_TO_CYCLE0,
            members=members,
            cause=cause,
            counter=self.counter,
            ready_edges=ready_edges,
            drains=drains,
            totals=totals,
            taps=taps,
            monitor=monitor,
            fault=fault,
        ))

    def quiet(self):
        """True when no further pass can start without another beat."""
        ready = 0
        for number, carrier in enumerate(self.carriers):
            if self.enable() >> number & 1 and carrier.ready_edge is not None:
                ready |= 1 << number
        if self.enable() != 0 and ready == self.enable():
            return False
        return not (self.settings[TIMEOUT] != 0 and ready != 0)
