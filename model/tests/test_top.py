# ============================================================================
# test_top.py : sequencer, flag table and assembler
# ============================================================================

import pytest

from lrx_model.assembler import Assembler, assemble
from lrx_model.records import SearchResult
from lrx_model.sequencer import FlagTable, Sequencer, choose, hop_step, may_start


def result(pixel, tag=0):
    return SearchResult(pixel=pixel & 0xFF, range=tag, cost=tag, interference=0, missing=0,
                        amplitude=0)


# frequency choice

def test_rotation_without_flags():
    sequencer = Sequencer(step_base=0x1000, step_delta=3, dwell=100, flag_limit=0)
    first = sequencer.issue_pixel()
    second = sequencer.issue_pixel()
    assert [c.freq for c in first] == [32 * h for h in range(8)]
    assert [c.freq for c in second] == [32 * h + 1 for h in range(8)]
    assert first[3].step == 0x1000 + 96 * 3
    assert (first[3].pixel, first[3].hop, first[3].dwell) == (0, 3, 100)
    for _ in range(30):
        sequencer.issue_pixel()
    assert [c.freq for c in sequencer.issue_pixel()] == [32 * h for h in range(8)]
    assert sequencer.table.use_count(0) == 2


def test_step_wraps():
    assert hop_step(255, 0xFF00, 0x0101) == (0xFF00 + 255 * 0x0101) & 0xFFFF


def test_over_threshold_skipped():
    table = FlagTable(flag_limit=2)
    table.write(32 * 2 + 4, 3 << 16)
    table.write(32 * 2 + 5, 2 << 16)
    assert choose(table, 2, 4) == 5
    assert choose(table, 2, 3) == 3
    table.write(32 * 2 + 31, 9 << 16)
    assert choose(table, 2, 31) == 0


def test_band_all_over_threshold():
    table = FlagTable(flag_limit=1)
    for j in range(32):
        table.write(96 + j, 5 << 16)
    table.write(96 + 10, 2 << 16)
    table.write(96 + 20, 2 << 16)
    # lowest count, ties in rotation order from the pointer
    assert choose(table, 3, 0) == 10
    assert choose(table, 3, 11) == 20
    assert choose(table, 3, 21) == 10
    assert choose(table, 3, 10) == 10


def test_fallback_advances_pointer():
    sequencer = Sequencer(flag_limit=0)
    for j in range(32):
        sequencer.flag(32 + j)
    sequencer.flag(32 + 1)
    freqs = [sequencer.issue_pixel()[1].freq for _ in range(4)]
    assert freqs == [32, 34, 35, 36]


def test_counts_saturate():
    table = FlagTable(flag_limit=0xFFFF)
    table.write(7, 0xFFFE_FFFE)
    table.add_use(7)
    table.add_use(7)
    table.add_flag(7)
    table.add_flag(7)
    assert table.entries[7] == 0xFFFF_FFFF
    assert not table.over[7]


def test_aging_halves_counts():
    sequencer = Sequencer(flag_limit=1, age_interval=2)
    for _ in range(5):
        sequencer.flag(33)
    sequencer.issue_pixel()
    assert sequencer.table.flag_count(33) == 5
    assert sequencer.table.over[33]
    sequencer.issue_pixel()
    assert sequencer.table.flag_count(33) == 2
    assert sequencer.table.use_count(0) == 0
    assert sequencer.table.use_count(1) == 0
    sequencer.issue_pixel()
    sequencer.issue_pixel()
    assert sequencer.table.flag_count(33) == 1
    assert not sequencer.table.over[33]


def test_aging_interval_written_while_running():
    sequencer = Sequencer(flag_limit=0xFFFF)
    sequencer.table.write(40, 0xFFFF_FFFF)
    for _ in range(10):
        sequencer.issue_pixel()
    assert sequencer.table.flag_count(40) == 0xFFFF

    # ten pixels counted since reset, so the next pixel's end halves at once
    sequencer.age_interval = 3
    sequencer.issue_pixel()
    assert sequencer.table.flag_count(40) == 0x7FFF
    sequencer.issue_pixel()
    sequencer.issue_pixel()
    assert sequencer.table.flag_count(40) == 0x7FFF
    sequencer.issue_pixel()
    assert sequencer.table.flag_count(40) == 0x3FFF


def test_aging_every_pixel():
    sequencer = Sequencer(flag_limit=0xFFFF, age_interval=1)
    sequencer.table.write(255, 0xFFFF_FFFF)
    for _ in range(5):
        sequencer.issue_pixel()
    assert sequencer.table.entries[255] == 0x07FF_07FF


def test_limit_applies_when_entry_written():
    table = FlagTable(flag_limit=5)
    table.write(0, 3 << 16)
    table.set_limit(2)
    assert not table.over[0]
    table.add_use(0)
    assert table.over[0]


def test_start_rule():
    assert may_start(31, 0, [0, 0, 0, 0])
    assert may_start(32, 0, [0b10] * 4)
    assert not may_start(32, 0, [0b10, 0b10, 0b01, 0b10])
    assert may_start(64, 10, [0b01] * 4)
    assert not may_start(64, 10, [0b10] * 4)
    assert may_start(265, 10, [0] * 4)
    assert not may_start(266, 10, [0] * 4)


# assembler

def test_pixel_leaves_when_all_four_present():
    assembler = Assembler()
    assembler.write(2, result(0, 2))
    assembler.write(0, result(0, 0))
    assembler.write(0, result(1, 10))
    assembler.write(1, result(1, 11))
    assembler.write(2, result(1, 12))
    assembler.write(3, result(1, 13))
    assert assembler.drain() == []
    assembler.write(1, result(0, 1))
    assert assembler.drain() == []
    assembler.write(3, result(0, 3))
    points = assembler.drain()
    assert [(p.pixel, p.channel, p.range) for p in points] == \
        [(0, 0, 0), (0, 1, 1), (0, 2, 2), (0, 3, 3), (1, 0, 10), (1, 1, 11), (1, 2, 12), (1, 3, 13)]
    assert assembler.emitted == 2


def test_pixel_wraps_and_buffers():
    assert Assembler.address(0x85, 2) == (1 << 9) | (5 << 2) | 2
    arrivals = [(ch, result(p)) for p in range(254, 258) for ch in (3, 1, 0, 2)]
    points = assemble(arrivals, first_pixel=254)
    assert [p.pixel for p in points] == [254] * 4 + [255] * 4 + [0] * 4 + [1] * 4
    assert [p.channel for p in points] == [0, 1, 2, 3] * 4


def test_double_write_rejected():
    assembler = Assembler()
    assembler.write(1, result(5))
    with pytest.raises(RuntimeError):
        assembler.write(1, result(5))
