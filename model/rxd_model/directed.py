"""Directed windows: exactly singular backgrounds and windows across the conditioning bound."""

import math
import random

from .covariance import background_positions, form, product_pairs
from .solver import CONDITION_LIMIT, NORM_LIMIT, log_down, solve

SIZE = 9
HALF = 4


def _random_window_of(generator, size, spread):
    return [[[generator.randint(-spread, spread) for _ in range(6)] for _ in range(size)] for _ in range(size)]


def _random_window(generator, spread):
    return _random_window_of(generator, SIZE, spread)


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


def off_plane_window(generator):
    """The background of scaled_difference_window with the centre one unit off its plane.

    x2 - 500*(x1 - x0) is -1 at the centre (0, 1, 499, 500, -500, 500), so the
    exact distance is infinite.
    """
    window = [list(line) for line in scaled_difference_window(generator)]
    window[HALF][HALF] = (0, 1, 499, 500, -500, 500)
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


def guarded_window(size, centre, pixels):
    """Square window whose 3x3 guard pixels equal the centre, the other pixels in row order."""
    half = (size - 1) // 2
    remaining = iter(pixels)
    window = []
    for row in range(size):
        line = []
        for column in range(size):
            if abs(row - half) <= 1 and abs(column - half) <= 1:
                line.append(tuple(centre))
            else:
                line.append(tuple(next(remaining)))
        window.append(line)
    return window


def chain_window():
    """Each component partly cancels the ones before it (a Kahan matrix) and keeps a fresh half of its own."""
    generator = random.Random(38)
    positions = background_positions(SIZE)
    latent = [[generator.choice((-1, 1)) for _ in positions] for _ in range(6)]
    components = []
    for j in range(6):
        values = [0.5 ** j * latent[j][p] - sum(0.95 * 0.5 ** i * latent[i][p] for i in range(j))
                  for p in range(len(positions))]
        top = max(abs(value) for value in values)
        components.append([round(value * 500 / top) for value in values])
    window = [[tuple(generator.randint(-50, 50) for _ in range(6)) for _ in range(SIZE)] for _ in range(SIZE)]
    for p, (row, column) in enumerate(positions):
        window[row][column] = tuple(components[j][p] for j in range(6))
    window[HALF][HALF] = (-285, -328, -140, -247, -273, -17)
    return window


def weak_pair_window(generator, size, pair, step):
    """Components pair - 1 and pair equal in the background but for a random step of at most step."""
    window = _random_window_of(generator, size, 300)
    for row, column in background_positions(size):
        pixel = window[row][column]
        pixel[pair] = pixel[pair - 1] + generator.randint(-step, step)
    return _frozen(window)


def _clip(value):
    return max(-512, min(511, value))


def material_edge_window(generator, size, sigma):
    """A background across the edge of two materials, and a centre near the first.

    Two points are drawn uniformly in +-150 in each component. The first half
    of the background pixels, in row order, lie near the first point and the
    rest near the second, each component with Gaussian noise of sigma,
    rounded; the centre lies near the first point with noise of 3 sigma, and
    the guard pixels carry the centre's values.
    """
    first = [generator.uniform(-150, 150) for _ in range(6)]
    second = [generator.uniform(-150, 150) for _ in range(6)]
    positions = background_positions(size)
    pixels = []
    for index in range(len(positions)):
        point = first if index < len(positions) // 2 else second
        pixels.append(tuple(_clip(round(value + generator.gauss(0, sigma))) for value in point))
    centre = tuple(_clip(round(value + generator.gauss(0, 3 * sigma))) for value in first)
    return guarded_window(size, centre, pixels)


def chain_family_window(generator):
    """A chain in which each component amplifies the fresh part of the one before, and independent components.

    The chain has 3 to 6 components. Component 0 is uniform in +-R, with R
    from 200 to 511, component 1 is component 0 plus a fresh part e[1], and
    each later component j of the chain is K[j] * e[j - 1] + e[j], with e[j]
    uniform in +-k[j], k[j] from 2 to 12, and K[j] near 500 / k[j - 1]. The
    last fresh part is full, +-1 on about one pixel in 16, or zero, in which
    case the background is exactly singular. The centre is built the same way
    with fresh parts three times wider, but its last fresh part is -1, 0 or
    +1. Half the windows have their components in a random order.
    """
    size = generator.choice((7, 9))
    length = generator.randint(3, 6)
    spread = generator.randint(200, 511)
    widths = {j: generator.randint(2, 12) for j in range(1, length)}
    gains = {j: max(1, round(500 / widths[j - 1] * generator.uniform(0.9, 1.0))) for j in range(2, length)}
    last_part = generator.choice(("full", "sparse", "zero"))

    def pixel(scale, centre):
        values = [generator.randint(-spread, spread)]
        fresh = 0
        for j in range(1, length):
            if j < length - 1:
                part = generator.randint(-scale * widths[j], scale * widths[j])
            elif centre:
                part = generator.choice((-1, 0, 1))
            elif last_part == "full":
                part = generator.randint(-widths[j], widths[j])
            elif last_part == "sparse":
                part = generator.choice((-1, 1)) if generator.random() < 1 / 16 else 0
            else:
                part = 0
            values.append((values[0] if j == 1 else gains[j] * fresh) + part)
            fresh = part
        values += [generator.randint(-511, 511) for _ in range(6 - length)]
        return [_clip(value) for value in values]

    order = list(range(6))
    if generator.random() < 0.5:
        generator.shuffle(order)
    pixels = [pixel(1, False) for _ in background_positions(size)]
    centre = pixel(3, True)
    return guarded_window(size, [centre[k] for k in order], [[values[k] for k in order] for values in pixels])


def eigen(matrix):
    """Eigenvalues of a small symmetric matrix in increasing order, and their unit eigenvectors.

    Jacobi rotations in floats, repeated until no off-diagonal entry is left.
    """
    size = len(matrix)
    work = [[float(value) for value in row] for row in matrix]
    vectors = [[float(i == j) for j in range(size)] for i in range(size)]
    for _ in range(60):
        if all(work[i][j] == 0.0 for i in range(size) for j in range(size) if i != j):
            break
        for p in range(size - 1):
            for q in range(p + 1, size):
                if work[p][q] == 0.0:
                    continue
                theta = (work[q][q] - work[p][p]) / (2.0 * work[p][q])
                tangent = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1.0))
                cosine = 1.0 / math.sqrt(tangent * tangent + 1.0)
                sine = tangent * cosine
                for k in range(size):
                    left, right = work[k][p], work[k][q]
                    work[k][p] = cosine * left - sine * right
                    work[k][q] = sine * left + cosine * right
                for k in range(size):
                    left, right = work[p][k], work[q][k]
                    work[p][k] = cosine * left - sine * right
                    work[q][k] = sine * left + cosine * right
                for k in range(size):
                    left, right = vectors[k][p], vectors[k][q]
                    vectors[k][p] = cosine * left - sine * right
                    vectors[k][q] = sine * left + cosine * right
    order = sorted(range(size), key=lambda i: work[i][i])
    return [work[i][i] for i in order], [[vectors[k][i] for k in range(size)] for i in order]


