# ============================================================================
# params.py : design parameters and field widths
# ============================================================================

SEARCH_LANES = 12
CANDIDATES = 1024
HOPS = 8
PIXELS_PER_HALF = 32
FIFO_DEPTH = 8
FLAG_QUEUE_DEPTH = 8
DEADLINE_MARGIN = 48
CHANNELS = 4

FREQUENCIES = 256
BAND_SIZE = 32
TURN = 1 << 16
MASK16 = TURN - 1

SAMPLE_BITS = 12
ACCUMULATOR_BITS = 34
MAX_DWELL = 1023
COST_BITS = 19
POINT_COST_MAX = (1 << 17) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pixel_cycles(lanes=SEARCH_LANES):
    return -(-CANDIDATES * HOPS // lanes)
