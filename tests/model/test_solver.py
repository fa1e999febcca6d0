"""Solver scores against exact rational arithmetic, and the solver's marks."""

import functools
import math
import random
import unittest
from collections import Counter, namedtuple
from fractions import Fraction

from rxd_model import covariance, directed, fp32, solver

# Accuracy of a valid score, relative to the exact b' inverse(A) b
ACCURACY = Fraction(1, 2 ** 8)

# A valid score has m^2 <= 2^11 * s, m = sum of sqrt(A[i][i]) * |x[i]|
BOUND = 2 ** 11

# The conditioning test passes where (1 - 0.214)^2 * 2^(-T / 32), a lower
# bound of the smallest eigenvalue of the factors' correlation matrix, is at
# least 2^-14. That puts the smallest eigenvalue of A's correlation matrix
# above 2^-14 - 114u. The factor (1 - 0.214)^2 covers the residual of the
# fixed-point inverse: ||W^1/2 R W^-1/2||_F < 0.214 with R = L' X - I and W
# the scaled diagonal words.
RESIDUAL_NORM = Fraction(214, 1000)
CONDITION_FLOOR = Fraction(1, 2 ** 14)
UNIT_ROUNDOFF = Fraction(1, 2 ** 24)
CERTIFIED_FLOOR = CONDITION_FLOOR - 114 * UNIT_ROUNDOFF

# Fixed-point formats of the scaled factor L' and of the inverse X
LOWER_UNIT = Fraction(1, 2 ** 14)
INVERSE_UNIT = Fraction(1, 2 ** 7)
LOWER_RANGE = 2 ** 5
INVERSE_RANGE = 2 ** 6

# The logs of the conditioning test overstate 32 * log2 of the exact sums of
# the computed inverse: each term by up to 7.3 units for its three logs
# rounded up, each log-add by up to 2.5 and the pivot's log, rounded down, by
# up to 2.42. A row of n terms after w[k] is then within 7.3 + 2.5n, and the
# trace within 7.3 + 2.42 + 10 * 2.5 = 34.72.
TERM_SLACK = 7.3
ADD_SLACK = 2.5
PIVOT_SLACK = 2.42
TRACE_SLACK = 35

# Every background whose correlation matrix has no eigenvalue below 2^-7.75
# passes the conditioning test. The trace of the inverse correlation matrix
# is at most 6 * 2^7.75 (330.7 units), the residual (a factor of at most
# (1 + 0.214)^2) and the rounding of the factors (114u against 2^-7.75) add
# 18 units and the logs less than 35, so T stays at or below 384. L' and
# every partial sum of X stay below 2 * 2^(7.75 / 2), so neither overflows.
WELL_CONDITIONED = 2 ** -7.75
WELL_CONDITIONED_LOG = 384

# A guard on each pivot ratio A[j][j] / d[j] at 2^13 alone, in place of the
# conditioning test, passes chains that amplify their weak direction
RATIO_GUARD_LIMIT = 13 * 32

# Log tables of the error-bound test, in 1/32 of a binary order
LOG_UP = (2, 3, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 26, 27, 28, 29, 30,
          30, 31, 32, 32)
LOG_DOWN = (0, 1, 2, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 25, 26, 27, 28,
            29, 29, 30, 31)
LOG_ADD = (32, 31, 29, 27, 25, 24, 22, 21, 19, 18, 17, 16, 14, 13, 13, 12, 11, 10, 9, 9, 8, 7, 7, 6, 6, 6, 5, 5, 4, 4,
           4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1)

Checked = namedtuple("Checked", "form result kind exact error")


def symmetric(a_integers):
    matrix = [[Fraction(0)] * 6 for _ in range(6)]
    for (i, j), value in zip(covariance.product_pairs(), a_integers):
        matrix[i][j] = Fraction(value)
        matrix[j][i] = Fraction(value)
    return matrix