def full_matrix(a_integers):
    """Symmetric 6x6 A from its lower triangle in row order."""
    matrix = [[0] * 6 for _ in range(6)]
    for (i, j), value in zip(product_pairs(), a_integers):
        matrix[i][j] = value
        matrix[j][i] = value
    return matrix


def covariance_directions(window):
    """Eigenvalues and unit eigenvectors of the background covariance (as A), weakest first."""
    return eigen(full_matrix(form(window).a_integers))


def correlation_eigenvalues(a_integers):
    """Eigenvalues of the background correlation matrix, smallest first."""
    matrix = full_matrix(a_integers)
    scale = [math.sqrt(matrix[i][i]) for i in range(6)]
    return eigen([[matrix[i][j] / scale[i] / scale[j] for j in range(6)] for i in range(6)])[0]


def centre_along(window, direction, amplitude):
    """The window with its centre at the background mean plus amplitude times a direction, rounded."""
    size = len(window)
    half = (size - 1) // 2
    formed = form(window)
    mean = [total / formed.count for total in formed.background_sum]
    centre = tuple(max(-512, min(511, round(m + amplitude * d))) for m, d in zip(mean, direction))
    result = [list(line) for line in window]
    result[half][half] = centre
    return [tuple(line) for line in result]


def bound_margin(window):
    """2N - log_down(s) - NORM_LIMIT of the window's score, above zero where the error-bound test fails."""
    formed = form(window)
    result = solve(formed.a_words, formed.b_words)
    return 2 * result.norm_log - log_down(result.score) - NORM_LIMIT


def bound_windows(window, amplitude=400):
    """Two centres on the background of the window, the first just inside the error-bound test, the second just outside.

    Each centre mixes the strongest and the weakest direction of the
    background covariance, and the mix is bisected until the two rounded
    centres are as close as the bisection can bring them.
    """
    _, vectors = covariance_directions(window)
    weak = vectors[0]
    strong = vectors[-1]

    def mixed(share):
        angle = share * math.pi / 2
        direction = [math.cos(angle) * s + math.sin(angle) * w for s, w in zip(strong, weak)]
        return centre_along(window, direction, amplitude)

    low = 0.0
    high = 1.0
    inside = mixed(low)
    outside = mixed(high)
    if bound_margin(inside) > 0 or bound_margin(outside) <= 0:
        raise ValueError("the error-bound test gives the same result in both directions")
    for _ in range(60):
        middle = (low + high) / 2
        candidate = mixed(middle)
        if bound_margin(candidate) > 0:
            high = middle
            outside = candidate
        else:
            low = middle
            inside = candidate
    return inside, outside


def condition_margin(window):
    """trace_log - CONDITION_LIMIT of the window, above zero where the conditioning test fails.

    A window whose scaled factor or inverse leaves its fixed-point range
    fails the test whatever its trace sum, and counts as 1024 units over.
    """
    formed = form(window)
    result = solve(formed.a_words, formed.b_words)
    return (1024 if result.overflow else result.trace_log) - CONDITION_LIMIT


def bound_background(generator, size, pair):
    """A weak-pair background that passes the conditioning test but not, along its weakest direction, the error bound.

    The conditioning test passes a weak pair only where the step is wide
    enough, and the error-bound test then fails along the weakest direction
    only where the step is narrow enough, so steps of 10 to 14 are drawn
    until one background does both.
    """
    for attempt in range(2000):
        window = weak_pair_window(generator, size, pair, 10 + attempt % 5)
        if condition_margin(window) > 0:
            continue
        _, vectors = covariance_directions(window)
        if bound_margin(centre_along(window, vectors[0], 400)) > 0:
            return window
    raise ValueError("no weak-pair background of components %d and %d fits both tests" % (pair - 1, pair))


def condition_windows(generator, size, pair, amplitude=400):
    """Two windows, the first just inside the conditioning test, the second just outside.

    Components pair - 1 and pair of the background differ by a width times
    a fixed random value in +-1 at each pixel, rounded, and the width is
    bisected until the two backgrounds are as close as the bisection can
    bring them. The centre lies along the strongest direction of the
    background, where the error-bound test passes.
    """
    window = _random_window_of(generator, size, 300)
    positions = background_positions(size)
    noise = [generator.uniform(-1, 1) for _ in positions]

    def widened(width):
        result = [[list(pixel) for pixel in line] for line in window]
        for (row, column), value in zip(positions, noise):
            pixel = result[row][column]
            pixel[pair] = _clip(pixel[pair - 1] + round(width * value))
        background = _frozen(result)
        _, vectors = covariance_directions(background)
        return centre_along(background, vectors[-1], amplitude)

    low = 0.5
    high = 64.0
    outside = widened(low)
    inside = widened(high)
    if condition_margin(outside) <= 0 or condition_margin(inside) > 0:
        raise ValueError("the conditioning test gives the same result at both widths")
    for _ in range(40):
        middle = (low + high) / 2
        candidate = widened(middle)
        if condition_margin(candidate) > 0:
            low = middle
            outside = candidate
        else:
            high = middle
            inside = candidate
    return inside, outside


# Windows across the conditioning bound. In the near-singular ones components
# 0 and 1 are equal but for one or two pixels that differ by one. The boundary
# ones lie across the edge of two materials, with noise of about 8.

