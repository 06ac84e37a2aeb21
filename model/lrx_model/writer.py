# ============================================================================
# writer.py : record writer with deadlines and placeholders
# ============================================================================

from collections import deque
from dataclasses import dataclass

from .calibration import correct
from .params import DEADLINE_MARGIN, HOPS, MASK16, PIXELS_PER_HALF
from .records import HopRecord
from .registers import RecordsLost

HALF_ENTRIES = PIXELS_PER_HALF * HOPS


@dataclass
class Outstanding:
    pixel: int
    hop: int
    freq: int
    deadline: int


class RecordWriter:

    def __init__(self, calibration=None):
        self.calibration = calibration if calibration is not None else [0x4000] * 256
        self.outstanding = deque()
        self.buffers = [[None] * HALF_ENTRIES, [None] * HALF_ENTRIES]
        self.writes = [0, 0]
        self.completed = []
        self.record_count = 0
        self.missing_count = 0
        self.late_count = 0
        # STATUS bit 4, set by every placeholder and every late record
        self.records_lost = RecordsLost()

    def _store(self, record):
        half = (record.pixel >> 5) & 1
        self.buffers[half][((record.pixel & 0x1F) << 3) | record.hop] = record
        self.writes[half] += 1
        if self.writes[half] == HALF_ENTRIES:
            self.writes[half] = 0
            self.completed.append(half)

    def _placeholder(self, pixel, hop, freq):
        self.missing_count = (self.missing_count + 1) & MASK16
        self.records_lost.edge(lost_event=True)
        self._store(HopRecord.placeholder(pixel, hop, freq))

    def issue(self, now, command, live, settle):
        if not live:
            self._placeholder(command.pixel, command.hop, command.freq)
            return
        deadline = now + settle + command.dwell + DEADLINE_MARGIN
        self.outstanding.append(Outstanding(command.pixel, command.hop, command.freq, deadline))

    def _retire_through(self, index):
        # hops listed before index have lost their records: the front end
        # takes commands in order and a new one abandons the old
        for _ in range(index):
            hop = self.outstanding.popleft()
            self._placeholder(hop.pixel, hop.hop, hop.freq)

    def expire(self, now):
        # deadlines need not follow issue order, so the youngest expired hop
        # retires every hop listed before it too
        expired = [i for i, hop in enumerate(self.outstanding) if hop.deadline <= now]
        if expired:
            self._retire_through(expired[-1] + 1)

    def receive(self, now, word):
        self.expire(now)
        record = HopRecord.unpack(word) if isinstance(word, int) else word
        tags = [(hop.pixel, hop.hop) for hop in self.outstanding]
        if (record.pixel, record.hop) not in tags:
            self.late_count = (self.late_count + 1) & MASK16
            self.records_lost.edge(lost_event=True)
            return
        self._retire_through(tags.index((record.pixel, record.hop)))
        self.outstanding.popleft()
        self.record_count = (self.record_count + 1) & MASK16
        self._store(correct(record, self.calibration[record.freq]))

    def pixel_records(self, pixel):
        half = (pixel >> 5) & 1
        base = (pixel & 0x1F) << 3
        return self.buffers[half][base:base + HOPS]

    def write_status(self, wdata):
        """A write to STATUS with no placeholder or late record in its cycle."""
        self.records_lost.edge(lost_event=False, status_write=wdata)
