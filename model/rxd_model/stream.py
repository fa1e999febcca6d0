"""The detector at the level of pixel words in and score words out."""

from dataclasses import dataclass

from .covariance import COMPONENTS, form
from .fp32 import POSITIVE_INFINITY, POSITIVE_ZERO, fp32_gt
from .solver import solve

CONFIGURATION_BIT = 1 << 63
FLAG_BIT = 60
SCORE_BITS = 10

ANOMALY_BIT = 32
INVALID_BIT = 33
LAST_OF_ROW_BIT = 34
FIRST_OF_STRIP_BIT = 35


@dataclass(frozen=True)
class Configuration:
    threshold: int
    line_length: int
    window: int


DEFAULT_CONFIGURATION = Configuration(threshold=POSITIVE_INFINITY, line_length=256, window=9)


@dataclass
class Pixel:
    scores: tuple
    flag: int


@dataclass
class Score:
    word: int
    row: int
    column: int
    value: int
    anomaly: bool
    invalid: bool
    arithmetic_invalid: bool
    mark: bool
    last_of_row: bool
    first_of_strip: bool
    pivots: list


def configuration_word(threshold, line_length, window):
    if not 1 <= line_length <= 256:
        raise ValueError("line length %d outside 1 to 256" % line_length)
    if window not in (7, 9):
        raise ValueError("window %d is neither 7 nor 9" % window)
    window_bit = 1 if window == 7 else 0
    return CONFIGURATION_BIT | (window_bit << 40) | ((line_length - 1) << 32) | (threshold & 0xFFFFFFFF)


def decode_configuration(word):
    window = 7 if (word >> 40) & 1 else 9
    return Configuration(threshold=word & 0xFFFFFFFF, line_length=((word >> 32) & 0xFF) + 1, window=window)


def pixel_word(scores, flag=0):
    if len(scores) != COMPONENTS:
        raise ValueError("a pixel has six scores")
    word = (flag & 1) << FLAG_BIT
    for k, value in enumerate(scores):
        if not -512 <= value <= 511:
            raise ValueError("score %d outside 10 bits signed" % value)
        word |= (value & 0x3FF) << (SCORE_BITS * k)
    return word


def decode_pixel(word):
    scores = []
    for k in range(COMPONENTS):
        field = (word >> (SCORE_BITS * k)) & 0x3FF
        if field & 0x200:
            field -= 0x400
        scores.append(field)
    return Pixel(scores=tuple(scores), flag=(word >> FLAG_BIT) & 1)


def is_configuration(word):
    return (word & CONFIGURATION_BIT) != 0


class Detector:
    """Word-level detector after rst_core_n, in the base or the ECO revision."""

    def __init__(self, revision="base"):
        if revision not in ("base", "eco"):
            raise ValueError("revision is base or eco")
        self.revision = revision
        self.configuration = DEFAULT_CONFIGURATION
        self.strip_open = False
        self.rows = {}
        self.row = 0
        self.column = 0

    def push(self, word):
        """Take one 64-bit word and return the score it gives, or None."""
        if is_configuration(word):
            self.configuration = decode_configuration(word)
            self.strip_open = True
            self.rows = {}
            self.row = 0
            self.column = 0
            return None

        # Pixel words before the first configuration word are dropped
        if not self.strip_open:
            return None

        row = self.row
        column = self.column
        self.rows.setdefault(row, [None] * self.configuration.line_length)[column] = decode_pixel(word)

        score = None
        size = self.configuration.window
        if row >= size - 1 and column >= size - 1:
            score = self._score(row, column)

        self.column += 1
        if self.column == self.configuration.line_length:
            self.column = 0
            self.row += 1
            self.rows.pop(self.row - size, None)
        return score

    def _score(self, row, column):
        configuration = self.configuration
        size = configuration.window
        half = (size - 1) // 2

        pixels = []
        for window_row in range(row - size + 1, row + 1):
            pixels.append(self.rows[window_row][column - size + 1:column + 1])
        window = [[pixel.scores for pixel in line] for line in pixels]

        # Bad-pixel mark
        if self.revision == "base":
            mark = pixels[half][half].flag == 1
        else:
            mark = any(pixel.flag == 1 for line in pixels for pixel in line)

        covariance = form(window)
        result = solve(covariance.a_words, covariance.b_words)
        invalid = result.invalid or mark

        value = POSITIVE_ZERO if invalid else result.score
        anomaly = (not invalid) and fp32_gt(value, configuration.threshold)
        last_of_row = column == configuration.line_length - 1
        first_of_strip = row == size - 1 and column == size - 1

        word = value
        word |= int(anomaly) << ANOMALY_BIT
        word |= int(invalid) << INVALID_BIT
        word |= int(last_of_row) << LAST_OF_ROW_BIT
        word |= int(first_of_strip) << FIRST_OF_STRIP_BIT

        return Score(word=word, row=row - half, column=column - half, value=value,
                     anomaly=anomaly, invalid=invalid, arithmetic_invalid=result.invalid,
                     mark=mark, last_of_row=last_of_row, first_of_strip=first_of_strip,
                     pivots=result.pivots)


def run(words, revision="base"):
    """Score records for a word sequence that starts right after rst_core_n."""
    detector = Detector(revision)
    scores = []
    for word in words:
        score = detector.push(word)
        if score is not None:
            scores.append(score)
    return scores