NEAR_SINGULAR_9 = (
    9,
    (-18, -6, -232, -278, 12, 234),
    (
        (-3, -3, -35, 7, -85, -20), (207, 207, 19, 93, 170, 107), (21, 21, 230, 206, -12, 235),
        (-80, -80, -57, -299, -287, 288), (198, 198, 62, 198, -142, -106),
        (279, 279, -108, -138, 44, -282), (-99, -99, -85, 240, 132, -79),
        (14, 14, -230, -73, -66, 305), (212, 212, 297, 34, -93, -268), (78, 78, 257, -39, -69, -58),
        (286, 286, -252, 35, 184, -185), (153, 153, 244, 18, -170, 89),
        (-164, -164, -267, 61, 256, -41), (-158, -158, -89, 250, -31, 63),
        (-134, -134, -284, -139, -217, -11), (79, 79, -237, -186, -146, 250),
        (-151, -151, 84, -195, 318, -2), (161, 161, -172, 47, 3, 123),
        (319, 319, -223, 197, -131, 109), (277, 277, 80, 98, -309, 31),
        (203, 203, -226, -295, 282, -274), (-299, -299, 96, 88, 80, 311),
        (96, 96, -121, 125, -281, 169), (-33, -33, 7, 178, 1, -45), (16, 16, -36, -302, -265, 316),
        (-261, -261, -239, 210, -95, 268), (19, 19, 101, 106, 220, -171),
        (296, 296, 123, 66, -41, 311), (95, 94, 201, -197, -130, -113),
        (-133, -133, -16, 152, -255, -144), (-1, -1, 107, 219, -159, 292),
        (-92, -92, 304, -64, -304, -15), (141, 141, -169, -312, -319, 47),
        (-119, -119, 108, -310, -159, 110), (-281, -281, -308, 199, -68, -144),
        (-30, -30, -60, 74, -247, 198), (5, 5, 86, -202, -90, -71), (-151, -151, 288, 94, 285, 233),
        (14, 14, -28, -164, -280, -24), (273, 273, 229, -101, 53, 41),
        (114, 114, -127, -284, -262, -307), (-27, -27, 33, -97, 221, 128),
        (55, 55, 111, 82, 0, -285), (-127, -127, -117, -233, -206, -195),
        (-51, -51, 134, -229, -62, -169), (319, 319, 217, -50, 229, 295),
        (244, 244, -237, -249, -176, 63), (-97, -98, -314, 78, 316, 258),
        (-194, -194, -149, 252, 70, -240), (274, 274, 276, 171, 30, -1),
        (304, 304, 84, 143, 194, 211), (307, 307, -84, -297, 259, -43),
        (161, 161, -81, 215, 194, -75), (-130, -130, 103, 85, -290, 169),
        (-179, -179, -67, 29, 196, -2), (-250, -250, -314, 216, -44, -183),
        (183, 183, -210, 53, 239, -59), (58, 58, -177, 117, 319, 190),
        (101, 101, -196, -62, -279, -117), (123, 123, 288, 59, 227, 133),
        (-219, -219, 253, -69, -250, 246), (39, 39, 119, 109, 35, 204),
        (88, 88, -212, -67, 103, 59), (118, 118, -156, -100, 157, -135),
        (196, 196, -68, -228, -294, -211), (-16, -16, -116, -303, -18, 136),
        (-262, -262, -233, -205, 282, 297), (-162, -162, 243, -125, -124, 283),
        (75, 75, 122, 31, 304, 283), (-213, -213, 210, -257, -200, -293),
        (-85, -85, 297, -83, -173, 281), (-90, -90, 248, 269, 196, -129),
    ),
)

NEAR_SINGULAR_7 = (
    7,
    (219, 182, 81, -88, -166, 140),
    (
        (230, 230, 270, -138, -152, -65), (-46, -46, 350, -58, -356, 71),
        (109, 109, 164, 66, 208, -154), (-98, -98, 302, -215, -21, 357),
        (167, 167, 291, -183, 341, 301), (-45, -45, 29, -284, 254, 348),
        (315, 315, -131, 241, -110, -110), (-376, -376, -290, -69, 211, -283),
        (-38, -38, 357, -101, 112, -204), (89, 89, 71, -24, 83, -143), (69, 69, 370, 170, -184, 65),
        (-376, -376, 316, 239, -374, -105), (-112, -112, -273, -244, -229, -267),
        (364, 364, 195, -61, 134, -279), (257, 257, 215, -208, -349, -238),
        (-321, -321, 17, 297, -159, -274), (182, 181, 161, -301, 331, -326),
        (-326, -326, -232, -77, -218, 5), (352, 352, 116, -76, -292, 223),
        (246, 246, 103, -89, -333, -316), (143, 143, -191, 169, 292, -4),
        (-48, -48, 277, 107, 122, 139), (129, 129, 226, -125, -281, 199),
        (-9, -8, 13, -308, 265, 235), (17, 17, -11, -71, 347, 147), (323, 323, -83, 26, -318, 105),
        (222, 222, 34, -102, -9, -290), (34, 34, -168, -274, -67, 151),
        (188, 188, -337, 84, 321, 89), (106, 106, -341, -376, -221, 342),
        (-211, -211, 201, 65, 376, 277), (-278, -278, -247, 284, -259, -60),
        (-172, -172, 315, 165, -101, 146), (-331, -331, -149, -260, -350, -29),
        (358, 358, -246, 282, -133, 241), (-113, -113, 330, -18, 199, 280),
        (-264, -264, -377, 280, -287, -375), (10, 10, 166, 146, 327, 114),
        (-280, -280, -177, 7, 287, -241), (348, 348, -369, -31, 145, 306),
    ),
)

