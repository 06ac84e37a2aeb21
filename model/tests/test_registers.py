# ============================================================================
# test_registers.py : ID revision and STATUS bit 4 (records lost)
# ============================================================================

from lrx_model.records import HopRecord
from lrx_model.registers import (ID_REVISION, ID_VALUE, RECORDS_LOST, STATUS_BROADCAST_ADDRESS, RecordsLost,
                                 broadcast_status_write, status_word)
from lrx_model.sequencer import HopCommand
from lrx_model.writer import RecordWriter


def command(pixel, hop, dwell=20):
    return HopCommand(pixel=pixel, hop=hop, freq=32 * hop + 1, step=0, dwell=dwell)


# ID

def test_id_value_and_revision():
    assert ID_VALUE == 0x4C525803
    assert ID_REVISION == 0x03
    assert ID_VALUE >> 8 == 0x4C5258


# STATUS bit 4, edge by edge

def test_reset_value_and_read_out():
    bit = RecordsLost()
    assert bit.read() == 0
    bit.edge(lost_event=True)
    assert bit.read() == RECORDS_LOST == 0x10
    assert status_word(1, 0, 0, 1, bit.value) == 0x19


def test_sets_and_holds_without_wrapping():
    bit = RecordsLost()
    for _ in range(70000):
        bit.edge(lost_event=True)
    assert bit.value
    for _ in range(10):
        bit.edge()
    assert bit.value


def test_write_one_clears_and_write_zero_changes_nothing():
    bit = RecordsLost()
    bit.edge(lost_event=True)
    assert bit.edge(status_write=0xFFFF_FFEF)
    assert bit.edge(status_write=0x0000_000F)
    assert not bit.edge(status_write=0x0000_0010)
    assert not bit.edge(status_write=0xFFFF_FFFF)
    assert not bit.edge(status_write=0x0)


def test_set_wins_over_a_clear_in_its_cycle():
    bit = RecordsLost()
    bit.edge(lost_event=True)
    assert bit.edge(lost_event=True, status_write=0x10)
    # the same from a cleared bit
    bit = RecordsLost()
    assert bit.edge(lost_event=True, status_write=0x10)
    # a set one edge before the clear is cleared by it
    bit = RecordsLost()
    bit.edge(lost_event=True)
    assert not bit.edge(status_write=0x10)
    # and one edge after it sets the bit again
    assert bit.edge(lost_event=True)


def test_core_reset_clears_channel_reset_keeps():
    bit = RecordsLost()
    bit.edge(lost_event=True)
    bit.channel_reset()
    assert bit.value
    bit.core_reset()
    assert not bit.value


def test_broadcast_clears_all_four():
    assert STATUS_BROADCAST_ADDRESS == 0x1418
    channels = [RecordsLost() for _ in range(4)]
    for bit in channels:
        bit.edge(lost_event=True)
    assert broadcast_status_write(channels, 0x10) == [False] * 4
    for bit in channels:
        bit.edge(lost_event=True)
    assert broadcast_status_write(channels, 0x10, [False, True, False, False]) == [False, True, False, False]
    assert broadcast_status_write(channels, 0xFFFF_FFEF) == [False, True, False, False]


# set by the record writer's events

def test_placeholder_sets_records_lost():
    writer = RecordWriter()
    assert not writer.records_lost.value
    writer.issue(0, command(40, 7), live=False, settle=4)
    assert writer.records_lost.value


def test_deadline_placeholder_then_late_record_sets_it_again():
    writer = RecordWriter()
    writer.issue(0, command(3, 1), live=True, settle=4)
    writer.expire(72)
    assert writer.records_lost.value
    writer.write_status(0x10)
    assert not writer.records_lost.value
    # the record arrives after its deadline and is dropped as late
    writer.receive(90, HopRecord(3, 1, 33, 0x20, 100))
    assert writer.late_count == 1 and writer.missing_count == 1
    assert writer.records_lost.value


def test_record_in_time_leaves_it_clear():
    writer = RecordWriter()
    writer.issue(0, command(3, 1), live=True, settle=4)
    writer.receive(30, HopRecord(3, 1, 33, 0x20, 100).pack())
    assert not writer.records_lost.value
    writer.write_status(0xFFFF_FFFF)
    assert not writer.records_lost.value
