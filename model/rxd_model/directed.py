"""Directed 9x9 windows whose background is exactly singular."""

from .covariance import background_positions

SIZE = 9
HALF = 4


def _random_window(generator, spread):
    return [[[generator.randint(-spread, spread) for _ in range(6)] for _ in range(SIZE)] for _ in range(SIZE)]


def _frozen(window):
    return [[tuple(pixel) for pixel in row] for row in window]


def equal_components_window(generator):
    """Components 0 and 1 equal in the background: four pixels at +1, two at -1, the rest 0.

    The other components are independent. The guard pixels are random in every
    component, so a window that wrongly kept them would not be singular.
    """
    window = _random_window(generator, 200)
    values = [1] * 4 + [-1] * 2
    positions = background_positions(SIZE)
    values += [0] * (len(positions) - len(values))
    generator.shuffle(values)
    for (row, column), value in zip(positions, values):
        window[row][column][0] = value
        window[row][column][1] = value
    window[HALF][HALF] = [0, 1, 0, 0, 0, 0]
    return _frozen(window)


def scaled_difference_window(generator):
    """x0 = 501*s, x1 = x0 + e, x2 = 500*e in the background, so x2 = 500*(x1 - x0).

    s and e are +1 or -1, each of the four pairs on 18 of the 72 pixels, so
    both are balanced and uncorrelated. The centre is (0, 0, 500, 0, 0, 0).
    """
    window = _random_window(generator, 300)
    pairs = [(1, 1), (1, -1), (-1, 1), (-1, -1)] * 18
    generator.shuffle(pairs)
    for (row, column), (s, e) in zip(background_positions(SIZE), pairs):
        window[row][column][0] = 501 * s
        window[row][column][1] = 501 * s + e
        window[row][column][2] = 500 * e
    window[HALF][HALF] = [0, 0, 500, 0, 0, 0]
    return _frozen(window)


def mean_centre_window(generator):
    """Background in mirrored pairs about an integer mean, centre at the mean, so b = 0."""
    window = _random_window(generator, 300)
    positions = background_positions(SIZE)
    mean = [generator.randint(-100, 100) for _ in range(6)]
    half_count = len(positions) // 2
    for (row, column), (mirror_row, mirror_column) in zip(positions[:half_count], positions[half_count:]):
        for k in range(6):
            window[mirror_row][mirror_column][k] = 2 * mean[k] - window[row][column][k]
    window[HALF][HALF] = mean
    return _frozen(window)


def nearly_equal_window(generator, spread):
    """Components 0 and 1 equal in the background but for +1 on one pixel, so q is large."""
    window = _random_window(generator, 300)
    positions = background_positions(SIZE)
    odd_one = generator.randrange(len(positions))
    for index, (row, column) in enumerate(positions):
        value = generator.randint(-spread, spread)
        window[row][column][0] = value
        window[row][column][1] = value + (1 if index == odd_one else 0)
    window[HALF][HALF][0] = generator.randint(-spread, spread)
    window[HALF][HALF][1] = window[HALF][HALF][0] + generator.choice((-1, 1))
    return _frozen(window)