BOUNDARY_9 = (
    9,
    (150, -121, -55, -125, 132, -39),
    (
        (148, -111, -24, -142, 90, -35), (137, -99, -11, -152, 100, -28),
        (125, -103, -19, -145, 100, -17), (125, -103, -24, -157, 102, -38),
        (116, -97, -39, -149, 107, -30), (132, -107, -17, -158, 90, -26),
        (133, -112, -23, -144, 88, -24), (139, -101, -20, -149, 91, -37),
        (135, -95, -23, -145, 98, -35), (128, -101, -33, -160, 94, -27),
        (130, -113, -21, -148, 96, -30), (135, -107, -35, -147, 103, -14),
        (123, -91, -22, -148, 96, -49), (149, -114, -32, -166, 86, -29),
        (136, -91, -11, -159, 93, -35), (142, -101, -4, -150, 96, -35),
        (128, -91, -28, -151, 100, -38), (139, -108, -20, -136, 72, -31),
        (131, -100, -25, -137, 101, -30), (144, -98, -24, -146, 80, -24),
        (143, -97, -23, -160, 91, -35), (128, -91, -23, -139, 85, -21),
        (132, -110, -22, -139, 86, -13), (144, -85, -23, -154, 100, -28),
        (123, -110, -14, -153, 87, -37), (132, -105, -20, -157, 103, -7),
        (131, -96, -26, -143, 80, -27), (127, -118, -27, -146, 99, -32),
        (147, -95, -27, -148, 86, -30), (139, -86, -19, -154, 99, -26),
        (137, -105, -13, -142, 88, -32), (134, -98, -25, -151, 95, -31),
        (144, -104, -16, -148, 98, -38), (125, -110, -20, -160, 93, -4),
        (116, -104, -22, -157, 100, -36), (144, -105, -24, -160, 85, -33),
        (-135, 88, -91, -27, 7, -110), (-140, 73, -101, -22, 2, -110),
        (-141, 96, -93, -34, -16, -120), (-125, 89, -94, -27, -1, -110),
        (-141, 82, -81, -36, -5, -107), (-139, 103, -95, -16, 3, -109),
        (-137, 95, -87, -31, -16, -115), (-130, 91, -84, -22, 10, -107),
        (-140, 89, -86, -38, -12, -105), (-130, 96, -99, -34, 17, -109),
        (-135, 91, -95, -24, -4, -113), (-145, 89, -81, -17, -2, -108),
        (-131, 88, -100, -27, -6, -104), (-137, 83, -109, -32, -13, -102),
        (-142, 87, -110, -29, -9, -104), (-137, 90, -101, -34, -6, -105),
        (-128, 70, -90, -27, -10, -115), (-121, 81, -99, -47, 2, -110),
        (-133, 101, -101, -19, 6, -113), (-140, 81, -92, -44, 3, -107),
        (-135, 79, -110, -17, -14, -102), (-148, 94, -100, -18, -6, -106),
        (-130, 77, -95, -27, 2, -95), (-137, 84, -88, -25, 2, -115),
        (-122, 88, -98, -34, -11, -106), (-136, 89, -93, -46, -2, -111),
        (-139, 87, -99, -47, -14, -105), (-137, 82, -94, -28, -4, -106),
        (-139, 81, -80, -21, -15, -119), (-140, 88, -94, -38, 2, -109),
        (-139, 95, -85, -37, -1, -109), (-129, 88, -88, -28, -2, -112),
        (-133, 80, -89, -32, -9, -105), (-127, 98, -83, -21, 1, -113),
        (-133, 102, -96, -24, -5, -101), (-134, 86, -80, -30, 3, -100),
    ),
)

BOUNDARY_7 = (
    7,
    (75, -49, 183, -32, -161, 177),
    (
        (50, -60, 121, -32, -130, 109), (32, -66, 123, -43, -135, 120),
        (48, -51, 108, -36, -122, 108), (41, -64, 139, -29, -131, 119),
        (38, -60, 125, -27, -127, 135), (34, -60, 118, -43, -121, 124),
        (39, -48, 120, -9, -141, 96), (41, -54, 114, -19, -133, 127),
        (48, -51, 119, -24, -152, 114), (43, -61, 116, -17, -144, 120),
        (48, -53, 118, -27, -137, 120), (38, -55, 106, -22, -129, 116),
        (47, -57, 121, -40, -150, 120), (34, -51, 119, -38, -132, 124),
        (51, -55, 111, -40, -131, 123), (39, -60, 126, -19, -137, 118),
        (44, -49, 117, -41, -120, 142), (44, -64, 109, -37, -129, 120),
        (40, -51, 120, -17, -141, 126), (47, -47, 119, -33, -124, 106),
        (-60, 35, -51, 135, -20, -99), (-64, 19, -74, 133, -1, -95), (-64, 27, -73, 128, 3, -119),
        (-68, 27, -70, 143, -21, -104), (-72, 20, -71, 132, -18, -98), (-67, 13, -59, 131, 3, -92),
        (-65, 11, -70, 130, -1, -100), (-74, 21, -63, 137, -4, -90), (-68, 17, -64, 136, -14, -100),
        (-70, 22, -70, 119, -1, -109), (-66, 31, -70, 131, -20, -107),
        (-78, 23, -73, 113, -27, -95), (-65, 9, -67, 152, -15, -92), (-68, 23, -69, 132, -1, -97),
        (-78, 29, -58, 133, -6, -90), (-63, 11, -62, 135, -5, -99), (-59, 23, -60, 120, 0, -111),
        (-81, 13, -73, 126, -8, -108), (-75, 9, -60, 145, -11, -116), (-65, 12, -74, 118, -8, -118),
    ),
)


# Two materials, half of the background near each point with noise of sigma 8
# and the centre near the first; 9x9, smallest correlation eigenvalue 2^-5.98
MATERIAL_EDGE_9 = (
    9,
    (137, -29, -132, -44, 67, 23),
    (
        (113, -36, -86, -53, 57, -33), (119, -38, -103, -52, 58, -43), (126, -66, -102, -57, 77, -33), (116, -58, -92, -58, 74, -40),
        (139, -56, -95, -51, 65, -25), (127, -57, -99, -48, 68, -41), (119, -43, -103, -50, 64, -44), (113, -41, -81, -53, 65, -36),
        (109, -59, -97, -39, 76, -31), (129, -62, -104, -60, 76, -33), (112, -56, -99, -49, 55, -22), (112, -65, -102, -48, 57, -29),
        (129, -44, -98, -55, 62, -28), (124, -55, -107, -34, 61, -24), (126, -53, -107, -38, 72, -33), (119, -41, -94, -52, 59, -19),
        (137, -58, -105, -47, 72, -38), (125, -46, -87, -59, 73, -41), (123, -59, -94, -54, 59, -41), (136, -56, -84, -55, 71, -41),
        (116, -32, -79, -65, 59, -35), (123, -51, -101, -51, 54, -34), (104, -62, -101, -53, 61, -30), (125, -49, -108, -64, 65, -21),
        (118, -62, -93, -51, 62, -19), (123, -52, -97, -50, 59, -27), (115, -45, -102, -58, 59, -26), (111, -48, -102, -53, 58, -41),
        (127, -47, -103, -59, 60, -26), (128, -49, -89, -56, 65, -29), (131, -50, -95, -58, 72, -26), (116, -49, -112, -55, 69, -35),
        (116, -55, -96, -66, 63, -33), (117, -52, -101, -52, 60, -33), (123, -66, -90, -44, 62, -37), (123, -51, -101, -61, 62, -11),
        (56, -127, 59, -117, 125, -30), (75, -129, 77, -98, 134, -63), (84, -134, 62, -108, 129, -45), (79, -146, 71, -114, 123, -41),
        (67, -139, 73, -104, 138, -44), (61, -142, 91, -111, 139, -42), (68, -146, 68, -114, 122, -32), (68, -132, 75, -92, 122, -45),
        (71, -158, 76, -119, 113, -29), (66, -133, 73, -107, 140, -78), (74, -160, 76, -100, 144, -31), (69, -151, 66, -106, 131, -44),
        (79, -143, 77, -98, 118, -46), (54, -147, 77, -116, 139, -36), (63, -136, 79, -99, 137, -37), (68, -142, 85, -95, 125, -45),
        (54, -152, 73, -114, 131, -47), (78, -142, 74, -113, 113, -48), (68, -132, 85, -95, 129, -39), (62, -141, 79, -104, 136, -42),
        (53, -144, 87, -114, 137, -42), (81, -127, 75, -95, 136, -58), (48, -148, 72, -114, 123, -50), (57, -153, 82, -92, 129, -41),
        (85, -129, 67, -107, 126, -50), (68, -136, 82, -95, 120, -43), (84, -155, 71, -110, 142, -44), (70, -138, 78, -104, 133, -55),
        (54, -143, 86, -111, 124, -31), (59, -139, 84, -103, 133, -49), (66, -149, 79, -111, 136, -52), (58, -138, 83, -106, 116, -53),
        (74, -137, 73, -112, 124, -46), (75, -128, 64, -105, 121, -42), (84, -140, 77, -108, 128, -57), (68, -139, 70, -102, 131, -45),
    ),
)


