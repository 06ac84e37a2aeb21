# ============================================================================
# test_records.py : hop record, result and point formats
# ============================================================================

import pytest

from lrx_model.records import HopRecord, Point, SearchResult


def test_hop_record_fields():
    record = HopRecord(pixel=0xAB, hop=5, freq=0xC3, phase=0x1234, amp=0xFEDC, missing=1)
    expected = (0xAB << 56) | (5 << 53) | (0xC3 << 45) | (0x1234 << 29) | (0xFEDC << 13) | (1 << 12)
    assert record.pack() == expected
    assert HopRecord.unpack(expected) == record


def test_hop_record_low_bits_must_be_zero():
    with pytest.raises(ValueError):
        HopRecord.unpack(HopRecord(1, 2, 3, 4, 5).pack() | 1)


def test_placeholder():
    record = HopRecord.placeholder(0x1FF, 3, 100)
    assert (record.pixel, record.hop, record.freq) == (0xFF, 3, 100)
    assert (record.phase, record.amp, record.missing) == (0, 0, 1)
    assert record.pack() == (0xFF << 56) | (3 << 53) | (100 << 45) | (1 << 12)


def test_result_fields():
    result = SearchResult(pixel=0x12, range=0x3FF, cost=0x7FFFF, interference=0x81,
                          missing=0x42, amplitude=0x7F8)
    word = (0x12 << 56) | (0x3FF << 46) | (0x7FFFF << 27) | (0x81 << 19) | (0x42 << 11) | 0x7F8
    assert result.pack() == word
    assert SearchResult.unpack(word) == result


def test_result_field_overflow_rejected():
    with pytest.raises(ValueError):
        SearchResult(0, 1024, 0, 0, 0, 0).pack()
    with pytest.raises(ValueError):
        SearchResult(0, 0, 1 << 19, 0, 0, 0).pack()


@pytest.mark.parametrize("cost, saturated", [(0, 0), (131071, 131071), (131072, 131071),
                                             (520200, 131071)])
def test_point_cost_saturates(cost, saturated):
    result = SearchResult(pixel=9, range=700, cost=cost, interference=0, missing=0, amplitude=1)
    point = Point.from_result(result, 2)
    assert point.cost == saturated
    word = point.pack()
    assert (word >> 27) & 0x1FFFF == saturated
    assert (word >> 54) & 3 == 2
    assert (word >> 44) & 0x3FF == 700


def test_point_fields_and_blanked():
    result = SearchResult(pixel=0xFE, range=1, cost=5, interference=0x0F, missing=0x80,
                          amplitude=2040)
    point = Point.from_result(result, 3)
    word = (0xFE << 56) | (3 << 54) | (1 << 44) | (5 << 27) | (0x0F << 19) | (0x80 << 11) | 2040
    assert point.pack() == word
    assert Point.unpack(word) == point
    assert point.blanked
    assert not Point.from_result(SearchResult(0, 0, 0, 0, 0, 0), 0).blanked
