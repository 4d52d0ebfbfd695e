import numpy as np
import pytest

from mirbat_model import datapath
from mirbat_model.arith import wrap
from mirbat_model.coefficients import (bt709_matrix, sample_curve, sharpen_bank, tent_bank,
                                       windowed_sinc_bank)
from mirbat_model.config import Control
from mirbat_model.datapath import (completing_line, deinterlace, output_height, process_field,
                                   vertical_decimate, vertical_position)

WIDTH = 1920
BOX = [(8192, 0)] * 16


def bank_words(pairs, bank=0):
    words = [None] * 64
    for phase, (c_a, c_b) in enumerate(pairs):
        words[16 * bank + phase] = (c_a & 0xFFFF) | (c_b & 0xFFFF) << 16
    return words


def flat(luma, chroma=512):
    return np.stack([np.full(WIDTH, luma, dtype=np.int64), np.full(WIDTH, chroma, dtype=np.int64)])


def ramp(frame_line):
    return flat(64 + 48 * frame_line)


def curve():
    return sample_curve(lambda x: 0.996 * np.exp(-10 * x))


@pytest.mark.parametrize("parity", [0, 1])
@pytest.mark.parametrize("count", [8, 9])
def test_ratio_half_keeps_every_frame_line(parity, count):
    current = [ramp(2 * line + parity) for line in range(count)]
    previous = [ramp(2 * line + 1 - parity) for line in range(count)]
    frames, _ = deinterlace(parity, current, previous, current, curve())
    assert len(frames) == 2 * count
    assert [int(frame[0, 0]) for frame in frames] == [64 + 48 * line for line in range(2 * count)]

    control = Control(v_ratio=0x8000, h_step=0x2000)
    lines = vertical_decimate(frames, control, bank_words(BOX))
    assert len(lines) == count == output_height(control, 2 * count)
    assert [int(line[0, 7]) for line in lines] == [88 + 96 * k for k in range(count)]


@pytest.mark.parametrize("parity", [0, 1])
def test_ratio_half_tile_framing(parity):
    count = 6
    current = [ramp(2 * line + parity) for line in range(count)]
    previous = [ramp(2 * line + 1 - parity) for line in range(count)]
    control = Control(v_ratio=0x8000, h_step=0x2000)
    horizontal = windowed_sinc_bank(2.0, 4) + [None] * 48
    image = process_field(parity, current, previous, current, control, curve(), bt709_matrix(),
                          bank_words(BOX), horizontal, 4)
    users = [beat for beat in image.beats if beat[0]]
    lasts = [position for position, beat in enumerate(image.beats) if beat[1]]
    assert len(users) == 1 and image.beats[0][0] == 1
    assert len(lasts) == count
    assert lasts == [480 * (k + 1) - 1 for k in range(count)]


def test_pass_sources_by_parity():
    count = 4
    current = [flat(100 + line) for line in range(count)]
    previous = [flat(500 + line) for line in range(count)]
    weave = sample_curve(lambda x: 0.999)
    even, _ = deinterlace(0, current, previous, current, weave)
    odd, _ = deinterlace(1, current, previous, current, weave)
    assert [int(frame[0, 0]) for frame in even[0::2]] == [100, 101, 102, 103]
    assert [int(frame[0, 0]) for frame in odd[1::2]] == [100, 101, 102, 103]

    average = sample_curve(lambda x: 0.0)
    even, _ = deinterlace(0, current, previous, current, average)
    odd, _ = deinterlace(1, current, previous, current, average)
    assert [int(frame[0, 0]) for frame in even[1::2]] == [101, 102, 103, 103]
    assert [int(frame[0, 0]) for frame in odd[0::2]] == [100, 101, 102, 103]


def test_motion_uses_the_larger_difference():
    count = 2
    current = [flat(400), flat(400)]
    back = [flat(400), flat(200)]
    previous = [flat(800), flat(800)]
    step = sample_curve(lambda x: 0.996 if x < 0.1 else 0.0)
    frames, alphas = deinterlace(0, current, previous, back, step)
    assert int(frames[1][0, 0]) == 400 and int(alphas[0][0]) == 0
    frames, alphas = deinterlace(0, current, previous, current, step)
    assert int(frames[1][0, 0]) == (255 * 800 + 1 * 400 + 128) >> 8


def stripe_frames(kind):
    """Frame lines of limited-range black with one white line, or the reverse."""
    background, stripe = (64, 940) if kind == "white" else (940, 64)
    return [flat(stripe if line == 12 else background) for line in range(32)]


def stripe_values():
    control = Control(v_ratio=0x8000, h_step=0x2000)
    words = bank_words(sharpen_bank())
    white = vertical_decimate(stripe_frames("white"), control, words)[6]
    black = vertical_decimate(stripe_frames("black"), control, words)[6]
    return int(white[0, 0]), int(black[0, 0])


def test_mixed_sign_stripes():
    assert stripe_values() == (1023, 0)


def drain_unsigned(total):
    return np.clip(((total & 0xFFFF) + 8) >> 4, 0, 1023)


def drain_wrapping(total):
    return ((total + 8) >> 4) & 0x3FF


@pytest.mark.parametrize("variant", [drain_unsigned, drain_wrapping])
def test_stripes_catch_a_wrong_drain(monkeypatch, variant):
    monkeypatch.setattr(datapath, "drain", variant)
    assert stripe_values() != (1023, 0)


def test_sum_wraps_at_16_bits():
    # two contributions of almost 2.0 x 1000 leave 16 bits and come back negative
    control = Control(v_ratio=0x8000, h_step=0x2000)
    words = bank_words([(32767, 0)] * 16)
    contribution = (1000 * 32767 + 512) >> 10
    assert wrap(2 * contribution, 16) < 0
    lines = vertical_decimate([flat(1000)] * 4, control, words)
    assert len(lines) == 2
    assert int(lines[0][0, 0]) == 0


def test_each_contribution_is_rounded():
    pixels = np.array([1, 2, 3, 6])
    assert datapath.contribution(pixels, 256).tolist() == [0, 1, 1, 2]
    assert datapath.contribution(pixels, -256).tolist() == [0, 0, -1, -1]

    # eight halves round up one by one to 8/16, which drains to 1, not 0
    control = Control(v_ratio=0x2000, h_step=0x2000)
    lines = vertical_decimate([flat(2)] * 8, control, bank_words([(256, 0)] * 16))
    assert int(lines[0][0, 0]) == 1


def completion_by_definition(control, count):
    last = {}
    for frame_line in range(2 * count):
        last[vertical_position(control, frame_line)[0]] = frame_line
    return last


@pytest.mark.parametrize("ratio", [0x8000, 0x71C7, 0x6666, 0x5555, 0x4000, 0x2E8C, 0x2000])
@pytest.mark.parametrize("phase", [0, 0x1234, 0x8000, 0xFFFF])
def test_completion_rule(ratio, phase):
    count = 37
    control = Control(v_ratio=ratio, v_phase=phase, h_step=0x2000)
    height = output_height(control, 2 * count)
    last = completion_by_definition(control, count)
    completed = []
    for m in range(count):
        line = completing_line(control, m)
        if line is not None:
            completed.append(line)
            assert last[line] // 2 == m
    assert completed == list(range(height))
    touched = {vertical_position(control, 2 * m + half)[0] + offset
               for m in range(count) for half in (0, 1) for offset in (0, 1)}
    assert set(range(height)) <= touched


def test_tent_bank_sums_to_one_at_half():
    pairs = tent_bank(0.5)
    assert pairs[0][0] + pairs[8][0] + pairs[8][1] + pairs[0][1] == 16384
