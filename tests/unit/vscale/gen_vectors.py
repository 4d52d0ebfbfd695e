#!/usr/bin/env python3
"""Vertical decimator vectors: pixels, CS_V contents and the expected drained words.

The expected words come from the arithmetic of the specification's section
"Vertical decimator", computed here directly from pos_j = v_phase + j * v_ratio.
"""

import argparse
import os
import random

WORDS = 960
PIXELS = 1920


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap16(value):
    return signed16(value)


def term(pixel, coef):
    return (pixel * coef + 512) >> 10


def clamp(total):
    value = (total + 8) >> 4
    return max(0, min(1023, value))


def coef_word(c_a, c_b):
    return ((c_b & 0xFFFF) << 16) | (c_a & 0xFFFF)


def fixed14(value):
    return int(round(value * 16384))


def make_coefficients(rng, style, ratio):
    """64 CS_V words: four banks of 16 phases."""
    words = []
    gain = ratio / 65536.0
    for _ in range(4):
        for phi in range(16):
            if style == "wild":
                words.append(rng.getrandbits(32))
                continue
            frac = (phi + 0.5) / 16
            c_a = (1 - frac) * gain * 1.2 - 0.1 * gain + rng.uniform(-0.05, 0.05)
            c_b = frac * gain * 1.2 - 0.1 * gain + rng.uniform(-0.05, 0.05)
            words.append(coef_word(fixed14(c_a), fixed14(c_b)))
    return words


def make_pixels(rng, passes, style):
    """Per pass a list of 1920 (pix0, pix1) pairs, each Y in 19:10 and C in 9:0."""
    data = []
    for m in range(passes):
        line = []
        for x in range(PIXELS):
            pair = []
            for j in (2 * m, 2 * m + 1):
                if style == "stripe":
                    # Luma: one white line in black. Chroma: one black line in white.
                    y = 1023 if j == 6 else 0
                    c = 0 if j == 6 else 1023
                else:
                    pick = rng.random()
                    if pick < 0.05:
                        y, c = 1023, 1023
                    elif pick < 0.10:
                        y, c = 0, 0
                    else:
                        y, c = rng.randrange(1024), rng.randrange(1024)
                pair.append((y << 10) | c)
            line.append(tuple(pair))
        data.append(line)
    return data


