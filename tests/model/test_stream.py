"""Covariance forming and the word-level stream against direct computation."""

import random
import unittest
from fractions import Fraction

from rxd_model import covariance, fp32, solver, stream

NEGATIVE_ONE = 0xBF800000


def random_pixel(generator, flag_rate=0.0):
    scores = tuple(generator.randint(-512, 511) for _ in range(6))
    return scores, 1 if generator.random() < flag_rate else 0


def strip_words(generator, line_length, window, rows, threshold, flag_rate=0.0):
    image = [[random_pixel(generator, flag_rate) for _ in range(line_length)] for _ in range(rows)]
    words = [stream.configuration_word(threshold, line_length, window)]
    for row in image:
        for scores, flag in row:
            words.append(stream.pixel_word(scores, flag))
    return image, words


def direct_score(image, row, column, window, threshold):
    """Score word of the pixel at (row, column) from a fresh window cut."""
    half = (window - 1) // 2
    cut = [[image[r][c][0] for c in range(column - window + 1, column + 1)] for r in range(row - window + 1, row + 1)]
    form = covariance.form(cut)
    result = solver.solve(form.a_words, form.b_words)
    invalid = result.invalid or image[row - half][column - half][1] == 1
    value = 0 if invalid else result.score
    anomaly = (not invalid) and fp32.fp32_gt(value, threshold)
    return value | (int(anomaly) << 32) | (int(invalid) << 33)


class CovarianceTest(unittest.TestCase):

    def test_against_biased_covariance(self):
        generator = random.Random(31)
        for window_size in (7, 9):
            window = [[random_pixel(generator)[0] for _ in range(window_size)] for _ in range(window_size)]
            form = covariance.form(window)
            half = window_size // 2
            background = [window[r][c] for r in range(window_size) for c in range(window_size)
                          if max(abs(r - half), abs(c - half)) > 1]
            count = len(background)
            self.assertEqual(form.count, window_size * window_size - 9)
            means = [Fraction(sum(p[k] for p in background), count) for k in range(6)]
            for (i, j), value in zip(covariance.product_pairs(), form.a_integers):
                spread = sum((p[i] - means[i]) * (p[j] - means[j]) for p in background)
                self.assertEqual(value, count * spread)
            for k in range(6):
                self.assertEqual(form.b_integers[k], count * (window[half][half][k] - means[k]))

    def test_guard_is_excluded(self):
        generator = random.Random(32)
        window = [[random_pixel(generator)[0] for _ in range(9)] for _ in range(9)]
        before = covariance.form(window)
        window[3][5] = (511,) * 6
        window[5][3] = (-512,) * 6
        self.assertEqual(covariance.form(window).a_integers, before.a_integers)
        window[2][4] = (511,) * 6
        self.assertNotEqual(covariance.form(window).a_integers, before.a_integers)

    def test_extreme_window_fits(self):
        generator = random.Random(33)
        window = [[tuple(generator.choice((-512, 511)) for _ in range(6)) for _ in range(9)] for _ in range(9)]
        window[4][4] = (-512,) * 6
        form = covariance.form(window)
        self.assertTrue(all(abs(value) < 2 ** 33 for value in form.a_integers))
        all_high = [[(511,) * 6 for _ in range(9)] for _ in range(9)]
        all_high[4][4] = (-512,) * 6
        self.assertEqual(covariance.form(all_high).b_integers, [72 * -512 - 72 * 511] * 6)


class WordTest(unittest.TestCase):

    def test_configuration_word(self):
        word = stream.configuration_word(0x41200000, 256, 7)
        self.assertEqual(word, (1 << 63) | (1 << 40) | (0xFF << 32) | 0x41200000)
        self.assertEqual(stream.decode_configuration(word), stream.Configuration(0x41200000, 256, 7))
        self.assertEqual(stream.configuration_word(0, 1, 9), 1 << 63)

    def test_pixel_word(self):
        word = stream.pixel_word((-512, 511, -1, 0, 1, 2), 1)
        self.assertEqual(word, (1 << 60) | (2 << 50) | (1 << 40) | (0x3FF << 20) | (0x1FF << 10) | 0x200)
        self.assertEqual(stream.decode_pixel(word), stream.Pixel((-512, 511, -1, 0, 1, 2), 1))


