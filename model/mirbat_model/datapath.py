"""Deinterlacer, vertical and horizontal decimators, color converter, tile packing.

Lines are numpy int64 arrays of shape (2, 1920): row 0 luma, row 1 chroma
(Cb on even pixels, Cr on odd ones).
"""

from dataclasses import dataclass

import numpy as np

from .arith import mixed_product, to_signed, wrap

WIDTH = 1920


# motion curve

def curve_alpha(motion, curve):
    segment = motion >> 6
    offset = motion & 63
    start = np.asarray(curve.c0, dtype=np.int64)[segment]
    step = np.asarray(curve.c1, dtype=np.int64)[segment]
    total = start * 64 + mixed_product(offset, 6, step, 11)
    return np.clip((total + 128) >> 8, 0, 255)


def blend(alpha, previous, average):
    return (alpha * previous + (256 - alpha) * average + 128) >> 8


def deinterlace_pass(above, below, back_above, back_below, previous, curve):
    """One pass: the interpolated line from the lines around it.

    `above` or `below` (and its two-fields-back partner) is None where the
    pass has only one real line.
    """
    terms = []
    if above is not None:
        terms.append(np.abs(above[0] - back_above[0]))
    if below is not None:
        terms.append(np.abs(below[0] - back_below[0]))
    motion = terms[0] if len(terms) == 1 else np.maximum(terms[0], terms[1])
    alpha = curve_alpha(motion, curve)

    if above is None:
        average = below
    elif below is None:
        average = above
    else:
        average = (above + below + 1) >> 1
    return blend(alpha, previous, average), alpha


def deinterlace(f, current, previous, back, curve):
    """Frame lines 0 to 2N-1 of a field with N lines, in order, and the
    blend factor of every pass."""
    count = len(current)
    frames = []
    alphas = []
    for m in range(count):
        if f == 0:
            above, back_above = current[m], back[m]
            if m + 1 < count:
                below, back_below = current[m + 1], back[m + 1]
            else:
                below, back_below = None, None
            interpolated, alpha = deinterlace_pass(above, below, back_above, back_below,
                                                   previous[m], curve)
            frames += [above, interpolated]
        else:
            below, back_below = current[m], back[m]
            if m > 0:
                above, back_above = current[m - 1], back[m - 1]
            else:
                above, back_above = None, None
            interpolated, alpha = deinterlace_pass(above, below, back_above, back_below,
                                                   previous[m], curve)
            frames += [interpolated, below]
        alphas.append(alpha)
    return frames, alphas


# vertical decimator

def check_control(control):
    if not 0x2000 <= control.v_ratio <= 0x8000:
        raise ValueError(f"v_ratio {control.v_ratio:#x} outside 1/8 to 1/2")
    if not 0x2000 <= control.h_step <= 0x8000:
        raise ValueError(f"h_step {control.h_step:#x} outside 2.0 to 8.0")
    if control.v_phase > 0xFFFF or control.h_phase > 0xFFFF:
        raise ValueError("phase wider than 16 bits")


def vertical_position(control, frame_line):
    position = control.v_phase + frame_line * control.v_ratio
    return position >> 16, (position >> 12) & 15


def output_height(control, frame_count):
    return vertical_position(control, frame_count)[0]


def vertical_coefficients(cs_v, bank, phase):
    word = cs_v[16 * bank + phase]
    if word is None:
        raise ValueError(f"CS_V word {16 * bank + phase} read before it was loaded")
    return to_signed(word & 0xFFFF, 16), to_signed(word >> 16 & 0xFFFF, 16)


def contribution(pixels, coefficient):
    return (pixels * coefficient + 512) >> 10


def accumulate(total, value):
    return wrap(total + value, 16)


def drain(total):
    return np.clip((total + 8) >> 4, 0, 1023)


def vertical_decimate(frames, control, cs_v):
    """Output lines 0 to H-1, H = k_(2N), from the frame lines of one field."""
    height = output_height(control, len(frames))
    sums = {}
    for frame_line, pixels in enumerate(frames):
        line, phase = vertical_position(control, frame_line)
        c_a, c_b = vertical_coefficients(cs_v, control.v_bank, phase)
        for target, coefficient in ((line, c_a), (line + 1, c_b)):
            value = contribution(pixels, coefficient)
            sums[target] = value if target not in sums else accumulate(sums[target], value)
    return [drain(sums[line]) for line in range(height)]


