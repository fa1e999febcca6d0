#!/usr/bin/env python3
"""Vectors for the solver unit benches, with results from the reference model.

fma: one operation a line, "negate a b c result" in hex.
solver: one load a line, "score last_row first_strip mark w0 .. w26 score invalid
present sum score_log causes features lower_infinite overflow trace_log
row_log1 .. row_log5 pivot_log1 .. pivot_log5 acc0 .. acc14" in hex. score and
invalid come from the model's solver and the mark, present and sum are the
model's error-bound sum (whether it took a term, and its value or 0), and
score_log is log_down of the score. causes has a bit for each of the model's
marks (0 pivot, 1 conditioning test, 2 error bound, 3 score not finite), and
features a bit for each edge of the conditioning test that the load reaches
(the FEATURES bits below). lower_infinite is 1 where an L has an exponent
field of 255. overflow, trace_log, the row logs and the scaled pivots' logs
(16 bits each) are the conditioning test's, and acc e = k * (k - 1) / 2 + i
is acc[k][i] = -X[k][i] in 14 bits."""

import argparse
import math
import pathlib
import random
import sys
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rxd_model import covariance, directed, fp32, solver  # noqa: E402

ONE = 0x3F800000
MINUS_ZERO = 0x80000000
PLUS_ZERO = 0x00000000
INFINITY = 0x7F800000
MAX_FINITE = 0x7F7FFFFF
QUIET_NAN = 0x7FC00000
SMALLEST_NORMAL = 0x00800000


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def exact_word(value):
    """FP32 pattern of an exactly representable nonzero Fraction."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < 2 ** exponent:
        exponent -= 1
    significand = magnitude / Fraction(2) ** (exponent - 23)
    assert significand.denominator == 1 and 2 ** 23 <= significand < 2 ** 24, value
    assert -126 <= exponent <= 127, value
    return word(sign, exponent + 127, int(significand) - 2 ** 23)


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


# ----------------------------------------------------------------- FMA vectors

def directed_fma(rng):
    cases = []

    def add(a, b, c, negate=0):
        cases.append((negate, a, b, c))

    # signed zeros, subnormal inputs read as zeros of their sign
    zeros = [PLUS_ZERO, MINUS_ZERO, 0x00000001, 0x807FFFFF, 0x00400000]
    for a in zeros + [ONE, 0xC0400000]:
        for b in zeros + [ONE]:
            for c in zeros:
                for negate in (0, 1):
                    add(a, b, c, negate)
    for c in (ONE, 0xC1200000, 0x00000005):
        add(PLUS_ZERO, ONE, c)
        add(MINUS_ZERO, 0x80000003, c, 1)

    # exact cancellation gives +0 in both orders and with the product negated
    for _ in range(20):
        a = word(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(10) << 13)
        b = word(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(10) << 13)
        product = fp32.to_fraction(a) * fp32.to_fraction(b)
        c = exact_word(-product)
        add(a, b, c)
        add(a, b, c ^ 0x80000000, 1)

    # massive cancellation against the rounded product
    for _ in range(40):
        a = random_normal(rng, 100, 150)
        b = random_normal(rng, 100, 150)
        rounded = fp32.mul(a, b)
        for step in (-2, -1, 0, 1, 2):
            c = (rounded + step) ^ 0x80000000
            add(a, b, c)
            add(a, b, c ^ 0x80000000, 1)

    # ties: a 25-bit product ending in one, alone and with an even addend
    for _ in range(40):
        while True:
            left = rng.randrange(2 ** 12 + 1, 2 ** 13, 2)
            right = rng.randrange(2 ** 12 + 1, 2 ** 13, 2)
            if 2 ** 24 <= left * right < 2 ** 25:
                break
        scale_a = rng.randint(-20, 0)
        scale_b = rng.randint(-20, 0)
        a = exact_word(Fraction(left) * Fraction(2) ** scale_a)
        b = exact_word(Fraction(right) * Fraction(2) ** scale_b)
        add(a, b, PLUS_ZERO)
        add(a, b, MINUS_ZERO, 1)
        unit = Fraction(2) ** (scale_a + scale_b + 1)
        for multiple in (2, 6, -4):
            add(a, b, exact_word(multiple * unit))
    add(0x3FC00000, 0x3F800001, PLUS_ZERO)
    add(ONE, ONE, 0x33800000)
    add(ONE, 0x3F800001, 0x33800000)
    add(ONE, ONE, 0xB3800000)
    add(ONE, 0x3F800001, 0xB3800000, 1)

    # flush to zero around 2**-126, with the sign of the exact result
    add(0x3F7FFFFF, SMALLEST_NORMAL, PLUS_ZERO)
    add(0x3F7FFFFF, 0x00800001, PLUS_ZERO)
    add(0x3F7FFFFF, SMALLEST_NORMAL, MINUS_ZERO, 1)
    add(exact_word(Fraction(18631, 2 ** 20)), exact_word(Fraction(1801) * Fraction(2) ** -131), PLUS_ZERO)
    add(exact_word(Fraction(18631, 2 ** 20)), exact_word(Fraction(1801) * Fraction(2) ** -131), MINUS_ZERO, 1)
    add(0x1F800000, 0x20000000, PLUS_ZERO)
    add(0x1F800000, 0x20000000, MINUS_ZERO, 1)
    add(0x20000000, 0x20000000, SMALLEST_NORMAL)
    add(0x20000000, 0x20000000, SMALLEST_NORMAL, 1)
    add(0x20000001, 0x20000000, 0x80800001)
    add(SMALLEST_NORMAL, ONE, 0x80800001)
    add(0x00800003, ONE, 0x80800001)
    add(0x00800003, ONE, 0x80800001, 1)
    add(0x00FFFFFF, 0x3F000000, PLUS_ZERO)
    add(0x00FFFFFF, 0x3F000000, SMALLEST_NORMAL)
    for _ in range(40):
        a = word(rng.getrandbits(1), rng.randint(1, 40), rng.getrandbits(23))
        b = word(rng.getrandbits(1), rng.randint(1, 40), rng.getrandbits(23))
        c = word(rng.getrandbits(1), rng.randint(0, 3), rng.getrandbits(23))
        add(a, b, c, rng.getrandbits(1))

    # overflow and the largest finite value
    add(MAX_FINITE, ONE, 0x73000000)
    add(MAX_FINITE, ONE, 0x72FFFFFF)
    add(MAX_FINITE, ONE, 0x72800000)
    add(MAX_FINITE, 0x3F800001, PLUS_ZERO)
    add(MAX_FINITE, 0xBF800001, PLUS_ZERO)
    add(MAX_FINITE, 0x40000000, 0xFF7FFFFF)
    add(0x5F800000, 0x5F800000, PLUS_ZERO)
    add(0x5F800000, 0x5F7FFFFF, PLUS_ZERO)
    add(0x5F800000, 0x5F7FFFFF, MAX_FINITE)
    add(0x5F800000, 0x5F800000, 0xFF7FFFFF)
    for _ in range(30):
        a = word(rng.getrandbits(1), rng.randint(190, 254), rng.getrandbits(23))
        b = word(rng.getrandbits(1), rng.randint(190, 254), rng.getrandbits(23))
        c = word(rng.getrandbits(1), rng.randint(240, 254), rng.getrandbits(23))
        add(a, b, c, rng.getrandbits(1))

    # NaN and infinity
    nans = [QUIET_NAN, 0xFFC00000, 0x7F800001, 0xFFBFFFFF]
    for nan in nans:
        add(nan, ONE, ONE)
        add(ONE, nan, ONE)
        add(ONE, ONE, nan)
        add(nan, PLUS_ZERO, INFINITY)
    for infinity in (INFINITY, INFINITY | 0x80000000):
        for zero in (PLUS_ZERO, MINUS_ZERO, 0x00000010):
            add(infinity, zero, ONE)
            add(zero, infinity, ONE)
        for c in (INFINITY, INFINITY | 0x80000000, ONE, MINUS_ZERO, MAX_FINITE):
            for negate in (0, 1):
                add(infinity, 0x40000000, c, negate)
                add(0xC0000000, infinity, c, negate)
                add(0x40000000, 0x40400000, c, negate)
        add(infinity, infinity, INFINITY)
        add(infinity, infinity, INFINITY | 0x80000000)

    # alignment edges: the addend's shift around 0, the product width and 74
    for _ in range(12):
        for distance in list(range(-4, 4)) + list(range(20, 30)) + list(range(45, 54)) + list(range(70, 80)):
            a_exponent = rng.randint(100, 150)
            b_exponent = rng.randint(100, 150)
            c_exponent = a_exponent + b_exponent - 100 - distance
            if not 1 <= c_exponent <= 254:
                continue
            a = word(rng.getrandbits(1), a_exponent, rng.getrandbits(23))
            b = word(rng.getrandbits(1), b_exponent, rng.getrandbits(23))
            c = word(rng.getrandbits(1), c_exponent, rng.choice([0, 1, rng.getrandbits(23), 0x7FFFFF]))
            add(a, b, c, rng.getrandbits(1))
        for distance in (-1, 0, 1, 2, 25, 26, 27, 48, 49, 50, 51):
            a = word(0, 127, 0)
            b = word(0, 127, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
            c = word(1, 154 - distance, rng.choice([0, 0x7FFFFF, rng.getrandbits(23)]))
            add(a, b, c)
    return cases


def random_fma(rng, count):
    cases = []
    for _ in range(count):
        kind = rng.random()
        negate = rng.getrandbits(1)
        if kind < 0.35:
            a = random_normal(rng, 90, 165)
            b = random_normal(rng, 90, 165)
            c = random_normal(rng, 80, 200)
        elif kind < 0.6:
            a = random_normal(rng, 100, 150)
            b = random_normal(rng, 100, 150)
            product = fp32.fma(a, b, MINUS_ZERO, negate=bool(negate))
            c = (product ^ 0x80000000) + rng.randint(-3, 3)
            if not fp32.is_finite(c):
                c = ONE
        elif kind < 0.8:
            a = random_normal(rng)
            b = random_normal(rng)
            c = random_normal(rng)
        else:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
            c = rng.getrandbits(32)
        cases.append((negate, a, b, c))
    return cases


def fma_result(case):
    negate, a, b, c = case
    return fp32.fma(a, b, c, negate=bool(negate))


def write_fma(path, rng, count):
    cases = directed_fma(rng) + random_fma(rng, count)
    with open(path, "w") as stream:
        for case in cases:
            negate, a, b, c = case
            stream.write("%x %08x %08x %08x %08x\n" % (negate, a, b, c, fma_result(case)))
    return len(cases)


# -------------------------------------------------------------- solver vectors

def window_of(background, centre, size):
    half = (size - 1) // 2
    window = []
    positions = iter(background)
    for row in range(size):
        line = []
        for column in range(size):
            if row == half and column == half:
                line.append(list(centre))
            elif abs(row - half) <= 1 and abs(column - half) <= 1:
                line.append([0] * 6)
            else:
                line.append(list(next(positions)))
        window.append(line)
    return window


def random_pixel(rng, low=-512, high=511):
    return [rng.randint(low, high) for _ in range(6)]


def background_uniform(rng, count, low=-512, high=511):
    return [random_pixel(rng, low, high) for _ in range(count)]


def background_correlated(rng, count):
    # six components from three to six hidden ones and some noise
    rank = rng.randint(3, 6)
    weights = [[rng.uniform(-1, 1) for _ in range(rank)] for _ in range(6)]
    noise = rng.choice([0, 1, 4, 16, 64])
    pixels = []
    for _ in range(count):
        hidden = [rng.uniform(-150, 150) for _ in range(rank)]
        pixel = []
        for k in range(6):
            value = round(sum(w * h for w, h in zip(weights[k], hidden))) + rng.randint(-noise, noise)
            pixel.append(max(-512, min(511, value)))
        pixels.append(pixel)
    return pixels


def singular_pair(rng, size):
    """Plan review R6: components 1 and 2 equal, four pixels at +1 and two at -1."""
    count = size * size - 9
    pixels = background_uniform(rng, count)
    marked = rng.sample(range(count), 6)
    for position, pixel in enumerate(pixels):
        value = 0
        if position in marked[:4]:
            value = 1
        elif position in marked[4:]:
            value = -1
        pixel[1] = value
        pixel[2] = value
    centre = random_pixel(rng)
    centre[1] = 0
    centre[2] = 1
    return pixels, centre


def dependent_triple(rng, size):
    """Second review of the plan, case 1: x1 = 501s, x2 = x1 + e, x3 = 500e."""
    count = size * size - 9
    pixels = background_uniform(rng, count)
    for pixel in pixels:
        s = rng.randint(-1, 1)
        e = rng.randint(-1, 1)
        pixel[0] = 501 * s
        pixel[1] = 501 * s + e
        pixel[2] = 500 * e
    centre = random_pixel(rng)
    return pixels, centre


# Backgrounds in which each component partly cancels the ones before it, with
# guard pixels equal to the centre: (size, centre, other pixels in row order)
CHAIN_WINDOWS = (
    (
        9,
        (502, 310, 16, -66, -60, -36),
        (
            (500, -213, -500, -401, -364, -348), (-500, 213, 500, 401, 349, 363),
            (-500, 213, 500, 401, 349, 370), (500, -213, -397, -460, -500, -484),
            (-500, 500, 244, 152, 122, 110), (500, -213, -395, -460, -500, -491),
            (-500, 213, 500, 362, 387, 409), (500, -213, -397, -460, -500, -484),
            (-500, 500, 141, 214, 242, 262), (500, -213, -500, -401, -349, -363),
            (500, -213, -500, -362, -387, -409), (500, -500, -141, -214, -258, -240),
            (500, -500, -141, -255, -219, -208), (-500, 213, 397, 500, 446, 467),
            (500, -500, -244, -118, -145, -165), (500, -213, -397, -500, -446, -467),
            (500, -213, -397, -460, -500, -484), (-500, 213, 500, 362, 387, 402),
            (500, -500, -244, -116, -145, -165), (500, -500, -141, -214, -242, -256),
            (-500, 213, 397, 500, 446, 467), (500, -213, -500, -362, -387, -404),
            (500, -213, -500, -362, -404, -388), (-500, 500, 141, 254, 203, 223),
            (-500, 500, 244, 116, 145, 158), (500, -500, -141, -254, -219, -204),
            (-500, 500, 141, 214, 258, 240), (-500, 500, 244, 116, 145, 165), (-500, 213, 397, 460, 500, 484),
            (500, -213, -500, -401, -364, -348), (500, -500, -141, -254, -219, -201),
            (500, -500, -244, -118, -145, -158), (500, -213, -500, -362, -389, -402),
            (500, -213, -500, -362, -387, -409), (500, -213, -500, -401, -349, -363),
            (-500, 500, 141, 214, 242, 256), (-500, 213, 397, 500, 446, 467),
            (500, -500, -141, -216, -256, -240), (-500, 213, 397, 460, 500, 486),
            (500, -500, -244, -116, -160, -143), (500, -500, -141, -214, -242, -262),
            (-500, 500, 244, 155, 106, 126), (-500, 213, 500, 401, 364, 354), (-500, 500, 244, 155, 106, 119),
            (500, -500, -244, -155, -106, -126), (500, -213, -500, -401, -347, -370),
            (500, -213, -397, -460, -484, -500), (-500, 213, 500, 402, 349, 370),
            (-500, 500, 244, 155, 122, 110), (500, -500, -244, -116, -145, -158),
            (500, -213, -500, -362, -403, -387), (-500, 500, 141, 254, 219, 206),
            (-500, 500, 141, 214, 258, 247), (-500, 213, 397, 500, 446, 466),
            (500, -213, -500, -401, -350, -363), (500, -500, -244, -155, -106, -119),
            (-500, 500, 244, 157, 106, 119), (500, -500, -142, -214, -242, -256),
            (-500, 500, 244, 116, 161, 143), (500, -213, -500, -361, -387, -409),
            (500, -500, -141, -254, -219, -202), (-500, 500, 244, 116, 161, 143),
            (500, -213, -500, -401, -364, -348), (500, -213, -397, -500, -446, -467),
            (-500, 500, 141, 257, 203, 217), (500, -500, -244, -155, -122, -110),
            (500, -500, -244, -116, -161, -140), (500, -213, -500, -362, -403, -387),
            (500, -500, -245, -155, -106, -119), (-500, 500, 141, 254, 201, 223),
            (500, -213, -500, -401, -349, -363), (500, -213, -500, -401, -349, -370),
        ),
    ),
    (
        7,
        (57, 227, 110, 79, 80, 68),
        (
            (500, -500, -244, -116, -145, -156), (-500, 214, 500, 362, 390, 397),
            (-500, 214, 500, 362, 403, 388), (-500, 214, 396, 463, 500, 485),
            (500, -214, -500, -362, -403, -388), (500, -500, -244, -116, -161, -141),
            (500, -214, -500, -401, -349, -359), (-500, 500, 242, 155, 105, 124),
            (500, -500, -244, -116, -145, -163), (-500, 500, 244, 116, 161, 138),
            (-500, 500, 244, 159, 101, 115), (-500, 500, 244, 152, 122, 109),
            (500, -500, -141, -254, -209, -215), (-500, 500, 244, 155, 106, 118),
            (-500, 214, 500, 401, 364, 343), (-500, 214, 500, 397, 364, 349), (-500, 214, 397, 461, 483, 500),
            (500, -500, -244, -155, -106, -118), (500, -500, -244, -116, -161, -141),
            (-500, 214, 500, 362, 387, 404), (500, -500, -244, -155, -106, -118),
            (500, -500, -141, -254, -215, -205), (-500, 500, 244, 155, 122, 103),
            (-500, 214, 500, 362, 403, 388), (500, -214, -500, -401, -364, -343),
            (500, -214, -500, -401, -364, -341), (-500, 500, 141, 214, 242, 259),
            (-500, 214, 500, 403, 364, 343), (-500, 214, 500, 362, 403, 382), (-500, 500, 244, 116, 161, 149),
            (-500, 500, 244, 116, 160, 141), (-500, 214, 397, 500, 461, 440), (-500, 214, 500, 362, 387, 404),
            (-500, 500, 141, 254, 219, 199), (500, -500, -142, -254, -213, -205),
            (-500, 500, 244, 155, 122, 102), (500, -214, -500, -401, -364, -343),
            (-500, 500, 244, 116, 150, 156), (500, -500, -141, -218, -242, -253),
            (-500, 500, 242, 155, 106, 128),
        ),
    ),
    (
        9,
        (-464, -192, -214, -3, -134, -54),
        (
            (294, -269, -269, -235, -273, -271), (183, -189, -207, -83, -116, -93), (-5, 35, -76, 3, 60, 26),
            (26, -73, 24, -22, 38, 45), (145, -304, -24, 23, 68, 55), (442, -469, -386, -299, -285, -312),
            (-139, 3, 297, 168, 169, 154), (-106, 347, -140, -83, -103, -78),
            (102, -19, -235, -49, -130, -106), (186, -374, 78, -69, -64, -31), (33, -47, -23, -14, -22, 16),
            (-28, -28, 65, 70, 64, 88), (246, -322, -223, -56, -81, -84), (24, -7, 4, -94, -31, -38),
            (-247, 342, 71, 169, 169, 163), (-179, 219, 156, 94, 43, 87), (19, 4, -22, -44, -46, -33),
            (-179, 34, 240, 280, 288, 304), (22, -16, 8, -47, -65, -34), (-29, 49, 57, -61, -5, -11),
            (247, -238, -290, -140, -146, -148), (-107, 117, 91, 61, 81, 83), (-191, 119, 203, 239, 211, 207),
            (-104, 177, 37, 36, -3, -4), (20, -131, 64, 84, 78, 85), (66, -74, -71, -36, -35, -5),
            (204, -149, -144, -294, -220, -270), (29, -76, -14, 36, 30, 50), (-32, 76, -19, -10, -17, 25),
            (-159, 132, 236, 67, 111, 93), (-347, 461, 161, 185, 249, 234), (51, 108, -143, -205, -182, -177),
            (-70, 7, 67, 117, 169, 168), (-107, 107, 157, 40, 30, 9), (-45, -69, 160, 130, 94, 62),
            (131, -28, -159, -237, -190, -209), (149, -8, -268, -158, -267, -263),
            (-12, 127, -95, -92, -50, -59), (-84, 164, 57, -52, -30, -37), (-154, 120, 162, 134, 160, 154),
            (-99, 117, 71, 48, 74, 70), (-45, -64, 129, 91, 153, 156), (-71, 34, 30, 126, 153, 139),
            (-180, 202, 108, 127, 194, 132), (11, 123, -102, -138, -129, -127),
            (-233, 287, 133, 156, 159, 150), (15, -16, 18, -58, -4, -24), (-172, 92, 146, 206, 311, 301),
            (-12, 130, -104, -49, -102, -96), (113, -172, 24, -99, -105, -100), (-76, 64, 122, 8, 55, 51),
            (-53, 38, 3, 115, 75, 79), (150, -103, -120, -182, -197, -220),
            (184, -146, -187, -157, -194, -194), (-290, 425, 117, 159, 101, 120),
            (215, -348, -42, -107, -83, -47), (35, -72, -30, 17, 25, 50), (211, -205, -110, -211, -245, -268),
            (-500, 500, 378, 416, 457, 455), (167, -56, -213, -205, -259, -284),
            (-446, 283, 500, 500, 500, 500), (-260, 337, 201, 114, 102, 95),
            (304, -458, -124, -116, -130, -118), (-38, -18, 36, 105, 112, 130),
            (134, -162, -95, -58, -98, -103), (116, -106, -125, -71, -108, -82),
            (-108, -37, 256, 194, 133, 147), (-139, 119, 96, 166, 157, 142),
            (181, -157, -174, -129, -191, -201), (-231, 232, 292, 85, 112, 134),
            (-286, 296, 244, 213, 208, 205), (379, -210, -491, -418, -403, -418),
        ),
    ),
)


def load_from_window(window):
    formed = covariance.form(window)
    return formed.a_words + formed.b_words


def solver_expectation(words, mark):
    answer = solver.solve(words[:21], words[21:])
    return answer.score, int(answer.invalid or mark), answer


def bound_margin(answer):
    """Units by which twice the error-bound sum exceeds the score's limit."""
    return 2 * answer.norm_log - (solver.log_down(answer.score) + solver.NORM_LIMIT)


