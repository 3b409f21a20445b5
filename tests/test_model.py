import pathlib
import random
import subprocess
import sys

import pytest

MODEL_DIR = pathlib.Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL_DIR))

import dup_model as model  # noqa: E402

EDGE_CODE_RANGES = [
    (0, 3, 0), (4, 5, 1), (6, 7, 2), (8, 11, 3), (12, 15, 4),
    (16, 23, 5), (24, 31, 6), (32, 47, 7), (48, 63, 8), (64, 95, 9),
    (96, 127, 10), (128, 191, 11), (192, 255, 12), (256, 383, 13),
    (384, 511, 14), (512, 765, 15),
]


def flat_guide(colour=0x406080):
    return [colour] * model.GUIDE_BEATS


def flat_samples(z, c=0):
    return [(z, c)] * model.SAMPLES


def guide_packet(index, pixels, last=True):
    beats = [((index << 24) | pixel, 0) for pixel in pixels]
    if last:
        beats[-1] = (beats[-1][0], 1)
    return beats


def tof_packet(index, samples, config=(), last=True):
    beats = [((1 << 30) | index, 0)]
    beats += [((2 << 30) | (register << 24) | value, 0) for register, value in config]
    beats += [((c << 16) | z, 0) for z, c in samples]
    if last:
        beats[-1] = (beats[-1][0], 1)
    return beats


def statuses(output):
    return [tdata for tdata, tlast, tuser in output if tuser]


# numerics

def test_edge_code_table():
    for low, high, code in EDGE_CODE_RANGES:
        for dist in range(low, high + 1):
            assert model.edge_code(dist) == code, dist


def test_colour_distance():
    assert model.colour_distance(0x000000, 0xFFFFFF) == 765
    assert model.colour_distance(0x102030, 0x0F2232) == 5


def test_table_seeds():
    assert len(model.TABLE) == 64
    for i, seed in enumerate(model.TABLE):
        assert abs(seed - (1 << 23) / (129 + 2 * i)) <= 0.5
        assert seed < 1 << 16


def test_reciprocal_widths():
    for D in range(1, 8448):
        steps = model.reciprocal_steps(D)
        assert 1 << 23 <= steps["M"] < 1 << 24
        assert abs(steps["E"]) < 1 << 17
        assert 0 <= steps["F"] < 1 << 25
        assert 0 < steps["R"] < 1 << 20


def test_flat_quotient_every_denominator():
    # the error grows with the depth, so 65535 bounds every smaller depth
    for D in range(1, 8448):
        for depth in (0, 1, 8000, 20000, 65534, 65535):
            assert model.quotient(D * depth, D) == depth, (D, depth)


def test_quotient_saturates():
    assert model.quotient(65536 * 5, 5) == 65535
    assert model.quotient((1 << 30) - 1, 1) == 65535


