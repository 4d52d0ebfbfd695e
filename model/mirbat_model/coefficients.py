"""Coefficient sets for stimulus: curve tables, matrices and filter banks."""

import math

from .config import Curve, Matrix
from .datapath import coefficient_format, join_coefficients


def fixed(value, fraction):
    """Round to nearest with ties toward +infinity."""
    return math.floor(value * (1 << fraction) + 0.5)


def sample_curve(function):
    """c0 and c1 of the piecewise-affine curve through F(i/16), 10 fraction bits."""
    ends = [min(1023, max(0, fixed(function(segment / 16), 10))) for segment in range(17)]
    return Curve(c0=ends[:16], c1=[ends[i + 1] - ends[i] for i in range(16)])


def bt709_matrix():
    """BT.709 limited-range YCbCr to full-range 10-bit RGB."""
    kr, kb = 0.2126, 0.0722
    kg = 1 - kr - kb
    luma = 1023 / 876
    chroma = 1023 / 896
    rows = [
        (luma, 0.0, chroma * 2 * (1 - kr)),
        (luma, -chroma * 2 * kb * (1 - kb) / kg, -chroma * 2 * kr * (1 - kr) / kg),
        (luma, chroma * 2 * (1 - kb), 0.0),
    ]
    weights = [fixed(value, 12) for row in rows for value in row]
    return Matrix(weights=weights, off_in=[64, 512, 512], off_out=[0, 0, 0])


def tent_bank(ratio):
    """Vertical (c_a, c_b) per phase: a tent over two output lines, scaled by
    the ratio so that each output line's weights add up to about one."""
    return [(fixed(ratio * (1 - phase / 16), 14), fixed(ratio * phase / 16, 14))
            for phase in range(16)]


def sharpen_bank():
    """Mixed-sign vertical set for ratio 1/2 at phase 0.

    Output line k gets 1.2 of frame line 2k and -0.1 of frame lines 2k-1 and 2k+1.
    """
    pairs = []
    for phase in range(16):
        if phase < 8:
            pairs.append((fixed(1.2, 14), 0))
        else:
            pairs.append((fixed(-0.1, 14), fixed(-0.1, 14)))
    return pairs


def _sinc(value):
    return 1.0 if value == 0 else math.sin(math.pi * value) / (math.pi * value)


def windowed_sinc_bank(step, taps):
    """Horizontal CS_H words for 16 phases: a Hann-windowed sinc cut at 1/step,
    normalized so that the integer taps of every phase add up to exactly one."""
    width, fraction = coefficient_format(taps)
    centre = (taps - 1) // 2
    radius = (taps + 1) / 2
    words = []
    for phase in range(16):
        offsets = [tap - centre - phase / 16 for tap in range(taps)]
        weights = []
        for offset in offsets:
            window = 0.5 * (1 + math.cos(math.pi * offset / radius)) if abs(offset) < radius else 0.0
            weights.append(_sinc(offset / step) * window)
        total = sum(weights)
        values = [fixed(weight / total, fraction) for weight in weights]
        largest = max(range(taps), key=lambda tap: values[tap])
        values[largest] += (1 << fraction) - sum(values)
        words.append(join_coefficients(values, taps))
    return words
