import numpy as np
import pytest

from mirbat_model.coefficients import bt709_matrix, windowed_sinc_bank
from mirbat_model.config import Control, Matrix
from mirbat_model.datapath import (coefficient_format, convert, horizontal_decimate,
                                   join_coefficients, output_positions, pack_beats,
                                   split_coefficients, upsample_chroma)

WIDTH = 1920
X = np.arange(WIDTH, dtype=np.int64)


def test_coefficient_formats():
    formats = {taps: coefficient_format(taps) for taps in range(2, 7)}
    assert formats == {2: (16, 14), 3: (16, 14), 4: (16, 14), 5: (12, 10), 6: (10, 8)}
    with pytest.raises(ValueError):
        coefficient_format(7)


@pytest.mark.parametrize("taps", range(2, 7))
def test_coefficient_fields_round_trip(taps):
    width, _ = coefficient_format(taps)
    values = [(-1) ** tap * ((1 << (width - 1)) - 1 - tap) for tap in range(taps)]
    word = join_coefficients(values, taps)
    assert word < (1 << (width * taps))
    assert split_coefficients(word, taps) == values


@pytest.mark.parametrize("step", list(range(0x2000, 0x8001, 0x3A7)) + [0x8000])
@pytest.mark.parametrize("phase", [0, 0x0B37, 0x1000, 0xFFFF])
def test_line_width(step, phase):
    control = Control(h_step=step, h_phase=phase)
    count = 0
    while (phase + count * step) // 4096 <= 1919:
        count += 1
    width = len(output_positions(control))
    assert width == count - count % 2
    assert width % 2 == 0 and width <= 960


def identity_bank(taps, tap_of_phase):
    """Words that pass exactly one tap, chosen per phase."""
    _, fraction = coefficient_format(taps)
    words = []
    for phase in range(16):
        values = [0] * taps
        values[tap_of_phase(phase)] = 1 << fraction
        words.append(join_coefficients(values, taps))
    return words + [None] * 48


@pytest.mark.parametrize("taps", range(2, 7))
@pytest.mark.parametrize("step, phase", [(0x2000, 0), (0x2400, 0), (0x2800, 0x0B37),
                                         (0x8000, 0x0480)])
def test_tap_positions_and_phases(taps, step, phase):
    luma = 4 + (X * 7) % 1000
    chroma = 4 + (X * 13) % 1000
    control = Control(h_step=step, h_phase=phase)
    words = identity_bank(taps, lambda phi: phi % taps)
    out_luma, out_blue, out_red = horizontal_decimate(np.stack([luma, chroma]), control,
                                                      words, taps)
    centre = (taps - 1) // 2
    positions = [phase + n * step for n in range(len(out_luma))]
    expected = []
    for position in positions:
        source = position // 4096 - centre + (position % 4096) * 16 // 4096 % taps
        expected.append(luma[min(max(source, 0), 1919)])
    assert out_luma.tolist() == expected

    blue, red = [], []
    for position in positions[0::2]:
        chroma_phase = (position % 8192) * 16 // 8192
        sample = position // 8192 - centre + chroma_phase % taps
        sample = min(max(sample, 0), 959)
        blue.append(chroma[2 * sample])
        red.append(chroma[2 * sample + 1])
    assert out_blue.tolist() == blue
    assert out_red.tolist() == red


def test_chroma_uses_its_own_phase():
    # at 1/2.25 the chroma phase of a pair matches neither of its luma phases
    taps = 4
    chroma = 4 + (X * 13) % 1000
    line = np.stack([np.full(WIDTH, 512), chroma])
    control = Control(h_step=0x2400)
    blue = horizontal_decimate(line, control, identity_bank(taps, lambda phi: phi // 4),
                               taps)[1]
    positions = output_positions(control)[0::2]
    own = chroma[2 * np.clip((positions >> 13) - 1 + ((positions >> 9) & 15) // 4, 0, 959)]
    luma_phase = chroma[2 * np.clip((positions >> 13) - 1 + ((positions >> 8) & 15) // 4, 0, 959)]
    assert np.array_equal(blue, own)
    assert (blue != luma_phase).sum() > 100


@pytest.mark.parametrize("taps", range(2, 7))
@pytest.mark.parametrize("step", [2.0, 2.25, 3.0, 8.0])
def test_normalized_bank_keeps_flat_lines(taps, step):
    words = windowed_sinc_bank(step, taps)
    _, fraction = coefficient_format(taps)
    assert all(sum(split_coefficients(word, taps)) == 1 << fraction for word in words)
    line = np.stack([np.full(WIDTH, 1023), np.full(WIDTH, 300)])
    control = Control(h_step=int(step * 4096), h_phase=0x0123)
    luma, blue, red = horizontal_decimate(line, control, words + [None] * 48, taps)
    assert set(luma.tolist()) == {1023} and set(blue.tolist()) == {300}


def test_rounding_and_clamp():
    taps = 4
    _, fraction = coefficient_format(taps)
    half = 1 << (fraction - 1)
    words = [join_coefficients([0, half, half, 0], taps)] * 16 + [None] * 48
    line = np.stack([np.where(X % 2 == 0, 1, 2), np.full(WIDTH, 512)])
    luma, _, _ = horizontal_decimate(line, Control(h_step=0x2000), words, taps)
    assert set(luma[:-1].tolist()) == {2}

    negative = [join_coefficients([0, -(1 << fraction), 0, 0], taps)] * 16 + [None] * 48
    luma, blue, _ = horizontal_decimate(line, Control(h_step=0x2000), negative, taps)
    assert set(luma.tolist()) == {0} and set(blue.tolist()) == {0}
    double = [join_coefficients([0, (1 << fraction) + half, half, 0], taps)] * 16 + [None] * 48
    luma, blue, _ = horizontal_decimate(line, Control(h_step=0x2000), double, taps)
    assert set(blue.tolist()) == {1023}


def test_chroma_upsampling():
    assert upsample_chroma(np.array([100, 201, 300])).tolist() == [100, 151, 201, 251, 300, 300]


def test_grey_through_bt709():
    luma = np.array([64, 940, 502, 4])
    neutral = np.full(2, 512)
    pixels = convert(luma, neutral, neutral, bt709_matrix())
    channels = [[(pixel >> shift) & 0x3FF for shift in (20, 10, 0)] for pixel in pixels.tolist()]
    assert channels[0] == [0, 0, 0]
    assert channels[1] == [1023, 1023, 1023]
    assert channels[2] == [(438 * 4783 + 2048) >> 12] * 3
    assert channels[3] == [0, 0, 0]


def test_matrix_formula_and_packing():
    matrix = Matrix(weights=[4096, 0, 0, 0, 4096, 0, 0, 0, -2048],
                    off_in=[0, 0, 512], off_out=[0, 0, 100])
    luma = np.array([10, 20])
    blue = np.array([30])
    red = np.array([700])
    pixels = convert(luma, blue, red, matrix)
    assert [(pixels[0] >> 20) & 0x3FF, (pixels[0] >> 10) & 0x3FF, pixels[0] & 0x3FF] == \
        [10, 30, ((-2048 * 188 + 2048) >> 12) + 100]
    beats = pack_beats(pixels)
    assert beats[0] == int(pixels[0]) | int(pixels[1]) << 30
    assert beats[0] >> 60 == 0