def rounded_quotient(N, D):
    return min((2 * N + D) // (2 * D), model.DEPTH_MAX)


@pytest.mark.parametrize("N, D, expected", [
    (3, 2, 2),
    (7, 2, 4),
    (32, 64, 1),
])
def test_quotient_ties_round_up(N, D, expected):
    assert model.quotient(N, D) == expected


@pytest.mark.parametrize("N, D, expected", [
    (1200011, 20, 60001),
    (2081636, 1039, 2003),
])
def test_quotient_next_to_half(N, D, expected):
    assert model.quotient(N, D) == expected


def test_quotient_ties_every_denominator():
    generator = random.Random(25)
    for D in range(1, 8448):
        numerators = [generator.randrange(65535 * D + 1) for _ in range(4)]

        # exact ties where D is even, and the nearest N either side of each half
        for k in (0, 1, generator.randrange(65535), 65534):
            for offset in (-2, -1, 0, 1, 2):
                twice = (2 * k + 1) * D + offset
                if twice % 2 == 0:
                    numerators.append(twice // 2)

        for N in numerators:
            assert model.quotient(N, D) == rounded_quotient(N, D), (N, D)


def test_isolated_sample_full_depth():
    assert model.update_pixel([15] * 4, [0] * 4, 128, 65535, 0) == (True, 65535)


def test_terms():
    for lambda_exp in range(-4, 4):
        for code in range(16):
            expected = 0
            if code < 15 and 8 + lambda_exp - code >= 0:
                expected = 2 ** (8 + lambda_exp - code)
            assert model.term(code, lambda_exp) == expected


def test_weak_edges_quantised_in_both_sums():
    assert model.update_pixel([8, 9, 9, 9], [10000] * 4, 0, 0, 0) == (True, 10000)
    assert model.update_pixel([8, 9, 9, 9], [10000, 20000, 30000, 40000], 0, 0, 0) == (True, 10000)
    assert model.update_pixel([9, 9, 9, 9], [10000] * 4, 0, 0, 0) == (False, 0)
    assert model.update_pixel([4, 5, 5, 5], [10000] * 4, 0, 0, -4) == (True, 10000)
    assert model.update_pixel([11, 12, 12, 12], [10000] * 4, 0, 0, 3) == (True, 10000)


def test_uncoupled_border_neighbour():
    assert model.update_pixel([15, 0, 0, 0], [65535, 100, 100, 100], 0, 0, 0) == (True, 100)
    assert model.update_pixel([15, 15, 15, 15], [65535] * 4, 0, 5000, 3) == (False, 0)


def test_solver_matches_pixel_update():
    generator = random.Random(7)
    for level in model.LEVELS:
        width = model.LEVEL_WIDTH[level]
        height = model.LEVEL_HEIGHT[level]
        codes = {"R": [generator.randrange(16) for _ in range(width * height)],
                 "D": [generator.randrange(16) for _ in range(width * height)]}
        samples = [(generator.randrange(65536), generator.choice([0, 1, 100, 255]))
                   for _ in range(model.SAMPLES)]
        conf, depth = model.level_samples(samples, level)
        for lambda_exp in (-4, 0, 3):
            for colour in (0, 1):
                depths = [generator.choice([0, 65535, generator.randrange(65536)])
                          for _ in range(width * height)]
                expected = list(depths)
                for y in range(height):
                    for x in range((y + colour) % 2, width, 2):
                        index = y * width + x
                        neighbours = [65535 if n is None else expected[n]
                                      for n in model.neighbour_indices(width, height, x, y)]
                        write, result = model.update_pixel(
                            model.neighbour_codes(codes, width, height, x, y),
                            neighbours, conf[index], depth[index], lambda_exp)
                        if write:
                            expected[index] = result
                plan = model.half_sweep_plan(codes, conf, depth, width, height,
                                             lambda_exp, colour)
                model.half_sweep(depths, plan)
                assert depths == expected, (level, lambda_exp, colour)


def test_half_sweep_rounds_to_nearest():
    # strong edges of equal weight make many exact ties
    generator = random.Random(26)
    for level in model.LEVELS:
        width = model.LEVEL_WIDTH[level]
        height = model.LEVEL_HEIGHT[level]
        codes = {name: [generator.choice([0, 0, 1, 2, 15]) for _ in range(width * height)]
                 for name in ("R", "D")}
        samples = [(generator.randrange(65536), generator.choice([0, 0, 0, 1, 128]))
                   for _ in range(model.SAMPLES)]
        conf, depth = model.level_samples(samples, level)
        for lambda_exp in (-4, 0, 3):
            for colour in (0, 1):
                depths = [generator.randrange(65536) for _ in range(width * height)]
                expected = list(depths)
                for y in range(height):
                    for x in range((y + colour) % 2, width, 2):
                        index = y * width + x
                        pixel_codes = model.neighbour_codes(codes, width, height, x, y)
                        neighbours = [65535 if n is None else depths[n]
                                      for n in model.neighbour_indices(width, height, x, y)]
                        terms = [model.term(code, lambda_exp) for code in pixel_codes]
                        D = conf[index] + sum(terms)
                        N = conf[index] * depth[index] + sum(t * d for t, d in zip(terms, neighbours))
                        write, result = model.update_pixel(pixel_codes, neighbours, conf[index],
                                                           depth[index], lambda_exp)
                        assert write == (D > 0)
                        if write:
                            assert result == rounded_quotient(N, D), (level, index, N, D)
                            expected[index] = result
                plan = model.half_sweep_plan(codes, conf, depth, width, height,
                                             lambda_exp, colour)
                model.half_sweep(depths, plan)
                assert depths == expected, (level, lambda_exp, colour)


# tile

@pytest.mark.parametrize("depth", [1, 8000, 20000, 65535])
def test_flat_region_without_samples(depth):
    codes = model.guide_codes(flat_guide())
    assert set(codes["fine"]["R"]) == {0, 15}
    result = model.solve_tile(codes, flat_samples(depth), model.DEFAULT_CONFIG)
    for level in model.LEVELS:
        assert set(result[level]) == {depth}, level


def test_guide_means_and_missing_pixels():
    assert model.mean_colour([0x010203, 0x010203, 0x020304, 0x020304]) == 0x020304
    assert model.mean_colour([0x010203, None, 0x020304, 0x020304]) is None
    codes = model.guide_codes(flat_guide()[:64 * 39 + 10])
    assert codes["fine"]["R"][64 * 39 + 8] == 0
    assert codes["fine"]["R"][64 * 39 + 9] == 15
    assert codes["fine"]["D"][64 * 38 + 9] == 0
    assert codes["fine"]["D"][64 * 38 + 10] == 15
    assert codes["middle"]["R"][32 * 19 + 3] == 0
    assert codes["middle"]["R"][32 * 19 + 4] == 15
    assert codes["coarse"]["R"][16 * 9 + 0] == 0
    assert codes["coarse"]["R"][16 * 9 + 1] == 15


def test_samples_without_confidence_initialise_coarse():
    generator = random.Random(11)
    samples = [(generator.randrange(65536), 0) for _ in range(model.SAMPLES)]
    assert model.initial_coarse(samples) == [z for z, c in samples]

    codes = model.guide_codes([None] * model.GUIDE_BEATS)
    for level in model.LEVELS:
        assert set(codes[level]["R"]) == {15}
        assert set(codes[level]["D"]) == {15}
    result = model.solve_tile(codes, samples, model.DEFAULT_CONFIG)
    coarse = [z for z, c in samples]
    middle = model.prolong(coarse, 16, 10)
    assert result["coarse"] == coarse
    assert result["middle"] == middle
    assert result["fine"] == model.prolong(middle, 32, 20)


def test_isolated_pixel_keeps_sample_depth():
    guide = flat_guide()
    guide[64 * 20 + 28:64 * 20 + 32] = [None] * 4
    guide[64 * 21 + 28:64 * 21 + 32] = [None] * 4
    guide[64 * 22 + 28:64 * 22 + 32] = [None] * 4
    guide[64 * 23 + 28:64 * 23 + 32] = [None] * 4
    codes = model.guide_codes(guide)
    isolated = 5 * 16 + 7
    assert model.neighbour_codes(codes["coarse"], 16, 10, 7, 5) == [15] * 4
    samples = flat_samples(8000)
    samples[isolated] = (31000, 0)
    result = model.solve_tile(codes, samples, model.DEFAULT_CONFIG)
    assert result["coarse"][isolated] == 31000
    assert result["coarse"][isolated + 1] == 8000


def test_prolong_last_column_and_row():
    coarse = [100 * y + x for y in range(10) for x in range(16)]
    coarse[9 * 16 + 15] = 65535
    coarse[9 * 16 + 14] = 65534
    finer = model.prolong(coarse, 16, 10)
    assert len(finer) == 32 * 20
    for y in range(10):
        assert finer[2 * y * 32 + 31] == coarse[y * 16 + 15]
    for x in range(16):
        assert finer[19 * 32 + 2 * x] == coarse[9 * 16 + x]
    assert finer[19 * 32 + 31] == 65535
    assert finer[19 * 32 + 29] == 65535
    assert finer[18 * 32 + 29] == (coarse[9 * 16 + 14] + 65535 + 1) >> 1
    assert finer[1 * 32 + 1] == (0 + 1 + 100 + 101 + 2) >> 2


def test_prolong_ties_round_up():
    assert model.prolong([3, 4], 2, 1) == [3, 4, 4, 4, 3, 4, 4, 4]


def test_interior_beats_order():
    fine = [(y << 8) | x for y in range(40) for x in range(64)]
    beats = model.interior_beats(fine)
    assert len(beats) == model.DEPTH_BEATS
    assert beats[0] == (4 << 8 | 4) | ((4 << 8 | 5) << 16)
    assert beats[27] == (4 << 8 | 58) | ((4 << 8 | 59) << 16)
    assert beats[-1] == (35 << 8 | 58) | ((35 << 8 | 59) << 16)


def test_edge_store_image():
    generator = random.Random(5)
    pixels = [generator.choice([0x000000, 0x202020, 0xFFFFFF]) for _ in range(model.GUIDE_BEATS)]
    codes = model.guide_codes(pixels)
    samples = [(generator.randrange(65536), generator.randrange(256)) for _ in range(model.SAMPLES)]
    words = model.edge_store_words(codes, samples)
    for bank in range(4):
        assert sorted(offset for b, offset in words if b == bank) == list(range(125))

    fine = codes["fine"]
    assert words[(1, 2 * 7 + 1)] & 15 == fine["R"][64 * 7 + 48]
    assert words[(3, 2 * 6 + 1)] >> 60 == fine["D"][64 * 6 + 32 + 30 + 1]
    coarse = codes["coarse"]
    assert (words[(3, 102)] >> 32) & 15 == coarse["D"][16 * 5 + 0]
    assert words[(2, 105 + 19)] >> 32 == (samples[157][1] << 16) | samples[157][0]


# streams

def test_streams_pair_and_count():
    pixels = flat_guide()
    samples = flat_samples(9000, 40)
    guide = (guide_packet(1, pixels) + guide_packet(2, pixels[:2000])
             + guide_packet(4, pixels))
    tof = (tof_packet(1, samples) + tof_packet(3, samples)
           + tof_packet(4, samples[:100], config=[(0, 7), (9, 1)]))
    output, totals = model.run_streams(guide, tof)
    assert len(output) == 2 * (model.DEPTH_BEATS + 1)
    assert statuses(output) == [1, 4 | (1 << 8) | (2 << 16) | (2 << 24)]
    assert output[model.DEPTH_BEATS - 1][1:] == (1, 0)
    assert all(tlast == 0 for tdata, tlast, tuser in output[:model.DEPTH_BEATS - 1])
    assert totals["guide_errors"] == 1
    assert totals["tof_errors"] == 2
    assert totals["discards"] == 2


def test_streams_tof_errors():
    pixels = flat_guide()
    samples = [(100 * number, 200) for number in range(model.SAMPLES)]
    guide = guide_packet(1, pixels) + guide_packet(2, pixels)
    tof = [(5, 0), (6, 0)] + tof_packet(1, samples[:90], last=False)
    tof += [(3 << 30, 0)] + tof_packet(2, samples)
    output, totals = model.run_streams(guide, tof)
    assert statuses(output) == [1 | (4 << 16), 2]
    padded = samples[:90] + [(0, 0)] * 70
    expected = model.interior_beats(
        model.solve_tile(model.guide_codes(pixels), padded, model.DEFAULT_CONFIG)["fine"])
    assert [tdata for tdata, tlast, tuser in output[:model.DEPTH_BEATS]] == expected

    tof = tof_packet(1, samples) + [(5, 0), (2 << 30, 0), (6, 0), (7, 1)]
    output, totals = model.run_streams(guide, tof)
    assert totals["tof_errors"] == 1


def test_streams_index_difference_of_half():
    pixels = flat_guide()
    samples = flat_samples(700, 9)
    guide = guide_packet(0x81, pixels) + guide_packet(0x01, pixels)
    output, totals = model.run_streams(guide, tof_packet(0x01, samples))
    assert statuses(output) == [0x01 | (1 << 24)]

    guide = guide_packet(0x01, pixels)
    tof = tof_packet(0x81, samples) + tof_packet(0x01, samples)
    output, totals = model.run_streams(guide, tof)
    assert statuses(output) == []
    assert totals["unreported"]["discards"] == 1


def test_configuration_registers():
    assert model.latch_config([4, 0, 0, 0]) == {
        "lambda_exp": -4, "sweeps_coarse": 1, "sweeps_middle": 1, "sweeps_fine": 1}
    assert model.latch_config([0xFFFB, 0xFFFF, 0x40, 0x41]) == {
        "lambda_exp": 3, "sweeps_coarse": 63, "sweeps_middle": 1, "sweeps_fine": 1}


def test_streams_long_packets_count_in_next_tile():
    pixels = flat_guide()
    samples = flat_samples(500, 255)
    guide = (guide_packet(1, pixels, last=False) + guide_packet(1, pixels[:3])
             + guide_packet(2, pixels))
    tof = tof_packet(1, samples) + [(7, 0), (8, 1)] + tof_packet(2, samples)
    output, totals = model.run_streams(guide, tof)
    assert statuses(output) == [1, 2 | (1 << 8) | (1 << 16)]
    assert totals["unreported"] == {"guide_errors": 0, "tof_errors": 0, "discards": 0}


def test_streams_configuration_persists():
    pixels = [0x000000 if x < 32 else 0xFFFFFF for y in range(40) for x in range(64)]
    samples = [(1000 if i < 8 else 30000, 16) for j in range(10) for i in range(16)]
    config = [(0, 3), (1, 2), (2, 0), (3, 1)]
    guide = guide_packet(5, pixels) + guide_packet(6, pixels)
    tof = tof_packet(5, samples, config=config) + tof_packet(6, samples)
    output, totals = model.run_streams(guide, tof)
    latched = {"lambda_exp": 3, "sweeps_coarse": 2, "sweeps_middle": 1, "sweeps_fine": 1}
    expected = model.interior_beats(
        model.solve_tile(model.guide_codes(pixels), samples, latched)["fine"])
    depth = [tdata for tdata, tlast, tuser in output if not tuser]
    assert depth[:model.DEPTH_BEATS] == expected
    assert depth[model.DEPTH_BEATS:] == expected


def test_command_line(tmp_path):
    pixels = flat_guide()
    guide = guide_packet(9, pixels)
    tof = tof_packet(9, flat_samples(1234, 200))
    (tmp_path / "g.hex").write_text("".join("%d%08x\n" % (tlast, tdata) for tdata, tlast in guide))
    (tmp_path / "t.hex").write_text("".join("%d%08x\n" % (tlast, tdata) for tdata, tlast in tof))
    command = [sys.executable, str(MODEL_DIR / "dup_model.py"), "--guide", "g.hex",
               "--tof", "t.hex", "--out", "o.hex"]
    subprocess.run(command, cwd=tmp_path, check=True, capture_output=True)
    lines = (tmp_path / "o.hex").read_text().split()
    assert len(lines) == model.DEPTH_BEATS + 1
    assert lines[0] == "004d204d2"
    assert lines[model.DEPTH_BEATS - 1] == "104d204d2"
    assert lines[-1] == "300000009"

    (tmp_path / "t.hex").write_text("0400000009\n")
    failed = subprocess.run(command, cwd=tmp_path, capture_output=True)
    assert failed.returncode != 0


# confidence floor

FLOOR_REGISTER = 4


def floor_beat(value, last=False):
    return ((2 << 30) | (FLOOR_REGISTER << 24) | value, int(last))


def packet_samples(tof):
    packets, open_packet, errors = model.tof_packets(tof)
    return [packet["samples"] for packet in packets], errors


@pytest.mark.parametrize("value, floor", [
    (0, 0), (1, 1), (254, 254), (255, 255), (0x0100, 0), (0xFF80, 0x80), (0x7F01, 1)])
def test_floor_levels(value, floor):
    confidences = [0, 1, 2, 127, 128, 129, 253, 254, 255]
    samples = [(1000 + number, confidences[number % len(confidences)])
               for number in range(model.SAMPLES)]
    tof = [floor_beat(value)] + tof_packet(3, samples)
    found, errors = packet_samples(tof)
    assert errors == []
    assert found == [[(0, 0) if c < floor else (z, c) for z, c in samples]]


def test_floor_acts_in_stream_order():
    samples = [(2000 + number, 40) for number in range(model.SAMPLES)]
    tof = tof_packet(7, samples[:80], last=False) + [floor_beat(41)]
    tof += [((c << 16) | z, 0) for z, c in samples[80:]]
    tof[-1] = (tof[-1][0], 1)
    tof += tof_packet(8, samples) + [floor_beat(40)] + tof_packet(9, samples)
    found, errors = packet_samples(tof)
    assert errors == []
    assert found[0] == samples[:80] + [(0, 0)] * 80
    assert found[1] == [(0, 0)] * model.SAMPLES
    assert found[2] == samples


def test_floor_beat_counts_no_error():
    pixels = flat_guide()
    samples = flat_samples(3000, 90)
    guide = guide_packet(1, pixels) + guide_packet(2, pixels) + guide_packet(3, pixels)

    # without tlast, inside and outside a packet
    tof = ([floor_beat(0)] + tof_packet(1, samples[:50], last=False) + [floor_beat(0)]
           + [((c << 16) | z, 0) for z, c in samples[50:]])
    tof[-1] = (tof[-1][0], 1)

    # with tlast the beat closes its packet as short, which alone is counted
    tof += tof_packet(2, samples[:30], last=False) + [floor_beat(0, last=True)]
    tof += [floor_beat(0, last=True)] + tof_packet(3, samples)
    output, totals = model.run_streams(guide, tof)
    assert statuses(output) == [1, 2 | (1 << 16), 3]
    assert totals["tof_errors"] == 1


def test_floor_with_tlast_applies_to_next_tile():
    pixels = flat_guide()
    samples = [(4000 + 10 * number, 60 + number % 3) for number in range(model.SAMPLES)]
    guide = guide_packet(1, pixels) + guide_packet(2, pixels)
    tof = tof_packet(1, samples[:20], last=False) + [floor_beat(61, last=True)]
    tof += tof_packet(2, samples)
    tiles, _, errors = model.tof_packets(tof)
    assert tiles[0]["samples"] == samples[:20] + [(0, 0)] * 140
    assert tiles[1]["samples"] == [(0, 0) if c < 61 else (z, c) for z, c in samples]
    assert len(errors) == 1


def test_other_registers_still_count_errors():
    tof = [((2 << 30) | (register << 24) | 200, 0) for register in range(5, 16)]
    tof += tof_packet(4, flat_samples(500, 10))
    found, errors = packet_samples(tof)
    assert len(errors) == 11
    assert found == [flat_samples(500, 10)]


def test_floor_and_lambda_interleaved():
    # a register 4 beat must never reach register 0, so 0x84000020 leaves lambda alone
    pixels = [0x000000 if x < 32 else 0xFFFFFF for y in range(40) for x in range(64)]
    samples = [(1000 + 97 * number, number % 40) for number in range(model.SAMPLES)]
    config = [(0, 4), (4, 0x20), (1, 1), (2, 1), (3, 1), (4, 0x0003), (0, 2)]
    guide = guide_packet(5, pixels)
    tof = tof_packet(5, samples, config=config)
    output, totals = model.run_streams(guide, tof)
    latched = {"lambda_exp": 2, "sweeps_coarse": 1, "sweeps_middle": 1, "sweeps_fine": 1}
    kept = [(0, 0) if c < 3 else (z, c) for z, c in samples]
    expected = model.interior_beats(model.solve_tile(model.guide_codes(pixels), kept, latched)["fine"])
    assert [tdata for tdata, tlast, tuser in output[:model.DEPTH_BEATS]] == expected
    assert totals["tof_errors"] == 0


def test_floor_kept_through_discarded_packet():
    pixels = flat_guide()
    samples = [(6000, 100 if number % 2 else 200) for number in range(model.SAMPLES)]
    guide = guide_packet(12, pixels)
    tof = tof_packet(11, samples, config=[(4, 150)]) + tof_packet(12, samples)
    output, totals = model.run_streams(guide, tof)
    assert statuses(output) == [12 | (1 << 24)]
    tiles, _, _ = model.tof_packets(tof)
    assert tiles[1]["samples"] == [(0, 0) if c < 150 else (z, c) for z, c in samples]


def test_floor_zero_leaves_tiles_unchanged():
    pixels = flat_guide(0x305070)
    samples = [(500 * number % 65536, number % 256) for number in range(model.SAMPLES)]
    guide = guide_packet(1, pixels) + guide_packet(2, pixels)
    plain = tof_packet(1, samples) + tof_packet(2, samples)
    written = [floor_beat(0)] + tof_packet(1, samples) + [floor_beat(0x0100)] + tof_packet(2, samples)
    assert model.run_streams(guide, written) == model.run_streams(guide, plain)


def test_floor_sample_is_padded_sample():
    pixels = flat_guide()
    samples = [(9000 + number, 255 if number % 5 else 10) for number in range(model.SAMPLES)]
    guide = guide_packet(1, pixels)
    floored = model.run_streams(guide, [floor_beat(11)] + tof_packet(1, samples))[0]
    padded = [(0, 0) if c == 10 else (z, c) for z, c in samples]
    assert floored == model.run_streams(guide, tof_packet(1, padded))[0]
    assert floored != model.run_streams(guide, tof_packet(1, samples))[0]
