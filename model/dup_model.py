#!/usr/bin/env python3

import argparse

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

FLOOR_REGISTER = 4
FLOOR_DEFAULT = 0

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


def reciprocal_steps(D):
    if not 1 <= D < (1 << 14):
        raise ValueError("denominator out of range: %d" % D)
    p = D.bit_length() - 1
    normalised = D << (23 - p)
    seed = TABLE[(normalised >> 17) & 63]
    error = ((1 << 39) - normalised * seed) >> 15
    factor = (1 << 24) + error + ((error * error) >> 24)
    return {"p": p, "M": normalised, "R0": seed, "E": error, "F": factor,
            "R": (seed * factor) >> 20}


def reciprocal(D):
    steps = reciprocal_steps(D)
    return steps["p"], steps["R"]


def quotient(N, D):
    """N / D rounded to nearest, ties up, and saturated.

    The truncated N R lies within 0.14 below and 0.03 above N / D, so the
    rounded quotient is q or q + 1, decided by the remainder N - q D.
    """
    p, R = reciprocal(D)
    q = (N * R) >> (20 + p)
    if 2 * (N - q * D) >= D:
        q += 1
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
                         20 + p, D))
    return plan


def half_sweep(depths, plan):
    for index, numerator, pairs, R, shift, D in plan:
        for neighbour, weight in pairs:
            numerator += weight * depths[neighbour]
        q = (numerator * R) >> shift
        if 2 * (numerator - q * D) >= D:
            q += 1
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


# guide framing

def guide_packets(beats):
    packets = []
    errors = []
    packet = None
    trailing_index = None
    trailing_counted = False
    for position, (tdata, tlast) in enumerate(beats):
        index = (tdata >> 24) & 255
        if trailing_index is not None:
            if index == trailing_index:
                if not trailing_counted:
                    errors.append(position)
                    trailing_counted = True
                if tlast:
                    trailing_index = None
                continue
            trailing_index = None

        if packet is None:
            packet = {"index": index, "pixels": [], "end": None}
        packet["pixels"].append(tdata & 0xFFFFFF)

        if len(packet["pixels"]) == GUIDE_BEATS:
            packet["end"] = position
            packets.append(packet)
            packet = None
            if not tlast:
                trailing_index = index
                trailing_counted = False
        elif tlast:
            errors.append(position)
            packet["end"] = position
            packets.append(packet)
            packet = None
    return packets, packet, errors


# tof framing

def latch_config(registers):
    lambda_exp = registers[0] & 7
    if lambda_exp >= 4:
        lambda_exp -= 8
    return {
        "lambda_exp": lambda_exp,
        "sweeps_coarse": max(1, registers[1] & 63),
        "sweeps_middle": max(1, registers[2] & 63),
        "sweeps_fine": max(1, registers[3] & 63),
    }


def tof_packets(beats):
    registers = [DEFAULT_CONFIG["lambda_exp"] & 7, DEFAULT_CONFIG["sweeps_coarse"],
                 DEFAULT_CONFIG["sweeps_middle"], DEFAULT_CONFIG["sweeps_fine"]]
    floor = FLOOR_DEFAULT
    packets = []
    errors = []
    packet = None
    header_seen = False
    long_pending = False

    def close(position, short):
        nonlocal packet, long_pending
        if short:
            errors.append(position)
            packet["samples"] += [(0, 0)] * (SAMPLES - len(packet["samples"]))
        packet["end"] = position
        packet["config"] = latch_config(registers)
        packets.append(packet)
        packet = None
        long_pending = True

    for position, (tdata, tlast) in enumerate(beats):
        kind = (tdata >> 30) & 3

        if kind == 1:
            if packet is not None:
                close(position, True)
            packet = {"index": tdata & 255, "samples": [], "end": None}
            header_seen = True
            long_pending = False
            # the empty packet of a header with tlast counts with its own tile
            if tlast:
                close(position + 0.5, True)

        elif kind == 2:
            register = (tdata >> 24) & 15
            if register < 4:
                registers[register] = tdata & 0xFFFF
            elif register == FLOOR_REGISTER:
                floor = tdata & 255
            else:
                errors.append(position)
            if tlast and packet is not None:
                close(position, True)

        elif kind == 3:
            errors.append(position)
            if tlast and packet is not None:
                close(position, True)

        elif packet is not None:
            confidence = (tdata >> 16) & 255
            # a sample below the floor is taken as a padded one
            if confidence < floor:
                packet["samples"].append((0, 0))
            else:
                packet["samples"].append((tdata & 0xFFFF, confidence))
            if len(packet["samples"]) == SAMPLES:
                close(position, False)
            elif tlast:
                close(position, True)

        elif not header_seen:
            errors.append(position)
        elif long_pending:
            errors.append(position)
            long_pending = False

    return packets, packet, errors


