# ============================================================================
# calibration.py : calibration word and record correction
# ============================================================================

from dataclasses import replace

from .params import MASK16

UNITY_GAIN = 0x4000


def calibration_word(offset, gain=UNITY_GAIN):
    return ((offset & MASK16) << 16) | (gain & MASK16)


def correct(record, word):
    # placeholders are written as they are, with phase and amplitude zero
    if record.missing:
        return record
    offset = (word >> 16) & MASK16
    gain = word & MASK16
    phase = (record.phase - offset) & MASK16
    amp = min(MASK16, (record.amp * gain) >> 14)
    return replace(record, phase=phase, amp=amp)
