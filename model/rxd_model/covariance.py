"""Exact integer A and b of one window, and their FP32 words."""

from dataclasses import dataclass

from .fp32 import int_to_fp32

COMPONENTS = 6
A_BITS = 34
B_BITS = 18
LINEAR_SUM_BITS = 17
PRODUCT_SUM_BITS = 26


@dataclass
class Covariance:
    count: int
    background_sum: list
    background_products: list
    a_integers: list
    b_integers: list
    a_words: list
    b_words: list


def product_pairs():
    """(i, j) with i >= j in lower-triangle row order, product index k."""
    return [(i, j) for i in range(COMPONENTS) for j in range(i + 1)]


def _check_signed(value, bits, name):
    limit = 1 << (bits - 1)
    if value < -limit or value >= limit:
        raise OverflowError("%s = %d does not fit %d bits signed" % (name, value, bits))


def background_positions(size):
    """Window offsets (row, column) of the background: outer window minus guard."""
    half = (size - 1) // 2
    positions = []
    for row in range(size):
        for column in range(size):
            if abs(row - half) <= 1 and abs(column - half) <= 1:
                continue
            positions.append((row, column))
    return positions


def form(window):
    """A and b of a square window of pixels, window[row][column] = six scores."""
    size = len(window)
    half = (size - 1) // 2
    centre = window[half][half]
    pairs = product_pairs()

    positions = background_positions(size)
    count = len(positions)
    sums = [0] * COMPONENTS
    products = [0] * len(pairs)
    for row, column in positions:
        pixel = window[row][column]
        for k in range(COMPONENTS):
            sums[k] += pixel[k]
        for index, (i, j) in enumerate(pairs):
            products[index] += pixel[i] * pixel[j]

    for k in range(COMPONENTS):
        _check_signed(sums[k], LINEAR_SUM_BITS, "Sb[%d]" % k)
    for index in range(len(pairs)):
        _check_signed(products[index], PRODUCT_SUM_BITS, "Qb[%d]" % index)

    a_integers = []
    for index, (i, j) in enumerate(pairs):
        value = count * products[index] - sums[i] * sums[j]
        _check_signed(value, A_BITS, "A[%d][%d]" % (i, j))
        a_integers.append(value)

    b_integers = []
    for k in range(COMPONENTS):
        value = count * centre[k] - sums[k]
        _check_signed(value, B_BITS, "b[%d]" % k)
        b_integers.append(value)

    return Covariance(
        count=count,
        background_sum=sums,
        background_products=products,
        a_integers=a_integers,
        b_integers=b_integers,
        a_words=[int_to_fp32(value) for value in a_integers],
        b_words=[int_to_fp32(value) for value in b_integers],
    )