def condition_margin(answer):
    """Units by which the trace sum exceeds the conditioning limit, 1024 where L' or acc left its range."""
    return (1024 if answer.overflow else answer.trace_log) - solver.CONDITION_LIMIT


def causes_of(answer):
    """The model's marks as bits: pivot, conditioning test, error bound, score not finite."""
    return (int(answer.pivot_bad) | int(answer.condition_bad) << 1 | int(answer.bound_bad) << 2
            | int(not fp32.is_finite(answer.score)) << 3)


def lower_infinite_of(answer):
    """Whether an L has an exponent field of 255."""
    return int(any(fp32.exponent_of(lower) == 0xFF for row in answer.lower for lower in row))


def diagonal_of(words):
    return [words[solver.lower_index(i, i)] for i in range(6)]


def inverse_steps(words, answer):
    """Each update of acc before it is wrapped, and the binary order of each nonzero L'.

    This repeats the model's loop to see each value before it wraps. It only
    chooses and labels loads; every expected value is the model's own.
    """
    half = [solver.half_exponent(diagonal) for diagonal in diagonal_of(words)]
    acc = [[0] * 6 for _ in range(6)]
    updates = []
    powers = []
    for j in range(5):
        for k in range(j + 1, 6):
            lower_word = answer.lower[k][j]
            lower, _ = solver.scaled_lower(lower_word, half[j] - half[k])
            if fp32.exponent_of(lower_word) != 0:
                powers.append(fp32.exponent_of(lower_word) - 127 + half[j] - half[k])
            for i in range(j):
                value = acc[k][i] - ((lower * acc[j][i]) >> solver.LOWER_FRACTION)
                updates.append(value)
                acc[k][i] = solver.wrap_inverse(value)
            magnitude = abs(lower) >> (solver.LOWER_FRACTION - solver.INVERSE_FRACTION)
            acc[k][j] = -magnitude if lower < 0 else magnitude
    return updates, powers


