"""Solver scores against exact rational arithmetic, and the solver's marks."""

import math
import random
import unittest
from fractions import Fraction

from rxd_model import covariance, directed, fp32, solver

# Accuracy of a valid score, relative to the exact b' inverse(A) b
ACCURACY = Fraction(1, 2 ** 8)

# A valid score has m^2 <= 2^11 * s, m = sum of sqrt(A[i][i]) * |x[i]|
BOUND = 2 ** 11
RATIO_GUARD = 2 ** 13

# Log tables of the error-bound test, in 1/32 of a binary order
LOG_UP = (2, 3, 5, 6, 7, 8, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 26, 27, 28, 29, 30,
          30, 31, 32, 32)
LOG_DOWN = (0, 1, 2, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 25, 26, 27, 28,
            29, 29, 30, 31)
LOG_ADD = (32, 31, 29, 27, 25, 24, 22, 21, 19, 18, 17, 16, 14, 13, 13, 12, 11, 10, 9, 9, 8, 7, 7, 6, 6, 6, 5, 5, 4, 4,
           4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1)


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


def smallest_correlation_eigenvalue(form):
    return directed.correlation_eigenvalues(form.a_integers)[0]


class ScoreAccuracyTest(unittest.TestCase):

    def check_marks(self, form, result):
        """The invalid mark is exactly the pivot test, the ratio guard, the error-bound test or a score that is not finite."""
        pivot_bad = any((pivot >> 23) & 0xFF == 0 or not fp32.fp32_gt(pivot, fp32.POSITIVE_ZERO)
                        for pivot in result.pivots)
        self.assertEqual(result.pivot_bad, pivot_bad)
        self.assertEqual(result.invalid, pivot_bad or result.ratio_bad or result.bound_bad
                         or not fp32.is_finite(result.score),
                         "invalid without a failed test, or a failed test without the mark")
        if not pivot_bad:
            # The guard's logs read A[j][j] / d[j] within a tenth of a binary order
            ratio = max(fp32.to_float(form.a_words[covariance.product_pairs().index((j, j))])
                        / fp32.to_float(result.pivots[j]) for j in range(6))
            if result.ratio_bad:
                self.assertGreater(ratio, RATIO_GUARD / 2 ** 0.2, "ratio guard failed at %g" % ratio)
            else:
                self.assertLess(ratio, RATIO_GUARD, "ratio guard passed at %g" % ratio)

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
        """Score a window; a valid score must be within ACCURACY of exact, an invalid one must fail a test."""
        form = covariance.form(window)
        result = solver.solve(form.a_words, form.b_words)
        self.check_marks(form, result)
        if determinant(symmetric(form.a_integers)) == 0:
            self.assertTrue(result.invalid, "exactly singular background, valid score %r, b %r"
                            % (fp32.to_float(result.score), form.b_integers))
            self.check_bound(form, result)
            return form, result, None
        exact = exact_score(form.a_integers, form.b_integers)
        if not result.invalid:
            error = abs(fp32.to_fraction(result.score) - exact)
            self.assertTrue(error <= ACCURACY * exact, "valid score %r, exact %r, relative error %g" % (
                fp32.to_float(result.score), float(exact), float(error / exact) if exact else float(error)))
        self.check_bound(form, result)
        return form, result, relative_error(result, exact)

    def test_log_tables(self):
        self.assertEqual(solver.LOG_UP, LOG_UP)
        self.assertEqual(solver.LOG_DOWN, LOG_DOWN)
        self.assertEqual(solver.LOG_ADD, LOG_ADD)

        # Exponent biases of 2N and of log_down(s), then the 11 binary orders of the bound
        self.assertEqual(solver.NORM_LIMIT, 2 * (32 + 16) * 127 - 32 * 127 + 32 * 11)

    def test_random_backgrounds(self):
        generator = random.Random(21)
        valid = 0
        for _ in range(500):
            window = random_window(generator)
            form = covariance.form(window)
            if determinant(symmetric(form.a_integers)) == 0:
                continue
            _, result, _ = self.check_window(window)
            valid += not result.invalid
        self.assertGreater(valid, 450)

    def test_one_weak_direction(self):
        # Scores on both sides of the bound; about 180 of the invalid ones
        # miss the exact value by more than the accuracy
        generator = random.Random(24)
        valid = invalid = missed = 0
        for _ in range(600):
            _, result, error = self.check_window(pair_window(generator))
            valid += not result.invalid
            invalid += result.invalid
            missed += result.invalid and error is not None and error > ACCURACY
        self.assertGreater(valid, 60)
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
            window = weak_centre(generator, chain_background(generator, size), weak_share)
            form, result, error = self.check_window(window)
            valid[size] += not result.invalid
            invalid[size] += result.invalid
            weak += smallest_correlation_eigenvalue(form) < 1e-6
            missed += result.invalid and error is not None and error > ACCURACY

        # The hard regime: about 190 backgrounds with a smallest correlation
        # eigenvalue below 1e-6, and about 420 scores that would miss the
        # accuracy had they been valid
        for size in (7, 9):
            self.assertGreater(valid[size], 90)
            self.assertGreater(invalid[size], 550)
        self.assertGreater(weak, 150)
        self.assertGreater(missed, 350)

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
        # FP32 gives a score about 20% low, and the error-bound test marks it
        for case, score in ((directed.NEAR_SINGULAR_9, 0x458B0A7F), (directed.NEAR_SINGULAR_7, 0x46BE6E91)):
            form, result = self.solve_window(directed.guarded_window(*case))
            self.assertEqual(result.score, score)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertGreater(abs(fp32.to_fraction(result.score) - exact), exact / 8)
            self.assertGreater(exact_ratios(form.a_integers)[1], 10 ** 6)
            self.assertFalse(result.pivot_bad)
            self.assertTrue(result.bound_bad)
            self.assertTrue(result.invalid)

    def test_material_boundary(self):
        # Several moderately weak directions, solved to about 2e-6
        for case in (directed.BOUNDARY_9, directed.BOUNDARY_7):
            form, result = self.solve_window(directed.guarded_window(*case))
            self.assertFalse(result.invalid)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertLess(abs(fp32.to_fraction(result.score) - exact), exact * Fraction(1, 2 ** 18))

    def test_chain_windows(self):
        # Every ratio of the pivots stays small, yet the smallest correlation
        # eigenvalue is far smaller and FP32 misses the exact score by more
        # than the accuracy; the error-bound test marks each one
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
            if max(exact_ratios(form.a_integers)) < RATIO_GUARD / 2:
                # well inside the guard, so only the error-bound test sees it
                self.assertFalse(result.ratio_bad)
            self.assertTrue(result.bound_bad)
            self.assertTrue(fp32.is_finite(result.score))

    def test_chain_background(self):
        # The chain window that the ratio test passed 3.1% from the exact score
        form, result = self.solve_window(directed.chain_window())
        exact = exact_score(form.a_integers, form.b_integers)
        self.assertGreater(relative_error(result, exact), 4 * ACCURACY)
        self.assertTrue(result.invalid)
        self.assertTrue(result.bound_bad)

    def test_bound_windows(self):
        # The centre mixes the strongest and the weakest direction of a
        # background with one weak direction, bisected to the edge of the test
        generator = random.Random(25)
        for pair in range(1, 6):
            for size in (9, 7):
                inside, outside = directed.bound_windows(directed.weak_pair_window(generator, size, pair, 8))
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


