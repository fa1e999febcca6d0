"""FP32 operations against exact rational arithmetic."""

import random
import unittest
from fractions import Fraction

from rxd_model import fp32

NAN = "nan"
INFINITY = "inf"


def decode(bits):
    """Value of a pattern as (sign, Fraction) or (sign, INFINITY) or NAN, inputs flushed."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return NAN if fraction else (sign, INFINITY)
    if exponent == 0:
        return (sign, Fraction(0))
    return (sign, Fraction(0x800000 + fraction, 1 << 23) * Fraction(2) ** (exponent - 127))


def encode(sign, magnitude):
    """Round a nonzero exact magnitude once, with the specification's limits."""
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < 2 ** exponent:
        exponent -= 1
    steps = round(magnitude / Fraction(2) ** (exponent - 23))
    if steps == 2 ** 24:
        steps = 2 ** 23
        exponent += 1
    sign_bit = 0x80000000 if sign < 0 else 0
    if exponent < -126:
        return sign_bit
    if exponent > 127:
        return sign_bit | 0x7F800000
    return sign_bit | ((exponent + 127) << 23) | (steps - 2 ** 23)


def reference_fma(a, b, c):
    left = decode(a)
    right = decode(b)
    addend = decode(c)
    if NAN in (left, right, addend):
        return 0x7FC00000
    product_sign = left[0] * right[0]
    product_infinite = INFINITY in (left[1], right[1])
    if product_infinite and 0 in (left[1], right[1]):
        return 0x7FC00000
    if product_infinite and addend[1] == INFINITY and addend[0] != product_sign:
        return 0x7FC00000
    if product_infinite:
        return (0x80000000 if product_sign < 0 else 0) | 0x7F800000
    if addend[1] == INFINITY:
        return (0x80000000 if addend[0] < 0 else 0) | 0x7F800000
    exact = product_sign * left[1] * right[1] + addend[0] * addend[1]
    if exact == 0:
        product_is_zero = left[1] * right[1] == 0
        if product_is_zero and product_sign < 0 and addend[1] == 0 and addend[0] < 0:
            return 0x80000000
        return 0
    return encode(1 if exact > 0 else -1, abs(exact))


EDGE_OPERANDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x40000000, 0x33800000,
    0x34000000, 0x1F800000, 0x20000000, 0x5F800000, 0x5F7FFFFF, 0x4B800000,
]


def random_operand(generator):
    choice = generator.random()
    if choice < 0.05:
        return generator.choice(EDGE_OPERANDS)
    if choice < 0.10:
        return generator.getrandbits(32)
    exponent = generator.randint(64, 190)
    return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)