# Bits of the features field: which edges of the conditioning test a load reaches
LOWER_WIDE = 1
INVERSE_WIDE_ALONE = 2
INVERSE_AT_LIMIT = 4
INVERSE_BELOW_LIMIT = 8
LOWER_ZERO = 16
LOWER_TOP_ORDER = 32
LOWER_FIRST_WIDE_ORDER = 64
CONDITION_EDGE = 128
LOWER_LEAST_ORDER = 256
LOWER_BELOW_LEAST = 512
FEATURES = 10


def features_of(words, answer):
    updates, powers = inverse_steps(words, answer)
    limit = 1 << (solver.INVERSE_RANGE + solver.INVERSE_FRACTION)
    lower_wide = any(power >= solver.LOWER_RANGE for power in powers)
    features = 0
    features |= LOWER_WIDE if lower_wide else 0
    features |= INVERSE_WIDE_ALONE if answer.overflow and not lower_wide else 0
    features |= INVERSE_AT_LIMIT if limit in map(abs, updates) else 0
    features |= INVERSE_BELOW_LIMIT if limit - 1 in map(abs, updates) else 0
    features |= LOWER_ZERO if any(fp32.exponent_of(lower) == 0 for row in answer.lower for lower in row) else 0
    features |= LOWER_TOP_ORDER if solver.LOWER_RANGE - 1 in powers else 0
    features |= LOWER_FIRST_WIDE_ORDER if solver.LOWER_RANGE in powers else 0
    features |= LOWER_LEAST_ORDER if -solver.LOWER_FRACTION in powers else 0
    features |= LOWER_BELOW_LEAST if any(power < -solver.LOWER_FRACTION for power in powers) else 0
    edge = condition_margin(answer)
    features |= CONDITION_EDGE if not answer.pivot_bad and -2 <= edge <= 2 else 0
    return features


