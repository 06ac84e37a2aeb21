# ============================================================================
# test_scene.py : end-to-end scenes from tone to result
# ============================================================================

import random

from lrx_model.scene import Scene, run_scene, tone_phase


def signed(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


def random_scene(rng, **extra):
    freqs = tuple(32 * h + rng.randrange(32) for h in range(8))
    return Scene(c_true=rng.randrange(1024), freqs=freqs, k0=64, k1=3,
                 start_cycle=rng.randrange(1 << 16), gain=0xFFFF, **extra)


def test_search_returns_true_range():
    rng = random.Random(2)
    for _ in range(10):
        scene = random_scene(rng)
        outcome = run_scene(scene)
        result = outcome["outcome"].result
        assert result.range == scene.c_true
        assert result.interference == 0
        assert result.missing == 0
        for hop, data in enumerate(outcome["hops"]):
            # the NCO truncates its table index, so the phase reads about 1/512 turn late
            error = signed(data["record"].phase - tone_phase(scene, hop))
            assert 40 <= error <= 220


def test_phase_does_not_depend_on_dwell_start():
    rng = random.Random(3)
    scene = random_scene(rng)
    phases = []
    for start in (0, 1, 0x7FFF, 0x8000, 12345):
        scene.start_cycle = start
        phases.append([h["record"].phase for h in run_scene(scene)["hops"]])
    for hop in range(8):
        # the truncation bias moves with the dwell window by at most half a table step
        values = [signed(p[hop] - phases[0][hop]) for p in phases]
        assert max(values) - min(values) <= 128


def test_calibration_offset_removes_bias():
    rng = random.Random(4)
    scene = random_scene(rng, offset=128)
    outcome = run_scene(scene)
    for hop, record in enumerate(outcome["corrected"]):
        assert abs(signed(record.phase - tone_phase(scene, hop))) <= 96


def test_interferer_and_missing_hop():
    rng = random.Random(6)
    scene = random_scene(rng, phase_errors={2: 0x7000}, missing_hops=(5,), threshold=0x0800)
    outcome = run_scene(scene)
    result = outcome["outcome"].result
    assert result.range == scene.c_true
    assert result.interference == 1 << 2
    assert result.missing == 1 << 5
    assert outcome["outcome"].flags == (scene.freqs[2],)


def test_no_signal():
    rng = random.Random(7)
    scene = random_scene(rng, amplitude=0.0)
    outcome = run_scene(scene)
    assert all(h["iq"] == (0, 0) for h in outcome["hops"])
    assert all(h["record"].phase == 18181 and h["record"].amp == 0 for h in outcome["hops"])
    assert outcome["outcome"].result.range == 0
    assert outcome["outcome"].result.cost == 0