# The same kind of window, 7x7, smallest correlation eigenvalue 2^-5.38
MATERIAL_EDGE_7 = (
    7,
    (5, 45, 88, 8, 4, -29),
    (
        (5, 61, 99, -8, 27, -80), (-6, 54, 81, 16, 23, -70), (-6, 64, 89, -17, 14, -86), (-9, 72, 77, 2, 23, -80),
        (5, 51, 89, -5, 20, -67), (17, 45, 80, -4, 7, -63), (0, 54, 94, -5, 12, -79), (-5, 61, 84, -10, 10, -84),
        (-4, 64, 82, -1, 17, -77), (2, 47, 88, 2, 17, -80), (-15, 54, 92, -14, 7, -67), (0, 36, 77, -10, 4, -66),
        (4, 54, 76, -11, 14, -66), (-10, 59, 82, -13, 7, -68), (-8, 50, 86, -13, 17, -74), (7, 67, 95, 2, 3, -74),
        (-6, 65, 77, -10, 13, -83), (-6, 64, 82, -11, 8, -81), (7, 58, 87, 5, 24, -69), (-9, 60, 90, -5, 17, -80),
        (-34, 146, 33, 63, -77, -71), (-39, 158, 17, 63, -75, -86), (-23, 156, 31, 68, -81, -83), (-32, 146, 36, 72, -69, -79),
        (-31, 147, 14, 73, -82, -69), (-34, 146, 35, 68, -75, -55), (-36, 146, 34, 56, -67, -80), (-34, 143, 13, 61, -75, -71),
        (-31, 141, 38, 58, -85, -59), (-36, 158, 49, 71, -68, -73), (-36, 149, 37, 77, -68, -68), (-28, 151, 37, 76, -90, -67),
        (-22, 147, 31, 78, -76, -77), (-44, 136, 23, 54, -75, -76), (-32, 150, 32, 64, -79, -82), (-40, 154, 39, 81, -86, -69),
        (-20, 135, 24, 73, -83, -75), (-26, 162, 30, 60, -73, -83), (-56, 136, 39, 69, -85, -80), (-25, 136, 21, 69, -87, -81),
    ),
)

# Chain backgrounds: each component partly cancels the ones before it, so
# the correlation matrix has one very small eigenvalue

# Components on a few levels each
CHAIN_9 = (
    9,
    (502, 310, 16, -66, -60, -36),
    (
        (500, -213, -500, -401, -364, -348), (-500, 213, 500, 401, 349, 363),
        (-500, 213, 500, 401, 349, 370), (500, -213, -397, -460, -500, -484),
        (-500, 500, 244, 152, 122, 110), (500, -213, -395, -460, -500, -491),
        (-500, 213, 500, 362, 387, 409), (500, -213, -397, -460, -500, -484),
        (-500, 500, 141, 214, 242, 262), (500, -213, -500, -401, -349, -363),
        (500, -213, -500, -362, -387, -409), (500, -500, -141, -214, -258, -240),
        (500, -500, -141, -255, -219, -208), (-500, 213, 397, 500, 446, 467),
        (500, -500, -244, -118, -145, -165), (500, -213, -397, -500, -446, -467),
        (500, -213, -397, -460, -500, -484), (-500, 213, 500, 362, 387, 402),
        (500, -500, -244, -116, -145, -165), (500, -500, -141, -214, -242, -256),
        (-500, 213, 397, 500, 446, 467), (500, -213, -500, -362, -387, -404),
        (500, -213, -500, -362, -404, -388), (-500, 500, 141, 254, 203, 223),
        (-500, 500, 244, 116, 145, 158), (500, -500, -141, -254, -219, -204),
        (-500, 500, 141, 214, 258, 240), (-500, 500, 244, 116, 145, 165), (-500, 213, 397, 460, 500, 484),
        (500, -213, -500, -401, -364, -348), (500, -500, -141, -254, -219, -201),
        (500, -500, -244, -118, -145, -158), (500, -213, -500, -362, -389, -402),
        (500, -213, -500, -362, -387, -409), (500, -213, -500, -401, -349, -363),
        (-500, 500, 141, 214, 242, 256), (-500, 213, 397, 500, 446, 467),
        (500, -500, -141, -216, -256, -240), (-500, 213, 397, 460, 500, 486),
        (500, -500, -244, -116, -160, -143), (500, -500, -141, -214, -242, -262),
        (-500, 500, 244, 155, 106, 126), (-500, 213, 500, 401, 364, 354), (-500, 500, 244, 155, 106, 119),
        (500, -500, -244, -155, -106, -126), (500, -213, -500, -401, -347, -370),
        (500, -213, -397, -460, -484, -500), (-500, 213, 500, 402, 349, 370),
        (-500, 500, 244, 155, 122, 110), (500, -500, -244, -116, -145, -158),
        (500, -213, -500, -362, -403, -387), (-500, 500, 141, 254, 219, 206),
        (-500, 500, 141, 214, 258, 247), (-500, 213, 397, 500, 446, 466),
        (500, -213, -500, -401, -350, -363), (500, -500, -244, -155, -106, -119),
        (-500, 500, 244, 157, 106, 119), (500, -500, -142, -214, -242, -256),
        (-500, 500, 244, 116, 161, 143), (500, -213, -500, -361, -387, -409),
        (500, -500, -141, -254, -219, -202), (-500, 500, 244, 116, 161, 143),
        (500, -213, -500, -401, -364, -348), (500, -213, -397, -500, -446, -467),
        (-500, 500, 141, 257, 203, 217), (500, -500, -244, -155, -122, -110),
        (500, -500, -244, -116, -161, -140), (500, -213, -500, -362, -403, -387),
        (500, -500, -245, -155, -106, -119), (-500, 500, 141, 254, 201, 223),
        (500, -213, -500, -401, -349, -363), (500, -213, -500, -401, -349, -370),
    ),
)

