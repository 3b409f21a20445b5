#!/usr/bin/env python3
"""Tiles for the solver bench: edge store images, configurations and the
model's fine level as the 128 drain groups of each tile."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import dup_model as model  # noqa: E402

WIDTH = model.LEVEL_WIDTH["fine"]
HEIGHT = model.LEVEL_HEIGHT["fine"]


def guide_pixels(rng, style):
    if style == "noise":
        return [rng.getrandbits(24) for _ in range(model.GUIDE_BEATS)]
    if style == "gradient":
        base = [rng.randrange(256) for _ in range(3)]
        slope = [rng.randrange(-6, 7) for _ in range(3)]
        pixels = []
        for y in range(HEIGHT):
            for x in range(WIDTH):
                value = 0
                for channel in range(3):
                    level = base[channel] + slope[channel] * (x + y) // 2 + rng.randrange(3)
                    value |= max(0, min(255, level)) << (8 * channel)
                pixels.append(value)
        return pixels
    if style == "flat":
        colour = rng.getrandbits(24)
        return [colour] * model.GUIDE_BEATS
    # rectangles of constant colour on a background, with a short packet now and then
    pixels = [rng.getrandbits(24)] * model.GUIDE_BEATS
    for _ in range(rng.randrange(3, 12)):
        x0, x1 = sorted(rng.sample(range(WIDTH + 1), 2))
        y0, y1 = sorted(rng.sample(range(HEIGHT + 1), 2))
        colour = rng.getrandbits(24)
        for y in range(y0, y1):
            for x in range(x0, x1):
                pixels[y * WIDTH + x] = colour
    if style == "short":
        return pixels[:rng.randrange(600, model.GUIDE_BEATS)]
    return pixels


def tof_samples(rng, style):
    if style == "flat":
        depth = rng.choice([1, 8000, 65535])
        return [(depth, rng.choice([0, 0, 1, 255])) for _ in range(model.SAMPLES)]
    if style == "sparse":
        return [(rng.randrange(65536), rng.choice([0, 0, 0, 255, rng.randrange(256)]))
                for _ in range(model.SAMPLES)]
    if style == "extreme":
        return [(rng.choice([0, 1, 65534, 65535]), rng.choice([0, 1, 128, 255]))
                for _ in range(model.SAMPLES)]
    base = rng.randrange(65536)
    samples = []
    for number in range(model.SAMPLES):
        depth = max(0, min(65535, base + rng.randrange(-3000, 3000) + 40 * (number % 16)))
        samples.append((depth, rng.choice([0, rng.randrange(1, 256)])))
    return samples


def drain_groups(fine):
    groups = []
    for row in range(model.BORDER, HEIGHT - model.BORDER):
        for chunk in range(2):
            for colour in range(2):
                data = 0
                for n in range(16):
                    column = 32 * chunk + 2 * n + (row + colour) % 2
                    data |= fine[row * WIDTH + column] << (16 * n)
                groups.append(data)
    return groups


CASES = {
    "default": [
        ("blocks", "smooth", (0, 32, 24, 12)),
        ("noise", "sparse", (0, 32, 24, 12)),
        ("short", "smooth", (0, 32, 24, 12)),
    ],
    "lambda": [
        ("gradient", "extreme", (-4, 6, 5, 4)),
        ("blocks", "sparse", (3, 6, 5, 4)),
        ("noise", "smooth", (-4, 3, 2, 2)),
        ("gradient", "smooth", (3, 2, 3, 2)),
        ("blocks", "smooth", (-2, 63, 63, 63)),
    ],
    "short": [
        ("flat", "flat", (0, 1, 1, 1)),
        ("blocks", "extreme", (-1, 0, 0, 0)),
        ("short", "sparse", (2, 2, 3, 1)),
        ("noise", "flat", (1, 1, 2, 3)),
        ("flat", "flat", (0, 32, 24, 12)),
    ],
}


def build(case, seed):
    rng = random.Random("%s-%d" % (case, seed))
    tiles = []
    for guide_style, sample_style, (lambda_exp, coarse, middle, fine) in CASES[case]:
        codes = model.guide_codes(guide_pixels(rng, guide_style))
        samples = tof_samples(rng, sample_style)
        config = {"lambda_exp": lambda_exp, "sweeps_coarse": coarse,
                  "sweeps_middle": middle, "sweeps_fine": fine}
        solved = model.solve_tile(codes, samples, config)
        words = list(model.edge_store_words(codes, samples).items())
        rng.shuffle(words)
        status = rng.getrandbits(32)
        tiles.append((config, status, words, drain_groups(solved["fine"])))
    return tiles


def write(tiles, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "tiles.hex"), "w") as stream:
        for config, status, words, groups in tiles:
            stream.write("%08x%01x%02x%02x%02x%03x\n" % (
                status, config["lambda_exp"] & 7, config["sweeps_coarse"],
                config["sweeps_middle"], config["sweeps_fine"], len(words)))
    with open(os.path.join(folder, "words.hex"), "w") as stream:
        for config, status, words, groups in tiles:
            for (bank, offset), data in words:
                stream.write("%01x%02x%016x\n" % (bank, offset, data))
    with open(os.path.join(folder, "groups.hex"), "w") as stream:
        for config, status, words, groups in tiles:
            for data in groups:
                stream.write("%064x\n" % data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    tiles = build(options.case, options.seed)
    write(tiles, options.out)
    print("%s: %d tiles" % (options.case, len(tiles)))


if __name__ == "__main__":
    main()