class StreamTest(unittest.TestCase):

    def test_every_score_position(self):
        generator = random.Random(34)
        for window, line_length, rows in ((9, 12, 11), (7, 9, 10), (7, 7, 8)):
            image, words = strip_words(generator, line_length, window, rows, 0x41A00000, flag_rate=0.05)
            scores = stream.run(words)
            expected = []
            for row in range(window - 1, rows):
                for column in range(window - 1, line_length):
                    word = direct_score(image, row, column, window, 0x41A00000)
                    word |= int(column == line_length - 1) << 34
                    word |= int(row == window - 1 and column == window - 1) << 35
                    expected.append(word)
            self.assertEqual([score.word for score in scores], expected)

    def test_short_lines_give_no_scores(self):
        generator = random.Random(35)
        _, words = strip_words(generator, 8, 9, 12, 0)
        self.assertEqual(stream.run(words), [])
        _, words = strip_words(generator, 1, 7, 12, 0)
        self.assertEqual(stream.run(words), [])
        _, words = strip_words(generator, 20, 9, 8, 0)
        self.assertEqual(stream.run(words), [])

    def test_pixels_before_configuration_are_dropped(self):
        generator = random.Random(36)
        _, words = strip_words(generator, 10, 7, 9, 0)
        stray = [stream.pixel_word(random_pixel(generator)[0]) for _ in range(13)]
        self.assertEqual([s.word for s in stream.run(stray + words)], [s.word for s in stream.run(words)])
        self.assertEqual(len(stream.run(words)), 3 * 4)

        # Enough stray words to fill a default strip past its first score
        stray = [stream.pixel_word(random_pixel(generator)[0]) for _ in range(8 * 256 + 16)]
        self.assertEqual([s.word for s in stream.run(stray + words)], [s.word for s in stream.run(words)])

    def test_configuration_in_mid_row(self):
        generator = random.Random(37)
        _, words = strip_words(generator, 10, 7, 9, 0)
        first = stream.run(words)
        _, second_words = strip_words(generator, 12, 9, 10, 0)
        second = stream.run(second_words)

        # Last row cut after column 7 keeps its scores at columns 6 and 7
        scores = stream.run(words[:-2] + second_words)
        kept = len(first) - 2
        self.assertEqual([s.word for s in scores[:kept]], [s.word for s in first[:kept]])
        self.assertEqual([(s.row, s.column) for s in scores[kept - 2:kept]], [(5, 3), (5, 4)])
        self.assertEqual([s.word for s in scores[kept:]], [s.word for s in second])
        self.assertTrue(scores[kept].first_of_strip)
        self.assertEqual(sum(s.first_of_strip for s in scores), 2)

    def test_row_start_clears_sums(self):
        # Second scoring row must not depend on the end of the first
        generator = random.Random(38)
        image, words = strip_words(generator, 20, 7, 8, 0)
        scores = stream.run(words)
        self.assertEqual(len(scores), 2 * 14)
        self.assertEqual(scores[14].word & 0xFFFFFFFF,
                         direct_score(image, 7, 6, 7, 0) & 0xFFFFFFFF)

    def test_invalid_scores_and_thresholds(self):
        generator = random.Random(39)
        image, words = strip_words(generator, 12, 7, 9, NEGATIVE_ONE, flag_rate=0.3)
        scores = stream.run(words)
        flagged = [s for s in scores if s.mark]
        self.assertTrue(flagged)
        for score in scores:
            if score.invalid:
                self.assertEqual(score.word & 0x1FFFFFFFF, 0)
            else:
                self.assertTrue(score.anomaly)
        for score in flagged:
            self.assertTrue(score.invalid)
            self.assertEqual(image[score.row][score.column][1], 1)

        # NaN threshold never flags an anomaly
        words[0] = stream.configuration_word(fp32.QUIET_NAN, 12, 7)
        self.assertFalse(any(s.anomaly for s in stream.run(words)))
        words[0] = stream.configuration_word(fp32.POSITIVE_INFINITY, 12, 7)
        self.assertFalse(any(s.anomaly for s in stream.run(words)))

    def test_mark_follows_the_revision(self):
        generator = random.Random(40)
        image, words = strip_words(generator, 9, 9, 9, 0)
        flagged_corner = stream.pixel_word(image[0][0][0], 1)
        words[1] = flagged_corner
        base = stream.run(words)
        eco = stream.run(words, revision="eco")
        self.assertFalse(base[0].mark)
        self.assertTrue(eco[0].mark)
        self.assertTrue(eco[0].invalid)


if __name__ == "__main__":
    unittest.main()
