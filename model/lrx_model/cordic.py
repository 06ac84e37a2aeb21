# ============================================================================
# cordic.py : vectoring CORDIC for hop phase and amplitude
# ============================================================================

import math

from .params import MASK16

ITERATIONS = 14
PRESHIFT = 14
AMPLITUDE_SHIFT = 5
ANGLES = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536)
               for i in range(ITERATIONS))

_XY_BOUND = 1 << 21


def cordic(in_phase, quadrature):
    x0 = in_phase >> PRESHIFT
    y0 = quadrature >> PRESHIFT
    assert -(1 << 19) <= x0 < (1 << 19) and -(1 << 19) <= y0 < (1 << 19)

    # quadrant fold
    if x0 < 0:
        x, y, z = -x0, -y0, 0x8000
    else:
        x, y, z = x0, y0, 0

    # micro-rotations
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        assert -_XY_BOUND <= x < _XY_BOUND and -_XY_BOUND <= y < _XY_BOUND

    return z & MASK16, min(MASK16, x >> AMPLITUDE_SHIFT)
