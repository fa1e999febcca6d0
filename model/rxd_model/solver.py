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
# factors' correlation matrix must be at least 2^-14
CONDITION_LIMIT = 14 * LOG_UNITS

# Column sums of the conditioning test, in units of 2^-10, saturating
COLUMN_FRACTION_BITS = 10
COLUMN_SUM_LIMIT = (1 << 24) - 1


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


def _power_entry(f):
    """ceil(128 * 2**(f / 32)), the mantissa of a term 32 * q + f units, rounded up."""
    n = 128
    while (n ** LOG_UNITS) < (128 ** LOG_UNITS) * (1 << f):
        n += 1
    return n


POWER_UP = tuple(_power_entry(f) for f in range(32))


def log_up(word):
    """32 * log2 of the word's magnitude, biased by 32 * 127, rounded up to the top five mantissa bits."""
    return LOG_UNITS * exponent_of(word) + LOG_UP[(word >> 18) & 0x1F]


def log_down(word):
    return LOG_UNITS * exponent_of(word) + LOG_DOWN[(word >> 18) & 0x1F]


def log_add(total, term):
    """Upper bound of the log of a sum of two magnitudes given by their logs."""
    gap = abs(total - term)
    return max(total, term) + LOG_ADD[min(gap >> 2, 63)]


def column_term(units):
    """Upper bound of 2**(units / 32) in units of 2^-10, at least 1 and saturating."""
    q, f = divmod(units, LOG_UNITS)
    shift = q + COLUMN_FRACTION_BITS - 7
    if shift >= 0:
        return min(POWER_UP[f] << min(shift, 24), COLUMN_SUM_LIMIT)
    return -((-POWER_UP[f]) >> -shift)


def column_log(total):
    """Upper bound of 32 * log2(1 + total * 2^-10) for a column sum."""
    word = (1 << COLUMN_FRACTION_BITS) + total
    top = word.bit_length() - 1
    return LOG_UNITS * (top - COLUMN_FRACTION_BITS) + LOG_UP[(word >> (top - 5)) & 0x1F]


@dataclass
class SolverResult:
    score: int
    pivots: list
    reciprocals: list
    lower: list
    solution: list
    norm_log: object
    ratio_log: int
    column_sums: list
    column_log: int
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

    # Conditioning test: the pivots' ratios A[j][j] / d[j] summed in order
    # d1 to d5 (d0 is A[0][0]), and for each column j the sum of
    # L[i][j]^2 * A[j][j] / A[i][i] below the diagonal
    ratio_log = 0
    for j in range(1, SIZE):
        ratio_log = log_add(ratio_log, log_up(A[j][j]) - log_down(d[j]))
    column_sums = []
    lower_infinite = False
    for j in range(SIZE - 1):
        total = 0
        for i in range(j + 1, SIZE):
            exponent = exponent_of(L[i][j])
            if exponent == 0xFF:
                lower_infinite = True
            if exponent in (0, 0xFF):
                continue
            units = 2 * log_up(L[i][j]) + log_up(A[j][j]) - log_down(A[i][i]) - 2 * LOG_UNITS * 127
            total = min(total + column_term(units), COLUMN_SUM_LIMIT)
        column_sums.append(total)
    columns = sum(column_log(total) for total in column_sums)
    condition_bad = lower_infinite or ratio_log + columns > CONDITION_LIMIT

    invalid = pivot_bad or condition_bad or bound_bad or not is_finite(score)

    return SolverResult(score=score, pivots=d, reciprocals=r, lower=L, solution=x, norm_log=norm_log,
                        ratio_log=ratio_log, column_sums=column_sums, column_log=columns,
                        operations=operations, pivot_bad=pivot_bad, condition_bad=condition_bad,
                        bound_bad=bound_bad, invalid=invalid)
