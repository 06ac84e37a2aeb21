# ============================================================================
# search.py : range search, minimum and interference flags
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .params import CANDIDATES, HOPS, MASK16, SEARCH_LANES, TURN
from .records import SearchResult


@dataclass(frozen=True)
class PixelOutcome:
    result: SearchResult
    flags: tuple


def hop_wavenumber(freq, k0, k1):
    return (k0 + k1 * freq) & MASK16


def residual(phase, candidate, wavenumber):
    predicted = (candidate * wavenumber) & MASK16
    r = (phase - predicted) & MASK16
    return TURN - r if r >= 0x8000 else r


def term(record, candidate, k0, k1):
    if record.missing:
        return 0
    e = residual(record.phase, candidate, hop_wavenumber(record.freq, k0, k1))
    return (record.amp >> 8) * min(255, e >> 7)


def _check(records):
    if len(records) != HOPS:
        raise ValueError("a pixel has eight records")
    for h, record in enumerate(records):
        if record.hop != h:
            raise ValueError(f"record {h} carries hop {record.hop}")


def _finish(records, best, best_cost, k0, k1, threshold):
    interference = 0
    missing = 0
    amplitude = 0
    flags = []
    for h, record in enumerate(records):
        if record.missing:
            missing |= 1 << h
            continue
        amplitude += record.amp >> 8
        e = residual(record.phase, best, hop_wavenumber(record.freq, k0, k1))
        if e > threshold:
            interference |= 1 << h
            flags.append(record.freq)
    result = SearchResult(pixel=records[0].pixel, range=best, cost=best_cost,
                          interference=interference, missing=missing,
                          amplitude=amplitude)
    return PixelOutcome(result=result, flags=tuple(flags))


def search_pixel(records, k0, k1, threshold):
    _check(records)
    best = 0
    best_cost = None
    for c in range(CANDIDATES):
        cost = 0
        for record in records:
            cost += term(record, c, k0, k1)
        # strict less keeps the lowest c on a tie
        if best_cost is None or cost < best_cost:
            best, best_cost = c, cost
    return _finish(records, best, best_cost, k0, k1, threshold)


def cost_vector(records, k0, k1):
    candidates = np.arange(CANDIDATES, dtype=np.int64)
    costs = np.zeros(CANDIDATES, dtype=np.int64)
    for record in records:
        if record.missing:
            continue
        wavenumber = hop_wavenumber(record.freq, k0, k1)
        r = (record.phase - candidates * wavenumber) & MASK16
        e = np.where(r >= 0x8000, TURN - r, r)
        costs += (record.amp >> 8) * np.minimum(255, e >> 7)
    return costs


def search_pixel_fast(records, k0, k1, threshold):
    _check(records)
    costs = cost_vector(records, k0, k1)
    best = int(np.argmin(costs))
    return _finish(records, best, int(costs[best]), k0, k1, threshold)


def lane_schedule(lanes=SEARCH_LANES):
    # term t = 8 c + h goes to lane t mod L in cycle t div L
    terms = CANDIDATES * HOPS
    schedule = []
    for start in range(0, terms, lanes):
        schedule.append([(t // HOPS, t % HOPS) for t in range(start, min(start + lanes, terms))])
    return schedule


def search_pixel_lanes(records, k0, k1, threshold, lanes=SEARCH_LANES):
    _check(records)
    partial = {}
    for cycle_terms in lane_schedule(lanes):
        for c, h in cycle_terms:
            partial[c] = partial.get(c, 0) + term(records[h], c, k0, k1)
    best = min(range(CANDIDATES), key=lambda c: (partial[c], c))
    return _finish(records, best, partial[best], k0, k1, threshold)