# Components on a few levels each, 7x7
CHAIN_7 = (
    7,
    (57, 227, 110, 79, 80, 68),
    (
        (500, -500, -244, -116, -145, -156), (-500, 214, 500, 362, 390, 397),
        (-500, 214, 500, 362, 403, 388), (-500, 214, 396, 463, 500, 485),
        (500, -214, -500, -362, -403, -388), (500, -500, -244, -116, -161, -141),
        (500, -214, -500, -401, -349, -359), (-500, 500, 242, 155, 105, 124),
        (500, -500, -244, -116, -145, -163), (-500, 500, 244, 116, 161, 138),
        (-500, 500, 244, 159, 101, 115), (-500, 500, 244, 152, 122, 109),
        (500, -500, -141, -254, -209, -215), (-500, 500, 244, 155, 106, 118),
        (-500, 214, 500, 401, 364, 343), (-500, 214, 500, 397, 364, 349), (-500, 214, 397, 461, 483, 500),
        (500, -500, -244, -155, -106, -118), (500, -500, -244, -116, -161, -141),
        (-500, 214, 500, 362, 387, 404), (500, -500, -244, -155, -106, -118),
        (500, -500, -141, -254, -215, -205), (-500, 500, 244, 155, 122, 103),
        (-500, 214, 500, 362, 403, 388), (500, -214, -500, -401, -364, -343),
        (500, -214, -500, -401, -364, -341), (-500, 500, 141, 214, 242, 259),
        (-500, 214, 500, 403, 364, 343), (-500, 214, 500, 362, 403, 382), (-500, 500, 244, 116, 161, 149),
        (-500, 500, 244, 116, 160, 141), (-500, 214, 397, 500, 461, 440), (-500, 214, 500, 362, 387, 404),
        (-500, 500, 141, 254, 219, 199), (500, -500, -142, -254, -213, -205),
        (-500, 500, 244, 155, 122, 102), (500, -214, -500, -401, -364, -343),
        (-500, 500, 244, 116, 150, 156), (500, -500, -141, -218, -242, -253),
        (-500, 500, 242, 155, 106, 128),
    ),
)

# Values spread over the whole range
CHAIN_9_SPREAD = (
    9,
    (-464, -192, -214, -3, -134, -54),
    (
        (294, -269, -269, -235, -273, -271), (183, -189, -207, -83, -116, -93), (-5, 35, -76, 3, 60, 26),
        (26, -73, 24, -22, 38, 45), (145, -304, -24, 23, 68, 55), (442, -469, -386, -299, -285, -312),
        (-139, 3, 297, 168, 169, 154), (-106, 347, -140, -83, -103, -78), (102, -19, -235, -49, -130, -106),
        (186, -374, 78, -69, -64, -31), (33, -47, -23, -14, -22, 16), (-28, -28, 65, 70, 64, 88),
        (246, -322, -223, -56, -81, -84), (24, -7, 4, -94, -31, -38), (-247, 342, 71, 169, 169, 163),
        (-179, 219, 156, 94, 43, 87), (19, 4, -22, -44, -46, -33), (-179, 34, 240, 280, 288, 304),
        (22, -16, 8, -47, -65, -34), (-29, 49, 57, -61, -5, -11), (247, -238, -290, -140, -146, -148),
        (-107, 117, 91, 61, 81, 83), (-191, 119, 203, 239, 211, 207), (-104, 177, 37, 36, -3, -4),
        (20, -131, 64, 84, 78, 85), (66, -74, -71, -36, -35, -5), (204, -149, -144, -294, -220, -270),
        (29, -76, -14, 36, 30, 50), (-32, 76, -19, -10, -17, 25), (-159, 132, 236, 67, 111, 93),
        (-347, 461, 161, 185, 249, 234), (51, 108, -143, -205, -182, -177), (-70, 7, 67, 117, 169, 168),
        (-107, 107, 157, 40, 30, 9), (-45, -69, 160, 130, 94, 62), (131, -28, -159, -237, -190, -209),
        (149, -8, -268, -158, -267, -263), (-12, 127, -95, -92, -50, -59), (-84, 164, 57, -52, -30, -37),
        (-154, 120, 162, 134, 160, 154), (-99, 117, 71, 48, 74, 70), (-45, -64, 129, 91, 153, 156),
        (-71, 34, 30, 126, 153, 139), (-180, 202, 108, 127, 194, 132), (11, 123, -102, -138, -129, -127),
        (-233, 287, 133, 156, 159, 150), (15, -16, 18, -58, -4, -24), (-172, 92, 146, 206, 311, 301),
        (-12, 130, -104, -49, -102, -96), (113, -172, 24, -99, -105, -100), (-76, 64, 122, 8, 55, 51),
        (-53, 38, 3, 115, 75, 79), (150, -103, -120, -182, -197, -220), (184, -146, -187, -157, -194, -194),
        (-290, 425, 117, 159, 101, 120), (215, -348, -42, -107, -83, -47), (35, -72, -30, 17, 25, 50),
        (211, -205, -110, -211, -245, -268), (-500, 500, 378, 416, 457, 455),
        (167, -56, -213, -205, -259, -284), (-446, 283, 500, 500, 500, 500), (-260, 337, 201, 114, 102, 95),
        (304, -458, -124, -116, -130, -118), (-38, -18, 36, 105, 112, 130),
        (134, -162, -95, -58, -98, -103), (116, -106, -125, -71, -108, -82),
        (-108, -37, 256, 194, 133, 147), (-139, 119, 96, 166, 157, 142),
        (181, -157, -174, -129, -191, -201), (-231, 232, 292, 85, 112, 134),
        (-286, 296, 244, 213, 208, 205), (379, -210, -491, -418, -403, -418),
    ),
)


# Chains that amplify the weak direction. Component 0 is wide, component 1 is
# component 0 plus a fresh part e1 of a few units, component 2 is K2 * e1 plus
# a fresh part e2, and component 3 is K3 * e2 plus a fresh part e3, with each
# K near 500 / max|e| of the part that it amplifies. Components 4 and 5 are
# independent. In the first two e3 is +-1 on a few pixels and 0 elsewhere, in
# the third every fresh part is a few units, and in the fourth e3 is 0, so the
# background is exactly singular, and the centre is one unit off its plane.
# FP32 rounding hides the weak direction from the pivots and from the
# error-bound test alike.

