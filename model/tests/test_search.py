# ============================================================================
# test_search.py : range search, flags and lane schedule
# ============================================================================

import math
import random

import pytest

from lrx_model.params import pixel_cycles
from lrx_model.records import HopRecord
from lrx_model.search import (cost_vector, lane_schedule, residual, search_pixel,
                              search_pixel_fast, search_pixel_lanes, term)


def pixel(rng, missing=()):
    records = []
    for h in range(8):
        freq = 32 * h + rng.randrange(32)
        if h in missing:
            records.append(HopRecord.placeholder(17, h, freq))
        else:
            records.append(HopRecord(17, h, freq, rng.randrange(65536), rng.randrange(65536)))
    return records


def tone_pixel(c_true, k0, k1, amp=0x4000, pixel_number=5):
    return [HopRecord(pixel_number, h, 32 * h + 7, (c_true * (k0 + k1 * (32 * h + 7))) & 0xFFFF, amp)
            for h in range(8)]


# terms

def test_residual_hand_values():
    assert residual(0, 3, 1000) == 3000
    assert residual(5000, 3, 1000) == 2000
    assert residual(0xFFF0, 0, 1) == 16
    assert residual(0x8000, 0, 0) == 32768
    assert residual(0x7FFF, 0, 0) == 32767
    assert residual(0, 1024, 64) == 0


def test_term_hand_values():
    record = HopRecord(0, 0, 0, phase=0, amp=0x1000)
    # k = 1000, c = 3: e = 3000, e8 = 23, a8 = 16
    assert term(record, 3, 1000, 0) == 16 * 23
    # e = 32768 gives e8 = 256, capped at 255
    assert term(HopRecord(0, 0, 0, 0x8000, 0xFFFF), 0, 0, 0) == 255 * 255
    # k from K0 + K1 f modulo 2^16: f = 2, K0 = 0xFFFF, K1 = 1 gives k = 1
    assert term(HopRecord(0, 0, 2, 0, 0x0100), 0x2000, 0xFFFF, 1) == 1 * (0x2000 >> 7)
    assert term(HopRecord.placeholder(0, 0, 0), 500, 123, 45) == 0


# search

def test_exact_tone_found():
    outcome = search_pixel_fast(tone_pixel(700, 64, 3), 64, 3, 0x0100)
    assert outcome.result.range == 700
    assert outcome.result.cost == 0
    assert outcome.result.interference == 0
    assert outcome.result.amplitude == 8 * 0x40
    assert outcome.result.pixel == 5


def test_interferer_flagged():
    records = tone_pixel(700, 64, 3)
    records[6] = HopRecord(5, 6, records[6].freq, records[6].phase ^ 0x8000, records[6].amp)
    outcome = search_pixel_fast(records, 64, 3, 0x0400)
    assert outcome.result.range == 700
    assert outcome.result.interference == 1 << 6
    assert outcome.flags == (records[6].freq,)
    assert outcome.result.cost == 0x40 * 255


def test_tie_takes_lowest_candidate():
    # k = 512 repeats every 128 candidates
    records = [HopRecord(0, h, 32 * h, 0x4000, 0x2000) for h in range(8)]
    for search in (search_pixel, search_pixel_fast):
        assert search(records, 512, 0, 0).result.range == 32


def test_all_missing():
    records = [HopRecord.placeholder(3, h, 32 * h) for h in range(8)]
    result = search_pixel_fast(records, 64, 3, 0).result
    assert (result.range, result.cost, result.interference, result.missing, result.amplitude) == \
        (0, 0, 0, 0xFF, 0)
    assert search_pixel_fast(records, 64, 3, 0).flags == ()


def test_missing_hops_excluded():
    records = tone_pixel(321, 100, 17)
    records[2] = HopRecord.placeholder(5, 2, records[2].freq)
    records[5] = HopRecord.placeholder(5, 5, records[5].freq)
    outcome = search_pixel_fast(records, 100, 17, 0)
    assert outcome.result.range == 321
    assert outcome.result.missing == 0b00100100
    assert outcome.result.interference == 0
    assert outcome.result.amplitude == 6 * 0x40


def test_amplitude_zero_is_still_flagged():
    # a8 = 0 everywhere, so every cost is 0 and c = 0 wins; present hops
    # with e above the threshold are flagged
    records = [HopRecord(1, h, 32 * h, 0x1000 * h, 0xFF) for h in range(8)]
    outcome = search_pixel_fast(records, 64, 3, 0x2000)
    assert outcome.result.range == 0
    assert outcome.result.cost == 0
    assert outcome.result.amplitude == 0
    expected = sum(1 << h for h in range(8) if min(0x1000 * h, 0x10000 - 0x1000 * h) > 0x2000)
    assert outcome.result.interference == expected


def test_phase_wrap_and_threshold_boundary():
    # e equal to the threshold is not flagged, one above is
    records = [HopRecord(0, h, 0, (0x10000 - 15 - (h % 2)) & 0xFFFF, 0xFFFF) for h in range(8)]
    outcome = search_pixel_fast(records, 0, 0, 15)
    assert outcome.result.range == 0
    assert outcome.result.interference == 0b10101010
    assert outcome.result.cost == 0


def test_largest_cost_fits_19_bits():
    records = [HopRecord(0, h, 0, 0x8000, 0xFFFF) for h in range(8)]
    result = search_pixel_fast(records, 0, 0, 0xFFFF).result
    assert result.cost == 8 * 255 * 255 == 520200
    assert result.cost < (1 << 19)
    assert result.amplitude == 2040
    assert result.interference == 0


def test_numpy_agrees_with_direct_search():
    rng = random.Random(11)
    for trial in range(12):
        missing = {h for h in range(8) if rng.random() < 0.2}
        records = pixel(rng, missing)
        k0, k1, threshold = rng.randrange(65536), rng.randrange(65536), rng.randrange(65536)
        assert search_pixel(records, k0, k1, threshold) == \
            search_pixel_fast(records, k0, k1, threshold)
        costs = cost_vector(records, k0, k1)
        for c in rng.sample(range(1024), 5):
            assert costs[c] == sum(term(r, c, k0, k1) for r in records)


@pytest.mark.parametrize("lanes", [4, 7, 12, 16])
def test_lanes_agree(lanes):
    rng = random.Random(lanes)
    records = pixel(rng, missing={3})
    assert search_pixel_lanes(records, 64, 3, 0x800, lanes) == search_pixel_fast(records, 64, 3, 0x800)


def test_records_in_hop_order():
    records = tone_pixel(1, 2, 3)
    with pytest.raises(ValueError):
        search_pixel_fast(records[::-1], 2, 3, 0)
    with pytest.raises(ValueError):
        search_pixel_fast(records[:7], 2, 3, 0)


# throughput

@pytest.mark.parametrize("lanes, cycles", [(4, 2048), (7, 1171), (12, 683), (13, 631), (16, 512)])
def test_pixel_cycles(lanes, cycles):
    assert pixel_cycles(lanes) == cycles == math.ceil(8192 / lanes)
    schedule = lane_schedule(lanes)
    assert len(schedule) == cycles
    flat = [t for cycle in schedule for t in cycle]
    assert flat == [(t // 8, t % 8) for t in range(8192)]
    assert all(len(cycle) == lanes for cycle in schedule[:-1])
