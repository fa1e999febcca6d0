"""Solver scores against exact rational arithmetic, and the solver's marks."""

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

# A valid score has a lower bound of 2^-14 on the smallest eigenvalue of the
# factors' correlation matrix, which puts that of A above 2^-14 - 114u
CONDITION_FLOOR = Fraction(1, 2 ** 14)
UNIT_ROUNDOFF = Fraction(1, 2 ** 24)
CERTIFIED_FLOOR = CONDITION_FLOOR - 114 * UNIT_ROUNDOFF

# A column sum of the conditioning test may overstate 32 * log2 of the exact
# sum of its terms by the rounding of each term's four logs, three up and one
# down, and by the rounding of each log-add after the first term
TERM_SLACK = 9
ADD_SLACK = Fraction(5, 2)

# The logs may overstate the conditioning test's value by this many units:
# 16.2 for the pivots' ratios and 79.2 for the five columns' logs
CONDITION_SLACK = 96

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


def power_at_least(units, value):
    """Whether 2^(units / 32) >= value exactly, for a whole or half number of units and a positive value."""
    return Fraction(2) ** int(2 * units) >= Fraction(value) ** 64


def column_terms(form, result, j):
    """L[i][j]^2 * A[j][j] / A[i][i] of the words of column j that the conditioning test takes, exactly."""
    terms = []
    for i in range(j + 1, 6):
        word = result.lower[i][j]
        if fp32.exponent_of(word) != 0:
            terms.append(fp32.to_fraction(word) ** 2 * fp32.to_fraction(diagonal_word(form, j))
                         / fp32.to_fraction(diagonal_word(form, i)))
    return terms


def row_order_sum(form, result, j):
    """Column j's sum as the specification forms it: each term's logs, log-added in row order from the first."""
    total = None
    for i in range(j + 1, 6):
        word = result.lower[i][j]
        if fp32.exponent_of(word) in (0, 0xFF):
            continue
        units = (2 * solver.log_up(word) + solver.log_up(diagonal_word(form, j))
                 - solver.log_down(diagonal_word(form, i)) - 2 * 32 * 127)
        total = units if total is None else solver.log_add(total, units)
    return total


def condition_value(form, result):
    """32 * log2 of the reciprocal of the conditioning test's bound, from the solver's words in floats.

    The bound is 1 / (sum of A[j][j] / d[j] * product over columns j of
    (1 + sum over i > j of L[i][j]^2 * A[j][j] / A[i][i])).
    """
    diagonal = [fp32.to_float(diagonal_word(form, j)) for j in range(6)]
    ratios = sum(diagonal[j] / fp32.to_float(result.pivots[j]) for j in range(6))
    value = 32 * math.log2(ratios)
    for j in range(5):
        total = sum(fp32.to_float(result.lower[i][j]) ** 2 * diagonal[j] / diagonal[i] for i in range(j + 1, 6))
        value += 32 * math.log2(1 + total)
    return value


def ratio_guard_invalid(form, result):
    """The mark with a guard on each pivot ratio in place of the conditioning test."""
    guard = any(solver.log_up(diagonal_word(form, j)) - solver.log_down(result.pivots[j]) > RATIO_GUARD_LIMIT
                for j in range(6))
    return result.pivot_bad or guard or result.bound_bad or not fp32.is_finite(result.score)