class FmaTest(unittest.TestCase):

    def check(self, a, b, c):
        expected = reference_fma(a, b, c)
        got = fp32.fma(a, b, c)
        self.assertEqual(got, expected, "fma(0x%08x, 0x%08x, 0x%08x)" % (a, b, c))

    def test_edge_operands(self):
        for a in EDGE_OPERANDS:
            for b in EDGE_OPERANDS:
                for c in EDGE_OPERANDS:
                    self.check(a, b, c)

    def test_random_operands(self):
        generator = random.Random(11)
        for _ in range(20000):
            self.check(random_operand(generator), random_operand(generator), random_operand(generator))

    def test_cancellation(self):
        # Addend close to minus the product, so that the result keeps few bits
        generator = random.Random(12)
        for _ in range(20000):
            a = random_operand(generator)
            b = random_operand(generator)
            product = fp32.mul(a, b)
            if not fp32.is_finite(product):
                continue
            c = fp32.negate(product) ^ generator.randint(0, 3)
            self.check(a, b, c)

    def test_rounding_boundaries(self):
        # Ties to even near 1.0, the flush boundary and the overflow boundary
        cases = [
            (0x3F800001, 0x3F800001, 0x00000000),
            (0x3F800000, 0x3F800000, 0x33800000),
            (0x3F800001, 0x3F800000, 0x33800000),
            (0x3F800000, 0x3F800000, 0xB3000000),
            (0x00FFFFFF, 0x3F000000, 0x00000000),
            (0x00FFFFFF, 0x3EFFFFFF, 0x00000000),
            (0x00800000, 0x3F7FFFFF, 0x00000000),
            (0x20000001, 0x1FFFFFFF, 0x00000000),
            (0xA0000001, 0x1FFFFFFF, 0x00000000),
            (0x00800001, 0x3F7FFFFF, 0x00000000),
            (0x7F7FFFFF, 0x3F800000, 0x73000000),
            (0x7F7FFFFF, 0x3F800000, 0x72FFFFFF),
            (0x7F7FFFFF, 0x40000000, 0xFF7FFFFF),
        ]
        for a, b, c in cases:
            self.check(a, b, c)
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0x33800000), 0x3F800000)
        self.assertEqual(fp32.fma(0x3F800001, 0x3F800000, 0x33800000), 0x3F800002)
        self.assertEqual(fp32.fma(0x00800000, 0x3F7FFFFF, 0x00000000), 0x00000000)
        self.assertEqual(fp32.fma(0x20000001, 0x1FFFFFFF, 0x00000000), 0x00800000)
        self.assertEqual(fp32.fma(0xA0000001, 0x1FFFFFFF, 0x00000000), 0x80800000)
        self.assertEqual(fp32.fma(0x7F7FFFFF, 0x3F800000, 0x73000000), 0x7F800000)
        self.assertEqual(fp32.fma(0x7F7FFFFF, 0x3F800000, 0x72FFFFFF), 0x7F7FFFFF)

    def test_flush_sign(self):
        # Exactly representable below 2^-126 is still flushed
        self.assertEqual(fp32.fma(0x80800000, 0x3F7FFFFF, 0x00000000), 0x80000000)

        # A tiny result keeps the sign of the exact result
        self.assertEqual(fp32.fma(0x00C00000, 0x3F000000, 0x80800000), 0x80000000)
        self.assertEqual(fp32.fma(0x80C00000, 0x3F000000, 0x00800000), 0x00000000)
        self.assertEqual(fp32.fma(0x80800000, 0x3F000000, 0x00000000), 0x80000000)

    def test_zero_sign(self):
        self.assertEqual(fp32.fma(0x80000000, 0x3F800000, 0x80000000), 0x80000000)
        self.assertEqual(fp32.fma(0x80000000, 0x3F800000, 0x00000000), 0x00000000)
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0xBF800000), 0x00000000)
        self.assertEqual(fp32.mul(0x00000000, 0xBF800000), 0x80000000)
        self.assertEqual(fp32.mul(0x00000000, 0x3F800000), 0x00000000)
        self.assertEqual(fp32.mul(0x00000001, 0x3F800000), 0x00000000)

    def test_special_values(self):
        self.assertEqual(fp32.fma(0x7F800000, 0x00000000, 0x3F800000), 0x7FC00000)
        self.assertEqual(fp32.fma(0x7F800000, 0x00000001, 0x3F800000), 0x7FC00000)
        self.assertEqual(fp32.fma(0x7F800000, 0x3F800000, 0xFF800000), 0x7FC00000)
        self.assertEqual(fp32.fma(0xFF800000, 0x3F800000, 0xFF800000), 0xFF800000)
        self.assertEqual(fp32.fma(0xFFC00001, 0x3F800000, 0x3F800000), 0x7FC00000)
        self.assertEqual(fp32.fma(0x3F800000, 0x3F800000, 0x7F800000), 0x7F800000)

    def test_negated_forms(self):
        generator = random.Random(13)
        for _ in range(2000):
            a = random_operand(generator)
            b = random_operand(generator)
            c = random_operand(generator)
            self.assertEqual(fp32.nfma(a, b, c), reference_fma(a ^ 0x80000000, b, c))
            self.assertEqual(fp32.fma(a, b, c, negate=True), reference_fma(a ^ 0x80000000, b, c))
            self.assertEqual(fp32.mul(a, b), reference_fma(a, b, 0x80000000))


