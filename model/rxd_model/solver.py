"""Solver operation list: LDL' of A, forward substitution, weighted norm, back substitution, and the
conditioning and error-bound tests."""

from dataclasses import dataclass
from decimal import Decimal, localcontext

from .fp32 import ONE, POSITIVE_ZERO, exponent_of, fma, fp32_gt, is_finite, mul, nfma, seed

SIZE = 6

# The error-bound test works in 1/32 of a binary order of magnitude
LOG_UNITS = 32
NORM_LIMIT = 8480

# The conditioning test: the lower bound of the smallest eigenvalue of the
# factors' correlation matrix must be at least 2^-14. The inverse of the
# scaled unit lower factor is formed in fixed point: the scaled L' with 14
# fraction bits and below 2^5 in magnitude, the inverse with 7 fraction bits
# and below 2^6. The limit on the log of the trace bound is 448 less 23 units
# for the residual of the rounded inverse.
LOWER_FRACTION = 14
INVERSE_FRACTION = 7
LOWER_RANGE = 5
INVERSE_RANGE = 6
INVERSE_BITS = 1 + INVERSE_RANGE + INVERSE_FRACTION
CONDITION_LIMIT = 14 * LOG_UNITS - 23


def _ceil_log_units(numerator, denominator):
    """Smallest n with 2**(n / 32) >= numerator / denominator (both positive integers)."""
    n = 0
    while (1 << n) * denominator ** LOG_UNITS < numerator ** LOG_UNITS:
        n += 1
    return n


def _floor_log_units(numerator, denominator):
    """Largest n with 2**(n / 32) <= numerator / denominator (ratio at least 1)."""
    n = 0
    while (1 << (n + 1)) * denominator ** LOG_UNITS <= numerator ** LOG_UNITS:
        n += 1
    return n


def _add_entry(k):
    """ceil(32 * log2(1 + 2**(-k / 8))), the most that a term 4k units below adds."""
    if k == 0:
        return LOG_UNITS
    with localcontext() as context:
        context.prec = 60
        value = (1 + Decimal(2) ** (Decimal(-k) / 8)).ln() / Decimal(2).ln() * LOG_UNITS
        ceiling = int(value.to_integral_value(rounding="ROUND_CEILING"))
        assert abs(value - round(value)) > Decimal("1e-12"), "table entry %d is too close to an integer" % k
    return ceiling


LOG_UP = tuple(_ceil_log_units(33 + k, 32) for k in range(32))
LOG_DOWN = tuple(_floor_log_units(32 + k, 32) for k in range(32))
LOG_ADD = tuple(_add_entry(k) for k in range(64))



def log_up(word):
    """32 * log2 of the word's magnitude, biased by 32 * 127, rounded up to the top five mantissa bits."""
    return LOG_UNITS * exponent_of(word) + LOG_UP[(word >> 18) & 0x1F]


def log_down(word):
    return LOG_UNITS * exponent_of(word) + LOG_DOWN[(word >> 18) & 0x1F]


def log_add(total, term):
    """Upper bound of the log of a sum of two magnitudes given by their logs."""
    gap = abs(total - term)
    return max(total, term) + LOG_ADD[min(gap >> 2, 63)]


def half_exponent(word):
    """e = floor((E - 127) / 2) of a word with exponent field E; the scale of component i is 2^-e[i]."""
    return (exponent_of(word) - 127) >> 1


def weight_log(word):
    """32 * log2 of w = A[i][i] * 2^(-2 e[i]), in [1, 4), rounded up."""
    return LOG_UNITS * ((exponent_of(word) - 127) & 1) + LOG_UP[(word >> 18) & 0x1F]


def pivot_log(pivot, diagonal):
    """32 * log2 of the scaled pivot d[k] * 2^(-2 e[k]), rounded down."""
    return LOG_UNITS * (exponent_of(pivot) - 127) + LOG_DOWN[(pivot >> 18) & 0x1F] - 2 * LOG_UNITS * half_exponent(diagonal)


