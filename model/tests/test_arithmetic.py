import numpy as np
import pytest

from mirbat_model.arith import mixed_product, signed_product, wrap
from mirbat_model.coefficients import sample_curve
from mirbat_model.datapath import curve_alpha


def test_curve_product_exhaustive():
    # the 17-bit result must hold every product of a 6-bit offset and an 11-bit step
    offset = np.arange(64)[:, None]
    step = np.arange(-1024, 1024)[None, :]
    assert np.array_equal(mixed_product(offset, 6, step, 11), offset * step)


def _corners(bits, signed):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    return np.array(sorted({low, low + 1, -1 if signed else 1, 0, 1, high - 1, high}))


@pytest.mark.parametrize("coefficient_bits", [16, 12, 10])
def test_pixel_times_coefficient(coefficient_bits):
    generator = np.random.default_rng(7)
    pixels = np.concatenate([_corners(10, False), generator.integers(0, 1024, 40)])
    limit = 1 << (coefficient_bits - 1)
    coefficients = np.concatenate([_corners(coefficient_bits, True),
                                   generator.integers(-limit, limit, 400)])
    pixels, coefficients = np.meshgrid(pixels, coefficients)
    products = mixed_product(pixels, 10, coefficients, coefficient_bits)
    assert np.array_equal(products, pixels * coefficients)


def test_matrix_product_signed():
    generator = np.random.default_rng(11)
    differences = np.concatenate([_corners(11, True), generator.integers(-1024, 1024, 40)])
    weights = np.concatenate([_corners(16, True), generator.integers(-32768, 32768, 400)])
    differences, weights = np.meshgrid(differences, weights)
    assert np.array_equal(signed_product(differences, 11, weights, 16), differences * weights)


def test_small_signed_products_exhaustive():
    left = np.arange(-16, 16)[:, None]
    right = np.arange(-32, 32)[None, :]
    assert np.array_equal(signed_product(left, 5, right, 6), left * right)


def test_curve_alpha_against_integers():
    generator = np.random.default_rng(3)
    motion = np.arange(1024)
    for _ in range(20):
        curve = sample_curve(lambda x: 0.0)
        curve.c0 = generator.integers(0, 1024, 16).tolist()
        curve.c1 = generator.integers(-1024, 1024, 16).tolist()
        expected = []
        for value in range(1024):
            segment, offset = value >> 6, value & 63
            total = curve.c0[segment] * 64 + offset * curve.c1[segment]
            expected.append(min(255, max(0, (total + 128) >> 8)))
        assert curve_alpha(motion, curve).tolist() == expected


def test_wrap():
    assert wrap(32768, 16) == -32768
    assert wrap(60000, 16) == 60000 - 65536
    assert wrap(-32769, 16) == 32767
    assert wrap(np.array([65535, 1]), 16).tolist() == [-1, 1]
