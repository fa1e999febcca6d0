"""FP32 operations of the solver, on 32-bit patterns held in Python ints."""

import struct
from fractions import Fraction

SIGN = 0x80000000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000


def from_float(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def to_float(bits):
    return struct.unpack(">f", struct.pack(">I", bits & 0xFFFFFFFF))[0]


def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def mantissa_of(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exponent_of(x) == 0xFF and mantissa_of(x) != 0


def is_infinite(x):
    return exponent_of(x) == 0xFF and mantissa_of(x) == 0


def is_finite(x):
    return exponent_of(x) != 0xFF


def is_zero(x):
    # Zero exponent field counts as zero (inputs are flushed)
    return exponent_of(x) == 0


def negate(x):
    return x ^ SIGN


def _significand(x):
    """Return (integer significand, power of two) of a finite nonzero input."""
    return (1 << 23) | mantissa_of(x), exponent_of(x) - 150


def round_exact(sign, magnitude, power):
    """Round sign * magnitude * 2**power (magnitude > 0) once to FP32.

    Round to nearest, ties to even, with an unbounded exponent. A rounded
    magnitude below 2**-126 is flushed to zero of the given sign and one above
    the largest finite value becomes infinity of that sign.
    """
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        remainder = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        power += shift
    else:
        kept = magnitude << (24 - length)
        power -= 24 - length

    # kept is in [2**23, 2**24), value = kept * 2**power
    biased = power + 23 + 127
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fma(a, b, c, negate=False):
    """FMA(a, b, c) = a*b + c with one rounding; negate=True inverts a's sign."""
    if negate:
        a ^= SIGN
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN

    product_sign = sign_of(a) ^ sign_of(b)
    a_infinite = is_infinite(a)
    b_infinite = is_infinite(b)
    c_infinite = is_infinite(c)

    # Infinities
    if a_infinite or b_infinite:
        if is_zero(a) or is_zero(b):
            return QUIET_NAN
        if c_infinite and sign_of(c) != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if c_infinite:
        return c

    # Zero operands, inputs with a zero exponent field included
    product_zero = is_zero(a) or is_zero(b)
    addend_zero = is_zero(c)
    if product_zero and addend_zero:
        if product_sign == 1 and sign_of(c) == 1:
            return NEGATIVE_ZERO
        return POSITIVE_ZERO
    if product_zero:
        return c

    # Exact sum as a signed integer times a power of two
    a_significand, a_power = _significand(a)
    b_significand, b_power = _significand(b)
    product = a_significand * b_significand
    product_power = a_power + b_power
    if product_sign:
        product = -product
    if addend_zero:
        total = product
        power = product_power
    else:
        c_significand, c_power = _significand(c)
        if sign_of(c):
            c_significand = -c_significand
        power = min(product_power, c_power)
        total = (product << (product_power - power)) + (c_significand << (c_power - power))

    if total == 0:
        return POSITIVE_ZERO
    if total < 0:
        return round_exact(1, -total, power)
    return round_exact(0, total, power)


def mul(a, b):
    return fma(a, b, NEGATIVE_ZERO)


def nfma(a, b, c):
    return fma(a, b, c, negate=True)


def _seed_entry(index):
    ratio = Fraction(512, 257 + 2 * index)
    value = 128 * (ratio - 1) + Fraction(1, 2)
    return min(127, value.numerator // value.denominator)


SEED_TABLE = tuple(_seed_entry(index) for index in range(128))


def seed(d):
    exponent = exponent_of(d)
    if sign_of(d) != 0 or exponent < 1 or exponent > 252:
        return POSITIVE_ZERO
    index = (d >> 16) & 0x7F
    return ((253 - exponent) << 23) | (SEED_TABLE[index] << 16)


def int_to_fp32(n):
    if n == 0:
        return POSITIVE_ZERO
    if n < 0:
        return round_exact(1, -n, 0)
    return round_exact(0, n, 0)


def to_fraction(x):
    """Exact value of a finite pattern, with a zero exponent field read as zero."""
    if not is_finite(x):
        raise ValueError("not finite: 0x%08x" % x)
    if is_zero(x):
        return Fraction(0)
    significand, power = _significand(x)
    value = Fraction(significand) * Fraction(2) ** power
    return -value if sign_of(x) else value


def _order_key(x):
    # Sign-magnitude to a monotonic integer, both zeros equal
    if is_zero(x) and mantissa_of(x) == 0:
        return 0
    magnitude = x & 0x7FFFFFFF
    return -magnitude if sign_of(x) else magnitude


def fp32_gt(a, b):
    """IEEE a > b: false when either is NaN, +0 equals -0, subnormals by value."""
    if is_nan(a) or is_nan(b):
        return False
    return _order_key(a) > _order_key(b)


def fp32_lt(a, b):
    return fp32_gt(b, a)
