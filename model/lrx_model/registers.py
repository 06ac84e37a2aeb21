# ============================================================================
# registers.py : top ID and the partition's STATUS bit 4 (records lost)
# ============================================================================

# ID at 0x0000. The low byte is the layout's revision, which every metal fix
# raises: 0x01 for release 1.4, 0x02 for release 1.5's metal fix.
ID_VALUE = 0x4C52_5803
ID_REVISION = ID_VALUE & 0xFF

# Partition register 6, and the broadcast address that reaches it in all four
STATUS_INDEX = 6
STATUS_BROADCAST_ADDRESS = 0x1400 + 4 * STATUS_INDEX
RECORDS_LOST = 1 << 4


def status_word(ready, reset_active, blank_ack, live, records_lost):
    """STATUS as read: bits 3:0 follow the channel, bit 4 is records lost."""
    return (int(bool(ready)) | int(bool(reset_active)) << 1 | int(bool(blank_ack)) << 2
            | int(bool(live)) << 3 | int(bool(records_lost)) << 4)


class RecordsLost:
    """STATUS bit 4 of one partition, one clk_core edge at a time.

    It sets at the edge that counts a placeholder or a late record, the
    edge at which MISSING_COUNT or LATE_COUNT moves. A write to STATUS with
    bit 4 set clears it at the edge at which the write takes effect; a write
    with bit 4 clear changes nothing. A set at the clear's own edge wins, so
    the bit reads 1 afterwards. The core reset clears it and a channel reset
    keeps it. It does not wrap, unlike the counters.
    """

    def __init__(self):
        self.value = False

    @staticmethod
    def clears(wdata):
        return bool(wdata & RECORDS_LOST)

    def edge(self, lost_event=False, status_write=None):
        """Advance one edge. status_write is the data of a write to STATUS
        taking effect at this edge, or None. Returns the bit after it."""
        clear = status_write is not None and self.clears(status_write)
        self.value = bool(lost_event) or (self.value and not clear)
        return self.value

    def core_reset(self):
        self.value = False

    def channel_reset(self):
        # the partition's registers are kept through a channel reset
        pass

    def read(self):
        return RECORDS_LOST if self.value else 0


def broadcast_status_write(channels, wdata, lost_events=None):
    """A broadcast write to 0x1418 reaches STATUS of every channel at once;
    lost_events gives each channel's set at the same edge."""
    events = lost_events if lost_events is not None else [False] * len(channels)
    return [bit.edge(event, wdata) for bit, event in zip(channels, events)]
