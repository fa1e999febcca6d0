"""Solver scores against exact rational arithmetic, and the singular review cases."""

import random
import unittest
from fractions import Fraction

from rxd_model import covariance, directed, fp32, solver

# Relative error bound on a valid score: ERROR_FACTOR * q * 2^-24. The random
# backgrounds below were seen to stay within about 3 q 2^-24.
ERROR_FACTOR = 8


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


class ScoreAccuracyTest(unittest.TestCase):

    def test_random_backgrounds(self):
        generator = random.Random(21)
        checked = 0
        for _ in range(500):
            window = random_window(generator)
            form = covariance.form(window)
            if determinant(symmetric(form.a_integers)) == 0:
                continue
            result = solver.solve(form.a_words, form.b_words)
            self.assertFalse(result.invalid, "well-conditioned background marked invalid")
            exact = exact_score(form.a_integers, form.b_integers)
            score = fp32.to_fraction(result.score)
            quality = fp32.to_fraction(result.quality)
            bound = ERROR_FACTOR * quality * Fraction(1, 2 ** 24) * exact
            self.assertLessEqual(abs(score - exact), bound,
                                 "score %r exact %r q %r" % (float(score), float(exact), float(quality)))
            checked += 1
        self.assertGreater(checked, 450)

    def test_operation_count(self):
        form = covariance.form(random_window(random.Random(22)))
        self.assertEqual(solver.solve(form.a_words, form.b_words).operations, 118)

    def test_zero_deviation(self):
        form = covariance.form(directed.mean_centre_window(random.Random(23)))
        self.assertEqual(form.b_integers, [0] * 6)
        result = solver.solve(form.a_words, form.b_words)
        self.assertFalse(result.invalid)
        self.assertEqual(result.score, fp32.POSITIVE_ZERO)


class SingularBackgroundTest(unittest.TestCase):

    def check_singular(self, window):
        form = covariance.form(window)
        self.assertEqual(determinant(symmetric(form.a_integers)), 0, "background is not exactly singular")
        result = solver.solve(form.a_words, form.b_words)
        for pivot in result.pivots:
            self.assertTrue(fp32.fp32_gt(pivot, fp32.POSITIVE_ZERO), "rounding left a pivot at or below zero")
        self.assertFalse(fp32.fp32_lt(result.quality, solver.QUALITY_LIMIT))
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