# tile pairing

def older(index_a, index_b):
    return 1 <= (index_b - index_a) % 256 <= 127


def pair_tiles(guide, tof):
    tiles = []
    discards = 0
    guide_next = 0
    tof_next = 0
    while guide_next < len(guide) and tof_next < len(tof):
        guide_packet = guide[guide_next]
        tof_packet = tof[tof_next]
        if guide_packet["index"] == tof_packet["index"]:
            if guide_packet["end"] is None or tof_packet["end"] is None:
                break
            tiles.append((guide_packet, tof_packet, discards))
            discards = 0
            guide_next += 1
            tof_next += 1
        elif not older(tof_packet["index"], guide_packet["index"]):
            discards += 1
            guide_next += 1
        else:
            discards += 1
            tof_next += 1
    return tiles, discards


# streams

def count_events(positions, ends):
    counts = [0] * len(ends)
    tile = 0
    unreported = 0
    for position in sorted(positions):
        while tile < len(ends) and ends[tile] < position:
            tile += 1
        if tile < len(ends):
            counts[tile] += 1
        else:
            unreported += 1
    return counts, unreported


def status_word(index, guide_errors, tof_errors, discards):
    return (index
            | (min(guide_errors, 255) << 8)
            | (min(tof_errors, 255) << 16)
            | (min(discards, 255) << 24))


def run_streams(guide_beats, tof_beats):
    guide, guide_open, guide_errors = guide_packets(guide_beats)
    tof, tof_open, tof_errors = tof_packets(tof_beats)

    # an open packet can still lose the pairing, so it takes part in it
    if guide_open is not None:
        guide.append(guide_open)
    if tof_open is not None:
        tof.append(tof_open)
    tiles, discards_unreported = pair_tiles(guide, tof)

    # the hardware counts an event in the status of whichever tile is handed
    # over next, which depends on timing. here each event goes to the first
    # paired tile whose packet in the same stream ends at or after the event,
    # and each discard to the next tile paired after it.
    guide_counts, guide_unreported = count_events(guide_errors,
                                                  [g["end"] for g, t, d in tiles])
    tof_counts, tof_unreported = count_events(tof_errors,
                                              [t["end"] for g, t, d in tiles])

    output = []
    for number, (guide_packet, tof_packet, discards) in enumerate(tiles):
        codes = guide_codes(guide_packet["pixels"])
        depths = solve_tile(codes, tof_packet["samples"], tof_packet["config"])
        beats = interior_beats(depths["fine"])
        for position, word in enumerate(beats):
            output.append((word, int(position == DEPTH_BEATS - 1), 0))
        status = status_word(guide_packet["index"], guide_counts[number],
                             tof_counts[number], discards)
        output.append((status, 1, 1))

    totals = {
        "tiles": len(tiles),
        "guide_errors": len(guide_errors),
        "tof_errors": len(tof_errors),
        "discards": sum(d for g, t, d in tiles) + discards_unreported,
        "unreported": {
            "guide_errors": guide_unreported,
            "tof_errors": tof_unreported,
            "discards": discards_unreported,
        },
    }
    return output, totals


# command line

def read_beats(path):
    beats = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            if len(text) != 9 or text[0] not in "01":
                raise ValueError("%s:%d: not a beat: %r" % (path, number, text))
            beats.append((int(text[1:], 16), int(text[0])))
    return beats


def write_beats(path, beats):
    with open(path, "w") as stream:
        for tdata, tlast, tuser in beats:
            stream.write("%d%08x\n" % (2 * tuser + tlast, tdata))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Reference model of the depth upsampler")
    parser.add_argument("--guide", required=True, help="guide beats, one {tlast, tdata} a line")
    parser.add_argument("--tof", required=True, help="ToF beats, one {tlast, tdata} a line")
    parser.add_argument("--out", required=True,
                        help="depth beats, one {2 tuser + tlast, tdata} a line")
    options = parser.parse_args(arguments)

    try:
        guide_beats = read_beats(options.guide)
        tof_beats = read_beats(options.tof)
    except (OSError, ValueError) as error:
        parser.error(str(error))
    output, totals = run_streams(guide_beats, tof_beats)
    write_beats(options.out, output)
    print("tiles %d guide_errors %d tof_errors %d discards %d" % (
        totals["tiles"], totals["guide_errors"], totals["tof_errors"], totals["discards"]))
    unreported = totals["unreported"]
    print("unreported guide_errors %d tof_errors %d discards %d" % (
        unreported["guide_errors"], unreported["tof_errors"], unreported["discards"]))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
