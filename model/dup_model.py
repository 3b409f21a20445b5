#!/usr/bin/env python3
DEPTH_MAX = 65535
CODE_UNCOUPLED = 15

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