def scaled_lower(word, shift):
    """L * 2^shift in units of 2^-14, its magnitude truncated, and whether it reaches 2^5.

    A zero exponent field reads as zero. At 2^5 or above the value is zero and
    the overflow is reported.
    """
    exponent = exponent_of(word)
    if exponent == 0:
        return 0, False
    power = exponent - 127 + shift
    if power >= LOWER_RANGE:
        return 0, True
    magnitude = (0x800000 | (word & 0x7FFFFF)) >> min(23 - LOWER_FRACTION - power, 63)
    return (-magnitude if word >> 31 else magnitude), False


def wrap_inverse(value):
    """The low INVERSE_BITS bits of a value, as a two's complement number."""
    value &= (1 << INVERSE_BITS) - 1
    return value - (1 << INVERSE_BITS) if value >> (INVERSE_BITS - 1) else value


def inverse_log(value):
    """32 * log2 of a nonzero fixed-point magnitude (2^-7 units), rounded up from its top six bits."""
    magnitude = abs(value)
    top = magnitude.bit_length() - 1
    below = (magnitude << 5 >> top) & 0x1F
    return LOG_UNITS * (top - INVERSE_FRACTION) + LOG_UP[below]


@dataclass
class ConditionTrace:
    inverse: list
    row_logs: list
    trace_log: int
    overflow: bool


def condition_trace(A, d, L):
    """The conditioning test's trace bound from the diagonal words of A, the pivots and the L words.

    With e[i] from A[i][i], L'[k][j] = L[k][j] * 2^(e[j] - e[k]). The inverse
    X of the unit lower L' is formed as acc = -X: acc[k][i] starts at L'[k][i]
    with 7 fraction bits and, for each later column j < k, takes off
    L'[k][j] (14 fraction bits) times acc[j][i], floored to 7 fraction bits.
    Every product of column j follows the L of that column as it is written
    back, in row order and from i = 0. Row k's sum starts at w[k] and log-adds
    X[k][i]^2 * w[i] for each nonzero X[k][i] in order of i; the trace sum
    starts at 0 (t[0] = 1) and log-adds each row's sum over its scaled pivot,
    rows 1 to 5 in order.
    """
    e = [half_exponent(A[i][i]) for i in range(SIZE)]
    overflow = False
    acc = [[None] * SIZE for _ in range(SIZE)]
    limit = 1 << (INVERSE_RANGE + INVERSE_FRACTION)
    for j in range(SIZE - 1):
        for k in range(j + 1, SIZE):
            lower, wide = scaled_lower(L[k][j], e[j] - e[k])
            overflow = overflow or wide
            for i in range(j):
                value = acc[k][i] - ((lower * acc[j][i]) >> LOWER_FRACTION)
                overflow = overflow or not -limit < value < limit
                acc[k][i] = wrap_inverse(value)
            magnitude = abs(lower) >> (LOWER_FRACTION - INVERSE_FRACTION)
            acc[k][j] = -magnitude if lower < 0 else magnitude
    row_logs = []
    trace = 0
    for k in range(1, SIZE):
        row = weight_log(A[k][k])
        for i in range(k):
            if acc[k][i] != 0:
                row = log_add(row, 2 * inverse_log(acc[k][i]) + weight_log(A[i][i]))
        row_logs.append(row)
        trace = log_add(trace, row - pivot_log(d[k], A[k][k]))
    return ConditionTrace(inverse=[[-acc[k][i] for i in range(k)] for k in range(SIZE)],
                          row_logs=row_logs, trace_log=trace, overflow=overflow)


@dataclass
class SolverResult:
    score: int
    pivots: list
    reciprocals: list
    solution: list
    norm_log: object
    inverse: list
    row_logs: list
    trace_log: int
    overflow: bool
    lower: list
    operations: int
    pivot_bad: bool
    condition_bad: bool
    bound_bad: bool
    invalid: bool


def lower_index(i, j):
    """Position of A[i][j] (i >= j) in lower-triangle row order."""
    return i * (i + 1) // 2 + j


