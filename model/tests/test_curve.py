import math

import numpy as np
import pytest

from mirbat_model import datapath
from mirbat_model.coefficients import sample_curve

SEGMENT_BITS = 4
COEFFICIENT_BITS = 10
OUTPUT_BITS = 8

# decreasing functions on [0, 1] with the supremum of |F''| there
FUNCTIONS = {
    "quadratic": (lambda x: 0.95 - 0.9 * x * x, 1.8),
    "raised_cosine": (lambda x: 0.495 * (1 + math.cos(math.pi * x)), 0.495 * math.pi ** 2),
    "exponential": (lambda x: 0.99 * math.exp(-8 * x), 0.99 * 64),
    "workload": (lambda x: 0.996 * math.exp(-10 * x), 0.996 * 100),
}


def error_bound(second_derivative):
    """Section 6.2 of the PAM-Blox document, with one final rounding.

    The interpolation term is the document's.  c0 and c1 are rounded from the
    segment ends, so c0 + y*c1 lies within half a coefficient LSB of the exact
    interpolation, and the single rounding to 8 bits adds half an output LSB.
    """
    return (2.0 ** -(2 * SEGMENT_BITS + 3) * second_derivative
            + 2.0 ** -(COEFFICIENT_BITS + 1) + 2.0 ** -(OUTPUT_BITS + 1))


def document_bound(second_derivative):
    return (2.0 ** -(2 * SEGMENT_BITS + 3) * second_derivative
            + 0.75 * 2.0 ** -(COEFFICIENT_BITS - 1) + 2.0 ** -(OUTPUT_BITS + 1))


def worst_error(function, alpha_of):
    curve = sample_curve(function)
    motion = np.arange(1024)
    alpha = alpha_of(motion, curve) / 256.0
    exact = np.array([function(value / 1024.0) for value in range(1024)])
    return float(np.max(np.abs(exact - alpha)))


@pytest.mark.parametrize("name", FUNCTIONS)
def test_curve_error_bound(name):
    function, second_derivative = FUNCTIONS[name]
    error = worst_error(function, datapath.curve_alpha)
    assert error <= error_bound(second_derivative)
    assert error_bound(second_derivative) <= document_bound(second_derivative)


@pytest.mark.parametrize("name", FUNCTIONS)
def test_interpolation_term(name):
    function, second_derivative = FUNCTIONS[name]
    worst = 0.0
    for value in range(1024):
        x = value / 1024.0
        segment = value >> 6
        fraction = (value & 63) / 64.0
        line = (1 - fraction) * function(segment / 16) + fraction * function((segment + 1) / 16)
        worst = max(worst, abs(function(x) - line))
    assert worst <= 2.0 ** -(2 * SEGMENT_BITS + 3) * second_derivative + 1e-12


def test_curve_ends():
    curve = sample_curve(FUNCTIONS["workload"][0])
    assert datapath.curve_alpha(np.array([0]), curve)[0] == 255
    full = sample_curve(lambda x: 1.0)
    assert full.c0 == [1023] * 16 and full.c1 == [0] * 16
    assert datapath.curve_alpha(np.arange(1024), full).tolist() == [255] * 1024


def truncating_alpha(motion, curve):
    segment = motion >> 6
    total = (np.asarray(curve.c0)[segment] * 64
             + (motion & 63) * np.asarray(curve.c1)[segment])
    return np.clip(total >> 8, 0, 255)


def test_bound_rejects_truncation():
    function, second_derivative = FUNCTIONS["quadratic"]
    assert worst_error(function, truncating_alpha) > error_bound(second_derivative)
