"""Solver operation list: LDL' of A, forward substitution and weighted norm."""

from dataclasses import dataclass

from .fp32 import ONE, POSITIVE_ZERO, fma, fp32_gt, fp32_lt, is_finite, mul, nfma, seed

SIZE = 6
RATIO_LIMIT = 0x46000000


@dataclass
class SolverResult:
    score: int
    ratios: list
    pivots: list
    reciprocals: list
    operations: int
    invalid: bool


def lower_index(i, j):
    """Position of A[i][j] (i >= j) in lower-triangle row order."""
    return i * (i + 1) // 2 + j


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

    # LDL' with Newton reciprocals of the pivots
    for j in range(SIZE):
        acc = A[j][j]
        for k in range(j):
            acc = nfma(W[j][k], L[j][k], acc)
            operations += 1
        d[j] = acc

        x = seed(d[j])
        operations += 1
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

    # Diagonal-to-pivot ratios A[j][j] / d[j]
    t = [None] * SIZE
    for j in range(SIZE):
        t[j] = mul(A[j][j], r[j])
        operations += 1

    invalid = False
    # a pivot with a zero exponent field counts as flushed to zero
    for pivot in d:
        if (pivot >> 23) & 0xFF == 0 or not fp32_gt(pivot, POSITIVE_ZERO):
            invalid = True
    for ratio in t:
        if not fp32_lt(ratio, RATIO_LIMIT):
            invalid = True
    if not is_finite(s):
        invalid = True

    return SolverResult(score=s, ratios=t, pivots=d, reciprocals=r,
                        operations=operations, invalid=invalid)