def pivot_fails(word):
    # a pivot with a zero exponent field counts as flushed to zero
    return exponent_of(word) == 0 or not fp32_gt(word, POSITIVE_ZERO)


def solve(a_words, b_words):
    """Run the operation list on 21 A words and 6 b words (FP32 patterns)."""
    A = [[None] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(i + 1):
            A[i][j] = a_words[lower_index(i, j)]
    b = list(b_words)

    W = [[None] * SIZE for _ in range(SIZE)]
    L = [[None] * SIZE for _ in range(SIZE)]
    d = [None] * SIZE
    r = [None] * SIZE
    operations = 0

    # LDL' with Newton reciprocals of the pivots; each seed is formed as its
    # pivot is loaded or written back, in no slot of its own
    for j in range(SIZE):
        acc = A[j][j]
        for k in range(j):
            acc = nfma(W[j][k], L[j][k], acc)
            operations += 1
        d[j] = acc

        x = seed(d[j])
        for _ in range(2):
            e = nfma(d[j], x, ONE)
            x = fma(x, e, x)
            operations += 2
        r[j] = x

        for i in range(j + 1, SIZE):
            acc = A[i][j]
            for k in range(j):
                acc = nfma(W[i][k], L[j][k], acc)
                operations += 1
            W[i][j] = acc
            L[i][j] = mul(W[i][j], r[j])
            operations += 1

    # Forward substitution
    z = [None] * SIZE
    z[0] = b[0]
    for i in range(1, SIZE):
        acc = b[i]
        for k in range(i):
            acc = nfma(L[i][k], z[k], acc)
            operations += 1
        z[i] = acc

    # Weighted norm
    y = [None] * SIZE
    for j in range(SIZE):
        y[j] = mul(z[j], r[j])
        operations += 1
    s = mul(y[0], z[0])
    operations += 1
    for j in range(1, SIZE):
        s = fma(y[j], z[j], s)
        operations += 1

    # Back substitution, x = inverse(A) * b
    x = [None] * SIZE
    x[SIZE - 1] = y[SIZE - 1]
    for i in range(SIZE - 2, -1, -1):
        acc = y[i]
        for k in range(SIZE - 1, i, -1):
            acc = nfma(L[k][i], x[k], acc)
            operations += 1
        x[i] = acc

    # The score leaves through one more operation, after the test below
    score = mul(s, ONE)
    operations += 1

    # Error-bound test: m = sum of sqrt(A[i][i]) * |x[i]| against s, in order x5 to x0
    norm_log = None
    bound_bad = False
    for i in range(SIZE - 1, -1, -1):
        exponent = exponent_of(x[i])
        if exponent == 0xFF:
            bound_bad = True
        if exponent == 0:
            continue
        term = log_up(x[i]) + (log_up(A[i][i]) + 1) // 2
        norm_log = term if norm_log is None else log_add(norm_log, term)
    if norm_log is not None and 2 * norm_log > log_down(score) + NORM_LIMIT:
        bound_bad = True

    pivot_bad = any(pivot_fails(pivot) for pivot in d)

    # Conditioning test: the trace of the inverse of the factors' scaled
    # correlation matrix, from a fixed-point inverse of the scaled factor
    condition = condition_trace(A, d, L)
    lower_infinite = any(exponent_of(L[i][j]) == 0xFF for i in range(SIZE) for j in range(i))
    condition_bad = lower_infinite or condition.overflow or condition.trace_log > CONDITION_LIMIT

    invalid = pivot_bad or condition_bad or bound_bad or not is_finite(score)

    return SolverResult(score=score, pivots=d, reciprocals=r, solution=x, norm_log=norm_log,
                        inverse=condition.inverse, row_logs=condition.row_logs,
                        trace_log=condition.trace_log, overflow=condition.overflow, lower=[[L[i][j] for j in range(i)] for i in range(SIZE)],
                        operations=operations, pivot_bad=pivot_bad, condition_bad=condition_bad,
                        bound_bad=bound_bad, invalid=invalid)