def determinant(matrix):
    rows = [row[:] for row in matrix]
    size = len(rows)
    result = Fraction(1)
    for column in range(size):
        pivot = next((row for row in range(column, size) if rows[row][column] != 0), None)
        if pivot is None:
            return Fraction(0)
        if pivot != column:
            rows[column], rows[pivot] = rows[pivot], rows[column]
            result = -result
        result *= rows[column][column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            rows[row] = [x - factor * y for x, y in zip(rows[row], rows[column])]
    return result


def exact_score(a_integers, b_integers):
    """b' inverse(A) b by Gauss-Jordan elimination on the exact integers."""
    matrix = symmetric(a_integers)
    augmented = [row + [Fraction(b_integers[i])] for i, row in enumerate(matrix)]
    for column in range(6):
        pivot = next(row for row in range(column, 6) if augmented[row][column] != 0)
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        for row in range(6):
            if row != column and augmented[row][column] != 0:
                factor = augmented[row][column] / augmented[column][column]
                augmented[row] = [x - factor * y for x, y in zip(augmented[row], augmented[column])]
    solution = [augmented[i][6] / augmented[i][i] for i in range(6)]
    return sum(Fraction(b_integers[i]) * solution[i] for i in range(6))


def exact_distance(a_integers, b_integers):
    """("finite", b' inverse(A) b), ("singular", b'x) where A is singular and A x = b, or ("infinite", None)."""
    matrix = symmetric(a_integers)
    augmented = [row + [Fraction(b_integers[i])] for i, row in enumerate(matrix)]
    columns = []
    for column in range(6):
        rank = len(columns)
        pivot = next((row for row in range(rank, 6) if augmented[row][column] != 0), None)
        if pivot is None:
            continue
        augmented[rank], augmented[pivot] = augmented[pivot], augmented[rank]
        for row in range(6):
            if row != rank and augmented[row][column] != 0:
                factor = augmented[row][column] / augmented[rank][column]
                augmented[row] = [x - factor * y for x, y in zip(augmented[row], augmented[rank])]
        columns.append(column)
    if any(augmented[row][6] != 0 for row in range(len(columns), 6)):
        return "infinite", None
    solution = [Fraction(0)] * 6
    for row, column in enumerate(columns):
        solution[column] = augmented[row][6] / augmented[row][column]
    value = sum(Fraction(b_integers[i]) * solution[i] for i in range(6))
    return ("finite" if len(columns) == 6 else "singular"), value


def positive_definite(matrix):
    """Whether a symmetric matrix of fractions is positive definite, by its exact LDL' pivots."""
    rows = [row[:] for row in matrix]
    size = len(rows)
    for column in range(size):
        if rows[column][column] <= 0:
            return False
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            rows[row] = [x - factor * y for x, y in zip(rows[row], rows[column])]
    return True


def exact_ratios(a_integers):
    """A[j][j] / d[j] of the exact LDL' factorization."""
    matrix = symmetric(a_integers)
    ratios = []
    for j in range(6):
        lead = [row[:j + 1] for row in matrix[:j + 1]]
        below = [row[:j] for row in matrix[:j]]
        pivot = determinant(lead) / determinant(below) if j else matrix[0][0]
        ratios.append(matrix[j][j] / pivot)
    return ratios


def random_window(generator):
    size = generator.choice((7, 9))
    mixing = [[generator.gauss(0, 1) for _ in range(6)] for _ in range(6)]
    scale = generator.choice((2, 10, 60, 150))
    correlation = generator.choice((0.3, 3.0)) * generator.random()
    window = []
    for _ in range(size):
        row = []
        for _ in range(size):
            latent = [generator.gauss(0, 1) for _ in range(6)]
            pixel = []
            for i in range(6):
                value = latent[i] + correlation * sum(mixing[i][k] * latent[k] for k in range(6))
                pixel.append(max(-512, min(511, round(scale * value))))
            row.append(tuple(pixel))
        window.append(row)
    return window


def pair_window(generator):
    """One weak direction: two components that differ by a small step on some pixels."""
    size = generator.choice((7, 9))
    half = (size - 1) // 2
    spread = generator.choice((100, 300, 511))
    step = generator.choice((1, 1, 2, 3, 5, 8, 13))
    share = generator.choice((0.05, 0.2, 1.0))
    pair = generator.randint(1, 5)
    window = [[[generator.randint(-spread, spread) for _ in range(6)] for _ in range(size)] for _ in range(size)]
    for row, column in covariance.background_positions(size):
        pixel = window[row][column]
        difference = generator.randint(-step, step) if generator.random() < share else 0
        pixel[pair] = max(-512, min(511, pixel[pair - 1] + difference))
    centre = window[half][half]
    centre[pair] = max(-512, min(511, centre[pair - 1] + generator.randint(-3 * step - 1, 3 * step + 1)))
    return [[tuple(pixel) for pixel in line] for line in window]


def chain_background(generator, size):
    """Component j is a fresh part s^j * l[j] less c times the fresh parts of the components before it.

    s is 0.25 to 0.85 and c is 0.9 to 0.999. The latent values l are signs,
    normal or uniform, and each component is scaled to about +-500 and rounded.
    """
    positions = covariance.background_positions(size)
    kind = generator.choice(("sign", "normal", "uniform"))
    if kind == "sign":
        latent = [[generator.choice((-1, 1)) for _ in positions] for _ in range(6)]
    elif kind == "normal":
        latent = [[generator.gauss(0, 1) for _ in positions] for _ in range(6)]
    else:
        latent = [[generator.uniform(-1, 1) for _ in positions] for _ in range(6)]
    shrink = generator.uniform(0.25, 0.85)
    cancel = generator.uniform(0.9, 0.999)
    scale = generator.choice((500, 400, 250))
    components = []
    for j in range(6):
        values = [shrink ** j * latent[j][p] - sum(cancel * shrink ** i * latent[i][p] for i in range(j))
                  for p in range(len(positions))]
        top = max(abs(value) for value in values)
        components.append([round(value * scale / top) for value in values])
    window = [[tuple(generator.randint(-50, 50) for _ in range(6)) for _ in range(size)] for _ in range(size)]
    for p, (row, column) in enumerate(positions):
        window[row][column] = tuple(components[j][p] for j in range(6))
    return window


def weak_centre(generator, window, weak_share):
    """Centre along the weakest covariance direction, or along another one with weak_share of the weakest."""
    _, vectors = directed.covariance_directions(window)
    weak = vectors[0]
    if weak_share is None:
        direction = weak
    else:
        other = vectors[generator.randint(1, 5)]
        keep = math.sqrt(1 - weak_share ** 2)
        direction = [keep * o + weak_share * w for o, w in zip(other, weak)]
    return directed.centre_along(window, direction, generator.uniform(30, 500))


def weighted_sum(form, result):
    """m = sum of sqrt(A[i][i]) * |x[i]| of the solver's words, in floats."""
    total = 0.0
    for i in range(6):
        diagonal = form.a_words[solver.lower_index(i, i)]
        total += math.sqrt(fp32.to_float(diagonal)) * abs(fp32.to_float(result.solution[i]))
    return total


def relative_error(result, exact):
    """|score - exact| / exact of a finite score, else None."""
    if not fp32.is_finite(result.score) or exact == 0:
        return None
    return abs(fp32.to_fraction(result.score) - exact) / exact


def misses(result, kind, exact):
    """Whether the score misses the accuracy, or has no finite value to meet."""
    if kind == "infinite" or not fp32.is_finite(result.score):
        return True
    error = abs(fp32.to_fraction(result.score) - exact)
    return error > ACCURACY * exact if exact else error != 0


def diagonal_word(form, j):
    return form.a_words[solver.lower_index(j, j)]


def lower_infinite(result):
    return any(fp32.exponent_of(result.lower[i][j]) == 0xFF for i in range(6) for j in range(i))


def power_above(units):
    """A rational at or just above 2^(units / 32), checked exactly."""
    whole, part = divmod(units, 32)
    value = Fraction(2.0 ** (part / 32)) * (1 + Fraction(1, 2 ** 40))
    assert value ** 32 >= 2 ** part
    return value * Fraction(2) ** whole


def power_below(units):
    """A rational at or just below 2^(units / 32), checked exactly."""
    whole, part = divmod(units, 32)
    value = Fraction(2.0 ** (part / 32)) * (1 - Fraction(1, 2 ** 40))
    assert value ** 32 <= 2 ** part
    return value * Fraction(2) ** whole


def scale_exponents(a_words):
    """e[i] = floor((E - 127) / 2) of the exponent field E of A[i][i]."""
    return [(fp32.exponent_of(a_words[solver.lower_index(i, i)]) - 127) // 2 for i in range(6)]


def scaled_weights(a_words):
    """w[i] = A[i][i] * 2^(-2 e[i]), exactly."""
    return [fp32.to_fraction(a_words[solver.lower_index(i, i)]) / Fraction(4) ** e
            for i, e in enumerate(scale_exponents(a_words))]


def scaled_factor(a_words, result):
    """L'[k][j] = L[k][j] * 2^(e[j] - e[k]) of the solver's finite L words, exactly.

    A word with a zero exponent field reads as zero.
    """
    e = scale_exponents(a_words)
    lower = [[Fraction(0)] * 6 for _ in range(6)]
    for k in range(6):
        for j in range(k):
            word = result.lower[k][j]
            if fp32.exponent_of(word) != 0:
                lower[k][j] = fp32.to_fraction(word) * Fraction(2) ** (e[j] - e[k])
    return lower


def fixed_point_inverse(lower):
    """X of the conditioning test from the exact L', and whether a value left its fixed-point range.

    Row by row: minus X[k][i] starts at L'[k][i] truncated to 2^-7 and loses,
    for j = i + 1 to k - 1 in turn, L'[k][j] truncated to 2^-14 times minus
    X[j][i], floored to 2^-7. |L'| must stay below 2^5 and every partial
    value below 2^6.
    """
    overflow = any(abs(lower[k][j]) >= LOWER_RANGE for k in range(6) for j in range(k))
    negated = {}
    for k in range(6):
        for i in range(k):
            value = math.trunc(lower[k][i] / INVERSE_UNIT) * INVERSE_UNIT
            for j in range(i + 1, k):
                coarse = math.trunc(lower[k][j] / LOWER_UNIT) * LOWER_UNIT
                value -= math.floor(coarse * negated[j, i] / INVERSE_UNIT) * INVERSE_UNIT
                overflow = overflow or abs(value) >= INVERSE_RANGE
            negated[k, i] = value
    return [[-negated[k, i] for i in range(k)] for k in range(6)], overflow


def residual_limit(k, i):
    """|R[k][i]| < 2^-7 (1 + 1.5 n), n = k - 1 - i products."""
    return INVERSE_UNIT * (1 + Fraction(3, 2) * (k - 1 - i))


def exact_trace(a_words, result):
    """The row sums w[k] + sum of X[k][i]^2 w[i] of the solver's inverse, and 1 + sum of row[k] / d'[k], exactly."""
    weights = scaled_weights(a_words)
    e = scale_exponents(a_words)
    rows = []
    trace = Fraction(1)
    for k in range(1, 6):
        row = weights[k] + sum((value * INVERSE_UNIT) ** 2 * weights[i] for i, value in enumerate(result.inverse[k]))
        rows.append(row)
        trace += row * Fraction(4) ** e[k] / fp32.to_fraction(result.pivots[k])
    return rows, trace


def factor_product(result):
    """L D L' of the solver's words, exactly; L words with a zero exponent field read as zero."""
    pivots = [fp32.to_fraction(pivot) for pivot in result.pivots]
    lower = [[Fraction(1) if i == j else Fraction(0) for j in range(6)] for i in range(6)]
    for i in range(6):
        for j in range(i):
            if fp32.exponent_of(result.lower[i][j]) != 0:
                lower[i][j] = fp32.to_fraction(result.lower[i][j])
    return [[sum(lower[i][k] * pivots[k] * lower[j][k] for k in range(6)) for j in range(6)] for i in range(6)]


def shifted(matrix, amount, diagonal):
    """matrix - amount * diag(diagonal)."""
    return [[matrix[i][j] - (amount * diagonal[i] if i == j else 0) for j in range(6)] for i in range(6)]


def check_conditioning(test, a_words, result):
    """The conditioning test of a result against exact arithmetic.

    The solver's inverse must equal the fixed-point inverse formed here from
    the exact L', its residual must keep within the bound of the rounding,
    the row and trace logs must lie above the exact sums of that inverse and
    within their slack, and the mark must follow the overflow and the trace.
    """
    infinite = lower_infinite(result)
    test.assertEqual(result.condition_bad,
                     infinite or result.overflow or result.trace_log > solver.CONDITION_LIMIT)
    if infinite:
        return
    lower = scaled_factor(a_words, result)
    reference, overflow = fixed_point_inverse(lower)
    test.assertEqual(result.overflow, overflow)
    if overflow:
        return
    inverse = [[value * INVERSE_UNIT for value in row] for row in result.inverse]
    test.assertEqual(inverse, reference)

    # Residual of the solver's inverse
    weights = scaled_weights(a_words)
    norm = Fraction(0)
    for k in range(6):
        for i in range(k):
            residual = lower[k][i] + inverse[k][i] + sum(lower[k][j] * inverse[j][i] for j in range(i + 1, k))
            test.assertLess(abs(residual), residual_limit(k, i), "R[%d][%d] = %g" % (k, i, residual))
            if weights[i]:
                norm += residual ** 2 * weights[k] / weights[i]
    test.assertLess(norm, RESIDUAL_NORM ** 2)

    if result.pivot_bad:
        return

    # Sums in logs against the exact sums
    test.assertEqual(result.pivots[0], a_words[0], "t[0] is not 1")
    rows, trace = exact_trace(a_words, result)
    for k in range(1, 6):
        units = result.row_logs[k - 1]
        terms = sum(value != 0 for value in result.inverse[k])
        test.assertTrue(Fraction(2) ** units >= rows[k - 1] ** 32, "row %d log %d below its sum" % (k, units))
        test.assertLess(units - 32 * math.log2(rows[k - 1]), TERM_SLACK + ADD_SLACK * terms,
                        "row %d log %d too far above its sum" % (k, units))
    test.assertTrue(Fraction(2) ** result.trace_log >= trace ** 32, "trace log %d below the trace" % result.trace_log)
    test.assertLess(result.trace_log - 32 * math.log2(trace), TRACE_SLACK,
                    "trace log %d too far above the trace" % result.trace_log)


def ratio_guard_invalid(form, result):
    """The mark with a guard on each pivot ratio in place of the conditioning test."""
    guard = any(solver.log_up(diagonal_word(form, j)) - solver.log_down(result.pivots[j]) > RATIO_GUARD_LIMIT
                for j in range(6))
    return result.pivot_bad or guard or result.bound_bad or not fp32.is_finite(result.score)


@functools.lru_cache(maxsize=16)
def smallest_eigenvalue_of(a_integers):
    return directed.correlation_eigenvalues(list(a_integers))[0]


def smallest_correlation_eigenvalue(form):
    return smallest_eigenvalue_of(tuple(form.a_integers))


def correlation_with_spectrum(generator, eigenvalues):
    """A random correlation matrix with the given eigenvalues (summing to 6), in floats.

    Gram-Schmidt on Gaussian vectors gives a random orthonormal basis Q, and
    plane rotations then bring each diagonal entry of Q' diag Q to 1 in turn,
    which keeps the eigenvalues (the method of Bendel and Mickey).
    """
    size = len(eigenvalues)
    basis = []
    while len(basis) < size:
        vector = [generator.gauss(0, 1) for _ in range(size)]
        for _ in range(2):
            for other in basis:
                dot = sum(a * b for a, b in zip(vector, other))
                vector = [a - dot * b for a, b in zip(vector, other)]
        norm = math.sqrt(sum(a * a for a in vector))
        basis.append([a / norm for a in vector])
    matrix = [[sum(basis[k][i] * eigenvalues[k] * basis[k][j] for k in range(size)) for j in range(size)]
              for i in range(size)]

    for _ in range(size - 1):
        below = [i for i in range(size) if matrix[i][i] < 1 - 1e-14]
        above = [i for i in range(size) if matrix[i][i] > 1 + 1e-14]
        if not below or not above:
            break
        i, j = below[0], above[0]
        off = matrix[i][j]
        tangent = (off + math.sqrt(off * off - (matrix[i][i] - 1) * (matrix[j][j] - 1))) / (matrix[j][j] - 1)
        cosine = 1 / math.sqrt(1 + tangent * tangent)
        sine = cosine * tangent
        for row in matrix:
            row[i], row[j] = cosine * row[i] - sine * row[j], sine * row[i] + cosine * row[j]
        matrix[i], matrix[j] = ([cosine * a - sine * b for a, b in zip(matrix[i], matrix[j])],
                                [sine * a + cosine * b for a, b in zip(matrix[i], matrix[j])])
    scale = [1 / math.sqrt(matrix[i][i]) for i in range(size)]
    return [[matrix[i][j] * scale[i] * scale[j] for j in range(size)] for i in range(size)]


class ScoreAccuracyTest(unittest.TestCase):

    def check_marks(self, form, result):
        """The invalid mark is exactly the pivot, conditioning or error-bound test, or a score that is not finite."""
        pivot_bad = any((pivot >> 23) & 0xFF == 0 or not fp32.fp32_gt(pivot, fp32.POSITIVE_ZERO)
                        for pivot in result.pivots)
        self.assertEqual(result.pivot_bad, pivot_bad)
        self.assertEqual(result.invalid, pivot_bad or result.condition_bad or result.bound_bad
                         or not fp32.is_finite(result.score),
                         "invalid without a failed test, or a failed test without the mark")
        if lower_infinite(result):
            # A later pivot takes -inf from it, so the pivot test fails as well
            self.assertTrue(pivot_bad)
        check_conditioning(self, form.a_words, result)

        # A background marked or above the figure of the well-conditioned
        # class must lie outside it, by the float64 eigenvalues of the exact
        # A's correlation matrix
        if not pivot_bad and (result.condition_bad or result.trace_log > WELL_CONDITIONED_LOG):
            self.assertLess(smallest_correlation_eigenvalue(form), WELL_CONDITIONED,
                            "well-conditioned background at T = %d, marked %s"
                            % (result.trace_log, result.condition_bad))

    def check_bound(self, form, result):
        """The log form of the error-bound test against m^2 and s in floats."""
        finite = all(fp32.is_finite(word) for word in result.solution) and fp32.is_finite(result.score)
        if not finite or fp32.to_float(result.score) <= 0:
            return
        ratio = weighted_sum(form, result) ** 2 / fp32.to_float(result.score)
        if result.bound_bad:
            # The logs overstate m^2 / s by less than a factor of two
            self.assertGreater(ratio, BOUND / 2, "error-bound test failed at m^2 / s = %g" % ratio)
        else:
            self.assertLessEqual(ratio, BOUND * (1 + 1e-9), "error-bound test passed at m^2 / s = %g" % ratio)

    def check_window(self, window):
        """Score a window; a valid score must be within ACCURACY of exact, an invalid one must fail a test.

        Where A is singular and b lies in its range, b'x takes the place of
        the exact value, and where b lies outside it no score may be valid.
        A valid score certifies that A is not singular, so the solver must
        mark every singular background.
        """
        form = covariance.form(window)
        result = solver.solve(form.a_words, form.b_words)
        self.check_marks(form, result)
        kind, exact = exact_distance(form.a_integers, form.b_integers)
        if not result.invalid:
            self.assertNotEqual(kind, "infinite", "valid score %r where b lies outside the range of A"
                                % fp32.to_float(result.score))
            error = abs(fp32.to_fraction(result.score) - exact)
            self.assertTrue(error <= ACCURACY * exact, "valid score %r, exact %r, relative error %g" % (
                fp32.to_float(result.score), float(exact), float(error / exact) if exact else float(error)))
        if kind != "finite":
            self.assertTrue(result.invalid, "exactly singular background, valid score %r, b %r"
                            % (fp32.to_float(result.score), form.b_integers))
        self.check_bound(form, result)
        error = relative_error(result, exact) if kind == "finite" else None
        return Checked(form, result, kind, exact, error)

    def test_log_tables(self):
        self.assertEqual(solver.LOG_UP, LOG_UP)
        self.assertEqual(solver.LOG_DOWN, LOG_DOWN)
        self.assertEqual(solver.LOG_ADD, LOG_ADD)

        # Exponent biases of 2N and of log_down(s), then the 11 binary orders of the bound
        self.assertEqual(solver.NORM_LIMIT, 2 * (32 + 16) * 127 - 32 * 127 + 32 * 11)

        # The residual factor (1 - 0.214)^2 takes between 22 and 23 units off 14 binary orders
        self.assertEqual(solver.CONDITION_LIMIT, 14 * 32 - 23)
        self.assertGreaterEqual((1 - RESIDUAL_NORM) ** 64, Fraction(1, 2 ** 23))
        self.assertLess((1 - RESIDUAL_NORM) ** 64, Fraction(1, 2 ** 22))

        # Fixed-point formats of L' and X
        self.assertEqual(Fraction(1, 2 ** solver.LOWER_FRACTION), LOWER_UNIT)
        self.assertEqual(Fraction(1, 2 ** solver.INVERSE_FRACTION), INVERSE_UNIT)
        self.assertEqual(2 ** solver.LOWER_RANGE, LOWER_RANGE)
        self.assertEqual(2 ** solver.INVERSE_RANGE, INVERSE_RANGE)
        self.assertEqual(solver.INVERSE_BITS, 14)

    def test_condition_slack(self):
        # The slacks follow from the tables: a rounded-up log overstates its
        # value by at most up, a rounded-down one understates it by at most
        # down, and a log-add overstates the log of the sum by at most add.
        # The fixed-point magnitudes take their logs from the same table.
        up = max(LOG_UP[k] - 32 * math.log2(1 + k / 32) for k in range(32))
        down = max(32 * math.log2(1 + (k + 1) / 32) - LOG_DOWN[k] for k in range(32))
        add = max(LOG_ADD[min(gap >> 2, 63)] - 32 * math.log2(1 + 2 ** (-gap / 32)) for gap in range(4 * 64 + 64))
        self.assertLess(3 * up, TERM_SLACK)
        self.assertLess(down, PIVOT_SLACK)
        self.assertLess(add, ADD_SLACK)
        self.assertLess(TERM_SLACK + PIVOT_SLACK + 10 * ADD_SLACK, TRACE_SLACK)

        # Each entry's residual bound, its weight ratio w[k] / w[i] below 4
        squares = sum(4 * residual_limit(k, i) ** 2 for k in range(6) for i in range(k))
        self.assertLess(squares, RESIDUAL_NORM ** 2)

        # The limit of the well-conditioned class
        figure = 32 * math.log2(6 / WELL_CONDITIONED * (1 + float(RESIDUAL_NORM)) ** 2 / (1 - 2e-3))
        self.assertLessEqual(figure + TERM_SLACK + PIVOT_SLACK + 10 * ADD_SLACK, WELL_CONDITIONED_LOG)

    def condition_of(self, diagonal, lower):
        """The conditioning test of diagonal words, equal pivots and the given L words, zero elsewhere."""
        matrix = [[fp32.POSITIVE_ZERO] * 6 for _ in range(6)]
        factor = [[fp32.POSITIVE_ZERO] * 6 for _ in range(6)]
        for i, word in enumerate(diagonal):
            matrix[i][i] = word
        for (k, j), word in lower.items():
            factor[k][j] = word
        return solver.condition_trace(matrix, list(diagonal), factor)

    def test_fixed_point_ranges(self):
        one = fp32.ONE

        # L'[1][0] = L[1][0] * 2^(e[0] - e[1]) with A[0][0] = 64 (e[0] = 3):
        # 32 - 2^-18 is kept and truncated to 32 - 2^-7, and 32 overflows
        diagonal = [fp32.from_float(64.0)] + [one] * 5
        trace = self.condition_of(diagonal, {(1, 0): fp32.from_float(4 - 2.0 ** -21)})
        self.assertFalse(trace.overflow)
        self.assertEqual(trace.inverse[1][0], -(2 ** 12 - 1))
        trace = self.condition_of(diagonal, {(1, 0): fp32.from_float(4.0)})
        self.assertTrue(trace.overflow)

        # X[2][0] = -L'[2][0] + L'[2][1] L'[1][0] reaches 2^6 at 8 * 8, and a
        # value of 2^6 or more wraps to 14 bits
        diagonal = [one] * 6
        eight = fp32.from_float(8.0)
        trace = self.condition_of(diagonal, {(1, 0): eight, (2, 1): eight, (2, 0): fp32.from_float(2.0 ** -7)})
        self.assertFalse(trace.overflow)
        self.assertEqual(trace.inverse[2][0], 2 ** 13 - 1)
        trace = self.condition_of(diagonal, {(1, 0): eight, (2, 1): eight})
        self.assertTrue(trace.overflow)
        self.assertEqual(trace.inverse[2][0], 2 ** 13)
        trace = self.condition_of(diagonal, {(1, 0): eight, (2, 1): fp32.negate(eight)})
        self.assertTrue(trace.overflow)
        self.assertEqual(trace.inverse[2][0], 2 ** 13)

        # Infinite and NaN words leave the range
        for word in (fp32.POSITIVE_INFINITY, fp32.NEGATIVE_INFINITY, fp32.QUIET_NAN):
            self.assertTrue(self.condition_of(diagonal, {(3, 2): word}).overflow)

        # A zero exponent field reads as zero, and a word below 2^-14 truncates to it
        for word in (fp32.POSITIVE_ZERO, fp32.NEGATIVE_ZERO, 0x00000001, 0x807FFFFF, fp32.from_float(2.0 ** -18)):
            trace = self.condition_of(diagonal, {(1, 0): word})
            self.assertFalse(trace.overflow)
            self.assertEqual(trace.inverse[1], [0])
            self.assertEqual(trace.row_logs[0], solver.weight_log(one))

    def test_unit_and_overflowing_words(self):
        # Unit words: each row is w[k] = 1, logged as 2 units, over a pivot
        # logged as 0, and the trace of 6 (82.7 units) is logged as 87
        a_words = [fp32.ONE if i == j else fp32.POSITIVE_ZERO for i, j in covariance.product_pairs()]
        result = solver.solve(a_words, [fp32.ONE] * 6)
        self.assertEqual(result.row_logs, [2] * 5)
        self.assertEqual(result.trace_log, 87)
        self.assertFalse(result.condition_bad)
        check_conditioning(self, a_words, result)

        # L[1][0] = 32 on unit words overflows the range of L'
        a_words[solver.lower_index(1, 0)] = fp32.from_float(32.0)
        result = solver.solve(a_words, [fp32.ONE] * 6)
        self.assertEqual(result.lower[1][0], fp32.from_float(32.0))
        self.assertTrue(result.overflow)
        self.assertTrue(result.condition_bad)
        check_conditioning(self, a_words, result)

        # A = L D L' with L[1][0] = 1, L[2][1] = 16, L[3][2] = 4 and d = (1, 2^-8,
        # 2^-8, 1, 1, 1): every diagonal word lies in [1, 4), so L' = L, and
        # X[3][0] = -64 overflows the inverse
        a_words = [fp32.ONE if i == j else fp32.POSITIVE_ZERO for i, j in covariance.product_pairs()]
        for (i, j), value in (((1, 0), 1.0), ((1, 1), 1 + 2.0 ** -8), ((2, 1), 2.0 ** -4), ((2, 2), 1 + 2.0 ** -8),
                              ((3, 2), 2.0 ** -6), ((3, 3), 1 + 2.0 ** -4)):
            a_words[solver.lower_index(i, j)] = fp32.from_float(value)
        result = solver.solve(a_words, [fp32.ONE] * 6)
        self.assertEqual([result.lower[k][k - 1] for k in (1, 2, 3)],
                         [fp32.from_float(value) for value in (1.0, 16.0, 4.0)])
        self.assertFalse(result.pivot_bad)
        self.assertTrue(result.overflow)
        self.assertTrue(result.condition_bad)
        check_conditioning(self, a_words, result)

    def test_random_backgrounds(self):
        generator = random.Random(21)
        valid = 0
        for _ in range(500):
            window = random_window(generator)
            form = covariance.form(window)
            if determinant(symmetric(form.a_integers)) == 0:
                continue
            valid += not self.check_window(window).result.invalid
        self.assertGreater(valid, 450)

    def test_one_weak_direction(self):
        # Scores on both sides of the bounds; about 180 of the invalid ones
        # miss the exact value by more than the accuracy
        generator = random.Random(24)
        valid = invalid = missed = 0
        for _ in range(600):
            checked = self.check_window(pair_window(generator))
            valid += not checked.result.invalid
            invalid += checked.result.invalid
            missed += checked.result.invalid and checked.error is not None and checked.error > ACCURACY
        self.assertGreater(valid, 55)
        self.assertGreater(invalid, 450)
        self.assertGreater(missed, 120)

    def test_chain_search(self):
        # Half the centres lie along the weakest covariance direction, half
        # along another one with a share of 1e-5 to 0.1 of the weakest
        generator = random.Random(26)
        valid = {7: 0, 9: 0}
        invalid = {7: 0, 9: 0}
        weak = missed = 0
        for index in range(1600):
            size = (9, 7)[index % 2]
            weak_share = None if index % 4 < 2 else 10 ** generator.uniform(-5, -1)
            checked = self.check_window(weak_centre(generator, chain_background(generator, size), weak_share))
            valid[size] += not checked.result.invalid
            invalid[size] += checked.result.invalid
            weak += smallest_correlation_eigenvalue(checked.form) < 1e-6
            missed += checked.result.invalid and checked.error is not None and checked.error > ACCURACY

        # The hard regime: about 190 backgrounds with a smallest correlation
        # eigenvalue below 1e-6, and about 420 scores that would miss the
        # accuracy had they been valid. 69 of the 9x9 scores and 41 of the
        # 7x7 ones are valid
        self.assertGreater(valid[9], 60)
        self.assertGreater(valid[7], 35)
        for size in (7, 9):
            self.assertGreater(invalid[size], 700)
        self.assertGreater(weak, 150)
        self.assertGreater(missed, 350)

    def test_chain_family_search(self):
        # Chains that amplify the weak direction until FP32 loses it, about
        # two thirds with a finite distance, a third with none and a few
        # singular with b in the range of A. With the ratio guard in place of
        # the conditioning test, or with the pivot and error-bound tests
        # alone, some scores here would be valid and wrong
        generator = random.Random(31)
        counts = Counter()
        guarded_wrong = unconditioned_wrong = 0
        for _ in range(3000):
            checked = self.check_window(directed.chain_family_window(generator))
            result = checked.result
            counts[checked.kind, result.invalid] += 1
            wrong = misses(result, checked.kind, checked.exact)
            guarded_wrong += wrong and not ratio_guard_invalid(checked.form, result)
            unconditioned_wrong += wrong and not (result.pivot_bad or result.bound_bad
                                                  or not fp32.is_finite(result.score))

        self.assertGreater(counts["finite", True] + counts["finite", False], 1500)
        self.assertGreater(counts["infinite", True], 500)
        self.assertGreater(counts["singular", True], 10)
        self.assertGreater(guarded_wrong, 20)
        self.assertGreater(unconditioned_wrong, 50)

    def test_material_edge_family(self):
        # Backgrounds across the edge of two materials. Where the pivot and
        # error-bound tests pass and the smallest correlation eigenvalue
        # (float64) is 2^-7.75 or more, the score must be valid, and every
        # valid score must be within the accuracy. Of the 1,600 windows 1,454
        # are valid, 804 lie in the well-conditioned class (T at most 300) and
        # the conditioning test marks none; the 146 marked ones all fail the
        # error-bound test, and the valid ones are within 4e-5 of exact
        generator = random.Random(41)
        windows = valid = well_conditioned = 0
        for sigma in (3, 5, 8, 10):
            for size in (9, 7):
                for _ in range(200):
                    form = covariance.form(directed.material_edge_window(generator, size, sigma))
                    result = solver.solve(form.a_words, form.b_words)
                    self.check_marks(form, result)
                    windows += 1
                    if (not result.pivot_bad and not result.bound_bad
                            and smallest_correlation_eigenvalue(form) >= WELL_CONDITIONED):
                        well_conditioned += 1
                        self.assertFalse(result.invalid, "sigma %d, %dx%d: well-conditioned window marked, T = %d"
                                         % (sigma, size, size, result.trace_log))
                    if not result.invalid:
                        valid += 1
                        kind, exact = exact_distance(form.a_integers, form.b_integers)
                        self.assertEqual(kind, "finite")
                        self.assertLessEqual(abs(fp32.to_fraction(result.score) - exact), ACCURACY * exact)
        self.assertEqual(windows, 1600)
        self.assertGreater(valid, 1400)
        self.assertGreater(well_conditioned, 750)

    def test_operation_count(self):
        form = covariance.form(random_window(random.Random(22)))
        self.assertEqual(solver.solve(form.a_words, form.b_words).operations, 117)

    def test_zero_deviation(self):
        form = covariance.form(directed.mean_centre_window(random.Random(23)))
        self.assertEqual(form.b_integers, [0] * 6)
        result = solver.solve(form.a_words, form.b_words)
        self.assertFalse(result.invalid)
        self.assertEqual(result.score, fp32.POSITIVE_ZERO)


class ConditioningMarkTest(unittest.TestCase):

    def solve_window(self, window):
        form = covariance.form(window)
        return form, solver.solve(form.a_words, form.b_words)

    def test_near_singular(self):
        # FP32 gives a score about 20% low, and both the conditioning test
        # and the error-bound test mark it
        for case, score in ((directed.NEAR_SINGULAR_9, 0x458B0A7F), (directed.NEAR_SINGULAR_7, 0x46BE6E91)):
            form, result = self.solve_window(directed.guarded_window(*case))
            self.assertEqual(result.score, score)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertGreater(abs(fp32.to_fraction(result.score) - exact), exact / 8)
            self.assertGreater(exact_ratios(form.a_integers)[1], 10 ** 6)
            self.assertFalse(result.pivot_bad)
            self.assertTrue(result.condition_bad)
            self.assertTrue(result.bound_bad)
            self.assertTrue(result.invalid)

    def test_material_edges(self):
        # Two materials with a smallest correlation eigenvalue of 2^-5.98 and
        # 2^-5.38: both pass every test and are solved to about 1e-7
        for case, score in ((directed.MATERIAL_EDGE_9, 0x4273338B), (directed.MATERIAL_EDGE_7, 0x42199D6B)):
            form, result = self.solve_window(directed.guarded_window(*case))
            self.assertGreater(smallest_correlation_eigenvalue(form), WELL_CONDITIONED)
            self.assertEqual(result.score, score)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertLessEqual(abs(fp32.to_fraction(result.score) - exact), ACCURACY * exact)
            self.assertFalse(result.pivot_bad)
            self.assertFalse(result.condition_bad)
            self.assertFalse(result.bound_bad)
            self.assertFalse(result.invalid)

    def test_material_boundary(self):
        # Several moderately weak directions, solved to about 2e-6; they pass
        # the conditioning test by 5 and 4.75 binary orders
        for case in (directed.BOUNDARY_9, directed.BOUNDARY_7):
            form, result = self.solve_window(directed.guarded_window(*case))
            self.assertFalse(result.condition_bad)
            self.assertFalse(result.invalid)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertLess(abs(fp32.to_fraction(result.score) - exact), exact * Fraction(1, 2 ** 18))

    def test_chain_windows(self):
        # Every ratio of the pivots stays small, yet the smallest correlation
        # eigenvalue is far smaller and FP32 misses the exact score by more
        # than the accuracy; the conditioning test and the error-bound test
        # mark each one
        cases = [directed.guarded_window(*case)
                 for case in (directed.CHAIN_9, directed.CHAIN_7, directed.CHAIN_9_SPREAD)]
        for window in cases + [directed.chain_window()]:
            form, result = self.solve_window(window)
            self.assertLess(smallest_correlation_eigenvalue(form), 1e-5)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertGreater(relative_error(result, exact), ACCURACY)
            self.assertTrue(result.invalid, "chain window scored valid, %g from exact"
                            % float(relative_error(result, exact)))
            self.assertFalse(result.pivot_bad)
            self.assertTrue(result.condition_bad)
            self.assertTrue(result.bound_bad)
            self.assertTrue(fp32.is_finite(result.score))

    def test_chain_background(self):
        # The chain window that a test of the pivots alone passes 3.1% from the exact score
        form, result = self.solve_window(directed.chain_window())
        exact = exact_score(form.a_integers, form.b_integers)
        self.assertGreater(relative_error(result, exact), 4 * ACCURACY)
        self.assertTrue(result.invalid)
        self.assertTrue(result.condition_bad)
        self.assertTrue(result.bound_bad)

    def test_infinite_lower_word(self):
        # A pivot of 2^-120 below an entry of 2^10 makes L[1][0] infinite
        a_words = [fp32.ONE if i == j else fp32.POSITIVE_ZERO for i, j in covariance.product_pairs()]
        a_words[solver.lower_index(0, 0)] = fp32.from_float(2.0 ** -120)
        a_words[solver.lower_index(1, 0)] = fp32.from_float(2.0 ** 10)
        result = solver.solve(a_words, [fp32.ONE] * 6)
        self.assertTrue(fp32.is_infinite(result.lower[1][0]))
        self.assertTrue(result.pivot_bad)
        self.assertTrue(result.condition_bad)
        self.assertTrue(result.invalid)

    def test_amplified_chains(self):
        # Each component of the chain amplifies the fresh part of the one
        # before, and FP32 rounding hides the weak direction from the pivots
        # and from x. With the ratio guard in place of the conditioning test
        # all four would be valid, 30% to 87% from the exact distance or where
        # there is none; the conditioning test alone marks them
        cases = ((directed.AMPLIFIED_CHAIN_1, 0x4153589F, Fraction(101563, 1000)),
                 (directed.AMPLIFIED_CHAIN_2, 0x4220B4DE, Fraction(126831, 1000)),
                 (directed.AMPLIFIED_CHAIN_3, 0x40C87276, Fraction(8979, 1000)),
                 (directed.AMPLIFIED_CHAIN_4, 0x41B16D4A, None))
        for case, score, rounded in cases:
            form, result = self.solve_window(directed.guarded_window(*case))
            self.assertEqual(result.score, score)
            kind, exact = exact_distance(form.a_integers, form.b_integers)
            if rounded is None:
                self.assertEqual(kind, "infinite")
            else:
                self.assertEqual(kind, "finite")
                self.assertLessEqual(abs(exact - rounded), Fraction(1, 2000))
                self.assertGreater(relative_error(result, exact), Fraction(1, 4))
            self.assertFalse(ratio_guard_invalid(form, result))
            self.assertFalse(result.pivot_bad)
            self.assertFalse(result.bound_bad)
            self.assertTrue(result.condition_bad)
            self.assertTrue(result.invalid)

    def test_bound_windows(self):
        # The centre mixes the strongest and the weakest direction of a
        # background with one weak direction, which passes the conditioning
        # test, bisected to the edge of the error-bound test
        generator = random.Random(25)
        for pair in range(1, 6):
            for size in (9, 7):
                background = directed.bound_background(generator, size, pair)
                inside, outside = directed.bound_windows(background)
                half = (size - 1) // 2
                step = [abs(p - q) for p, q in zip(inside[half][half], outside[half][half])]
                self.assertEqual(sum(step), 1, "centres %r and %r" % (inside[half][half], outside[half][half]))

                form, result = self.solve_window(inside)
                margin = directed.bound_margin(inside)
                self.assertTrue(-32 <= margin <= 0, margin)
                self.assertFalse(result.invalid)
                exact = exact_score(form.a_integers, form.b_integers)
                self.assertLessEqual(relative_error(result, exact), ACCURACY)

                form, result = self.solve_window(outside)
                margin = directed.bound_margin(outside)
                self.assertTrue(0 < margin <= 32, margin)
                self.assertTrue(result.invalid)
                self.assertTrue(result.bound_bad)
                self.assertFalse(result.pivot_bad)
                self.assertFalse(result.condition_bad)

    def test_condition_windows(self):
        # Two backgrounds of one weak direction, one or two pixels apart, on
        # either side of the conditioning test. The centre lies along the
        # strongest direction, so the error-bound test passes both, and both
        # scores are far more accurate than needed: the test gives up some
        # good scores to hold every valid one within the accuracy. Near the
        # limit L' can pass 2^5 before the trace does, and in one pair of
        # the ten (components 0 and 1, 7x7) L'[2][1] goes from -31.98 to
        # -32.1 at T = 435
        generator = random.Random(27)
        overflowed = 0
        for pair in range(1, 6):
            for size in (9, 7):
                inside, outside = directed.condition_windows(generator, size, pair)
                changed = [(p, q) for (row, column) in covariance.background_positions(size)
                           for p, q in [(inside[row][column], outside[row][column])] if p != q]
                self.assertTrue(1 <= len(changed) <= 2, changed)
                for p, q in changed:
                    self.assertEqual([abs(x - y) for x, y in zip(p, q)], [int(k == pair) for k in range(6)])

                form, result = self.solve_window(inside)
                margin = directed.condition_margin(inside)
                self.assertTrue(-32 <= margin <= 0, margin)
                self.assertFalse(result.invalid)
                exact = exact_score(form.a_integers, form.b_integers)
                self.assertLessEqual(relative_error(result, exact), ACCURACY)

                form, result = self.solve_window(outside)
                margin = directed.condition_margin(outside)
                if result.overflow:
                    self.assertEqual(margin, 1024 - solver.CONDITION_LIMIT)
                    self.assertLessEqual(abs(result.trace_log - solver.CONDITION_LIMIT), 32)
                    overflowed += 1
                else:
                    self.assertTrue(0 < margin <= 32, margin)
                self.assertTrue(result.invalid)
                self.assertTrue(result.condition_bad)
                self.assertFalse(result.bound_bad)
                self.assertFalse(result.pivot_bad)
                kind, exact = exact_distance(form.a_integers, form.b_integers)
                self.assertEqual(kind, "finite")
                self.assertLessEqual(relative_error(result, exact), ACCURACY)
        self.assertLessEqual(overflowed, 2)


class ConditioningBoundTest(unittest.TestCase):

    def test_lower_bound(self):
        # mu, the smallest eigenvalue of C = S L D L' S with S^2 = diag(A[i][i])^-1
        # and L and D the solver's words, is at least (1 - 0.214)^2 * 2^(-T / 32)
        # wherever the inverse kept its range: exactly, L D L' less that
        # bound, rounded up, times diag(A[i][i]) is positive definite. The
        # bound is within a factor of 6 (1 + 0.214)^2 / (1 - 0.214)^2 *
        # 2^(35 / 32) of mu, so L D L' less 6 (1 + 0.214)^2 * 2^(-(T - 35) / 32),
        # rounded down, times diag(A[i][i]) is not. Where the test passes, A
        # less (2^-14 - 114u) diag(A[i][i]) is positive definite as well, so
        # the exact A is not singular
        generator = random.Random(28)

        def chain(generator):
            return weak_centre(generator, chain_background(generator, generator.choice((7, 9))), None)

        def material_edge(generator):
            return directed.material_edge_window(generator, generator.choice((7, 9)), generator.choice((2, 3, 5, 8)))

        sources = (random_window, pair_window, chain, directed.chain_family_window, material_edge)
        checked = certified = 0
        for index in range(600):
            form = covariance.form(sources[index % 5](generator))
            result = solver.solve(form.a_words, form.b_words)
            if result.pivot_bad or lower_infinite(result) or result.overflow:
                self.assertTrue(result.invalid)
                continue

            units = result.trace_log
            diagonal = [fp32.to_fraction(diagonal_word(form, j)) for j in range(6)]
            product = factor_product(result)
            bound = (1 - RESIDUAL_NORM) ** 2 * power_above(-units)
            self.assertTrue(positive_definite(shifted(product, bound, diagonal)),
                            "bound (1 - 0.214)^2 * 2^(-%d / 32) above the smallest eigenvalue" % units)
            ceiling = 6 * (1 + RESIDUAL_NORM) ** 2 * power_below(TRACE_SLACK - units)
            self.assertFalse(positive_definite(shifted(product, ceiling, diagonal)),
                             "smallest eigenvalue more than the slack above the bound of T = %d" % units)
            checked += 1

            if not result.condition_bad:
                self.assertTrue(positive_definite(shifted(symmetric(form.a_integers), CERTIFIED_FLOOR, diagonal)),
                                "A not certified")
                certified += 1
        self.assertGreater(checked, 420)
        self.assertGreater(certified, 250)

    def test_well_conditioned_matrices(self):
        # Synthetic A (not from pixels): random correlation matrices with one,
        # three or five eigenvalues at 2^-7.75 (1 + 2^-10) and the rest above,
        # on diagonal scales 2^U(-10, 30), rounded to FP32 words. Every one
        # whose words' correlation matrix has its smallest eigenvalue (float64)
        # at 2^-7.75 or above must pass the conditioning test. All 300 do,
        # with T at most 330
        generator = random.Random(43)
        floor = WELL_CONDITIONED * (1 + 2.0 ** -10)
        checked = 0
        for index in range(300):
            weak = (1, 3, 5)[index % 3]
            weights = [generator.random() ** 3 for _ in range(6 - weak)]
            eigenvalues = [floor] * weak + [floor + (6 - 6 * floor) * weight / sum(weights) for weight in weights]
            correlation = correlation_with_spectrum(generator, eigenvalues)
            scale = [2.0 ** (generator.uniform(-10, 30) / 2) for _ in range(6)]
            a_words = [fp32.from_float(correlation[i][j] * scale[i] * scale[j]) for i, j in covariance.product_pairs()]
            b_words = [fp32.from_float(generator.gauss(0, 1) * value) for value in scale]
            result = solver.solve(a_words, b_words)

            rounded = [[fp32.to_float(a_words[solver.lower_index(max(i, j), min(i, j))]) for j in range(6)]
                       for i in range(6)]
            root = [math.sqrt(rounded[i][i]) for i in range(6)]
            smallest = directed.eigen([[rounded[i][j] / root[i] / root[j] for j in range(6)] for i in range(6)])[0][0]
            if smallest < WELL_CONDITIONED:
                continue
            checked += 1
            self.assertFalse(result.pivot_bad)
            self.assertFalse(result.overflow)
            self.assertFalse(result.condition_bad, "T = %d" % result.trace_log)
            self.assertLessEqual(result.trace_log, WELL_CONDITIONED_LOG)
            check_conditioning(self, a_words, result)
        self.assertGreater(checked, 290)


class SingularBackgroundTest(unittest.TestCase):

    def check_singular(self, window):
        form = covariance.form(window)
        self.assertEqual(determinant(symmetric(form.a_integers)), 0, "background is not exactly singular")
        result = solver.solve(form.a_words, form.b_words)
        for pivot in result.pivots:
            self.assertTrue(fp32.fp32_gt(pivot, fp32.POSITIVE_ZERO), "rounding left a pivot at or below zero")
        self.assertTrue(result.invalid, "valid score %r" % fp32.to_float(result.score))
        self.assertTrue(result.condition_bad)
        return form, result

    def test_equal_components(self):
        for seed in range(5):
            form, result = self.check_singular(directed.equal_components_window(random.Random(seed)))
            self.assertEqual(form.a_integers[:3], [428, 428, 428])

            # Second pivot is rounding noise and the score a large false anomaly
            self.assertLess(fp32.to_float(result.pivots[1]), 1e-4)
            self.assertGreater(fp32.to_float(result.score), 1e8)

    def test_scaled_difference(self):
        for seed in range(5):
            form, result = self.check_singular(directed.scaled_difference_window(random.Random(seed)))

            # Every pivot stays above 2^-20 of its diagonal entry
            for j in range(6):
                diagonal = fp32.to_fraction(form.a_words[covariance.product_pairs().index((j, j))])
                self.assertGreater(fp32.to_fraction(result.pivots[j]), diagonal / 2 ** 20)

    def test_centre_keeps_the_dependence(self):
        # The centre obeys the background's own linear dependence, so b has
        # no part along the null direction of A and the solution shows none;
        # only the conditioning test marks these
        for seed in range(5):
            window = [list(line) for line in directed.equal_components_window(random.Random(seed))]
            window[4][4] = (3, 3, 10, -20, 5, 7)
            form, result = self.check_singular(window)
            self.assertEqual(exact_distance(form.a_integers, form.b_integers)[0], "singular")
            self.assertFalse(result.bound_bad)

            window = [list(line) for line in directed.scaled_difference_window(random.Random(seed))]
            window[4][4] = (0, 0, 0, 30, 40, 50)
            form, result = self.check_singular(window)
            self.assertEqual(exact_distance(form.a_integers, form.b_integers)[0], "singular")
            self.assertFalse(result.bound_bad)

    def test_centre_one_unit_off(self):
        # A centre one unit off the degenerate plane has no finite distance,
        # but rounding lifts the zero eigenvalue and the error-bound test
        # passes it; the conditioning test marks it
        for seed in range(5):
            window = directed.off_plane_window(random.Random(seed))
            form, result = self.check_singular(window)
            self.assertEqual(exact_distance(form.a_integers, form.b_integers)[0], "infinite")
            self.assertFalse(result.bound_bad, "the error-bound test alone marks this background")


if __name__ == "__main__":
    unittest.main()
