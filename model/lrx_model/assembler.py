# ============================================================================
# assembler.py : point assembler ordering by pixel and channel
# ============================================================================

from .params import CHANNELS
from .records import Point, SearchResult

ENTRIES = 256 * CHANNELS


class Assembler:

    def __init__(self, first_pixel=0):
        self.present = [None] * ENTRIES
        self.next_pixel = first_pixel & 0xFF
        self.emitted = 0

    @staticmethod
    def address(pixel, channel):
        # buffer pixel[7], entry {pixel[6:0], channel}
        return ((pixel & 0xFF) << 2) | channel

    def write(self, channel, result):
        if isinstance(result, int):
            result = SearchResult.unpack(result)
        address = self.address(result.pixel, channel)
        if self.present[address] is not None:
            raise RuntimeError(f"pixel {result.pixel} channel {channel} written twice")
        self.present[address] = result

    def ready(self):
        base = self.address(self.next_pixel, 0)
        return all(entry is not None for entry in self.present[base:base + CHANNELS])

    def drain(self):
        points = []
        while self.ready():
            base = self.address(self.next_pixel, 0)
            for channel in range(CHANNELS):
                points.append(Point.from_result(self.present[base + channel], channel))
                self.present[base + channel] = None
            self.next_pixel = (self.next_pixel + 1) & 0xFF
            self.emitted += 1
        return points


def assemble(arrivals, first_pixel=0):
    # arrivals: (channel, result) in arrival order
    assembler = Assembler(first_pixel)
    points = []
    for channel, result in arrivals:
        assembler.write(channel, result)
        points.extend(assembler.drain())
    return points
