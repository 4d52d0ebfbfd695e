"""Fixed-point arithmetic for the datapath units."""

import numpy as np


def wrap(value, bits):
    """Two's complement wrap of an integer or integer array to `bits` bits."""
    half = 1 << (bits - 1)
    if isinstance(value, np.ndarray):
        return ((value.astype(np.int64) + half) & ((1 << bits) - 1)) - half
    return ((int(value) + half) & ((1 << bits) - 1)) - half


def to_signed(value, bits):
    return wrap(value, bits)


def clamp(value, low, high):
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def _bit(value, index):
    return (value >> index) & 1


def mixed_product(a, a_bits, b, b_bits):
    """Product of unsigned `a` and two's complement `b`, built from partial
    products as in section 4.3 (Handling signed numbers) of "Designing
    arithmetic units for adaptive computing with PAM-Blox".

    The unsigned operand is taken as a signed one with a zero sign bit, which
    drops the sign-row terms of `a`.  The result is reduced modulo
    2^(a_bits + b_bits), the width of the product, and returned signed.
    Works on Python integers and on numpy arrays.
    """
    width = a_bits + b_bits
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64) & ((1 << b_bits) - 1)
    sign_b = _bit(b, b_bits - 1)
    total = np.zeros(np.broadcast(a, b).shape, dtype=np.int64)

    # unsigned partial products
    for i in range(a_bits):
        for j in range(b_bits - 1):
            total += (_bit(a, i) & _bit(b, j)) << (i + j)

    # sign row of b, complemented
    for i in range(a_bits):
        total += ((1 - _bit(a, i)) & sign_b) << (i + b_bits - 1)

    # correction constants
    total += sign_b << (b_bits - 1)
    total += sign_b << (width - 1)

    result = wrap(np.asarray(total & ((1 << width) - 1)), width)
    return result if result.ndim else int(result)


def signed_product(a, a_bits, b, b_bits):
    """Product of two two's complement numbers with the same partial-product
    form (section 4.3 of the same document), modulo 2^(a_bits + b_bits)."""
    width = a_bits + b_bits
    a = np.asarray(a, dtype=np.int64) & ((1 << a_bits) - 1)
    b = np.asarray(b, dtype=np.int64) & ((1 << b_bits) - 1)
    sign_a = _bit(a, a_bits - 1)
    sign_b = _bit(b, b_bits - 1)
    total = np.zeros(np.broadcast(a, b).shape, dtype=np.int64)

    for i in range(a_bits - 1):
        for j in range(b_bits - 1):
            total += (_bit(a, i) & _bit(b, j)) << (i + j)

    for j in range(b_bits - 1):
        total += (sign_a & (1 - _bit(b, j))) << (j + a_bits - 1)
    for i in range(a_bits - 1):
        total += ((1 - _bit(a, i)) & sign_b) << (i + b_bits - 1)

    total += sign_a << (a_bits - 1)
    total += sign_b << (b_bits - 1)
    total += (sign_a & sign_b) << (width - 2)
    total += (sign_a + sign_b) * ((1 << (width - 2)) + (1 << (width - 1)))

    result = wrap(np.asarray(total & ((1 << width) - 1)), width)
    return result if result.ndim else int(result)
