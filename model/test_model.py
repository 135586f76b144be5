#!/usr/bin/env python3
# ---------------------------------------------------------------
# test_model.py  known-answer tests of the reference model
# ---------------------------------------------------------------

import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import ofe_model as model


def flat_plane(width, height, value):
    return [[value] * width for _ in range(height)]


# ---------------------------------------------------------------
# Census and seeds
# ---------------------------------------------------------------

def test_census_pattern():
    patch = flat_plane(9, 9, 200)
    patch[4][4] = 100
    patch[4][5] = 50    # E, r = 1: bit 0
    patch[3][5] = 99    # NE, r = 1: bit 4
    patch[1][4] = 0     # N, r = 3: bit 10
    patch[8][8] = 7     # SE, r = 4: bit 31
    patch[4][2] = 100   # W, r = 2, equal: no bit
    patch[0][1] = 0     # off the star
    assert model.census_signature(patch) == (1 << 0) | (1 << 4) | (1 << 10) | (1 << 31)


def test_census_plane_matches_patch():
    rows = [[(7 * x + 13 * y * y) % 251 for x in range(20)] for y in range(20)]
    plane = model.census_plane(rows, 4, 4, 12, 12)
    for y in (0, 5, 11):
        for x in (0, 7, 11):
            patch = [row[x:x + 9] for row in rows[y:y + 9]]
            assert plane[y][x] == model.census_signature(patch)


def test_seed_rounding_and_clamp():
    assert model.round_seed(-8) == 0
    assert model.round_seed(-9) == -1
    assert model.round_seed(24) == 2
    assert model.round_coarse_seed(-248) == -31
    assert model.clamp_seed(-31, -15, 0, 0) == (-30, -14)
    assert model.clamp_seed(60, 50, 7, 7) == (30, 14)


def test_absent_seeds():
    seeds = model.block_seeds(3, 2, None, None, None, False, False)
    assert seeds == [None, (0, 0), None]


# ---------------------------------------------------------------
# Search, ties and fit
# ---------------------------------------------------------------

def column_window():
    # Every signature has |X - 34| ones, so a candidate's cost depends on du alone
    line = [(1 << min(32, abs(column - 34))) - 1 for column in range(model.WINDOW_WIDTH)]
    return [list(line) for _ in range(model.WINDOW_HEIGHT)]


def test_search_tie_and_fit():
    current = flat_plane(32, 32, 0)
    window = column_window()
    result = model.search_block(current, window, 0, 0, [None, (0, 0), None], 0)
    assert result.costs[1][10:15] == [40, 24, 16, 16, 24]
    assert result.winner_seed == 1
    assert result.winner_offset == (0, -2)
    assert result.fit == (8, 0)
    assert result.vector == (8, -32)


def test_search_with_penalty():
    current = flat_plane(32, 32, 0)
    window = column_window()
    result = model.search_block(current, window, 0, 0, [None, (0, 0), None], 1)
    assert result.costs[1][10:15] == [42, 25, 16, 17, 26]
    assert result.winner_offset == (0, 0)
    assert result.fit == (6, 0)
    assert result.vector == (6, 0)


def test_tie_goes_to_earlier_seed():
    current = flat_plane(32, 32, 0)
    window = flat_plane(96, 64, 0)
    result = model.search_block(current, window, 2, 2, [(3, 1), (0, 0), (-4, 2)], 2)
    assert result.winner_seed == 0
    assert result.integer == (3, 1)
    result = model.search_block(current, window, 2, 2, [None, (0, 0), (-4, 2)], 2)
    assert result.winner_seed == 1
    assert result.integer == (0, 0)


def test_subpixel_fit():
    assert model.subpixel_fit(10, 4, 6, False) == 4
    assert model.subpixel_fit(12, 2, 4, False) == 5
    assert model.subpixel_fit(4, 2, 12, False) == -5
    assert model.subpixel_fit(9, 0, 1, False) == 6
    assert model.subpixel_fit(3, 3, 3, False) == 0
    assert model.subpixel_fit(10, 4, 6, True) == 0


# ---------------------------------------------------------------
# Pass 1 and sweeps
# ---------------------------------------------------------------