def matrix_words(entries, diagonal=ONE):
    """21 A words, the diagonal and entries {(i, j): word} over zeros."""
    words = [diagonal if i == j else PLUS_ZERO for i in range(6) for j in range(i + 1)]
    for (i, j), value in entries.items():
        words[solver.lower_index(i, j)] = value
    return words


def dependent_background(rng, size):
    """One component the sum of one to three earlier ones plus noise, as a function of the noise's scale."""
    count = size * size - 9
    target = rng.randint(2, 5)
    parts = rng.sample(range(target), rng.randint(1, min(3, target)))
    pixels = [[rng.randint(-150, 150) for _ in range(6)] for _ in range(count)]
    noise = [rng.randint(-64, 64) for _ in range(count)]

    def background(scale):
        result = []
        for pixel, step in zip(pixels, noise):
            changed = list(pixel)
            changed[target] = max(-512, min(511, sum(pixel[k] for k in parts) + round(scale * step)))
            result.append(changed)
        return result

    return background


def centred(background, size, direction, amplitude):
    """Load of the background with the centre at its mean plus amplitude times direction."""
    window = window_of(background, [0] * 6, size)
    return load_from_window(directed.centre_along(window, direction, amplitude))


def clean(answer, margin):
    """No mark but the one under test, and its margin within two units."""
    return not answer.pivot_bad and fp32.is_finite(answer.score) and -2 <= margin <= 2