AMPLIFIED_CHAIN_1 = (
    9,
    (-271, -269, 120, 409, -465, -287),
    (
        (-321, -324, -166, 102, -309, 39), (-30, -35, -275, 255, 224, 279), (-341, -343, -119, -357, -272, 88),
        (-236, -234, 116, 204, 198, 37), (127, 125, -106, 306, 108, -353), (-311, -315, -224, 0, -293, -213),
        (10, 7, -166, 102, 161, 362), (-125, -127, -108, 204, 175, 334), (-75, -75, 5, 255, 94, 104),
        (-278, -279, -53, 153, -87, -186), (-200, -196, 224, 0, 126, 143), (-172, -169, 173, 255, 113, 50),
        (-354, -352, 117, 255, -316, 47), (-215, -214, 54, -102, -17, 328), (218, 214, -226, -102, 214, 71),
        (94, 92, -118, -306, -225, -155), (-241, -242, -61, -255, 294, 336), (84, 84, 4, 204, -168, 245),
        (94, 90, -220, 204, 54, -3), (-140, -138, 114, 102, 206, -59), (-54, -58, -220, 204, 119, 229),
        (293, 294, 60, 204, 84, -114), (155, 155, -7, -357, 2, -353), (-9, -10, -48, 408, 234, -24),
        (138, 135, -176, -408, 91, -146), (-155, -151, 225, 51, 313, -26), (27, 26, -50, 306, 156, 179),
        (186, 188, 111, -51, -41, 182), (87, 82, -273, 357, 279, 62), (256, 253, -176, -408, 251, -24),
        (-169, -167, 113, 51, -151, 230), (122, 126, 218, -306, -199, 126), (253, 255, 117, 255, -27, -36),
        (-256, -254, 111, -51, -336, -92), (239, 240, 59, 153, -342, -337), (291, 295, 221, -153, -82, 310),
        (177, 173, -221, 153, 138, -133), (147, 150, 171, 153, 350, 163), (-237, -242, -277, 153, -298, -305),
        (-141, -139, 104, -408, 240, 230), (285, 289, 230, 306, -112, -302), (-279, -276, 161, -357, 185, 37),
        (-87, -85, 116, 204, 188, -40), (-276, -277, -55, 51, 73, 134), (-193, -189, 222, -102, 220, 155),
        (-334, -337, -176, -408, 318, 173), (302, 302, 0, 0, -326, 236), (162, 166, 229, 255, 255, -235),
        (-87, -88, -63, -357, 128, 121), (45, 46, 49, -357, 214, -217), (77, 73, -232, -408, 45, -114),
        (196, 196, 5, 255, -262, 173), (313, 313, 2, 103, 290, 49), (-25, -30, -288, -408, 93, -297),
        (153, 158, 282, 102, 271, -345), (-123, -126, -171, -153, 314, 279), (-336, -340, -218, 306, 313, 16),
        (-172, -174, -110, 102, -314, -69), (-228, -231, -161, 357, -38, 67), (-255, -259, -219, 255, -45, 207),
        (-241, -241, -8, -408, 18, -166), (340, 345, 279, -51, -145, 53), (261, 265, 225, 51, -11, -285),
        (-315, -320, -285, -255, -19, 356), (-329, -331, -107, 255, 192, 177), (-15, -20, -272, 408, -76, 78),
        (103, 104, 64, 408, 76, -59), (-303, -307, -221, 153, 94, 346), (212, 217, 275, -255, -355, -349),
        (-26, -25, 62, 306, -196, 192), (175, 178, 172, 204, -298, 116), (-96, -101, -285, -255, -341, -328),
    ),
)

AMPLIFIED_CHAIN_2 = (
    7,
    (157, 159, 475, -496, -444, -417),
    (
        (85, 85, 2, 198, -28, 22), (-183, -182, 240, 0, 57, 115), (88, 88, 1, 99, -91, 196),
        (19, 21, 480, 0, -166, -2), (126, 128, 478, -198, 39, -25), (-204, -206, -482, -198, -64, -66),
        (156, 157, 239, -99, 213, 206), (16, 18, 479, -99, -18, -70), (27, 28, 239, -99, -124, 101),
        (50, 51, 241, 99, -87, 191), (74, 72, -479, 99, -24, -100), (3, 1, -481, -99, -183, 50),
        (68, 66, -478, 198, 66, -118), (-219, -217, 481, 99, -137, 4), (-121, -120, 240, 0, -209, -214),
        (38, 40, 482, 198, 105, 207), (-3, -3, 2, 198, -39, 73), (-93, -93, -2, -198, 58, 104),
        (34, 36, 479, -99, 126, -159), (116, 115, -238, 198, 202, -185), (217, 219, 481, 99, -3, -188),
        (137, 138, 242, 198, 128, 96), (109, 111, 478, -198, -173, 139), (-206, -206, 0, 0, 185, -4),
        (-29, -31, -482, -198, 80, 6), (109, 109, 2, 198, -219, 117), (-55, -54, 242, 198, 112, 177),
        (108, 106, -478, 198, 88, 196), (-68, -66, 482, 198, 29, 10), (-22, -23, -238, 198, -169, -55),
        (-102, -102, -2, -198, -102, 106), (94, 96, 478, -198, 159, 7), (-107, -105, 482, 198, -123, 92),
        (-62, -62, -1, -99, 116, -154), (-104, -103, 240, 0, -171, -90), (-64, -66, -481, -99, -78, -198),
        (-174, -174, 2, 198, -174, 25), (-88, -87, 241, 99, 23, 159), (-159, -157, 482, 198, -122, 53),
        (-101, -101, 2, 197, 139, 207),
    ),
)