def test_bilinear_sample():
    window = flat_plane(96, 64, 0)
    window[5][10] = 10
    window[5][11] = 20
    window[6][10] = 30
    window[6][11] = 40
    assert model.bilinear_sample(window, 10, 5, 4, 8) == 23
    window[0][0] = 200
    assert model.bilinear_sample(window, -3, -1, 15, 15) == 200


def test_w_code():
    assert model.w_code(1) == (0, 3)
    assert model.w_code(64) == (6, 3)
    assert model.w_code(100) == (6, 1)
    assert model.w_code(127) == (6, 0)
    assert model.w_code(65535 + 2 * 128 * 128) == (16, 2)
    for d in range(1, 5000):
        k, g = model.w_code(d)
        w = (4 + g) / 2 ** (k + 3)
        assert abs(w * d - 1) <= 0.125


def test_gradient_word():
    word = model.gradient_word(-1, 2, -255, 16, 2)
    assert word == 0xFF | (0x02 << 8) | (0x101 << 16) | (66 << 25)


def ramp_window(step):
    # Linear for window columns 30 to 55, which holds tile columns 0 to 20 with a stencil of +-2
    return [[model.clamp(step * (column - 30), 0, 255) for column in range(model.WINDOW_WIDTH)]
            for _ in range(model.WINDOW_HEIGHT)]


def test_gradient_scaling_on_ramp():
    # The current frame is the reference unmoved and every block vector is
    # (8, 0), half a pixel wrong. Exactly, the first sweep corrects by
    # Ix It / (alpha^2 + Ix^2) = 10 x 5 / 101 = 7.92 sixteenths. The w code
    # is within 12.5% of 1/D and the shift floors, so 6 to 9 is accepted.
    # Unhalved differences (Ix = 20) would give 3.
    window = ramp_window(10)
    current = [[window[model.WINDOW_TOP + y][model.WINDOW_LEFT + x] for x in range(32)] for y in range(32)]
    gradients, fields = model.refine_tile(window, current, [(8, 0)] * 64, 1, sweeps=1)
    for y in range(32):
        for x in range(20):
            gradient = gradients[y][x]
            assert (gradient.ix, gradient.iy, gradient.it) == (10, 0, 5), (x, y, gradient)
            u, v = fields[0][y][x]
            assert 6 <= 8 - u <= 9 and v == 0, (x, y, u, v)


