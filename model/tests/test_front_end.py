# ============================================================================
# test_front_end.py : NCO, correlator and CORDIC
# ============================================================================

import math
import random

import pytest

from lrx_model.cordic import ANGLES, cordic
from lrx_model.correlator import correlate, pack_adc, unpack_adc
from lrx_model.nco import COS_TABLE, SIN_TABLE, sample_numbers, table_index, theta


# NCO

def test_table_values():
    assert COS_TABLE[0] == 2047
    assert COS_TABLE[64] == 0
    assert COS_TABLE[128] == -2047
    assert COS_TABLE[32] == 1447
    assert COS_TABLE[1] == 2046
    assert SIN_TABLE[0] == 0
    assert SIN_TABLE[64] == 2047
    assert SIN_TABLE[192] == -2047
    assert SIN_TABLE[16] == 783


def test_table_symmetry():
    for k in range(256):
        assert COS_TABLE[k] == SIN_TABLE[(k + 64) % 256]
        assert COS_TABLE[k] == COS_TABLE[(256 - k) % 256]
        assert SIN_TABLE[k] == -SIN_TABLE[(256 - k) % 256]
        assert -2047 <= COS_TABLE[k] <= 2047


def test_phase_and_index():
    assert theta(0xFFFF, 3) == 0xFFFD
    assert table_index(0xFFFF, 3) == 0xFF
    assert theta(0x8001, 0x8001) == 0x0001
    assert theta(0x10005, 2) == 10
    assert table_index(1, 0x4000) == 64
    assert table_index(3, 0x00FF) == 2


def test_sample_count_wraps():
    assert sample_numbers(0) == (0, 1)
    assert sample_numbers(0x7FFF) == (0xFFFE, 0xFFFF)
    assert sample_numbers(0x8000) == (0, 1)


# correlator

def test_adc_word_order():
    word = pack_adc(-2048, 2047)
    assert word == 0x7FF800
    assert unpack_adc(word) == (-2048, 2047)
    with pytest.raises(ValueError):
        pack_adc(2048, 0)


def test_correlator_hand_values():
    # step 0: every sample meets C = 2047, S = 0
    words = [pack_adc(100, -50)] * 3
    assert correlate(words, 0, 0) == (3 * 50 * 2047, 0)

    # quarter turn per sample: even samples see k 0 or 128, odd ones k 64 or 192
    words = [pack_adc(10, 20), pack_adc(30, 40)]
    assert correlate(words, 0, 0x4000) == (10 * 2047 - 30 * 2047, -20 * 2047 + 40 * 2047)


def test_correlator_extremes_fit_34_bits():
    words = [pack_adc(-2048, -2048) if c & 1 else pack_adc(2047, 2047) for c in range(1023)]
    in_phase, quadrature = correlate(words, 0, 0x8000)
    assert abs(in_phase) < (1 << 33) and abs(quadrature) < (1 << 33)
    with pytest.raises(ValueError):
        correlate([0] * 1024, 0, 1)


# CORDIC

def test_angles():
    assert ANGLES[:5] == (8192, 4836, 2555, 1297, 651)
    assert ANGLES[-3:] == (5, 3, 1)


def test_zero_vector():
    # y = 0 rotates positive every step, so the phase is the sum of the angles
    assert cordic(0, 0) == (18181, 0)


def test_small_negative_vector():
    # -1 >>> 14 is -1, folded to x = 1, z = 0x8000; y then stays at -1
    # because -1 >>> i is -1, so every step after the first turns negative
    expected = 0x8000 + ANGLES[0] - sum(ANGLES[1:])
    assert expected == 30971
    assert cordic(-1, 0) == (30971, 0)


@pytest.mark.parametrize("turns", [0.0, 0.125, 0.25, 0.5, 0.75, 0.999, 0.3, 0.61])
def test_cordic_angle(turns):
    radius = 300000 * 16384
    in_phase = round(radius * math.cos(2 * math.pi * turns))
    quadrature = round(radius * math.sin(2 * math.pi * turns))
    phase, amp = cordic(in_phase, quadrature)
    expected = round(turns * 65536) & 0xFFFF
    assert abs(((phase - expected + 0x8000) & 0xFFFF) - 0x8000) <= 4
    assert amp == pytest.approx(300000 * 1.646760 / 32, rel=1e-3)


def test_cordic_random_against_atan2():
    rng = random.Random(5)
    for _ in range(300):
        in_phase = rng.randrange(-(1 << 33), 1 << 33)
        quadrature = rng.randrange(-(1 << 33), 1 << 33)
        phase, _ = cordic(in_phase, quadrature)
        x0, y0 = in_phase >> 14, quadrature >> 14
        if math.hypot(x0, y0) < 1000:
            continue
        expected = round(math.atan2(y0, x0) / (2 * math.pi) * 65536) & 0xFFFF
        assert abs(((phase - expected + 0x8000) & 0xFFFF) - 0x8000) <= 8


def test_cordic_largest_input_fits():
    phase, amp = cordic(-8577355776, -8577355776)
    assert amp < 65535
    assert abs(phase - 0xA000) <= 4