def expected_words(ratio, phase, bank, csv, pixels):
    """Drained words in order, as (line0, eol, sol, word40)."""
    passes = len(pixels)
    sums = {}
    out = []

    def position(j):
        return phase + j * ratio

    for m in range(passes):
        for j in (2 * m, 2 * m + 1):
            pos = position(j)
            k = pos >> 16
            phi = (pos >> 12) & 15
            word = csv[(bank << 4) | phi]
            c_a = signed16(word)
            c_b = signed16(word >> 16)
            for line, coef in ((k, c_a), (k + 1, c_b)):
                acc = sums.setdefault(line, [[0, 0, 0, 0] for _ in range(WORDS)])
                for x in range(PIXELS):
                    value = pixels[m][x][j & 1]
                    lane = 0 if x % 2 == 0 else 2
                    cell = acc[x // 2]
                    cell[lane] = wrap16(cell[lane] + term(value >> 10, coef))
                    cell[lane + 1] = wrap16(cell[lane + 1] + term(value & 0x3FF, coef))

        k0 = position(2 * m) >> 16
        k1 = position(2 * m + 1) >> 16
        k2 = position(2 * m + 2) >> 16
        if k1 > k0:
            done = k0
        elif k2 > k1:
            done = k1
        else:
            done = None
        if done is None:
            continue
        acc = sums.pop(done)
        for w in range(WORDS):
            lanes = [clamp(v) for v in acc[w]]
            word40 = lanes[0] | (lanes[1] << 10) | (lanes[2] << 20) | (lanes[3] << 30)
            out.append((int(done == 0), int(w == WORDS - 1), int(w == 0), word40))
    return out


# Each case is a list of fields:
# (ratio, phase, bank, passes, bubbles, coefficient style, pixel style, abort pass, abort x)
# bubbles: 0 a pixel every cycle, 1 at about the live rate, 2 about half the cycles
NO_ABORT = 0x3FF

CASES = {
    1: [(0x8000, 0x0000, 1, 24, 1, "interp", "random", NO_ABORT, 0),
        (0x8000, 0x4000, 2, 4, 1, "interp", "random", NO_ABORT, 0)],
    2: [(0x8000, 0x5A3C, 3, 16, 0, "interp", "random", NO_ABORT, 0),
        (0x8000, 0xC001, 0, 6, 2, "wild", "random", NO_ABORT, 0)],
    3: [(0x71C7, 0x2B17, 0, 20, 1, "interp", "random", NO_ABORT, 0)],
    4: [(0x6666, 0x9E05, 2, 20, 2, "interp", "random", NO_ABORT, 0)],
    5: [(0x5555, 0x7FFF, 1, 18, 0, "wild", "random", NO_ABORT, 0)],
    6: [(0x2000, 0xF000, 3, 24, 1, "interp", "random", NO_ABORT, 0),
        (0x2000, 0xC800, 2, 8, 0, "wild", "random", NO_ABORT, 0)],
    7: [(0x8000, 0x0000, 0, 8, 1, "stripe", "stripe", NO_ABORT, 0),
        (0x6666, 0x1234, 1, 6, 1, "interp", "random", 3, 1001),
        (0x6666, 0x1234, 1, 4, 0, "interp", "random", NO_ABORT, 0)],
}


def stripe_coefficients(rng):
    """Phase 0 weighs 1.2 into its own line and -0.1 into the next; phase 8 gives 0 and -0.1."""
    words = make_coefficients(rng, "interp", 0x8000)
    words[0] = coef_word(fixed14(1.2), fixed14(-0.1))
    words[8] = coef_word(0, fixed14(-0.1))
    return words


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for number, fields in CASES.items():
        rng = random.Random(args.seed * 100 + number)
        write_hex(os.path.join(args.out, f"case{number}.hex"), [len(fields)], 2)
        for index, field in enumerate(fields):
            ratio, phase, bank, passes, bubbles, coef_style, pixel_style, abort_pass, abort_x = field
            if coef_style == "stripe":
                csv = stripe_coefficients(rng)
            else:
                csv = make_coefficients(rng, coef_style, ratio)
            pixels = make_pixels(rng, passes, pixel_style)
            expect = expected_words(ratio, phase, bank, csv, pixels)

            if pixel_style == "stripe":
                # Line 3 takes frame line 6 at 1.2 and line 4 at -0.1: the white
                # luma stripe must give 1023 then 0, the black chroma stripe 0 then 1023.
                for w in range(WORDS):
                    line3 = expect[3 * WORDS + w][3]
                    line4 = expect[4 * WORDS + w][3]
                    assert [(line3 >> s) & 0x3FF for s in (0, 10, 20, 30)] == [1023, 0, 1023, 0]
                    assert [(line4 >> s) & 0x3FF for s in (0, 10, 20, 30)] == [0, 1023, 0, 1023]

            prefix = os.path.join(args.out, f"case{number}_f{index}")
            config = [ratio, phase, bank, passes, bubbles, abort_pass, abort_x, len(expect)]
            write_hex(prefix + "_cfg.hex", config, 8)
            write_hex(prefix + "_csv.hex", csv, 8)
            flat = [(pix1 << 20) | pix0 for line in pixels for pix0, pix1 in line]
            write_hex(prefix + "_pix.hex", flat, 10)
            packed = [(line0 << 42) | (eol << 41) | (sol << 40) | word40
                      for line0, eol, sol, word40 in expect]
            write_hex(prefix + "_exp.hex", packed, 11)
            print(f"case {number} field {index}: ratio {ratio:#06x} phase {phase:#06x} "
                  f"passes {passes} lines {len(expect) // WORDS}")


if __name__ == "__main__":
    main()