def test_gradient_ranges_on_steps():
    # Steps of 0 and 255 in every direction and phase, at the extreme alpha^2
    steps = [
        lambda column, row: 255 * (column >= 47),
        lambda column, row: 255 * (column < 47),
        lambda column, row: 255 * (row >= 31),
        lambda column, row: 255 * (row < 31),
        lambda column, row: 255 * ((column + row) % 2),
        lambda column, row: 255 * ((column // 2 + row // 2) % 2),
        lambda column, row: 255 * ((column + 3 * row) % 5 < 2),
    ]
    vectors = [(0, 0), (8, 8), (-1, -1), (15, 0), (0, 15), (-120, 40), (70, -250)]
    seen = set()
    for step in steps:
        window = [[step(column, row) for column in range(model.WINDOW_WIDTH)] for row in range(model.WINDOW_HEIGHT)]
        for pixel in (0, 255):
            for alpha2 in (1, 65535):
                for vector in vectors:
                    for y in range(0, 32, 3):
                        for x in range(0, 32, 3):
                            gradient = model.pixel_gradient(window, x, y, vector, pixel, alpha2)
                            assert -128 <= gradient.ix <= 127 and -128 <= gradient.iy <= 127, gradient
                            assert -255 <= gradient.it <= 255, gradient
                            assert 0 <= gradient.k <= 16 and 0 <= gradient.g <= 3, gradient
                            assert (gradient.k << 2 | gradient.g) < 1 << 7, gradient
                            seen.update((gradient.ix, gradient.iy))
    assert {-128, 127} <= seen


def test_sweep_pixel():
    gradient = model.Gradient(ix=10, iy=-4, it=3, k=7, g=2)
    assert model.sweep_pixel([80, 84, 76, 81], [0, 0, 0, -3], (72, 0), gradient) == (73, 3)


def test_sweep_mean_rounds_half_up():
    flat = model.Gradient(ix=0, iy=0, it=0, k=0, g=3)
    assert model.sweep_pixel([1, 1, 0, 0], [-1, -1, 0, 0], (0, 0), flat) == (1, 0)
    assert model.sweep_pixel([3, 3, 3, 2], [-3, -3, -3, -2], (0, 0), flat) == (3, -3)


def test_sweep_holds_constant_field():
    flow = [[(80, -16)] * 32 for _ in range(32)]
    gradients = [[model.Gradient(9, -5, 0, 6, 1)] * 32 for _ in range(32)]
    assert model.sweep(flow, flow, gradients) == flow


def test_output_packing():
    flow = flat_plane(32, 32, (0, 0))
    flow[0][0] = (1, -1)
    flow[0][1] = (-2, 3)
    beats = model.output_beats(flow)
    assert len(beats) == 512
    assert beats[0] == (0xFFFF0001 | (0x0003FFFE << 32), 0)
    assert beats[511][1] == 1


# ---------------------------------------------------------------
# Engine
# ---------------------------------------------------------------

def find_case(name):
    return next(case for case in gen_cases.CASES if case.name == name)


def test_integer_shift_is_kept():
    case = find_case("shift_int")
    _, _, traces = gen_cases.build(case)
    for flow in (trace.fields[-1] for trace in traces):
        interior = [flow[y][x] for y in range(4, 28) for x in range(4, 28)]
        assert all(abs(u - 80) <= 2 and abs(v) <= 2 for u, v in interior)
        assert abs(statistics.fmean(u for u, _ in interior) - 80) < 0.5


def test_beats_taken_by_position():
    case = find_case("noseed")
    beats, expected, _ = gen_cases.build(case)
    broken = list(beats)
    tdata, tuser, tlast = broken[5]
    broken[5] = (tdata, 4, 1)
    engine = model.Engine()
    engine.write_register(model.REG_LAMBDA, case.penalty)
    engine.write_register(model.REG_ALPHA2, case.alpha2)
    assert engine.run(broken) == expected
    assert engine.read_register(model.REG_STATUS) == 3
    assert engine.read_register(model.REG_TILES) == 2


def test_settings_taken_with_header():
    # Written while the tile before is loading, the values apply from the next header
    case = find_case("settings")
    beats, expected, _ = gen_cases.build(case)
    (tile, penalty, alpha2), = case.changes
    header = [i for i, (_, tuser, _) in enumerate(beats) if tuser == model.HEADER][tile]
    engine = model.Engine()
    engine.write_register(model.REG_LAMBDA, case.penalty)
    engine.write_register(model.REG_ALPHA2, case.alpha2)
    out = engine.run(beats[:header - 300])
    engine.write_register(model.REG_LAMBDA, penalty)
    engine.write_register(model.REG_ALPHA2, alpha2)
    out += engine.run(beats[header - 300:])
    assert out == expected
    _, steady, _ = gen_cases.build(case, changes=())
    assert out[tile * 512:] != steady[tile * 512:]


def test_resync_after_reset():
    # A reset 200 beats into tile 3, then the rest of row 0 and row 1
    case = find_case("workload")
    beats, expected, _ = gen_cases.build(case)
    headers = [i for i, (_, tuser, _) in enumerate(beats) if tuser == model.HEADER]
    row = next(tile for tile in range(1, len(headers)) if beats[headers[tile]][0] >> 18 & 1)
    engine = model.Engine()
    engine.run(beats[:headers[3] + 200])
    engine.reset()
    assert engine.read_register(model.REG_STATUS) == 0
    assert engine.run(beats[headers[3] + 200:headers[row]]) == []
    assert engine.read_register(model.REG_STATUS) == 1 << 11
    assert engine.run(beats[headers[row]:]) == expected[row * 512:]
    assert engine.read_register(model.REG_STATUS) == 0
    assert engine.read_register(model.REG_TILES) == len(headers) - row


def test_alpha2_zero_stores_one():
    engine = model.Engine()
    engine.write_register(model.REG_ALPHA2, 0)
    assert engine.read_register(model.REG_ALPHA2) == 1
    engine.reset()
    assert engine.read_register(model.REG_ALPHA2) == 64


def main():
    failures = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {test.__name__} {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