def completing_line(control, pass_index):
    """Output line that completes in a pass (the rule the hardware uses), or None."""
    k0 = vertical_position(control, 2 * pass_index)[0]
    k1 = vertical_position(control, 2 * pass_index + 1)[0]
    k2 = vertical_position(control, 2 * pass_index + 2)[0]
    if k1 > k0:
        return k0
    if k2 > k1:
        return k1
    return None


# horizontal decimator

def coefficient_format(taps):
    """Field width and fraction bits of one tap in a CS_H word."""
    if not 2 <= taps <= 6:
        raise ValueError("H_TAPS must be 2 to 6")
    width = min(16, 64 // taps)
    return width, width - 2


def split_coefficients(word, taps):
    width, _ = coefficient_format(taps)
    mask = (1 << width) - 1
    return [to_signed(word >> (tap * width) & mask, width) for tap in range(taps)]


def join_coefficients(values, taps):
    width, _ = coefficient_format(taps)
    word = 0
    for tap, value in enumerate(values):
        if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
            raise ValueError(f"tap value {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << (tap * width)
    return word


def horizontal_table(cs_h, bank, taps):
    rows = []
    for phase in range(16):
        word = cs_h[16 * bank + phase]
        if word is None:
            raise ValueError(f"CS_H word {16 * bank + phase} read before it was loaded")
        rows.append(split_coefficients(word, taps))
    return np.asarray(rows, dtype=np.int64)


def output_positions(control):
    """Positions s_n of the output pixels of a line; their count is even."""
    count = ((WIDTH - 1) * 4096 + 4095 - control.h_phase) // control.h_step + 1
    count = max(count, 0) & ~1
    return control.h_phase + np.arange(count, dtype=np.int64) * control.h_step


def _filter(samples, base, table, phases, taps, last):
    _, fraction = coefficient_format(taps)
    offsets = np.arange(taps) - (taps - 1) // 2
    index = np.clip(base[:, None] + offsets[None, :], 0, last)
    total = (table[phases] * samples[index]).sum(axis=1)
    return np.clip((total + (1 << (fraction - 1))) >> fraction, 0, 1023)


def horizontal_decimate(line, control, cs_h, taps):
    """Luma of every output pixel, and Cb and Cr of every output pair."""
    table = horizontal_table(cs_h, control.h_bank, taps)
    positions = output_positions(control)
    luma = _filter(line[0], positions >> 12, table, (positions >> 8) & 15, taps, WIDTH - 1)

    pair_positions = positions[0::2]
    chroma_base = pair_positions >> 13
    chroma_phase = (pair_positions >> 9) & 15
    blue = _filter(line[1][0::2], chroma_base, table, chroma_phase, taps, WIDTH // 2 - 1)
    red = _filter(line[1][1::2], chroma_base, table, chroma_phase, taps, WIDTH // 2 - 1)
    return luma, blue, red


# color converter and tile packing

def upsample_chroma(values):
    full = np.empty(2 * len(values), dtype=np.int64)
    full[0::2] = values
    following = np.append(values[1:], values[-1:])
    full[1::2] = (values + following + 1) >> 1
    return full


def convert(luma, blue, red, matrix):
    """30-bit RGB pixels of one output line."""
    blue = upsample_chroma(blue)
    red = upsample_chroma(red)
    inputs = (luma - matrix.off_in[0], blue - matrix.off_in[1], red - matrix.off_in[2])
    pixel = np.zeros(len(luma), dtype=np.int64)
    for channel in range(3):
        weights = matrix.weights[3 * channel:3 * channel + 3]
        total = sum(weight * value for weight, value in zip(weights, inputs))
        value = np.clip(((total + 2048) >> 12) + matrix.off_out[channel], 0, 1023)
        pixel |= value << (10 * (2 - channel))
    return pixel


def pack_beats(pixels):
    return pixels[0::2] | (pixels[1::2] << 30)


@dataclass
class FieldImage:
    frames: list
    alphas: list
    lines: list
    beats: list
    width: int


def process_field(f, current, previous, back, control, curve, matrix, cs_v, cs_h, taps):
    """Everything one processed field sends, with its intermediate lines."""
    check_control(control)
    frames, alphas = deinterlace(f, current, previous, back, curve)
    lines = vertical_decimate(frames, control, cs_v)
    beats = []
    width = 0
    for number, line in enumerate(lines):
        luma, blue, red = horizontal_decimate(line, control, cs_h, taps)
        width = len(luma)
        data = pack_beats(convert(luma, blue, red, matrix))
        for position, word in enumerate(data.tolist()):
            first = int(number == 0 and position == 0)
            last = int(position == len(data) - 1)
            beats.append((first, last, word))
    return FieldImage(frames, alphas, lines, beats, width)
