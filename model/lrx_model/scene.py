# ============================================================================
# scene.py : end-to-end scene from tone to search result
# ============================================================================

import math
from dataclasses import dataclass, field

from .calibration import UNITY_GAIN, calibration_word, correct
from .cordic import cordic
from .correlator import correlate, pack_adc
from .params import HOPS, MASK16
from .records import HopRecord
from .search import hop_wavenumber, search_pixel_fast
from .sequencer import hop_step


@dataclass
class Scene:
    c_true: int
    freqs: tuple
    k0: int
    k1: int
    amplitude: float = 1800.0
    step_base: int = 0x1000
    step_delta: int = 37
    dwell: int = 256
    start_cycle: int = 0
    hop_spacing: int = 1000
    pixel: int = 0
    threshold: int = 0x0800
    offset: int = 0
    gain: int = UNITY_GAIN
    phase_errors: dict = field(default_factory=dict)
    missing_hops: tuple = ()


def tone_phase(scene, hop):
    wavenumber = hop_wavenumber(scene.freqs[hop], scene.k0, scene.k1)
    return (scene.c_true * wavenumber + scene.phase_errors.get(hop, 0)) & MASK16


def adc_words(scene, hop):
    step = hop_step(scene.freqs[hop], scene.step_base, scene.step_delta)
    phase = tone_phase(scene, hop) / 65536.0
    first = scene.start_cycle + hop * scene.hop_spacing
    words = []
    for cycle in range(first, first + scene.dwell):
        samples = []
        for sample in (2 * cycle, 2 * cycle + 1):
            turns = ((sample * step) & MASK16) / 65536.0 + phase
            value = round(scene.amplitude * math.cos(2 * math.pi * turns))
            samples.append(max(-2048, min(2047, value)))
        words.append(pack_adc(*samples))
    return first, words


def front_end_record(scene, hop, first_cycle, words):
    step = hop_step(scene.freqs[hop], scene.step_base, scene.step_delta)
    in_phase, quadrature = correlate(words, first_cycle, step)
    phase, amp = cordic(in_phase, quadrature)
    return HopRecord(pixel=scene.pixel & 0xFF, hop=hop, freq=scene.freqs[hop],
                     phase=phase, amp=amp), (in_phase, quadrature)


def run_scene(scene):
    word = calibration_word(scene.offset, scene.gain)
    hops = []
    corrected = []
    for hop in range(HOPS):
        if hop in scene.missing_hops:
            record = HopRecord.placeholder(scene.pixel, hop, scene.freqs[hop])
            hops.append({"first_cycle": None, "adc": [], "iq": None, "record": record})
            corrected.append(record)
            continue
        first, words = adc_words(scene, hop)
        record, iq = front_end_record(scene, hop, first, words)
        hops.append({"first_cycle": first, "adc": words, "iq": iq, "record": record})
        corrected.append(correct(record, word))
    outcome = search_pixel_fast(corrected, scene.k0, scene.k1, scene.threshold)
    return {"hops": hops, "corrected": corrected, "outcome": outcome}