def condition_edge_loads(rng, size):
    """Loads within two units of the conditioning limit that pass the error bound.

    The noise of a dependent component is scaled down until the conditioning
    sums cross the limit, the scale is bisected, and scales around the crossing
    are tried with the centre along the background's strongest direction.
    """
    for _ in range(40):
        family = dependent_background(rng, size)

        def margin(scale):
            words = load_from_window(window_of(family(scale), [0] * 6, size))
            return condition_margin(solver.solve(words[:21], words[21:]))

        low, high = 0.0, 1.0
        if margin(low) <= 2 or margin(high) >= -2:
            continue
        for _ in range(24):
            middle = (low + high) / 2
            if margin(middle) > 0:
                low = middle
            else:
                high = middle
        strong = directed.covariance_directions(window_of(family(high), [0] * 6, size))[1][-1]
        found = {}
        for _ in range(300):
            scale = high + rng.uniform(-0.02, 0.02)
            words = centred(family(scale), size, strong, rng.uniform(200, 400))
            answer = solver.solve(words[:21], words[21:])
            edge = condition_margin(answer)
            if clean(answer, edge) and not answer.bound_bad:
                found.setdefault(edge, words)
            if len(found) == 5:
                break
        if 0 in found and 1 in found:
            return [found[edge] for edge in sorted(found)]
    sys.exit("gen_vectors: no %dx%d background on both sides of the conditioning limit" % (size, size))


def bound_edge_loads(rng, size):
    """Loads within two units of the error bound that pass the conditioning test.

    On a background with a weak dependent component the centre turns from the
    strongest towards the weakest direction; the angle where the error-bound
    test starts to fail is bisected, and angles around it are tried.
    """
    for _ in range(40):
        family = dependent_background(rng, size)
        background = family(rng.uniform(0.06, 0.3))
        window = window_of(background, [0] * 6, size)
        words = load_from_window(window)
        if condition_margin(solver.solve(words[:21], words[21:])) > -3:
            continue
        _, vectors = directed.covariance_directions(window)
        weak = vectors[0]
        strong = vectors[-1]

        def mixed(share, amplitude=400):
            angle = share * math.pi / 2
            direction = [math.cos(angle) * s + math.sin(angle) * w for s, w in zip(strong, weak)]
            return centred(background, size, direction, amplitude)

        def margin(share):
            words = mixed(share)
            return bound_margin(solver.solve(words[:21], words[21:]))

        low, high = 0.0, 1.0
        if margin(low) > 0 or margin(high) <= 0:
            continue
        for _ in range(24):
            middle = (low + high) / 2
            if margin(middle) > 0:
                high = middle
            else:
                low = middle
        found = {}
        for _ in range(300):
            words = mixed(high + rng.uniform(-0.01, 0.01), rng.uniform(300, 450))
            answer = solver.solve(words[:21], words[21:])
            if answer.norm_log is None:
                continue
            edge = bound_margin(answer)
            if clean(answer, edge) and not answer.condition_bad:
                found.setdefault(edge, words)
            if len(found) == 5:
                break
        if 0 in found and 1 in found:
            return [found[edge] for edge in sorted(found)]
    sys.exit("gen_vectors: no %dx%d window on both sides of the error bound" % (size, size))


def exact_factor_words(lower, pivots, diagonal=None):
    """21 A words of L * D * L' for a unit lower L given as {(i, j): value} and pivots D, each exact in FP32.

    diagonal, {i: value}, replaces diagonal entries, so that the lane's own
    pivot there follows from the factorization.
    """
    factor = [[Fraction(int(i == j)) for j in range(6)] for i in range(6)]
    for (i, j), value in lower.items():
        factor[i][j] = Fraction(value)
    entries = {}
    for i in range(6):
        for j in range(i + 1):
            value = sum(factor[i][m] * pivots[m] * factor[j][m] for m in range(6))
            if diagonal is not None and i == j and i in diagonal:
                value = Fraction(diagonal[i])
            entries[(i, j)] = exact_word(value) if value != 0 else PLUS_ZERO
    return matrix_words(entries)


