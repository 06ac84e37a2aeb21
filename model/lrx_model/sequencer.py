# ============================================================================
# sequencer.py : hop sequencer, frequency choice and flag table
# ============================================================================

from dataclasses import dataclass

from .params import BAND_SIZE, FREQUENCIES, HOPS, MASK16, PIXELS_PER_HALF

COUNT_MAX = MASK16


@dataclass(frozen=True)
class HopCommand:
    pixel: int
    hop: int
    freq: int
    step: int
    dwell: int


class FlagTable:

    def __init__(self, flag_limit=0):
        self.flag_limit = flag_limit
        self.entries = [0] * FREQUENCIES
        self.over = [False] * FREQUENCIES

    def flag_count(self, freq):
        return self.entries[freq] >> 16

    def use_count(self, freq):
        return self.entries[freq] & MASK16

    def write(self, freq, word):
        self.entries[freq] = word & 0xFFFFFFFF
        self.over[freq] = self.flag_count(freq) > self.flag_limit

    def set_limit(self, flag_limit):
        # the vector follows entry writes only, so a new limit takes effect per entry as it is written
        self.flag_limit = flag_limit

    def add_use(self, freq):
        flags, uses = self.flag_count(freq), self.use_count(freq)
        self.write(freq, (flags << 16) | min(COUNT_MAX, uses + 1))

    def add_flag(self, freq):
        flags, uses = self.flag_count(freq), self.use_count(freq)
        self.write(freq, (min(COUNT_MAX, flags + 1) << 16) | uses)

    def age(self):
        for freq in range(FREQUENCIES):
            flags, uses = self.flag_count(freq), self.use_count(freq)
            self.write(freq, ((flags >> 1) << 16) | (uses >> 1))


def choose(table, band, pointer):
    order = [(pointer + i) % BAND_SIZE for i in range(BAND_SIZE)]
    for j in order:
        if not table.over[BAND_SIZE * band + j]:
            return j

    # whole band over threshold: lowest flag count, first in rotation order
    return min(order, key=lambda j: table.flag_count(BAND_SIZE * band + j))


def hop_step(freq, step_base, step_delta):
    return (step_base + freq * step_delta) & MASK16


def may_start(pixel, emitted, buf_free):
    # buf_free holds each partition's two-bit buf_free
    if pixel % PIXELS_PER_HALF == 0:
        half = (pixel >> 5) & 1
        if not all((free >> half) & 1 for free in buf_free):
            return False
    return pixel - emitted < 256


class Sequencer:

    def __init__(self, step_base=0, step_delta=0, dwell=0, flag_limit=0, age_interval=0):
        self.step_base = step_base
        self.step_delta = step_delta
        self.dwell = dwell
        self.age_interval = age_interval
        self.table = FlagTable(flag_limit)
        self.pointers = [0] * HOPS
        self.pixels_started = 0
        self.pixels_since_aging = 0

    def next_hop(self, pixel, hop):
        j = choose(self.table, hop, self.pointers[hop])
        self.pointers[hop] = (j + 1) % BAND_SIZE
        freq = BAND_SIZE * hop + j
        self.table.add_use(freq)
        return HopCommand(pixel=pixel & 0xFF, hop=hop, freq=freq,
                          step=hop_step(freq, self.step_base, self.step_delta),
                          dwell=self.dwell)

    def issue_pixel(self):
        pixel = self.pixels_started
        self.pixels_started += 1
        commands = [self.next_hop(pixel, hop) for hop in range(HOPS)]

        # pixels are counted from reset or the last halving, also while aging is off,
        # so a new AGE_INTERVAL applies to the count as it stands
        self.pixels_since_aging = (self.pixels_since_aging + 1) & MASK16
        if self.age_interval and self.pixels_since_aging >= self.age_interval:
            self.pixels_since_aging = 0
            self.table.age()
        return commands

    def flag(self, freq):
        self.table.add_flag(freq)
