# ============================================================================
# correlator.py : ADC word unpacking and I/Q accumulation
# ============================================================================

from .nco import reference, sample_numbers
from .params import ACCUMULATOR_BITS, MAX_DWELL, SAMPLE_BITS, to_signed


def unpack_adc(word):
    return to_signed(word, SAMPLE_BITS), to_signed(word >> SAMPLE_BITS, SAMPLE_BITS)


def pack_adc(even, odd):
    for sample in (even, odd):
        if not -2048 <= sample <= 2047:
            raise ValueError(f"sample {sample} is not 12-bit signed")
    return (even & 0xFFF) | ((odd & 0xFFF) << SAMPLE_BITS)


def correlate(adc_words, first_cycle, step):
    # first_cycle is the sample-count cycle of the first dwell word
    if len(adc_words) > MAX_DWELL:
        raise ValueError("dwell is at most 1023 cycles")
    in_phase = 0
    quadrature = 0
    for offset, word in enumerate(adc_words):
        samples = zip(unpack_adc(word), sample_numbers(first_cycle + offset))
        for value, sample in samples:
            cosine, sine = reference(sample, step)
            in_phase += value * cosine
            quadrature -= value * sine
    bound = 1 << (ACCUMULATOR_BITS - 1)
    assert -bound <= in_phase < bound and -bound <= quadrature < bound
    return in_phase, quadrature
