#!/usr/bin/env python3
"""Horizontal decimator and color converter vectors.

Each case gives the configuration, the CS_H store, the drained words of a few
output lines, and the expected output pairs and tile beats. The expected
values are computed here straight from the specification's sections
"Horizontal decimator" and "Color conversion".
"""

import argparse
import math
import os
import random
import sys

PIXELS = 1920
WORDS = 960


def clamp(value, low, high):
    return max(low, min(high, value))


def coefficient_format(taps):
    width = min(16, 64 // taps)
    return width, width - 2


def join_word(values, taps):
    width, _ = coefficient_format(taps)
    word = 0
    for tap, value in enumerate(values):
        assert -(1 << (width - 1)) <= value < (1 << (width - 1)), value
        word |= (value & ((1 << width) - 1)) << (tap * width)
    return word


def split_word(word, taps):
    width, _ = coefficient_format(taps)
    values = []
    for tap in range(taps):
        field = (word >> (tap * width)) & ((1 << width) - 1)
        values.append(field - (1 << width) if field >> (width - 1) else field)
    return values


# Coefficient banks

def sinc_bank(step, taps):
    """Hann-windowed sinc, cut off at the output rate, taps summing to one."""
    _, fraction = coefficient_format(taps)
    centre = (taps - 1) // 2
    radius = (taps + 1) / 2
    words = []
    for phase in range(16):
        weights = []
        for tap in range(taps):
            offset = tap - centre - phase / 16
            window = 0.5 * (1 + math.cos(math.pi * offset / radius)) if abs(offset) < radius else 0.0
            x = offset / step
            weights.append((1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)) * window)
        total = sum(weights)
        values = [math.floor(w / total * (1 << fraction) + 0.5) for w in weights]
        values[max(range(taps), key=lambda t: values[t])] += (1 << fraction) - sum(values)
        words.append(join_word(values, taps))
    return words