AMPLIFIED_CHAIN_3 = (
    9,
    (331, 330, -83, -493, -48, 102),
    (
        (107, 110, 239, -164, -274, 227), (197, 196, -82, -330, -137, 176), (150, 149, -82, -325, -124, 147),
        (31, 32, 82, 329, -251, 99), (-150, -151, -83, -491, 126, 286), (147, 148, 78, -325, -222, -95),
        (98, 101, 240, 0, 90, -282), (67, 64, -238, 325, -263, 242), (67, 68, 82, 329, 106, 232),
        (-46, -47, -83, -492, 159, -71), (-264, -265, -82, -326, -85, 109), (77, 79, 160, 0, 157, 38),
        (14, 15, 82, 328, 220, 236), (244, 241, -238, 328, -227, 99), (-73, -76, -237, 495, 47, 5),
        (75, 74, -79, 166, 248, 180), (188, 189, 80, 3, 55, 74), (244, 244, 0, 3, -301, -5),
        (69, 72, 239, -163, 91, -135), (155, 153, -159, 164, -100, -60), (217, 217, 1, 167, 293, 111),
        (-87, -84, 237, -491, -194, 279), (-85, -82, 241, 162, -100, -71), (106, 109, 241, 165, 245, 132),
        (111, 113, 163, 495, 154, -285), (217, 219, 157, -495, -183, -134), (89, 87, -162, -327, -45, -275),
        (-2, -5, -243, -492, 294, 236), (247, 250, 238, -325, 117, -57), (-141, -144, -239, 164, -87, -176),
        (95, 95, 3, 490, 223, -11), (-113, -115, -161, -163, 139, -243), (-109, -106, 243, 491, -198, -244),
        (-100, -100, 1, 163, 129, 291), (1, 2, 80, -2, 108, -140), (-185, -183, 160, -1, -285, 86),
        (209, 207, -160, 0, 126, -47), (115, 117, 161, 165, -283, 66), (-157, -158, -83, -491, -58, -182),
        (-79, -76, 239, -167, 72, -198), (287, 284, -243, -490, 162, 295), (-27, -26, 78, -330, 294, -222),
        (-44, -41, 241, 161, -97, -236), (-24, -25, -79, 166, 167, 259), (71, 72, 82, 325, -244, 257),
        (-14, -12, 163, 492, -134, 265), (285, 285, -2, -328, -108, 275), (77, 78, 77, -489, -140, -4),
        (70, 71, 77, -490, -213, 148), (80, 81, 80, -3, 117, -299), (80, 77, -242, -326, 17, 157),
        (-273, -276, -240, 0, -172, 4), (7, 9, 161, 165, -295, -254), (61, 61, 1, 167, 176, -235),
        (9, 10, 80, -1, 290, -255), (-133, -133, 0, -2, -275, -153), (80, 81, 83, 495, 165, 245),
        (-247, -250, -237, 493, -36, -187), (-142, -140, 160, 0, 41, -163), (-293, -292, 83, 491, -196, -214),
        (50, 51, 78, -330, -189, 173), (-7, -5, 157, -491, -277, -36), (108, 105, -241, -161, 15, -12),
        (-169, -166, 241, 162, -67, -294), (145, 146, 77, -493, 106, -184), (86, 87, 80, 2, -261, 5),
        (-5, -6, -83, -489, 116, -79), (-22, -21, 80, -3, 122, 283), (157, 157, -1, -162, 165, -74),
        (209, 212, 240, 1, 263, -70), (235, 235, -3, -489, 2, -262), (-220, -218, 163, 490, -249, 71),
    ),
)

AMPLIFIED_CHAIN_4 = (
    9,
    (-488, -491, -486, -203, 12, 473),
    (
        (135, 136, 162, 68, -193, -278), (-178, -180, -319, 204, 32, 188), (45, 44, -163, -136, 221, 179),
        (-274, -274, -1, -68, 19, 261), (240, 237, -486, -204, 278, -248), (178, 181, 482, -68, 120, 221),
        (-127, -129, -320, 136, 172, -155), (-29, -30, -164, -204, -252, -39), (102, 103, 160, -68, -184, -175),
        (-214, -212, 321, -68, -99, 205), (-26, -28, -321, 68, -236, -10), (127, 125, -321, 68, -276, 194),
        (-56, -57, -164, -204, 13, -37), (72, 73, 164, 204, -234, -35), (88, 90, 321, -68, 14, -21),
        (-149, -147, 320, -136, -31, 18), (259, 256, -485, -136, -289, -269), (-287, -284, 486, 204, 39, -116),
        (-129, -130, -160, 68, 257, -115), (-209, -210, -164, -204, -154, -92), (-194, -193, 163, 136, -70, -165),
        (-278, -278, -2, -136, 45, -215), (-209, -206, 486, 204, -1, -190), (-272, -273, -158, 204, -292, 115),
        (-234, -235, -162, -68, 161, -45), (-149, -151, -319, 204, 75, 294), (157, 154, -483, 0, -191, 145),
        (-36, -36, 2, 136, 47, 227), (-217, -220, -484, -68, -12, 168), (-268, -268, -1, -68, 43, -167),
        (29, 31, 321, -68, 280, 14), (-20, -21, -164, -204, 296, -26), (-249, -252, -485, -136, -138, 92),
        (-236, -239, -482, 68, 161, 195), (-254, -257, -481, 136, -98, -271), (-26, -29, -483, 0, -245, 203),
        (-264, -267, -480, 204, -192, -127), (194, 196, 321, -68, -44, -1), (-84, -82, 322, 0, -146, 26),
        (6, 9, 480, -204, 28, -219), (-80, -81, -163, -136, 285, -21), (189, 187, -322, 0, 134, -65),
        (188, 191, 484, 68, 18, 110), (-235, -232, 485, 136, -65, 177), (-137, -138, -161, 0, 12, -21),
        (234, 237, 484, 68, 28, -60), (-42, -39, 482, -68, -2, -244), (1, 2, 164, 204, -154, 86),
        (255, 252, -484, -68, 247, -284), (-119, -117, 320, -136, 56, 198), (-214, -212, 322, 0, 267, 272),
        (67, 67, -3, -204, -260, -294), (-101, -98, 480, -204, 58, -208), (-11, -12, -164, -204, -70, 209),
        (71, 73, 323, 68, 237, -274), (-251, -253, -324, -136, 97, -258), (-119, -116, 486, 204, 249, 153),
        (-63, -60, 483, 0, 13, 148), (259, 259, 3, 204, 178, 100), (-176, -176, 0, 0, -200, -71),
        (85, 83, -325, -204, -68, -25), (-173, -174, -164, -204, 79, -284), (1, 1, -2, -136, -239, -108),
        (219, 217, -321, 68, 260, -55), (34, 34, 3, 204, 279, 240), (-192, -194, -319, 204, -204, 282),
        (-118, -117, 159, -136, -167, -75), (-23, -23, -3, -204, 160, -236), (-125, -122, 482, -68, 6, 125),
        (89, 91, 319, -204, 184, -1), (-227, -228, -160, 68, -35, -166), (91, 91, 1, 68, 6, 61),
    ),
)