def smallest_correlation_eigenvalue(form):
    return directed.correlation_eigenvalues(form.a_integers)[0]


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
            self.assertTrue(result.condition_bad, "an infinite L word passed the conditioning test")
            return
        if pivot_bad:
            return
        if result.column_log == solver.COLUMN_LOG_LIMIT:
            self.assertTrue(result.condition_bad, "the column log stopped at its limit and passed")
            return

        # Each part is an upper bound of the exact value of the words, in 1/32
        # of a binary order, and not far above it
        diagonal = [fp32.to_fraction(diagonal_word(form, j)) for j in range(6)]
        ratios = sum(diagonal[j] / fp32.to_fraction(result.pivots[j]) for j in range(6))
        self.assertGreaterEqual(2 ** result.ratio_log, ratios ** 32, "ratio_log %d" % result.ratio_log)
        self.assertLess(2 ** (result.ratio_log - 20), ratios ** 32, "ratio_log %d" % result.ratio_log)
        product = Fraction(1)
        slack = 0
        for j in range(5):
            terms = column_terms(form, result, j)
            units = result.column_sums[j]
            if not terms:
                self.assertIsNone(units, "column %d has no term" % j)
                continue
            total = sum(terms)
            self.assertTrue(power_at_least(units, total), "column %d sum %d below its terms" % (j, units))
            excess = TERM_SLACK + ADD_SLACK * (len(terms) - 1)
            self.assertFalse(power_at_least(units - excess, total), "column %d sum %d too far above its %d terms"
                             % (j, units, len(terms)))
            product *= 1 + total
            slack += excess + ADD_SLACK
        self.assertTrue(power_at_least(result.column_log, product), "column_log %d" % result.column_log)
        self.assertFalse(power_at_least(result.column_log - slack, product), "column_log %d" % result.column_log)

        # The lane log-adds each column's terms in row order, the first term
        # setting the sum, and stops the column log at its limit
        for j in range(5):
            self.assertEqual(result.column_sums[j], row_order_sum(form, result, j), "column %d" % j)
        self.assertEqual(result.column_log, min(sum(solver.log_add(0, units) for units in result.column_sums
                                                    if units is not None), solver.COLUMN_LOG_LIMIT))

        # The logs only ever overstate the value, by less than the slack
        value = condition_value(form, result)
        if result.condition_bad:
            self.assertGreater(value, solver.CONDITION_LIMIT - CONDITION_SLACK,
                               "conditioning test failed at %.1f units" % value)
        else:
            self.assertLessEqual(value, solver.CONDITION_LIMIT + 1e-6, "conditioning test passed at %.1f units" % value)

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

        self.assertEqual(solver.CONDITION_LIMIT, 14 * 32)
        self.assertGreater(solver.COLUMN_LOG_LIMIT, solver.CONDITION_LIMIT)

    def test_condition_slack(self):
        # The slacks of the column sums and of the whole test follow from the
        # tables: a rounded-up log overstates its word by at most up, a
        # rounded-down one understates it by at most down, and a log-add
        # overstates the log of the sum by at most add
        up = max(LOG_UP[k] - 32 * math.log2(1 + k / 32) for k in range(32))
        down = max(32 * math.log2(1 + (k + 1) / 32) - LOG_DOWN[k] for k in range(32))
        add = max(LOG_ADD[min(gap >> 2, 63)] - 32 * math.log2(1 + 2 ** (-gap / 32)) for gap in range(4 * 64 + 64))
        term = 3 * up + down
        self.assertLess(term, TERM_SLACK)
        self.assertLess(add, ADD_SLACK)

        # Five ratios after the first, then columns of five to one terms,
        # each closed by log_add(0, sum)
        ratios = up + down + 5 * add
        columns = sum(term + terms * add for terms in range(1, 6))
        self.assertLess(ratios, 20)
        self.assertLess(ratios + columns, CONDITION_SLACK)

    def test_column_log_limit(self):
        # L[1][0] = 2^20 on unit diagonal words gives a column sum of 2^40,
        # six units of rounding above it, whose log stops at the limit and
        # fails the test
        a_words = [fp32.ONE if i == j else fp32.POSITIVE_ZERO for i, j in covariance.product_pairs()]
        a_words[solver.lower_index(1, 0)] = fp32.from_float(2.0 ** 20)
        result = solver.solve(a_words, [fp32.ONE] * 6)
        self.assertEqual(result.column_sums[0], 40 * 32 + 6)
        self.assertEqual(result.column_sums[1:], [None] * 4)
        self.assertEqual(result.column_log, solver.COLUMN_LOG_LIMIT)
        self.assertTrue(result.condition_bad)

        # Unit words have no term at all and pass
        a_words[solver.lower_index(1, 0)] = fp32.POSITIVE_ZERO
        result = solver.solve(a_words, [fp32.ONE] * 6)
        self.assertEqual(result.column_sums, [None] * 5)
        self.assertEqual(result.column_log, 0)
        self.assertFalse(result.condition_bad)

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
        self.assertGreater(valid, 40)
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
        # accuracy had they been valid. About 25 of the 9x9 scores and 11 of
        # the 7x7 ones are valid
        self.assertGreater(valid[9], 18)
        self.assertGreater(valid[7], 8)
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

    def test_material_boundary(self):
        # Several moderately weak directions, solved to about 2e-6; they pass
        # the conditioning test by about 2.1 and 0.75 binary orders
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
        # good scores to hold every valid one within the accuracy
        generator = random.Random(27)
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
                self.assertTrue(0 < margin <= 32, margin)
                self.assertTrue(result.invalid)
                self.assertTrue(result.condition_bad)
                self.assertFalse(result.bound_bad)
                self.assertFalse(result.pivot_bad)
                kind, exact = exact_distance(form.a_integers, form.b_integers)
                self.assertEqual(kind, "finite")
                self.assertLessEqual(relative_error(result, exact), ACCURACY)


