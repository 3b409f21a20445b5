#!/usr/bin/env python3
"""Input buffer entries and expected loading slot images for the loader testbench."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dup_model as model  # noqa: E402

GUIDE_PIXEL, GUIDE_PIXEL_LAST, GUIDE_PIXEL_SHORT, GUIDE_ERROR = 0, 1, 2, 3
(TOF_SAMPLE, TOF_SAMPLE_LAST, TOF_SAMPLE_SHORT, TOF_HEADER, TOF_CONFIG,
 TOF_CLOSE_SHORT, TOF_ERROR, TOF_FLOOR) = range(8)

SLOT_OFFSETS = 125
EDGE_BANKS = 4


# guide pictures

def colour(red, green, blue):
    return ((red & 255) << 16) | ((green & 255) << 8) | (blue & 255)


def random_picture(rng):
    return [rng.randrange(1 << 24) for _ in range(model.GUIDE_BEATS)]


def flat_picture(rng):
    base = [rng.randrange(2, 254) for _ in range(3)]
    return [colour(*(value + rng.randrange(-1, 2) for value in base))
            for _ in range(model.GUIDE_BEATS)]


def edge_picture(rng):
    # regions split by a vertical, a horizontal and a diagonal outline
    column = rng.randrange(8, 56)
    row = rng.randrange(6, 34)
    slope = rng.choice((1, 2, 3))
    palette = [[rng.randrange(256) for _ in range(3)] for _ in range(8)]
    pixels = []
    for y in range(40):
        for x in range(64):
            region = (x >= column) + 2 * (y >= row) + 4 * (x + slope * y >= 64)
            pixels.append(colour(*(value + rng.randrange(0, 3) for value in palette[region])))
    return pixels


def ladder_picture(rng):
    # steps of every size, so that every code is reached along rows and columns
    pixels = []
    previous_row = [rng.randrange(256) for _ in range(3)]
    for y in range(40):
        current = list(previous_row)
        for x in range(64):
            step = rng.randrange(1 << rng.randrange(0, 9))
            channel = rng.randrange(3)
            current[channel] = (current[channel] + rng.choice((-1, 1)) * step) % 256
            pixels.append(colour(*current))
        previous_row = [(value + rng.randrange(1 << rng.randrange(0, 8))) % 256 for value in current]
    return pixels


PICTURES = {
    "random": random_picture,
    "flat": flat_picture,
    "edges": edge_picture,
    "ladder": ladder_picture,
}


def guide_beats(index, pixels, length=model.GUIDE_BEATS, tlast=True, extra=0):
    beats = []
    for position in range(length):
        last = position == length - 1 and tlast
        beats.append(((index << 24) | pixels[position], int(last)))
    for position in range(extra):
        beats.append(((index << 24) | pixels[position], int(position == extra - 1)))
    return beats


# tof packets

def header(index, tlast=False):
    return ((1 << 30) | (index & 255), int(tlast))


def config(register, value, tlast=False):
    return ((2 << 30) | (register << 24) | (value & 0xFFFF), int(tlast))


def reserved(rng, tlast=False):
    return ((3 << 30) | rng.randrange(1 << 30), int(tlast))


def sample_beat(rng, tlast=False):
    depth = rng.randrange(1 << 16)
    confidence = rng.choice((0, rng.randrange(256), 255))
    noise = rng.randrange(64) << 24
    return (noise | (confidence << 16) | depth, int(tlast))


def tof_beats(rng, index, samples=model.SAMPLES, tlast=True, extra=0, configs=()):
    beats = [header(index)]
    for register, value in configs:
        beats.append(config(register, value))
    for position in range(samples):
        beats.append(sample_beat(rng, tlast=tlast and position == samples - 1))
    for position in range(extra):
        beats.append(sample_beat(rng, tlast=position == extra - 1))
    return beats


# stream side framing into buffer entries

def guide_entries(beats):
    entries = []
    length = None
    trailing = None
    counted = False
    for tdata, tlast in beats:
        index = (tdata >> 24) & 255
        if trailing is not None:
            if index == trailing:
                if not counted:
                    entries.append((GUIDE_ERROR, 0))
                    counted = True
                if tlast:
                    trailing = None
                continue
            trailing = None
        length = 1 if length is None else length + 1
        if length == model.GUIDE_BEATS:
            entries.append((GUIDE_PIXEL_LAST, tdata))
            length = None
            if not tlast:
                trailing = index
                counted = False
        elif tlast:
            entries.append((GUIDE_PIXEL_SHORT, tdata))
            length = None
        else:
            entries.append((GUIDE_PIXEL, tdata))
    return entries


def tof_entries(beats):
    entries = []
    count = None
    header_seen = False
    long_pending = False

    def close_short():
        nonlocal count, long_pending
        entries.append((TOF_CLOSE_SHORT, 0))
        count = None
        long_pending = True

    for tdata, tlast in beats:
        kind = (tdata >> 30) & 3
        if kind == 1:
            if count is not None:
                close_short()
            entries.append((TOF_HEADER, tdata))
            count = 0
            header_seen = True
            long_pending = False
            if tlast:
                close_short()
        elif kind == 2:
            if (tdata >> 24) & 15 < 4:
                entries.append((TOF_CONFIG, tdata))
            elif (tdata >> 24) & 15 == model.FLOOR_REGISTER:
                entries.append((TOF_FLOOR, tdata))
            else:
                entries.append((TOF_ERROR, 0))
            if tlast and count is not None:
                close_short()
        elif kind == 3:
            entries.append((TOF_ERROR, 0))
            if tlast and count is not None:
                close_short()
        elif count is not None:
            count += 1
            if count == model.SAMPLES:
                entries.append((TOF_SAMPLE_LAST, tdata))
                count = None
                long_pending = True
            elif tlast:
                entries.append((TOF_SAMPLE_SHORT, tdata))
                count = None
                long_pending = True
            else:
                entries.append((TOF_SAMPLE, tdata))
        elif not header_seen or long_pending:
            entries.append((TOF_ERROR, 0))
            long_pending = False
    return entries


# cases

def picture(rng, name=None):
    return PICTURES[name or rng.choice(sorted(PICTURES))](rng)


def case_tiles(rng):
    guide = []
    tof = []
    for index, name in enumerate(sorted(PICTURES)):
        guide += guide_beats(10 + index, picture(rng, name))
        tof += tof_beats(rng, 10 + index)
    return guide, tof


def case_configuration(rng):
    guide = []
    tof = []
    settings = [
        [(0, 7), (1, 0), (2, 63), (3, 1)],
        [(0, 4), (1, 5), (5, 9), (0, 3)],
        [(3, 0), (2, 0), (0, 0x1FFD), (15, 1)],
        [],
    ]
    for number, configs in enumerate(settings):
        index = 40 + number
        guide += guide_beats(index, picture(rng))
        tof += tof_beats(rng, index, configs=configs)
    # a configuration beat between packets, one inside with tlast
    tof += [config(1, 17)]
    guide += guide_beats(44, picture(rng))
    tof += [header(44)] + [sample_beat(rng) for _ in range(30)] + [config(2, 33, tlast=True)]
    return guide, tof


def case_short_guide(rng):
    guide = []
    tof = []
    for number, length in enumerate((1000, 1, 2559, 64, 65, 1344, rng.randrange(2, 2559))):
        index = 60 + number
        guide += guide_beats(index, picture(rng), length=length)
        tof += tof_beats(rng, index)
    return guide, tof


def case_long_guide(rng):
    guide = []
    tof = []
    # lost tlast with trailing beats, then lost tlast before the next tile
    guide += guide_beats(80, picture(rng), tlast=False, extra=37)
    guide += guide_beats(81, picture(rng), tlast=False)
    guide += guide_beats(82, picture(rng), extra=5)
    guide += guide_beats(83, picture(rng))
    for index in range(80, 84):
        tof += tof_beats(rng, index)
    return guide, tof


def case_tof_errors(rng):
    guide = []
    tof = [sample_beat(rng), sample_beat(rng), reserved(rng)]
    # short by tlast, closed by a header, header with tlast, long, reserved kinds
    tof += tof_beats(rng, 90, samples=50)
    tof += tof_beats(rng, 91, samples=77, tlast=False)
    tof += tof_beats(rng, 92, samples=10)
    tof += [header(93, tlast=True)]
    tof += tof_beats(rng, 94, extra=12)
    tof += [sample_beat(rng)]
    tof += [header(95), reserved(rng)] + [sample_beat(rng) for _ in range(159)] + [reserved(rng, tlast=True)]
    tof += tof_beats(rng, 96, samples=1)
    tof += [header(97)] + [sample_beat(rng) for _ in range(80)] + [config(7, 3, tlast=True)]
    for index in range(90, 98):
        guide += guide_beats(index, picture(rng))
    return guide, tof


def floor_samples(rng, count, confidences):
    return [((rng.randrange(64) << 24) | (rng.choice(confidences) << 16) | rng.randrange(1 << 16), 0)
            for _ in range(count)]


def case_floor(rng):
    guide = []
    tof = []
    near = (0, 1, 2, 99, 100, 101, 253, 254, 255)
    # the first tile writes no floor, so a reset that restarts the streams
    # shows whether the floor went back to 0
    guide += guide_beats(140, picture(rng))
    tof += [header(140)] + floor_samples(rng, model.SAMPLES - 1, near) + [sample_beat(rng, tlast=True)]

    # each floor at the ends of the range, with bits 15:8 set in some
    for number, value in enumerate((1, 255, 254, 0x0100, 0xAB64, 0)):
        index = 141 + number
        guide += guide_beats(index, picture(rng))
        tof += [config(model.FLOOR_REGISTER, value), header(index)]
        tof += floor_samples(rng, model.SAMPLES - 1, near) + [sample_beat(rng, tlast=True)]

    # inside a packet after half the samples, between register 0 beats
    guide += guide_beats(147, picture(rng))
    tof += [config(0, 1), config(model.FLOOR_REGISTER, 0x20), header(147)]
    tof += floor_samples(rng, 80, near)
    tof += [config(0, 3), config(model.FLOOR_REGISTER, 100), config(0, 6), config(model.FLOOR_REGISTER, 0x3C)]
    tof += floor_samples(rng, 79, near) + [sample_beat(rng, tlast=True)]

    # with tlast it closes the packet short and holds for the next tile
    guide += guide_beats(148, picture(rng))
    tof += [header(148)] + floor_samples(rng, 40, near) + [config(model.FLOOR_REGISTER, 200, tlast=True)]
    guide += guide_beats(149, picture(rng))
    tof += [config(model.FLOOR_REGISTER, 0, tlast=True), config(model.FLOOR_REGISTER, 201, tlast=True)]
    tof += [header(149)] + floor_samples(rng, model.SAMPLES, (0, 200, 201, 202, 255))
    return guide, tof


def case_header_tlast(rng):
    # a header with tlast that closes an open packet and its own
    guide = guide_beats(130, picture(rng)) + guide_beats(131, picture(rng))
    tof = tof_beats(rng, 130, samples=40, tlast=False) + [header(131, tlast=True)]
    return guide, tof


def case_mismatch(rng):
    guide = []
    tof = []
    # guide older, ToF older, distance 128, wrap around zero
    guide += guide_beats(100, picture(rng))
    guide += guide_beats(101, picture(rng))
    tof += tof_beats(rng, 101)
    guide += guide_beats(105, picture(rng))
    tof += tof_beats(rng, 103)
    tof += tof_beats(rng, 104, samples=20)
    tof += tof_beats(rng, 105)
    guide += guide_beats(110, picture(rng))
    guide += guide_beats(238, picture(rng))
    tof += tof_beats(rng, 238)
    guide += guide_beats(255, picture(rng), length=300)
    guide += guide_beats(0, picture(rng))
    tof += tof_beats(rng, 0)
    guide += guide_beats(3, picture(rng))
    tof += tof_beats(rng, 2)
    tof += tof_beats(rng, 3)
    return guide, tof


def case_saturation(rng):
    guide = []
    tof = []
    # more than 255 ToF errors and discarded ToF packets in one tile
    tof += [reserved(rng) for _ in range(300)]
    for number in range(260):
        tof += [header((number % 100) + 1, tlast=True)]
    guide += guide_beats(120, picture(rng))
    tof += tof_beats(rng, 120)
    guide += guide_beats(121, picture(rng), length=900)
    tof += tof_beats(rng, 121, samples=3)
    return guide, tof


def case_guide_saturation(rng):
    guide = []
    tof = []
    # more than 255 guide errors in one tile, from short discarded packets
    for number in range(258):
        guide += guide_beats(200 + number % 20, [rng.randrange(1 << 24)], length=1)
    guide += guide_beats(230, picture(rng))
    tof += tof_beats(rng, 230)
    return guide, tof


CASES = {
    "tiles": case_tiles,
    "configuration": case_configuration,
    "short_guide": case_short_guide,
    "long_guide": case_long_guide,
    "tof_errors": case_tof_errors,
    "mismatch": case_mismatch,
    "header_tlast": case_header_tlast,
    "floor": case_floor,
    "saturation": case_saturation,
    "guide_saturation": case_guide_saturation,
}

DEFAULT_CASES = ["tiles", "configuration", "short_guide", "long_guide", "tof_errors",
                 "mismatch", "saturation"]


# expected results

def expected_tiles(guide, tof):
    guide_packets, guide_open, _ = model.guide_packets(guide)
    tof_packets, tof_open, _ = model.tof_packets(tof)
    if guide_open is not None or tof_open is not None:
        raise ValueError("a case must end with both packets complete")
    tiles, _ = model.pair_tiles(guide_packets, tof_packets)
    output, totals = model.run_streams(guide, tof)
    statuses = [word for word, tlast, tuser in output if tuser]
    if len(statuses) != len(tiles):
        raise ValueError("the model paired %d tiles but reported %d" % (len(tiles), len(statuses)))
    results = []
    for (guide_packet, tof_packet, _), status in zip(tiles, statuses):
        codes = model.guide_codes(guide_packet["pixels"])
        words = model.edge_store_words(codes, tof_packet["samples"])
        image = [words[(bank, offset)] for bank in range(EDGE_BANKS) for offset in range(SLOT_OFFSETS)]
        results.append((status, tof_packet["config"], image))
    return results, totals


def tile_line(status, config):
    return (status
            | ((config["lambda_exp"] & 7) << 32)
            | (config["sweeps_coarse"] << 40)
            | (config["sweeps_middle"] << 48)
            | (config["sweeps_fine"] << 56))


def write_lines(path, values, digits):
    with open(path, "w") as stream:
        for value in values:
            stream.write("%0*x\n" % (digits, value))


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", default=",".join(DEFAULT_CASES),
                        help="comma-separated list of: " + ", ".join(CASES))
    options = parser.parse_args(arguments)

    rng = random.Random(options.seed)
    guide = []
    tof = []
    for name in options.cases.split(","):
        guide_part, tof_part = CASES[name](rng)
        guide += guide_part
        tof += tof_part

    tiles, totals = expected_tiles(guide, tof)
    guide_list = guide_entries(guide)
    tof_list = tof_entries(tof)

    os.makedirs(options.out, exist_ok=True)
    write_lines(os.path.join(options.out, "guide.hex"),
                [(kind << 32) | data for kind, data in guide_list], 9)
    write_lines(os.path.join(options.out, "tof.hex"),
                [(kind << 32) | data for kind, data in tof_list], 9)
    write_lines(os.path.join(options.out, "tiles.hex"),
                [tile_line(status, config) for status, config, _ in tiles], 16)
    write_lines(os.path.join(options.out, "words.hex"),
                [word for _, _, image in tiles for word in image], 16)
    write_lines(os.path.join(options.out, "sizes.hex"),
                [len(guide_list), len(tof_list), len(tiles)], 8)
    print("cases %s: %d guide entries, %d ToF entries, %d tiles, %d guide errors, "
          "%d ToF errors, %d discards" % (options.cases, len(guide_list), len(tof_list),
                                          len(tiles), totals["guide_errors"],
                                          totals["tof_errors"], totals["discards"]))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
