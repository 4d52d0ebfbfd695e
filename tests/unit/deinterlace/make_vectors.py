#!/usr/bin/env python3
"""Deinterlacer vectors: fields, line-buffer contents and expected pixels.

The expected pixels follow the arithmetic of the specification's
Deinterlacer section, written here without reference to the RTL.
"""
import argparse
import os
import random

MAX_LINES = 8
PIXELS = 1920
WORDS = 960


def curve_random(rng):
    c0 = [rng.randrange(1024) for _ in range(16)]
    c1 = [rng.randrange(-1024, 1024) for _ in range(16)]
    return c0, c1


def curve_falling():
    # Weave when still, line average from a motion of about 512 on
    c0 = [max(0, 1020 - 128 * i) for i in range(16)]
    c1 = [c0[i + 1] - c0[i] if i < 15 else 0 for i in range(16)]
    return c0, c1


def curve_extreme():
    # Segments that drive alpha far past both ends of the clamp
    c0 = [1023, 0, 1023, 0, 1023, 512, 0, 1023, 1023, 0, 1023, 0, 300, 1023, 0, 700]
    c1 = [1023, -1024, -1024, 1023, 1023, -1024, 0, -1, 1, -1023, -512, 511, -1024, 1023, 1023, -1024]
    return c0, c1


def line_random(rng):
    return [(rng.randrange(1024), rng.randrange(1024)) for _ in range(PIXELS)]


def line_near(rng, base, spread):
    out = []
    for y, c in base:
        y = min(1023, max(0, y + rng.randrange(-spread, spread + 1)))
        c = min(1023, max(0, c + rng.randrange(-spread, spread + 1)))
        out.append((y, c))
    return out


def line_extreme(rng):
    return [(rng.choice((0, 1023)), rng.choice((0, 1023))) for _ in range(PIXELS)]


def words(line):
    # Pixel pair w: Y0 9:0, Cb 19:10, Y1 29:20, Cr 39:30
    out = []
    for w in range(WORDS):
        y0, cb = line[2 * w]
        y1, cr = line[2 * w + 1]
        out.append(y0 | (cb << 10) | (y1 << 20) | (cr << 30))
    return out


def clamp(value, low, high):
    return min(high, max(low, value))


def alpha_of(d, c0, c1):
    i = d >> 6
    y = d & 63
    s = c0[i] * 64 + y * c1[i]
    return clamp((s + 128) >> 8, 0, 255)


def blend(alpha, p, average):
    return (alpha * p + (256 - alpha) * average + 128) >> 8


def expected_pass(f, m, n, live, prev, back, c0, c1):
    """Pixels of pass m as (pix0, pix1) pairs of (Y, C)."""
    if f == 0:
        above, below = live[m], (live[m + 1] if m + 1 < n else None)
        back_above, back_below = back[m], (back[m + 1] if m + 1 < n else None)
    else:
        above, below = (live[m - 1] if m >= 1 else None), live[m]
        back_above, back_below = (back[m - 1] if m >= 1 else None), back[m]
    out = []
    for x in range(PIXELS):
        terms = []
        if above is not None:
            terms.append(abs(above[x][0] - back_above[x][0]))
        if below is not None:
            terms.append(abs(below[x][0] - back_below[x][0]))
        d = max(terms)
        alpha = alpha_of(d, c0, c1)
        interpolated = []
        for k in range(2):
            if above is not None and below is not None:
                average = (above[x][k] + below[x][k] + 1) >> 1
            elif above is not None:
                average = above[x][k]
            else:
                average = below[x][k]
            interpolated.append(blend(alpha, prev[m][x][k], average))
        interpolated = tuple(interpolated)
        if f == 0:
            out.append((above[x], interpolated))
        else:
            out.append((interpolated, below[x]))
    return out


def make_field(rng, f, n, curve):
    c0, c1 = curve
    live = [line_random(rng) for _ in range(n)]
    back = []
    for i in range(n):
        # Some lines nearly still, some in motion, some at the extremes
        kind = rng.randrange(4)
        if kind == 0:
            back.append(line_near(rng, live[i], 8))
        elif kind == 1:
            back.append(line_near(rng, live[i], 200))
        elif kind == 2:
            back.append(line_extreme(rng))
        else:
            back.append(line_random(rng))
    prev = [line_random(rng) for _ in range(n)]
    expected = [expected_pass(f, m, n, live, prev, back, c0, c1) for m in range(n)]
    return live, prev, back, expected


def pixel_word(pixel):
    return (pixel[0] << 10) | pixel[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    fields = [
        (1, 4, curve_random(rng)),
        (0, 5, curve_falling()),
        (1, 3, curve_extreme()),
        (0, 1, curve_random(rng)),
        (0, 3, curve_extreme()),
        (1, 2, curve_falling()),
    ]

    info = [len(fields)]
    curve_words = []
    live_words = []
    prev_words = []
    back_words = []
    expect_words = []
    for f, n, curve in fields:
        info += [f, n]
        c0, c1 = curve
        curve_words += c0 + [v & 0x7FF for v in c1]
        live, prev, back, expected = make_field(rng, f, n, curve)
        for i in range(MAX_LINES):
            line = live[i] if i < n else [(0, 0)] * PIXELS
            live_words += [pixel_word(p) for p in line]
        # Lines past the field, and T line -1, hold noise that no pass may use
        prev_all = prev + [line_random(rng) for _ in range(MAX_LINES + 3 - n)]
        back_all = [line_random(rng)] + back + [line_random(rng) for _ in range(MAX_LINES + 2 - n)]
        for line in prev_all:
            prev_words += words(line)
        for line in back_all:
            back_words += words(line)
        for m in range(MAX_LINES):
            for x in range(PIXELS):
                if m < n:
                    pix0, pix1 = expected[m][x]
                    expect_words.append((pixel_word(pix0) << 20) | pixel_word(pix1))
                else:
                    expect_words.append(0)

    os.makedirs(args.out, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("info.hex", info, 8)
    write("curve.hex", curve_words, 3)
    write("live.hex", live_words, 5)
    write("prev.hex", prev_words, 10)
    write("back.hex", back_words, 10)
    write("expect.hex", expect_words, 10)


if __name__ == "__main__":
    main()