def inverse_range_loads():
    """acc updates of exactly 2^6 and just below, on both signs.

    L'[1][0] = 1 and L'[2][1] = 8 give acc[2][1] = 8 and acc[2][0] = -8, so
    L'[3][2] = 8 takes acc[3][0] to +2^6 and acc[3][1] to -2^6 (and the
    other way round for -8). The pivots d[1] = d[2] = 2^-6 keep every
    diagonal entry in [1, 4), so each L' is its L word. L'[3][0] and L'[3][1]
    of one unit of acc (2^-7) move both entries one or two units inside the
    range.
    """
    loads = []
    unit = Fraction(1, 2 ** solver.INVERSE_FRACTION)
    pivots = [Fraction(1), Fraction(1, 64), Fraction(1, 64), Fraction(1), Fraction(1), Fraction(1)]
    for sign in (1, -1):
        for inside in (False, True):
            lower = {(1, 0): 1, (2, 1): 8, (3, 2): 8 * sign}
            if inside:
                lower[(3, 0)] = -sign * unit
                lower[(3, 1)] = sign * unit
            words = exact_factor_words(lower, pivots, {3: 2}) + [ONE] * 6
            answer = solver.solve(words[:21], words[21:])
            features = features_of(words, answer)
            wanted = INVERSE_BELOW_LIMIT if inside else INVERSE_AT_LIMIT | INVERSE_WIDE_ALONE
            if answer.pivot_bad or features & wanted != wanted or answer.overflow == inside:
                sys.exit("gen_vectors: an acc range load misses the edge of 2^6 in the model")
            loads.append(words)
    return loads


def lower_load(target):
    """A load whose L[2][1] is the word target, with every pivot positive.

    With d[1] = 2^-9 and A[2][2] about 3, both diagonal entries are in [1, 4)
    and L' is the L word itself. A[2][1] is moved an ulp at a time until the
    lane's L[2][1] is the word.
    """
    pivots = [Fraction(1), Fraction(1, 512), Fraction(1), Fraction(1), Fraction(1), Fraction(1)]
    value = fp32.to_fraction(target)
    words = exact_factor_words({(1, 0): 1, (2, 1): value}, pivots, {2: 3}) + [ONE] * 6
    position = solver.lower_index(2, 1)
    centre = words[position]
    for step in sorted(range(-8, 9), key=abs):
        words[position] = centre + step
        answer = solver.solve(words[:21], words[21:])
        if answer.lower[2][1] == target:
            return words, answer
    sys.exit("gen_vectors: no A[2][1] gives L[2][1] = %08x in the model" % target)


def lower_range_loads():
    """L'[2][1] at 2^5 and at the largest word below, on both signs."""
    loads = []
    top = 127 + solver.LOWER_RANGE
    for target in (word(0, top, 0), word(0, top - 1, 0x7FFFFF), word(1, top, 0), word(1, top - 1, 0x7FFFFF)):
        words, answer = lower_load(target)
        if answer.pivot_bad or answer.overflow != (fp32.exponent_of(target) == top):
            sys.exit("gen_vectors: an L' range load misses the edge of 2^5 in the model")
        loads.append(words)
    return loads


def lower_least_loads():
    """L'[2][1] at the least unit of L' (2^-14), at the largest word below it and just below 2^-22, on both signs.

    L' keeps one unit of the least word of its lowest binary order and reads
    the word below as zero. Below 2^-22 the shift of the mantissa passes 31,
    and the word's low bits are all ones. A negative L' of one unit takes
    floor(-2^-14 * acc[1][0]) = -2^-7 from acc[2][0].
    """
    loads = []
    least = 127 - solver.LOWER_FRACTION
    for sign in (0, 1):
        for target in (word(sign, least, 0), word(sign, least - 1, 0x7FFFFF), word(sign, least - 9, 0x7FFFFF)):
            words, answer = lower_load(target)
            wanted = LOWER_LEAST_ORDER if fp32.exponent_of(target) == least else LOWER_BELOW_LEAST
            if answer.pivot_bad or answer.overflow or not features_of(words, answer) & wanted:
                sys.exit("gen_vectors: an L' load misses the least unit of L' in the model")
            loads.append(words)
    return loads


def shifted_zero_lower_load():
    """A zero L[1][0] scaled by 2^125 (e[0] = 62, e[1] = -63), where a zero exponent field must still read as zero."""
    words = matrix_words({(0, 0): word(0, 251, 0), (1, 1): SMALLEST_NORMAL}) + [ONE] * 6
    answer = solver.solve(words[:21], words[21:])
    if fp32.exponent_of(answer.lower[1][0]) != 0 or answer.pivot_bad:
        sys.exit("gen_vectors: the shifted zero L load has no zero L in the model")
    return words


def directed_windows():
    """The model's directed windows: near-singular, boundary, material edge, chains and amplified chains."""
    names = ("NEAR_SINGULAR_9", "NEAR_SINGULAR_7", "MATERIAL_EDGE_9", "MATERIAL_EDGE_7", "CHAIN_9", "CHAIN_7",
             "CHAIN_9_SPREAD", "AMPLIFIED_CHAIN_1", "AMPLIFIED_CHAIN_2", "AMPLIFIED_CHAIN_3", "AMPLIFIED_CHAIN_4")
    loads = []
    for name in names:
        size, centre, pixels = getattr(directed, name)
        words = load_from_window(directed.guarded_window(size, centre, pixels))
        answer = solver.solve(words[:21], words[21:])
        if name.startswith("MATERIAL_EDGE") and answer.invalid:
            sys.exit("gen_vectors: %s scores invalid in the model" % name)
        if name.startswith(("NEAR_SINGULAR", "AMPLIFIED_CHAIN")) and not features_of(words, answer) & LOWER_WIDE:
            sys.exit("gen_vectors: %s keeps every L' in range in the model" % name)
        loads.append(words)
    loads.append(load_from_window(directed.chain_window()))
    return loads


def chain_family_loads(count):
    """Windows of the amplified-chain family whose acc leaves its range while every L' stays in range."""
    generator = random.Random(7)
    loads = []
    for _ in range(2000):
        words = load_from_window(directed.chain_family_window(generator))
        answer = solver.solve(words[:21], words[21:])
        if features_of(words, answer) & INVERSE_WIDE_ALONE and not answer.pivot_bad:
            loads.append(words)
            if len(loads) == count:
                return loads
    sys.exit("gen_vectors: too few chain windows whose acc alone leaves its range")


