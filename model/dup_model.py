#!/usr/bin/env python3

DEPTH_MAX = 65535
CODE_UNCOUPLED = 15

LEVELS = ("coarse", "middle", "fine")
LEVEL_WIDTH = {"fine": 64, "middle": 32, "coarse": 16}
LEVEL_HEIGHT = {"fine": 40, "middle": 20, "coarse": 10}
SAMPLE_STEP = {"fine": 4, "middle": 2, "coarse": 1}
GUIDE_BEATS = 2560
SAMPLES = 160
BORDER = 4
DEPTH_BEATS = 896

DEFAULT_CONFIG = {
    "lambda_exp": 0,
    "sweeps_coarse": 32,
    "sweeps_middle": 24,
    "sweeps_fine": 12,
}

TABLE = [((1 << 24) + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]


# edge codes

def colour_distance(rgb_a, rgb_b):
    distance = 0
    for shift in (16, 8, 0):
        distance += abs(((rgb_a >> shift) & 255) - ((rgb_b >> shift) & 255))
    return distance


def edge_code(dist):
    if dist < 2:
        return 0
    leading = dist.bit_length() - 1
    half_octave = 2 * leading + ((dist >> (leading - 1)) & 1)
    return min(CODE_UNCOUPLED, max(0, half_octave - 3))


# update rule

def term(code, lambda_exp):
    shift = 8 + lambda_exp - code
    if code >= CODE_UNCOUPLED or shift < 0:
        return 0
    return 1 << shift


def reciprocal(D):
    if not 1 <= D < (1 << 14):
        raise ValueError("denominator out of range: %d" % D)
    p = D.bit_length() - 1
    normalised = D << (23 - p)
    seed = TABLE[(normalised >> 17) & 63]
    error = ((1 << 39) - normalised * seed) >> 15
    factor = (1 << 24) + error + ((error * error) >> 24)
    return p, (seed * factor) >> 20


def quotient(N, D):
    p, R = reciprocal(D)
    q = (N * R + (1 << (19 + p))) >> (20 + p)
    return min(q, DEPTH_MAX)


def update_pixel(codes, neighbours, conf, z, lambda_exp):
    terms = [term(code, lambda_exp) for code in codes]
    D = conf + sum(terms)
    if D == 0:
        return False, 0
    N = conf * z
    for weight, depth in zip(terms, neighbours):
        N += weight * depth
    return True, quotient(N, D)


# guide colours and codes

def mean_colour(colours):
    if None in colours:
        return None
    mean = 0
    for shift in (16, 8, 0):
        total = sum((colour >> shift) & 255 for colour in colours)
        mean |= ((total + 2) >> 2) << shift
    return mean


def halve_colours(colours, width, height):
    halved = []
    for y in range(0, height, 2):
        for x in range(0, width, 2):
            top = y * width + x
            bottom = top + width
            halved.append(mean_colour([colours[top], colours[top + 1],
                                       colours[bottom], colours[bottom + 1]]))
    return halved


def pair_code(colour_a, colour_b):
    if colour_a is None or colour_b is None:
        return CODE_UNCOUPLED
    return edge_code(colour_distance(colour_a, colour_b))


def level_codes(colours, width, height):
    east = []
    south = []
    for y in range(height):
        for x in range(width):
            index = y * width + x
            if x + 1 < width:
                east.append(pair_code(colours[index], colours[index + 1]))
            else:
                east.append(CODE_UNCOUPLED)
            if y + 1 < height:
                south.append(pair_code(colours[index], colours[index + width]))
            else:
                south.append(CODE_UNCOUPLED)
    return {"R": east, "D": south}


def guide_codes(pixels):
    colours = list(pixels) + [None] * (GUIDE_BEATS - len(pixels))
    codes = {}
    for level in ("fine", "middle", "coarse"):
        width = LEVEL_WIDTH[level]
        height = LEVEL_HEIGHT[level]
        if level != "fine":
            colours = halve_colours(colours, 2 * width, 2 * height)
        codes[level] = level_codes(colours, width, height)
    return codes


# samples

def initial_coarse(samples):
    return [z for z, c in samples]


def level_samples(samples, level):
    width = LEVEL_WIDTH[level]
    step = SAMPLE_STEP[level]
    conf = [0] * (width * LEVEL_HEIGHT[level])
    depth = [0] * (width * LEVEL_HEIGHT[level])
    for number, (z, c) in enumerate(samples):
        index = (number // 16) * step * width + (number % 16) * step
        conf[index] = c
        depth[index] = z
    return conf, depth


# prolongation

def prolong(level_depths, width, height):
    finer = [0] * (4 * width * height)
    for y in range(height):
        y_next = min(y + 1, height - 1)
        for x in range(width):
            x_next = min(x + 1, width - 1)
            here = level_depths[y * width + x]
            east = level_depths[y * width + x_next]
            south = level_depths[y_next * width + x]
            diagonal = level_depths[y_next * width + x_next]
            top = 2 * y * 2 * width + 2 * x
            bottom = top + 2 * width
            finer[top] = here
            finer[top + 1] = (here + east + 1) >> 1
            finer[bottom] = (here + south + 1) >> 1
            finer[bottom + 1] = (here + east + south + diagonal + 2) >> 2
    return finer


# solve

def neighbour_codes(codes, width, height, x, y):
    index = y * width + x
    west = codes["R"][index - 1] if x > 0 else CODE_UNCOUPLED
    east = codes["R"][index] if x + 1 < width else CODE_UNCOUPLED
    north = codes["D"][index - width] if y > 0 else CODE_UNCOUPLED
    south = codes["D"][index] if y + 1 < height else CODE_UNCOUPLED
    return [west, east, north, south]


def neighbour_indices(width, height, x, y):
    index = y * width + x
    return [index - 1 if x > 0 else None,
            index + 1 if x + 1 < width else None,
            index - width if y > 0 else None,
            index + width if y + 1 < height else None]


def half_sweep_plan(codes, conf, depth, width, height, lambda_exp, colour):
    plan = []
    for y in range(height):
        for x in range((y + colour) % 2, width, 2):
            index = y * width + x
            terms = [term(code, lambda_exp)
                     for code in neighbour_codes(codes, width, height, x, y)]
            D = conf[index] + sum(terms)
            if D == 0:
                continue
            pairs = [(neighbour, weight) for neighbour, weight
                     in zip(neighbour_indices(width, height, x, y), terms)
                     if weight]
            p, R = reciprocal(D)
            plan.append((index, conf[index] * depth[index], pairs, R,
                         1 << (19 + p), 20 + p))
    return plan


def half_sweep(depths, plan):
    for index, numerator, pairs, R, rounding, shift in plan:
        for neighbour, weight in pairs:
            numerator += weight * depths[neighbour]
        q = (numerator * R + rounding) >> shift
        depths[index] = q if q < DEPTH_MAX else DEPTH_MAX


def solve_level(depths, codes, samples, level, lambda_exp, sweeps):
    width = LEVEL_WIDTH[level]
    height = LEVEL_HEIGHT[level]
    conf, depth = level_samples(samples, level)
    plans = []
    for colour in (0, 1):
        plans.append(half_sweep_plan(codes, conf, depth, width, height,
                                     lambda_exp, colour))
    for sweep in range(sweeps):
        for plan in plans:
            half_sweep(depths, plan)
    return depths


def solve_tile(codes, samples, config):
    sweeps = {level: max(1, config["sweeps_" + level]) for level in LEVELS}
    result = {}
    depths = initial_coarse(samples)
    for level in LEVELS:
        if level != "coarse":
            coarser_width = LEVEL_WIDTH[level] // 2
            coarser_height = LEVEL_HEIGHT[level] // 2
            depths = prolong(depths, coarser_width, coarser_height)
        depths = solve_level(depths, codes[level], samples, level,
                             config["lambda_exp"], sweeps[level])
        result[level] = list(depths)
    return result


# drain

def interior_beats(fine):
    width = LEVEL_WIDTH["fine"]
    beats = []
    for y in range(BORDER, LEVEL_HEIGHT["fine"] - BORDER):
        for x in range(BORDER, width - BORDER, 2):
            beats.append(fine[y * width + x] | (fine[y * width + x + 1] << 16))
    return beats


# edge store image

def pack_codes(codes):
    word = 0
    for n, code in enumerate(codes):
        word |= code << (4 * n)
    return word


def edge_store_words(codes, samples):
    words = {}

    fine = codes["fine"]
    for r in range(40):
        for j in range(4):
            first = 64 * r + 16 * j
            words[(j % 2, 2 * r + j // 2)] = pack_codes(fine["R"][first:first + 16])
        for h in range(2):
            for c in range(2):
                columns = [32 * h + 2 * n + (r + c) % 2 for n in range(16)]
                word = pack_codes([fine["D"][64 * r + x] for x in columns])
                words[(2 + (r + h) % 2, 2 * r + c)] = word

    middle = codes["middle"]
    for r in range(20):
        for j in range(2):
            first = 32 * r + 16 * j
            words[(j, 80 + r)] = pack_codes(middle["R"][first:first + 16])
        for c in range(2):
            columns = [2 * n + (r + c) % 2 for n in range(16)]
            word = pack_codes([middle["D"][32 * r + x] for x in columns])
            words[(2 + r % 2, 80 + 2 * (r // 2) + c)] = word

    coarse = codes["coarse"]
    for r in range(10):
        words[(r % 2, 100 + r // 2)] = pack_codes(coarse["R"][16 * r:16 * r + 16])
    for q in range(5):
        for c in range(2):
            upper = [coarse["D"][32 * q + 2 * n + c] for n in range(8)]
            lower = [coarse["D"][32 * q + 16 + 2 * n + 1 - c] for n in range(8)]
            words[(2 + c, 100 + q)] = pack_codes(upper + lower)

    for w in range(80):
        pair = 0
        for half in range(2):
            z, c = samples[2 * w + half]
            pair |= ((c << 16) | z) << (32 * half)
        words[(w % 4, 105 + w // 4)] = pair

    return words