class SingularBackgroundTest(unittest.TestCase):

    def check_singular(self, window):
        form = covariance.form(window)
        self.assertEqual(determinant(symmetric(form.a_integers)), 0, "background is not exactly singular")
        result = solver.solve(form.a_words, form.b_words)
        for pivot in result.pivots:
            self.assertTrue(fp32.fp32_gt(pivot, fp32.POSITIVE_ZERO), "rounding left a pivot at or below zero")
        self.assertTrue(result.invalid, "valid score %r" % fp32.to_float(result.score))
        self.assertTrue(result.ratio_bad or result.bound_bad)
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
        # only the ratio guard marks these
        for seed in range(5):
            window = [list(line) for line in directed.equal_components_window(random.Random(seed))]
            window[4][4] = (3, 3, 10, -20, 5, 7)
            form, result = self.check_singular(window)
            self.assertTrue(result.ratio_bad)

            window = [list(line) for line in directed.scaled_difference_window(random.Random(seed))]
            window[4][4] = (0, 0, 0, 30, 40, 50)
            form, result = self.check_singular(window)
            self.assertTrue(result.ratio_bad)

    def test_centre_one_unit_off(self):
        # A centre one unit off the degenerate plane has no finite distance,
        # but rounding lifts the zero eigenvalue and the error-bound test
        # passes it; the ratio guard marks it
        for seed in range(5):
            window = directed.off_plane_window(random.Random(seed))
            form, result = self.check_singular(window)
            self.assertFalse(result.bound_bad, "the error-bound test alone marks this background")
            self.assertTrue(result.ratio_bad)


if __name__ == "__main__":
    unittest.main()
