#!/usr/bin/env python3
"""Pixel words for the front-end bench and the load each scoring pixel must give.

The expected A and b come from the reference model's covariance, which works
from the window definition (outer window minus guard window) and not from
running sums. Writes two files into the output folder:

stimulus.txt  one word a line: idle cycles before it, then the 64-bit word (hex)
expected.txt  one scoring pixel a line: window_seven, line_last, flags
              (last of row, first of strip, mark) and the 27 FP32 words
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from rxd_model.covariance import form  # noqa: E402
from rxd_model.stream import configuration_word, pixel_word  # noqa: E402

THRESHOLD = 0x41200000


def random_pixel(generator, spread=512):
    scores = tuple(generator.randint(-spread, spread - 1) for _ in range(6))
    return scores, int(generator.random() < 0.15)


def extreme_pixel(generator):
    # Full-scale scores, so the column, horizontal and background sums and A
    # reach the top of their widths
    if generator.random() < 0.5:
        scores = (-512,) * 6
    else:
        scores = tuple(generator.choice((-512, 511)) for _ in range(6))
    return scores, int(generator.random() < 0.15)


class Writer:
    def __init__(self, generator, gap_chance):
        self.generator = generator
        self.gap_chance = gap_chance
        self.stimulus = []
        self.expected = []

    def word(self, value):
        gap = 0
        if self.generator.random() < self.gap_chance:
            gap = self.generator.randint(1, 40)
        self.stimulus.append((gap, value))

    def strip(self, window, line_length, rows, pixel_source, partial=0):
        """A strip of full rows, then a partial row of `partial` pixels."""
        self.word(configuration_word(THRESHOLD, line_length, window))
        half = (window - 1) // 2
        image = []
        for row in range(rows + (1 if partial else 0)):
            count = line_length if row < rows else partial
            line = []
            for column in range(count):
                scores, flag = pixel_source(self.generator)
                line.append((scores, flag))
                self.word(pixel_word(scores, flag))
                if row >= window - 1 and column >= window - 1:
                    self.score(image + [line], window, half, line_length, row, column)
            image.append(line)

    def score(self, image, window, half, line_length, row, column):
        block = [image[y][column - window + 1:column + 1] for y in range(row - window + 1, row + 1)]
        covariance = form([[pixel[0] for pixel in line] for line in block])
        flags = int(column == line_length - 1)
        flags |= int(row == window - 1 and column == window - 1) << 1
        flags |= block[half][half][1] << 2
        words = covariance.a_words + covariance.b_words
        self.expected.append((int(window == 7), line_length - 1, flags, words))


def build(seed, gap_chance):
    generator = random.Random(seed)
    writer = Writer(generator, gap_chance)

    # pixel words before the first configuration word are dropped
    for _ in range(3):
        scores, flag = random_pixel(generator)
        writer.word(pixel_word(scores, flag))

    writer.strip(7, 20, 9, random_pixel)
    writer.strip(9, 20, 10, random_pixel, partial=12)
    writer.strip(9, 12, 10, extreme_pixel)
    writer.strip(7, 7, 9, random_pixel)
    writer.strip(7, 1, 3, random_pixel)
    writer.strip(9, 256, 9, random_pixel)
    writer.strip(7, 16, 8, extreme_pixel)
    return writer


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", help="folder for stimulus.txt and expected.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gaps", type=float, default=0.1, help="chance of idle cycles before a word")
    arguments = parser.parse_args()

    writer = build(arguments.seed, arguments.gaps)
    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "stimulus.txt"), "w") as stream:
        for gap, value in writer.stimulus:
            stream.write("%d %016x\n" % (gap, value))
    with open(os.path.join(arguments.output, "expected.txt"), "w") as stream:
        for window_seven, line_last, flags, words in writer.expected:
            fields = ["%d" % window_seven, "%02x" % line_last, "%d" % flags]
            fields += ["%08x" % word for word in words]
            stream.write(" ".join(fields) + "\n")
    print("%d words, %d scoring pixels" % (len(writer.stimulus), len(writer.expected)))


if __name__ == "__main__":
    main()
