# ============================================================================
# nco.py : sample count, phase and sine/cosine tables
# ============================================================================

import math

from .params import MASK16

TABLE_SIZE = 256
TABLE_AMPLITUDE = 2047

# Python's round() takes halves to even, as the tables require
COS_TABLE = tuple(round(TABLE_AMPLITUDE * math.cos(2 * math.pi * k / TABLE_SIZE))
                  for k in range(TABLE_SIZE))
SIN_TABLE = tuple(round(TABLE_AMPLITUDE * math.sin(2 * math.pi * k / TABLE_SIZE))
                  for k in range(TABLE_SIZE))


def sample_numbers(cycle):
    # cycle counts clk_rx cycles from the marker cycle (0)
    even = (2 * cycle) & MASK16
    return even, (even + 1) & MASK16


def theta(sample, step):
    return ((sample & MASK16) * (step & MASK16)) & MASK16


def table_index(sample, step):
    return theta(sample, step) >> 8


def reference(sample, step):
    k = table_index(sample, step)
    return COS_TABLE[k], SIN_TABLE[k]