def square_root_modulo(target, bits):
    """x with x * x = target modulo 2^bits, for target = 1 modulo 8."""
    root = 1
    for power in range(3, bits):
        if (root * root - target) % (1 << (power + 1)):
            root += 1 << (power - 1)
    return root % (1 << bits)


def deep_cancellation_load(rng):
    """A scaled pivot near 2^-72, so that row 2 adds a term above 2047 units to the trace sum, with every pivot positive.

    d[2] = (A[2][2] - A[2][0]^2) - A[2][1]^2 cancels twice. A[2][0] = c * 2^-23
    with c^2 + t a multiple of 2^24, so that A[2][2] = (c^2 + t) * 2^-46 is
    exact and the first step leaves t * 2^-46. A[2][1] = e * 2^-v with e^2 just
    below t * 2^(2v - 46) leaves d[2] = r * 2^-2v, about 2^-70, against an
    A[2][2] of about 2.
    """
    for t in range(7, 1 << 16, 8):
        c = square_root_modulo(-t % (1 << 24), 24)
        roots = [root for root in (c, (1 << 24) - c, (c + (1 << 23)) % (1 << 24), ((1 << 23) - c) % (1 << 24))
                 if 1 << 23 <= root < 1 << 24]
        shift = 0
        while t << shift < 1 << 46:
            shift += 2
        e = math.isqrt(t << shift)
        r = (t << shift) - e * e
        if not roots or r == 0 or t * r >= 1 << 24:
            continue
        v = 23 + shift // 2
        pivot = Fraction(r) / Fraction(2) ** (2 * v)
        entries = {
            (2, 0): exact_word(Fraction(roots[0]) / 2 ** 23),
            (2, 1): exact_word(Fraction(e) / Fraction(2) ** v),
            (2, 2): exact_word(Fraction(roots[0] ** 2 + t) / 2 ** 46),
            (3, 2): word(0, 127 - 40, 0),
        }

        # A[3][3] is the power of two above four times A[3][2]^2 / d[2], so d[3] stays positive
        least = 4 * Fraction(2) ** -80 / pivot
        entries[(3, 3)] = word(0, 127 + least.numerator.bit_length() - least.denominator.bit_length() + 1, 0)
        words = matrix_words(entries) + [random_normal(rng, 120, 134) for _ in range(6)]
        answer = solver.solve(words[:21], words[21:])
        if answer.pivot_bad or answer.trace_log < 2048:
            sys.exit("gen_vectors: the cancelling load gives no trace sum above 2047")
        return words
    sys.exit("gen_vectors: no cancelling load")


def zero_lower_loads(rng):
    """L words with a zero exponent field beside ordinary ones in the same columns.

    An entry of A that is -0, subnormal or +0 gives an L of zero, and one of
    2^-126 over a pivot of 2 gives an L that is flushed to zero.
    """
    zeros = [PLUS_ZERO, MINUS_ZERO, 0x00000001, 0x807FFFFF]
    loads = []
    for _ in range(16):
        diagonal = [rng.uniform(0.5, 4.0) for _ in range(6)]
        entries = {}
        for i in range(6):
            entries[(i, i)] = fp32.from_float(diagonal[i])
            for j in range(i):
                if rng.random() < 0.5:
                    entries[(i, j)] = rng.choice(zeros)
                else:
                    share = rng.uniform(-0.25, 0.25)
                    entries[(i, j)] = fp32.from_float(share * math.sqrt(diagonal[i] * diagonal[j]))
        entries[(0, 0)] = word(0, 128, 0)
        entries[(2, 0)] = SMALLEST_NORMAL
        loads.append(matrix_words(entries) + [random_normal(rng, 110, 140) for _ in range(6)])
    return loads


def infinite_lower_loads():
    """An infinite or NaN L in each column: A[j][j] of 2^-100 over A[j+1][j] of 2^100, -2^100 or NaN."""
    loads = []
    for j in range(5):
        for value in (word(0, 227, 0), QUIET_NAN if j % 2 else word(1, 227, 1)):
            words = matrix_words({(j, j): word(0, 27, 0), (j + 1, j): value})
            loads.append(words + [ONE] * 6)
    for words in loads:
        answer = solver.solve(words[:21], words[21:])
        if lower_infinite_of(answer) != 1:
            sys.exit("gen_vectors: an infinite L load has no infinite L in the model")
    return loads


