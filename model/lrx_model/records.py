# ============================================================================
# records.py : hop record, search result and point formats
# ============================================================================

from dataclasses import dataclass

from .params import POINT_COST_MAX


def _field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def _put(value, lsb, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value << lsb


@dataclass(frozen=True)
class HopRecord:
    pixel: int
    hop: int
    freq: int
    phase: int = 0
    amp: int = 0
    missing: int = 0

    def pack(self):
        return (_put(self.pixel, 56, 8) | _put(self.hop, 53, 3)
                | _put(self.freq, 45, 8) | _put(self.phase, 29, 16)
                | _put(self.amp, 13, 16) | _put(self.missing, 12, 1))

    @classmethod
    def unpack(cls, word):
        if word & 0xFFF or word >> 64:
            raise ValueError(f"hop record {word:#x} has bits outside its fields")
        return cls(pixel=_field(word, 56, 8), hop=_field(word, 53, 3),
                   freq=_field(word, 45, 8), phase=_field(word, 29, 16),
                   amp=_field(word, 13, 16), missing=_field(word, 12, 1))

    @classmethod
    def placeholder(cls, pixel, hop, freq):
        return cls(pixel=pixel & 0xFF, hop=hop, freq=freq, phase=0, amp=0, missing=1)


@dataclass(frozen=True)
class SearchResult:
    pixel: int
    range: int
    cost: int
    interference: int
    missing: int
    amplitude: int

    def pack(self):
        return (_put(self.pixel, 56, 8) | _put(self.range, 46, 10)
                | _put(self.cost, 27, 19) | _put(self.interference, 19, 8)
                | _put(self.missing, 11, 8) | _put(self.amplitude, 0, 11))

    @classmethod
    def unpack(cls, word):
        return cls(pixel=_field(word, 56, 8), range=_field(word, 46, 10),
                   cost=_field(word, 27, 19), interference=_field(word, 19, 8),
                   missing=_field(word, 11, 8), amplitude=_field(word, 0, 11))


@dataclass(frozen=True)
class Point:
    pixel: int
    channel: int
    range: int
    cost: int
    interference: int
    missing: int
    amplitude: int

    @classmethod
    def from_result(cls, result, channel):
        return cls(pixel=result.pixel, channel=channel, range=result.range,
                   cost=min(result.cost, POINT_COST_MAX),
                   interference=result.interference, missing=result.missing,
                   amplitude=result.amplitude)

    @property
    def blanked(self):
        return self.missing != 0

    def pack(self):
        return (_put(self.pixel, 56, 8) | _put(self.channel, 54, 2)
                | _put(self.range, 44, 10) | _put(self.cost, 27, 17)
                | _put(self.interference, 19, 8) | _put(self.missing, 11, 8)
                | _put(self.amplitude, 0, 11))

    @classmethod
    def unpack(cls, word):
        return cls(pixel=_field(word, 56, 8), channel=_field(word, 54, 2),
                   range=_field(word, 44, 10), cost=_field(word, 27, 17),
                   interference=_field(word, 19, 8), missing=_field(word, 11, 8),
                   amplitude=_field(word, 0, 11))