def sharpen_bank(taps):
    """Strong negative side lobes, so that edges overshoot both ways."""
    width, fraction = coefficient_format(taps)
    one = 1 << fraction
    words = []
    for phase in range(16):
        values = [-(one // 3) for _ in range(taps)]
        centre = (taps - 1) // 2
        values[centre] = one + (one // 3) * (taps - 1)
        values[centre] = min(values[centre], (1 << (width - 1)) - 1)
        values[(centre + phase) % taps] -= phase * (one // 64)
        words.append(join_word(values, taps))
    return words


def random_bank(rng, taps):
    width, _ = coefficient_format(taps)
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    words = []
    for _ in range(16):
        words.append(join_word([rng.choice([low, high, rng.randint(low, high)]) for _ in range(taps)], taps))
    return words


# Reference arithmetic

def output_positions(h_step, h_phase):
    positions = []
    n = 0
    while (h_phase + n * h_step) >> 12 <= PIXELS - 1:
        positions.append(h_phase + n * h_step)
        n += 1
    return positions[:len(positions) & ~1]


def filter_at(samples, base, coefs, taps, last):
    _, fraction = coefficient_format(taps)
    left = (taps - 1) // 2
    total = 0
    for tap in range(taps):
        total += coefs[tap] * samples[clamp(base - left + tap, 0, last)]
    return clamp((total + (1 << (fraction - 1))) >> fraction, 0, 1023)


def hscale_line(luma, chroma, config, cs_h, taps):
    table = [split_word(cs_h[16 * config["h_bank"] + phase], taps) for phase in range(16)]
    positions = output_positions(config["h_step"], config["h_phase"])
    y = [filter_at(luma, s >> 12, table[(s >> 8) & 15], taps, PIXELS - 1) for s in positions]
    blue_samples = chroma[0::2]
    red_samples = chroma[1::2]
    blue, red = [], []
    for s in positions[0::2]:
        coefs = table[(s >> 9) & 15]
        blue.append(filter_at(blue_samples, s >> 13, coefs, taps, WORDS - 1))
        red.append(filter_at(red_samples, s >> 13, coefs, taps, WORDS - 1))
    return y, blue, red


def upsample(values):
    full = []
    for pair, value in enumerate(values):
        following = values[pair + 1] if pair + 1 < len(values) else value
        full += [value, (value + following + 1) >> 1 if pair + 1 < len(values) else value]
    return full


def convert(y, blue, red, matrix, off_in, off_out):
    blue = upsample(blue)
    red = upsample(red)
    pixels = []
    for luma, cb, cr in zip(y, blue, red):
        inputs = (luma - off_in[0], cb - off_in[1], cr - off_in[2])
        pixel = 0
        for channel in range(3):
            weights = matrix[3 * channel:3 * channel + 3]
            total = sum(w * v for w, v in zip(weights, inputs))
            value = clamp(((total + 2048) >> 12) + off_out[channel], 0, 1023)
            pixel |= value << (10 * (2 - channel))
        pixels.append(pixel)
    return [pixels[2 * p] | (pixels[2 * p + 1] << 30) for p in range(len(pixels) // 2)]


def bt709():
    kr, kb = 0.2126, 0.0722
    kg = 1 - kr - kb
    luma = 1023 / 876
    chroma = 1023 / 896
    rows = [(luma, 0.0, chroma * 2 * (1 - kr)),
            (luma, -chroma * 2 * kb * (1 - kb) / kg, -chroma * 2 * kr * (1 - kr) / kg),
            (luma, chroma * 2 * (1 - kb), 0.0)]
    return [math.floor(v * 4096 + 0.5) for row in rows for v in row], [64, 512, 512], [0, 0, 0]


# Stimulus lines

def random_line(rng):
    return [rng.randint(0, 1023) for _ in range(PIXELS)], [rng.randint(0, 1023) for _ in range(PIXELS)]


def edge_line(rng, edge):
    """Random luma; chroma that jumps between two levels at pixel `edge`."""
    luma = [rng.randint(0, 1023) for _ in range(PIXELS)]
    chroma = []
    for x in range(PIXELS):
        high = x >= edge
        if x % 2 == 0:
            chroma.append(960 if high else 64)
        else:
            chroma.append(64 if high else 960)
    return luma, chroma


def stripe_line(rng, period):
    """Black and white stripes in luma and chroma, for overshoot both ways."""
    luma = [1023 if (x // period) % 2 else 0 for x in range(PIXELS)]
    chroma = [0 if (x // (2 * period)) % 2 else 1023 for x in range(PIXELS)]
    return luma, chroma


def pack_word(luma, chroma, word):
    y0, y1 = luma[2 * word], luma[2 * word + 1]
    cb, cr = chroma[2 * word], chroma[2 * word + 1]
    return y0 | (cb << 10) | (y1 << 20) | (cr << 30)


def make_case(rng, taps, number, spec):
    config = {"h_step": spec["step"], "h_phase": spec["phase"], "h_bank": spec.get("bank", number % 4)}
    cs_h = [rng.getrandbits(64) for _ in range(64)]
    bank = spec["bank_kind"]
    if bank == "sinc":
        words = sinc_bank(spec["step"] / 4096, taps)
    elif bank == "sharpen":
        words = sharpen_bank(taps)
    else:
        words = random_bank(rng, taps)
    cs_h[16 * config["h_bank"]:16 * config["h_bank"] + 16] = words

    if spec.get("matrix") == "random":
        matrix = [rng.choice([-32768, 32767, rng.randint(-12000, 12000)]) for _ in range(9)]
        off_in = [rng.randint(0, 1023) for _ in range(3)]
        off_out = [rng.randint(0, 1023) for _ in range(3)]
    else:
        matrix, off_in, off_out = bt709()

    lines = []
    for index in range(spec["lines"]):
        if spec["pattern"] == "edge":
            lines.append(edge_line(rng, spec.get("edge", 801) + 2 * index))
        elif spec["pattern"] == "stripe":
            lines.append(stripe_line(rng, 3 + index))
        else:
            lines.append(random_line(rng))

    pairs, beats = [], []
    for index, (luma, chroma) in enumerate(lines):
        y, blue, red = hscale_line(luma, chroma, config, cs_h, taps)
        count = len(blue)
        line0 = int(index == 0)
        for p in range(count):
            pairs.append((line0 << 42) | (int(p == count - 1) << 41) | (int(p == 0) << 40)
                         | (red[p] << 30) | (blue[p] << 20) | (y[2 * p + 1] << 10) | y[2 * p])
        for p, beat in enumerate(convert(y, blue, red, matrix, off_in, off_out)):
            beats.append((line0 << 62) | (int(p == count - 1) << 61) | (int(p == 0) << 60) | beat)

    cfg = [config["h_step"], config["h_phase"], config["h_bank"]]
    cfg += [w & 0xFFFF for w in matrix] + off_in + off_out
    cfg += [spec["lines"], len(pairs) // spec["lines"], spec.get("gaps", 0),
            spec.get("abort_line", 0xFFFF), spec.get("abort_word", 0)]
    return cfg, cs_h, [pack_word(l, c, w) for l, c in lines for w in range(WORDS)], pairs, beats, \
        (lines, config, cs_h, matrix, off_in, off_out)


CASES = [
    {"step": 0x2000, "phase": 0x0000, "bank_kind": "random", "pattern": "random", "lines": 3},
    {"step": 0x2400, "phase": 0x0000, "bank_kind": "sinc", "pattern": "edge", "lines": 3},
    {"step": 0x2800, "phase": 0x0800, "bank_kind": "sharpen", "pattern": "stripe", "lines": 2, "gaps": 1},
    {"step": 0x3000, "phase": 0x1234, "bank_kind": "random", "pattern": "random", "lines": 2,
     "matrix": "random"},
    {"step": 0x8000, "phase": 0xF3C1, "bank_kind": "random", "pattern": "edge", "lines": 3, "edge": 1917},
    {"step": 0x2A3D, "phase": 0x0A37, "bank_kind": "sharpen", "pattern": "edge", "lines": 2, "gaps": 1,
     "matrix": "random", "edge": 3},
    {"step": 0x2000, "phase": 0x0FFF, "bank_kind": "random", "pattern": "random", "lines": 3,
     "abort_line": 1, "abort_word": 517},
]


def check_against_model(extra, taps):
    """Compare with the project's Python model, where it is importable."""
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
    sys.path.insert(0, os.path.join(root, "model"))
    import numpy as np
    from mirbat_model import datapath
    from mirbat_model.config import Control, Matrix
    lines, config, cs_h, matrix, off_in, off_out = extra
    control = Control(h_step=config["h_step"], h_phase=config["h_phase"], h_bank=config["h_bank"])
    for luma, chroma in lines:
        y, blue, red = hscale_line(luma, chroma, config, cs_h, taps)
        line = np.asarray([luma, chroma], dtype=np.int64)
        m_y, m_blue, m_red = datapath.horizontal_decimate(line, control, cs_h, taps)
        assert list(m_y) == y and list(m_blue) == blue and list(m_red) == red
        model_beats = datapath.pack_beats(datapath.convert(
            m_y, m_blue, m_red, Matrix(weights=matrix, off_in=off_in, off_out=off_out)))
        assert list(model_beats) == convert(y, blue, red, matrix, off_in, off_out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--taps", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-model", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed * 100 + args.taps)
    for number, spec in enumerate(CASES, start=1):
        cfg, cs_h, words, pairs, beats, extra = make_case(rng, args.taps, number, spec)
        if args.check_model:
            check_against_model(extra, args.taps)
        base = os.path.join(args.out, f"case{number}")
        for suffix, values, digits in (("cfg", cfg, 4), ("csh", cs_h, 16), ("in", words, 10),
                                       ("hs", pairs, 11), ("cs", beats, 16)):
            with open(f"{base}.{suffix}", "w") as handle:
                handle.writelines(f"{value:0{digits}x}\n" for value in values)
        print(f"case{number} taps {args.taps} step {spec['step']:#06x} phase {spec['phase']:#06x} "
              f"pairs/line {len(pairs) // spec['lines']} lines {spec['lines']}")


if __name__ == "__main__":
    main()
