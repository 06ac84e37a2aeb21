# ============================================================================
# test_writer.py : record writer and calibration correction
# ============================================================================

from lrx_model.calibration import calibration_word, correct
from lrx_model.records import HopRecord
from lrx_model.sequencer import HopCommand
from lrx_model.writer import RecordWriter


# correction

def test_correction_hand_values():
    record = HopRecord(1, 2, 3, phase=100, amp=40000)
    assert correct(record, calibration_word(200, 0x8000)) == HopRecord(1, 2, 3, 65436, 65535)
    assert correct(record, calibration_word(0, 0x4000)) == record
    assert correct(record, calibration_word(100, 0x2000)) == HopRecord(1, 2, 3, 0, 20000)
    assert correct(HopRecord(0, 0, 0, 5, 3), 0x0000_6000).amp == 4


def test_placeholder_not_corrected():
    placeholder = HopRecord.placeholder(4, 1, 9)
    assert correct(placeholder, calibration_word(0x1234, 0xFFFF)) == placeholder


# writer

def command(pixel, hop, dwell=20):
    return HopCommand(pixel=pixel, hop=hop, freq=32 * hop + 1, step=0, dwell=dwell)


def test_live_record_corrected_and_stored():
    calibration = [0x4000] * 256
    calibration[33] = calibration_word(0x10, 0x8000)
    writer = RecordWriter(calibration)
    writer.issue(0, command(3, 1), live=True, settle=4)
    writer.receive(30, HopRecord(3, 1, 33, 0x20, 100).pack())
    assert writer.pixel_records(3)[1] == HopRecord(3, 1, 33, 0x10, 200)
    assert (writer.record_count, writer.missing_count, writer.late_count) == (1, 0, 0)


def test_deadline_and_late_record():
    writer = RecordWriter()
    writer.issue(0, command(3, 1), live=True, settle=4)
    # deadline is 4 + 20 + 48 = 72 core cycles after the command
    writer.expire(71)
    assert writer.missing_count == 0
    writer.receive(72, HopRecord(3, 1, 33, 0x20, 100))
    assert writer.missing_count == 1
    assert writer.late_count == 1
    assert writer.pixel_records(3)[1] == HopRecord.placeholder(3, 1, 33)


def test_not_live_gets_placeholder_at_issue():
    writer = RecordWriter()
    writer.issue(0, command(40, 7), live=False, settle=4)
    assert writer.pixel_records(40)[7] == HopRecord.placeholder(40, 7, 225)
    assert writer.outstanding == type(writer.outstanding)()


def test_half_completes_after_256_writes():
    writer = RecordWriter()
    for p in range(32, 64):
        for h in range(8):
            writer.issue(p, command(p, h), live=False, settle=0)
    assert writer.completed == [1]


# deadlines out of issue order

def test_record_of_later_hop_retires_older_hops():
    # SETTLE 195 then 3, 82 cycles apart: hop 2's deadline is 259, hop 3's 149
    writer = RecordWriter()
    writer.issue(0, command(1, 2, dwell=16), live=True, settle=195)
    writer.issue(82, command(1, 3, dwell=16), live=True, settle=3)
    writer.receive(130, HopRecord(1, 3, 97, 0x20, 100))
    assert (writer.record_count, writer.missing_count, writer.late_count) == (1, 1, 0)
    assert writer.pixel_records(1)[2] == HopRecord.placeholder(1, 2, 65)
    assert writer.pixel_records(1)[3] == HopRecord(1, 3, 97, 0x20, 100)
    assert not writer.outstanding


def test_expiry_of_later_hop_retires_older_hops():
    writer = RecordWriter()
    writer.issue(0, command(1, 2, dwell=16), live=True, settle=195)
    writer.issue(82, command(1, 3, dwell=16), live=True, settle=3)
    writer.expire(148)
    assert writer.missing_count == 0
    writer.expire(149)
    assert writer.missing_count == 2
    assert not writer.outstanding
    writer.receive(150, HopRecord(1, 3, 97, 0x20, 100))
    assert (writer.record_count, writer.late_count) == (0, 1)


def test_record_matching_no_listed_hop_is_late():
    writer = RecordWriter()
    writer.issue(0, command(1, 2, dwell=16), live=True, settle=195)
    writer.receive(40, HopRecord(0, 7, 225, 0x20, 100))
    assert (writer.record_count, writer.missing_count, writer.late_count) == (0, 0, 1)
    assert len(writer.outstanding) == 1