def write_solver(path, rng, count):
    loads = []

    def add(words, score=1, mark=0, last_row=None, first_strip=None):
        loads.append((score,
                      rng.getrandbits(1) if last_row is None else last_row,
                      rng.getrandbits(1) if first_strip is None else first_strip,
                      mark, words))

    # directed: singular backgrounds that must come out invalid
    for size in (9, 7):
        for _ in range(3):
            background, centre = singular_pair(rng, size)
            words = load_from_window(window_of(background, centre, size))
            expected = solver_expectation(words, 0)
            if not expected[1]:
                sys.exit("gen_vectors: R6 case scores valid in the model")
            add(words)
            background, centre = dependent_triple(rng, size)
            words = load_from_window(window_of(background, centre, size))
            expected = solver_expectation(words, 0)
            if not expected[1]:
                sys.exit("gen_vectors: dependent triple scores valid in the model")
            add(words)

    # directed: singular backgrounds that only the conditioning test marks
    condition_rng = random.Random(1005)
    condition_windows = [directed.off_plane_window(condition_rng)]
    kept = [list(line) for line in directed.equal_components_window(condition_rng)]
    kept[4][4] = (3, 3, 10, -20, 5, 7)
    condition_windows.append([tuple(line) for line in kept])
    for window in condition_windows:
        words = load_from_window(window)
        answer = solver_expectation(words, 0)[2]
        if not answer.condition_bad or answer.bound_bad or answer.pivot_bad:
            sys.exit("gen_vectors: a singular window is not marked by the conditioning test alone in the model")
        add(words)

    # directed: chain backgrounds that fail the error bound, material edges that pass it
    for size, centre, pixels in CHAIN_WINDOWS:
        words = load_from_window(directed.guarded_window(size, centre, pixels))
        answer = solver_expectation(words, 0)[2]
        if not answer.bound_bad or answer.pivot_bad:
            sys.exit("gen_vectors: a chain background passes the error bound in the model")
        add(words)
    for size, centre, pixels in (directed.BOUNDARY_9, directed.BOUNDARY_7):
        words = load_from_window(directed.guarded_window(size, centre, pixels))
        if solver_expectation(words, 0)[1]:
            sys.exit("gen_vectors: a boundary window scores invalid in the model")
        add(words)

    # directed: each side of the conditioning limit and of the error bound,
    # each with the other test passing
    for size in (9, 7):
        for words in condition_edge_loads(rng, size):
            add(words)
        for words in bound_edge_loads(rng, size):
            add(words)

    # directed: x0 overflows while s stays finite and the sum stays below the bound
    words = [ONE if i == j else PLUS_ZERO for i in range(6) for j in range(i + 1)]
    words[0] = SMALLEST_NORMAL
    words[1] = word(0, 127 - 26, 0)
    words[2] = word(0, 127 + 74, 1 << 16)
    words += [PLUS_ZERO, word(0, 127 + 95, 0)] + [PLUS_ZERO] * 4
    answer = solver_expectation(words, 0)[2]
    if not answer.invalid or bound_margin(answer) > 0 or answer.pivot_bad or not fp32.is_finite(answer.score):
        sys.exit("gen_vectors: the overflow load does not reach the exponent test alone")
    add(words)

    # directed: s overflows with every test passing
    identity = [ONE if i == j else PLUS_ZERO for i in range(6) for j in range(i + 1)]
    for position in range(3):
        words = identity + [word(0, 127 + 64 + position, 0)] + [random_normal(rng, 100, 130) for _ in range(5)]
        if causes_of(solver_expectation(words, 0)[2]) != 8:
            sys.exit("gen_vectors: an overflowing score is not marked by the score alone")
        add(words)

    # directed: the conditioning test's fixed-point ranges, zero and infinite L words, a tiny scaled pivot
    for words in inverse_range_loads() + lower_range_loads() + lower_least_loads() + chain_family_loads(3):
        add(words)
    for words in zero_lower_loads(rng) + [shifted_zero_lower_load()] + infinite_lower_loads():
        add(words)
    add(deep_cancellation_load(rng))

    # directed: the model's windows across the conditioning bound
    for words in directed_windows():
        add(words)

    # directed: x4 below x5 by 226 to 256 units, the far end of the log-add table
    for index in range(32):
        words = [ONE if i == j else PLUS_ZERO for i in range(6) for j in range(i + 1)]
        add(words + [PLUS_ZERO] * 4 + [word(0, 119, index << 18), ONE])

    # directed: b = 0 leaves no term, after pixels that left sums in the contexts
    for _ in range(4):
        add([ONE if i == j else PLUS_ZERO for i in range(6) for j in range(i + 1)] + [PLUS_ZERO] * 6)

    # directed: flat background, a marked pixel, words that break each mark
    add(load_from_window(window_of([[5] * 6] * 72, random_pixel(rng), 9)))
    add(load_from_window(window_of(background_uniform(rng, 72), random_pixel(rng), 9)), mark=1)
    add(identity + [ONE] * 6)
    add(identity + [MAX_FINITE] * 6)
    for position in range(6):
        words = list(identity) + [ONE] * 6
        words[position * (position + 1) // 2 + position] = 0xBF800000
        add(words)
        words = list(identity) + [ONE] * 6
        words[position * (position + 1) // 2 + position] = QUIET_NAN
        add(words)
        words = list(identity) + [ONE] * 6
        words[position * (position + 1) // 2 + position] = 0x00000001 if position % 2 else PLUS_ZERO
        add(words)

    # random backgrounds through the covariance former's arithmetic
    for _ in range(count):
        size = rng.choice((9, 9, 7))
        kind = rng.random()
        if kind < 0.4:
            background = background_uniform(rng, size * size - 9)
        elif kind < 0.6:
            background = background_uniform(rng, size * size - 9, -3, 3)
        elif kind < 0.85:
            background = background_correlated(rng, size * size - 9)
        else:
            background = None
        if background is None:
            words = [rng.choice([rng.getrandbits(32), random_normal(rng, 100, 160)]) for _ in range(27)]
        else:
            words = load_from_window(window_of(background, random_pixel(rng), size))
        score = 0 if rng.random() < 0.15 else 1
        add(words, score=score, mark=int(rng.random() < 0.1))

    # Each mark must occur alone on a scored load, and each edge of the conditioning test on one
    alone = [0] * 4
    reached = [0] * FEATURES
    invalid_count = 0
    with open(path, "w") as stream:
        for score, last_row, first_strip, mark, words in loads:
            result, invalid, answer = solver_expectation(words, mark)
            invalid_count += invalid and score
            causes = causes_of(answer)
            features = features_of(words, answer)
            for bit in range(4):
                alone[bit] += score and causes == 1 << bit
            for bit in range(FEATURES):
                reached[bit] += score and features >> bit & 1
            present = answer.norm_log is not None
            diagonal = diagonal_of(words)
            fields = ["%x" % score, "%x" % last_row, "%x" % first_strip, "%x" % mark]
            fields += ["%08x" % w for w in words]
            fields += ["%08x" % result, "%x" % invalid]
            fields += ["%x" % present, "%04x" % (answer.norm_log if present else 0)]
            fields += ["%04x" % solver.log_down(result)]
            fields += ["%x" % causes, "%03x" % features, "%x" % lower_infinite_of(answer)]
            fields += ["%x" % answer.overflow, "%04x" % (answer.trace_log & 0xFFFF)]
            fields += ["%04x" % (total & 0xFFFF) for total in answer.row_logs]
            fields += ["%04x" % (solver.pivot_log(answer.pivots[k], diagonal[k]) & 0xFFFF) for k in range(1, 6)]
            fields += ["%04x" % (-answer.inverse[k][i] & ((1 << solver.INVERSE_BITS) - 1))
                       for k in range(1, 6) for i in range(k)]
            stream.write(" ".join(fields) + "\n")
    if 0 in alone:
        sys.exit("gen_vectors: a mark never occurs alone (pivot, conditioning, bound, score): %s" % alone)
    if 0 in reached:
        sys.exit("gen_vectors: an edge of the conditioning test is never reached: %s" % reached)
    return len(loads), invalid_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("kind", choices=("fma", "solver"))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    if arguments.kind == "fma":
        count = write_fma(arguments.output, rng, arguments.count)
        print("gen_vectors: %d FMA vectors in %s" % (count, arguments.output))
    else:
        count, invalid = write_solver(arguments.output, rng, arguments.count)
        print("gen_vectors: %d loads (%d invalid scores) in %s" % (count, invalid, arguments.output))


if __name__ == "__main__":
    main()