class ConversionTest(unittest.TestCase):

    def test_int_to_fp32(self):
        generator = random.Random(14)
        values = [0, 1, -1, 2 ** 24, 2 ** 24 + 1, 2 ** 24 + 3, -(2 ** 24 + 1), 2 ** 33 - 1, -(2 ** 33)]
        values += [generator.randint(-(2 ** 33), 2 ** 33 - 1) for _ in range(20000)]
        values += [generator.randint(-(2 ** 17), 2 ** 17 - 1) for _ in range(2000)]
        for value in values:
            expected = 0 if value == 0 else encode(1 if value > 0 else -1, Fraction(abs(value)))
            self.assertEqual(fp32.int_to_fp32(value), expected, str(value))
        self.assertEqual(fp32.int_to_fp32(2 ** 24 + 1), 0x4B800000)
        self.assertEqual(fp32.int_to_fp32(2 ** 24 + 3), 0x4B800002)


class SeedTest(unittest.TestCase):

    def test_table(self):
        for index in range(128):
            value = 128 * (2 / (1 + (2 * index + 1) / 256) - 1)
            self.assertEqual(fp32.SEED_TABLE[index], min(127, int(value + 0.5)), str(index))
        self.assertEqual(fp32.SEED_TABLE[0], 127)
        self.assertEqual(fp32.SEED_TABLE[127], 0)

    def test_seed_accuracy(self):
        # Seven-bit seed within about 2^-7 of the reciprocal
        generator = random.Random(15)
        for _ in range(5000):
            d = (generator.randint(1, 252) << 23) | generator.getrandbits(23)
            product = fp32.to_fraction(d) * fp32.to_fraction(fp32.seed(d))
            self.assertLess(abs(product - 1), Fraction(1, 120), "0x%08x" % d)

    def test_seed_outside_range(self):
        for d in (0x00000000, 0x80000000, 0xBF800000, 0x7E800000, 0x7F7FFFFF, 0x7F800000, 0x7FC00000, 0x00000001):
            self.assertEqual(fp32.seed(d), 0, "0x%08x" % d)
        self.assertEqual(fp32.seed(0x3F800000), (126 << 23) | (127 << 16))
        self.assertEqual(fp32.seed(0x00800000), (252 << 23) | (127 << 16))
        self.assertEqual(fp32.seed(0x7E000000), (1 << 23) | (127 << 16))

    def test_newton_reciprocal(self):
        # Seed and two Newton steps come within a few units in the last place
        generator = random.Random(16)
        for _ in range(5000):
            d = (generator.randint(20, 230) << 23) | generator.getrandbits(23)
            x = fp32.seed(d)
            for _ in range(2):
                e = fp32.nfma(d, x, fp32.ONE)
                x = fp32.fma(x, e, x)
            error = abs(fp32.to_fraction(d) * fp32.to_fraction(x) - 1)
            self.assertLess(error, Fraction(4, 2 ** 24), "0x%08x" % d)


class CompareTest(unittest.TestCase):

    def test_against_float(self):
        generator = random.Random(17)
        operands = EDGE_OPERANDS + [generator.getrandbits(32) for _ in range(400)]
        for a in operands:
            for b in operands[:60]:
                expected = fp32.to_float(a) > fp32.to_float(b)
                self.assertEqual(fp32.fp32_gt(a, b), expected, "0x%08x > 0x%08x" % (a, b))
                self.assertEqual(fp32.fp32_lt(b, a), expected)

    def test_zeros_and_nan(self):
        self.assertFalse(fp32.fp32_gt(0x00000000, 0x80000000))
        self.assertFalse(fp32.fp32_gt(0x80000000, 0x00000000))
        self.assertFalse(fp32.fp32_gt(0x7F800000, 0x7FC00000))
        self.assertTrue(fp32.fp32_gt(0x00000001, 0x00000000))
        self.assertTrue(fp32.is_finite(0x7F7FFFFF))
        self.assertFalse(fp32.is_finite(0xFF800000))
        self.assertFalse(fp32.is_finite(0x7FC00000))


if __name__ == "__main__":
    unittest.main()
