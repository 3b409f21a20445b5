#!/usr/bin/env python3
"""Operand and result vectors for the update lane testbench, from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import dup_model  # noqa: E402

DENOMINATOR_MAX = 8447
FLAT_DEPTHS = (1, 8000, 20000, 65535)
NEAR_HALF = ((3, 2), (7, 2), (32, 64), (1200011, 20), (2081636, 1039))
BENCH_PIXELS = 32768


class Pixel:
    def __init__(self, lambda_exp, codes, conf, neighbours, conf_depth, z=None):
        self.lambda_exp = lambda_exp
        self.codes = list(codes)
        self.conf = conf
        self.neighbours = list(neighbours)
        self.conf_depth = conf_depth
        self.z = z
        self.gap = 0
        self.reset = 0

    def expected(self):
        if self.z is not None:
            assert self.conf_depth == self.conf * self.z
            return dup_model.update_pixel(self.codes, self.neighbours, self.conf, self.z, self.lambda_exp)
        # c z beyond the sample range, only reachable by an out-of-contract operand
        terms = [dup_model.term(code, self.lambda_exp) for code in self.codes]
        denominator = self.conf + sum(terms)
        if denominator == 0:
            return False, 0
        numerator = self.conf_depth + sum(t * d for t, d in zip(terms, self.neighbours))
        return True, dup_model.quotient(numerator, denominator)

    # reset flag, gap, lambda exponent, codes, confidence, neighbours, c z, write, result
    def line(self):
        write, result = self.expected()
        codes = 0
        for n, code in enumerate(self.codes):
            codes |= code << (4 * n)
        neighbours = 0
        for n, depth in enumerate(self.neighbours):
            neighbours |= depth << (16 * n)
        return "%x%x%01x%04x%02x%016x%06x%x%04x" % (
            self.reset, self.gap, self.lambda_exp & 7, codes, self.conf,
            neighbours, self.conf_depth, int(write), result if write else 0)


def sample_pixel(rng, lambda_exp, codes, conf, neighbours=None, z=None):
    if neighbours is None:
        neighbours = [rng.randrange(65536) for _ in range(4)]
    if z is None:
        z = rng.randrange(65536)
    return Pixel(lambda_exp, codes, conf, neighbours, conf * z, z)


def denominator_choices():
    """A few (lambda_exp, codes, conf) for each reachable denominator."""
    sums = {}
    for lambda_exp in range(-4, 4):
        values = {}
        for code in range(16):
            values.setdefault(dup_model.term(code, lambda_exp), code)
        distinct = sorted(values.items())
        for a in distinct:
            for b in distinct:
                for c in distinct:
                    for d in distinct:
                        total = a[0] + b[0] + c[0] + d[0]
                        entry = sums.setdefault(total, [])
                        if total <= DENOMINATOR_MAX and len(entry) < 8:
                            entry.append((lambda_exp, (a[1], b[1], c[1], d[1])))
    choices = {}
    for total, entries in sums.items():
        for conf in range(max(0, 1 - total), min(255, DENOMINATOR_MAX - total) + 1):
            entry = choices.setdefault(total + conf, [])
            if len(entry) < 4:
                entry.extend((lambda_exp, codes, conf) for lambda_exp, codes in entries[:4 - len(entry)])
    return choices


def denominator_sweep(rng, choices):
    pixels = []
    for denominator in sorted(choices):
        lambda_exp, codes, conf = rng.choice(choices[denominator])
        codes = list(codes)
        rng.shuffle(codes)
        pixels.append(sample_pixel(rng, lambda_exp, codes, conf))
    return pixels


def corner_pixels(rng):
    pixels = []

    # lambda at both ends, every code in every position
    for lambda_exp in (-4, 3):
        for code in range(16):
            for position in range(4):
                codes = [rng.randrange(16) for _ in range(4)]
                codes[position] = code
                for conf in (0, rng.randrange(1, 256), 255):
                    pixels.append(sample_pixel(rng, lambda_exp, codes, conf))

    # weak edges, codes 9 to 14 at every lambda
    for lambda_exp in range(-4, 4):
        for _ in range(24):
            codes = [rng.randrange(9, 15) for _ in range(4)]
            conf = rng.choice((0, 0, 1, rng.randrange(256)))
            pixels.append(sample_pixel(rng, lambda_exp, codes, conf))

    # border code 15 behind full-scale depths
    for lambda_exp in range(-4, 4):
        for mask in range(1, 16):
            codes = [15 if mask >> n & 1 else rng.randrange(15) for n in range(4)]
            neighbours = [65535 if mask >> n & 1 else rng.randrange(65536) for n in range(4)]
            conf = rng.choice((0, rng.randrange(1, 256)))
            pixels.append(sample_pixel(rng, lambda_exp, codes, conf, neighbours))

    # zero denominator, by code 15 or by a term below one
    for lambda_exp in range(-4, 4):
        for _ in range(8):
            low = 9 + lambda_exp
            codes = [rng.choice([15] + list(range(low, 15))) for _ in range(4)]
            pixels.append(sample_pixel(rng, lambda_exp, codes, 0))

    # flat regions, with and without a sample
    for depth in FLAT_DEPTHS:
        for lambda_exp in range(-4, 4):
            for _ in range(24):
                codes = [rng.randrange(16) for _ in range(4)]
                conf = rng.choice((0, 0, rng.randrange(1, 256), 255))
                pixel = sample_pixel(rng, lambda_exp, codes, conf, [depth] * 4, depth)
                write, result = pixel.expected()
                if write and result != depth:
                    raise SystemExit("flat region at %d gives %d" % (depth, result))
                pixels.append(pixel)

    # largest numerator and denominator
    for conf in (0, 1, 254, 255):
        for depth in (65534, 65535):
            pixels.append(sample_pixel(rng, 3, [0, 0, 0, 0], conf, [depth] * 4, depth))
            pixels.append(sample_pixel(rng, 3, [0, 0, 0, 0], conf, [65535] * 4, rng.randrange(65536)))

    # depth zero
    for lambda_exp in (-4, 0, 3):
        for _ in range(8):
            codes = [rng.randrange(16) for _ in range(4)]
            pixels.append(sample_pixel(rng, lambda_exp, codes, rng.randrange(256), [0] * 4, 0))

    # saturation, with c z above any sample
    for _ in range(64):
        lambda_exp = rng.randrange(-4, 4)
        codes = [rng.randrange(16) for _ in range(4)]
        conf = rng.randrange(1, 256)
        conf_depth = rng.randrange(conf * 65536, 1 << 24)
        pixels.append(Pixel(lambda_exp, codes, conf, [rng.randrange(65536) for _ in range(4)], conf_depth))
    pixels.append(Pixel(-4, [15] * 4, 1, [0] * 4, (1 << 24) - 1))

    # the two scaled quotients either side of the saturation point
    for conf in rng.sample(range(2, 256), 24):
        exponent, reciprocal = dup_model.reciprocal(conf)
        shift = 19 + exponent
        numerator = (131070 << shift) // reciprocal
        for target in (131070, 131071):
            while (numerator * reciprocal) >> shift < target:
                numerator += 1
            if (numerator * reciprocal) >> shift == target:
                pixels.append(Pixel(rng.randrange(-4, 4), [15] * 4, conf, [rng.randrange(65536) for _ in range(4)],
                                    numerator))

    return pixels


def rounded_quotient(numerator, denominator):
    return min((2 * numerator + denominator) // (2 * denominator), dup_model.DEPTH_MAX)


def term_encoding(rng, denominator):
    """A random (lambda_exp, codes, conf) for the denominator that uses the terms, or None."""
    for _ in range(64):
        lambda_exp = rng.randrange(-4, 4)
        conf = rng.choice((0, 0, rng.randrange(min(255, denominator) + 1)))
        rest = denominator - conf
        terms = [1 << s for s in range(14) if rest >> s & 1]
        while len(terms) <= 4 and terms and terms[-1] > 1 << (8 + lambda_exp):
            terms[-1:] = [terms[-1] >> 1] * 2
            terms.sort()
        if len(terms) > 4:
            continue

        # halve terms into free positions, so that odd numerators fit
        while len(terms) < 4 and max(terms, default=1) > 1 and rng.random() < 0.8:
            terms[-1:] = [terms[-1] >> 1] * 2
            terms.sort()

        codes = [8 + lambda_exp - t.bit_length() + 1 for t in terms] + [15] * (4 - len(terms))
        rng.shuffle(codes)
        return lambda_exp, codes, conf
    return None


def quotient_pixel(rng, lambda_exp, codes, conf, numerator):
    """A pixel with this numerator, or None.

    Every depth starts at N // D. The sample depth takes the part of the rest
    that the smallest term cannot, and the terms take what is left, the largest
    first. A rest that does not fit is added to c z, beyond any sample.
    """
    terms = [dup_model.term(code, lambda_exp) for code in codes]
    denominator = conf + sum(terms)
    base = numerator // denominator
    neighbours = [base if weight else rng.randrange(65536) for weight in terms]
    z = base
    rest = numerator - base * denominator

    smallest = min((t for t in terms if t), default=0)
    if conf and smallest:
        common = math.gcd(conf, smallest)
        if rest % common == 0:
            modulus = smallest // common
            step = rest // common * pow(conf // common, -1, modulus) % modulus
            if z + step > dup_model.DEPTH_MAX:
                step -= modulus
            if 0 <= z + step <= dup_model.DEPTH_MAX:
                z += step
                rest -= conf * step

    for weight, position in sorted(((t, n) for n, t in enumerate(terms) if t), reverse=True):
        step = max(-base, min(dup_model.DEPTH_MAX - base, rest // weight))
        neighbours[position] += step
        rest -= step * weight

    if rest == 0:
        return Pixel(lambda_exp, codes, conf, neighbours, conf * z, z)
    if conf == 0 or not 0 <= conf * z + rest < 1 << 24:
        return None
    return Pixel(lambda_exp, codes, conf, neighbours, conf * z + rest)


def check_quotient(pixel, numerator, denominator):
    terms = [dup_model.term(code, pixel.lambda_exp) for code in pixel.codes]
    assert pixel.conf + sum(terms) == denominator
    assert pixel.conf_depth + sum(t * d for t, d in zip(terms, pixel.neighbours)) == numerator
    write, result = pixel.expected()
    if not write or result != rounded_quotient(numerator, denominator):
        raise SystemExit("model gives %d for %d / %d" % (result, numerator, denominator))


def near_half_pixels(rng, choices):
    pixels = []

    # directed quotients at and next to a half
    for numerator, denominator in NEAR_HALF:
        encodings = list(choices[denominator])
        encodings += [term_encoding(rng, denominator) for _ in range(32)]
        fitted = []
        for encoding in encodings:
            if encoding is None:
                continue
            pixel = quotient_pixel(rng, *encoding, numerator)
            if pixel is not None:
                check_quotient(pixel, numerator, denominator)
                fitted.append(pixel)
        if not any(pixel.z is not None for pixel in fitted):
            raise SystemExit("no sample operands give %d / %d" % (numerator, denominator))
        pixels.extend(fitted)

    # every denominator: an exact tie where D is even, else the nearest N either side
    # D = 5,632, 6,656 and 7,168 are made only of terms of 512 or more, so no
    # numerator at or next to a half fits them, and they are left out.
    left_out = []
    for denominator in sorted(choices):
        if denominator == 0:
            continue
        offsets = (-2, 0, 0, 2) if denominator % 2 == 0 else (-1, 1)
        for attempt in range(64):
            numerator = ((2 * rng.randrange(65535) + 1) * denominator + rng.choice(offsets)) // 2
            encoding = term_encoding(rng, denominator) if attempt < 48 else None
            encoding = encoding or rng.choice(choices[denominator])
            pixel = quotient_pixel(rng, *encoding, numerator)
            if pixel is not None:
                check_quotient(pixel, numerator, denominator)
                pixels.append(pixel)
                break
        else:
            left_out.append(denominator)

    return pixels, left_out


def random_pixels(rng, count):
    pixels = []
    for _ in range(count):
        lambda_exp = rng.randrange(-4, 4)
        codes = [rng.randrange(16) for _ in range(4)]
        conf = rng.choice((0, rng.randrange(256)))
        pixels.append(sample_pixel(rng, lambda_exp, codes, conf))
    return pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=8000)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    choices = denominator_choices()
    missing = [d for d in range(1, DENOMINATOR_MAX + 1) if d not in choices]

    sweep = denominator_sweep(rng, choices)
    corners = corner_pixels(rng)
    rng.shuffle(corners)
    stalls = random_pixels(rng, 2000)
    resets = random_pixels(rng, 200)
    tail = random_pixels(rng, args.random)

    # back to back, then gaps, then resets in flight
    for pixel in stalls:
        pixel.gap = rng.choice((0, 0, 1, 2, 3, 7))
    for index in range(0, len(resets), 20):
        resets[index].reset = 1
    near_half, left_out = near_half_pixels(rng, choices)
    pixels = sweep + corners + near_half + stalls + resets + tail
    if len(pixels) > BENCH_PIXELS:
        raise SystemExit("%d pixels, the testbench reads at most %d" % (len(pixels), BENCH_PIXELS))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "lane.hex"), "w") as handle:
        for pixel in pixels:
            handle.write(pixel.line() + "\n")

    with open(os.path.join(args.out, "reciprocal.hex"), "w") as handle:
        for denominator in range(1, 1 << 14):
            exponent, reciprocal = dup_model.reciprocal(denominator)
            handle.write("%04x%x%05x\n" % (denominator, exponent, reciprocal))

    denominators = {p.conf + sum(dup_model.term(k, p.lambda_exp) for k in p.codes) for p in pixels}
    print("pixels %d, denominators %d of %d reachable (%d of 1 to %d cannot occur)" % (
        len(pixels), len(denominators - {0}), len(choices), len(missing), DENOMINATOR_MAX))
    print("at or next to a half: %d pixels, no operands for D = %s" % (
        len(near_half), ", ".join(str(d) for d in left_out)))


if __name__ == "__main__":
    main()
