#!/usr/bin/env python3
"""Vectors for the solver unit benches, with results from the reference model.

fma: one operation a line, "negate a b c result" in hex.
solver: one load a line, "score last_row first_strip mark w0 .. w26 score invalid"
in hex, where the last two come from the model's solver and the mark.
"""

import argparse
import pathlib
import random
import sys
from fractions import Fraction

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from rxd_model import covariance, fp32, solver  # noqa: E402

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


def load_from_window(window):
    formed = covariance.form(window)
    return formed.a_words + formed.b_words


def solver_expectation(words, mark):
    answer = solver.solve(words[:21], words[21:])
    return answer.score, int(answer.invalid or mark), answer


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

    # directed: flat background, a marked pixel, words that break each mark
    add(load_from_window(window_of([[5] * 6] * 72, random_pixel(rng), 9)))
    add(load_from_window(window_of(background_uniform(rng, 72), random_pixel(rng), 9)), mark=1)
    identity = [ONE if i == j else PLUS_ZERO for i in range(6) for j in range(i + 1)]
    add(identity + [ONE] * 6)
    add(identity + [MAX_FINITE] * 6)
    for position in range(6):
        words = list(identity) + [ONE] * 6
        words[position * (position + 1) // 2 + position] = 0xBF800000
        add(words)
        words = list(identity) + [ONE] * 6
        words[position * (position + 1) // 2 + position] = QUIET_NAN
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

    invalid_count = 0
    with open(path, "w") as stream:
        for score, last_row, first_strip, mark, words in loads:
            result, invalid, _ = solver_expectation(words, mark)
            invalid_count += invalid and score
            fields = ["%x" % score, "%x" % last_row, "%x" % first_strip, "%x" % mark]
            fields += ["%08x" % w for w in words]
            fields += ["%08x" % result, "%x" % invalid]
            stream.write(" ".join(fields) + "\n")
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
