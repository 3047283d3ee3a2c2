# ------------------------------------------------------------------
# plant.py   Error-feedback quantizer with jitter for verification
# ------------------------------------------------------------------
import math

import numpy

PHASES = 4
JITTER_SCALE = 2.0 ** 18


def nearest_odd_level(value):
    return min(15, max(-15, 2 * math.floor(value / 2) + 1))


def jitter_codes(samples, seed):
    generator = numpy.random.default_rng(seed)
    return [int(code) for code in generator.integers(-32, 32, size=samples)]


def quantize(inputs, jitter, w_true):
    """First-order error-feedback quantizer whose fed-back level is off by
    eps(n) = -(w_true[n mod 4] / 2^18) * t(n) * j(n). Returns the levels."""
    accumulator = 0.0
    history = [1, -1, 1]
    levels = []
    for n, value in enumerate(inputs):
        current = nearest_odd_level(accumulator + value)
        transition = current - history[0]
        eps = -(w_true[n % PHASES] / JITTER_SCALE) * transition * jitter[n]
        accumulator += value - current - eps
        history = history[1:] + [current]
        levels.append(current)
    return levels


def codes_by_cycle(values):
    return [values[i:i + PHASES] for i in range(0, len(values) - len(values) % PHASES, PHASES)]


def quantizer_codes(levels):
    return [(level + 15) // 2 for level in levels]