class ConditioningBoundTest(unittest.TestCase):

    def test_lower_bound(self):
        # 2^(-(ratio_log + column_log) / 32) is below the smallest eigenvalue
        # of C = inverse(S) L D L' inverse(S), where S^2 holds the diagonal
        # words of A and L and D are the solver's words. Exactly: L D L' less
        # a bound rounded up times S^2 is positive definite. Where the test
        # passes, A less (2^-14 - 114u) S^2 is positive definite as well, so
        # the exact A is not singular
        generator = random.Random(28)
        def chain(generator):
            return weak_centre(generator, chain_background(generator, generator.choice((7, 9))), None)

        sources = (random_window, pair_window, chain, directed.chain_family_window)
        checked = certified = 0
        for index in range(600):
            form = covariance.form(sources[index % 4](generator))
            result = solver.solve(form.a_words, form.b_words)
            if result.pivot_bad or lower_infinite(result) or result.column_log == solver.COLUMN_LOG_LIMIT:
                self.assertTrue(result.invalid)
                continue

            units = result.ratio_log + result.column_log
            bound = Fraction(2.0 ** (-units / 32)) * (1 + Fraction(1, 2 ** 40))
            diagonal = [fp32.to_fraction(diagonal_word(form, j)) for j in range(6)]
            pivots = [fp32.to_fraction(pivot) for pivot in result.pivots]
            lower = [[Fraction(1) if i == j else Fraction(0) for j in range(6)] for i in range(6)]
            for i in range(6):
                for j in range(i):
                    if fp32.exponent_of(result.lower[i][j]) != 0:
                        lower[i][j] = fp32.to_fraction(result.lower[i][j])
            product = [[sum(lower[i][k] * pivots[k] * lower[j][k] for k in range(6)) for j in range(6)]
                       for i in range(6)]
            shifted = [[product[i][j] - (bound * diagonal[i] if i == j else 0) for j in range(6)] for i in range(6)]
            self.assertTrue(positive_definite(shifted), "bound 2^(-%d / 32) above the smallest eigenvalue" % units)
            checked += 1

            if not result.condition_bad:
                matrix = symmetric(form.a_integers)
                shifted = [[matrix[i][j] - (CERTIFIED_FLOOR * diagonal[i] if i == j else 0) for j in range(6)]
                           for i in range(6)]
                self.assertTrue(positive_definite(shifted), "A not certified")
                certified += 1
        self.assertGreater(checked, 400)
        self.assertGreater(certified, 120)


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
