"""Solver scores against exact rational arithmetic, and the conditioning mark."""

import random
import unittest
from fractions import Fraction

from rxd_model import covariance, directed, fp32, solver

# Accuracy of a valid score, relative to the exact b' inverse(A) b
ACCURACY = Fraction(1, 2 ** 8)
RATIO_LIMIT = 2 ** 13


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
    """One weak direction: two components that differ by a small step, the ratio anywhere from 1 to 2^24."""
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


def chain_window():
    """Each component partly cancels the ones before it (a Kahan matrix) and keeps a fresh half of its own."""
    generator = random.Random(38)
    positions = covariance.background_positions(9)
    latent = [[generator.choice((-1, 1)) for _ in positions] for _ in range(6)]
    components = []
    for j in range(6):
        values = [0.5 ** j * latent[j][p] - sum(0.95 * 0.5 ** i * latent[i][p] for i in range(j))
                  for p in range(len(positions))]
        top = max(abs(value) for value in values)
        components.append([round(value * 500 / top) for value in values])
    window = [[tuple(generator.randint(-50, 50) for _ in range(6)) for _ in range(9)] for _ in range(9)]
    for p, (row, column) in enumerate(positions):
        window[row][column] = tuple(components[j][p] for j in range(6))
    window[4][4] = (-285, -328, -140, -247, -273, -17)
    return window


def computed_ratios(result):
    return [fp32.to_float(value) for value in result.ratios]


class ScoreAccuracyTest(unittest.TestCase):

    def check_window(self, window):
        """Score a window; a valid score must meet the accuracy, an invalid one a broken test."""
        form = covariance.form(window)
        result = solver.solve(form.a_words, form.b_words)
        ratios = computed_ratios(result)
        if result.invalid:
            pivot_bad = any((pivot >> 23) & 0xFF == 0 or not fp32.fp32_gt(pivot, fp32.POSITIVE_ZERO)
                            for pivot in result.pivots)
            self.assertTrue(pivot_bad or max(ratios) >= RATIO_LIMIT or not fp32.is_finite(result.score),
                            "invalid with every ratio below the limit: %r" % ratios)
            return form, result, None
        self.assertLess(max(ratios), RATIO_LIMIT)
        exact = exact_score(form.a_integers, form.b_integers)
        error = abs(fp32.to_fraction(result.score) - exact)
        self.assertLessEqual(error, ACCURACY * exact,
                             "score %r exact %r ratios %r" % (fp32.to_float(result.score), float(exact), ratios))
        return form, result, error / exact if exact else Fraction(0)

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
        # Scores across the whole range of the ratio, on both sides of the limit
        generator = random.Random(24)
        valid = invalid = 0
        for _ in range(600):
            _, result, _ = self.check_window(pair_window(generator))
            valid += not result.invalid
            invalid += result.invalid
        self.assertGreater(valid, 150)
        self.assertGreater(invalid, 300)

    def test_operation_count(self):
        form = covariance.form(random_window(random.Random(22)))
        self.assertEqual(solver.solve(form.a_words, form.b_words).operations, 113)

    def test_zero_deviation(self):
        form = covariance.form(directed.mean_centre_window(random.Random(23)))
        self.assertEqual(form.b_integers, [0] * 6)
        result = solver.solve(form.a_words, form.b_words)
        self.assertFalse(result.invalid)
        self.assertEqual(result.score, fp32.POSITIVE_ZERO)


class ConditioningMarkTest(unittest.TestCase):

    def solve_window(self, case):
        form = covariance.form(directed.guarded_window(*case))
        return form, solver.solve(form.a_words, form.b_words)

    def test_near_singular(self):
        # FP32 gives a score about 20% low; the ratio of the second pivot marks it
        for case, score in ((directed.NEAR_SINGULAR_9, 0x458B0A7F), (directed.NEAR_SINGULAR_7, 0x46BE6E91)):
            form, result = self.solve_window(case)
            self.assertEqual(result.score, score)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertGreater(abs(fp32.to_fraction(result.score) - exact), exact / 8)
            self.assertGreater(exact_ratios(form.a_integers)[1], 10 ** 6)
            self.assertGreaterEqual(computed_ratios(result)[1], RATIO_LIMIT)
            self.assertTrue(result.invalid)

    def test_material_boundary(self):
        # Several moderately weak directions, each ratio below 200, solved to about 2e-6
        for case in (directed.BOUNDARY_9, directed.BOUNDARY_7):
            form, result = self.solve_window(case)
            self.assertFalse(result.invalid)
            exact = exact_score(form.a_integers, form.b_integers)
            self.assertLess(abs(fp32.to_fraction(result.score) - exact), exact * Fraction(1, 2 ** 18))
            self.assertLess(max(computed_ratios(result)), 200)

    def test_bound_windows(self):
        generator = random.Random(25)
        for pair in range(1, 6):
            for size in (9, 7):
                window = directed.ratio_band_window(generator, size, pair, RATIO_LIMIT // 2)
                form = covariance.form(window)
                result = solver.solve(form.a_words, form.b_words)
                self.assertFalse(result.invalid)
                exact = exact_score(form.a_integers, form.b_integers)
                self.assertLessEqual(abs(fp32.to_fraction(result.score) - exact), ACCURACY * exact)

                window = directed.ratio_band_window(generator, size, pair, RATIO_LIMIT)
                form = covariance.form(window)
                result = solver.solve(form.a_words, form.b_words)
                self.assertTrue(result.invalid)
                self.assertLess(computed_ratios(result)[pair], 2 * RATIO_LIMIT)

    def test_chain_background(self):
        # The limit of the test: every ratio stays small, but the smallest
        # eigenvalue does not, and the valid score misses the accuracy
        form = covariance.form(chain_window())
        result = solver.solve(form.a_words, form.b_words)
        self.assertFalse(result.invalid)
        self.assertLess(max(computed_ratios(result)), 2 ** 11)
        exact = exact_score(form.a_integers, form.b_integers)
        self.assertGreater(abs(fp32.to_fraction(result.score) - exact), 4 * ACCURACY * exact)


class SingularBackgroundTest(unittest.TestCase):

    def check_singular(self, window):
        form = covariance.form(window)
        self.assertEqual(determinant(symmetric(form.a_integers)), 0, "background is not exactly singular")
        result = solver.solve(form.a_words, form.b_words)
        for pivot in result.pivots:
            self.assertTrue(fp32.fp32_gt(pivot, fp32.POSITIVE_ZERO), "rounding left a pivot at or below zero")
        self.assertGreaterEqual(max(computed_ratios(result)), RATIO_LIMIT)
        self.assertTrue(result.invalid)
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


if __name__ == "__main__":
    unittest.main()
