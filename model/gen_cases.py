#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py  generates the bench cases from the model
# ---------------------------------------------------------------

import argparse
import filecmp
import math
import random
import statistics
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ofe_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
MARGIN = 48


# ---------------------------------------------------------------
# Scene
# ---------------------------------------------------------------

class Canvas:
    """8-bit texture over the image and a margin around it."""

    def __init__(self, rows):
        self.rows = rows

    def pixel(self, x, y):
        row = model.clamp(y + MARGIN, 0, len(self.rows) - 1)
        column = model.clamp(x + MARGIN, 0, len(self.rows[0]) - 1)
        return self.rows[row][column]

    def bilinear(self, x, y):
        left = math.floor(x)
        top = math.floor(y)
        fraction_x = x - left
        fraction_y = y - top
        upper = self.pixel(left, top) * (1 - fraction_x) + self.pixel(left + 1, top) * fraction_x
        lower = self.pixel(left, top + 1) * (1 - fraction_x) + self.pixel(left + 1, top + 1) * fraction_x
        return upper * (1 - fraction_y) + lower * fraction_y


def box_filter(rows, radius):
    height = len(rows)
    width = len(rows[0])
    size = 2 * radius + 1
    horizontal = []
    for row in rows:
        line = []
        for x in range(width):
            line.append(sum(row[model.clamp(x + i, 0, width - 1)] for i in range(-radius, radius + 1)) / size)
        horizontal.append(line)
    result = []
    for y in range(height):
        result.append([
            sum(horizontal[model.clamp(y + i, 0, height - 1)][x] for i in range(-radius, radius + 1)) / size
            for x in range(width)
        ])
    return result


def texture(rng, width, height, radius, waves):
    """Box-filtered noise with a few sinusoids, stretched to 8 bits."""
    full_width = width + 2 * MARGIN
    full_height = height + 2 * MARGIN
    noise = [[rng.random() for _ in range(full_width)] for _ in range(full_height)]
    smooth = box_filter(box_filter(noise, radius), radius)
    values = [value for row in smooth for value in row]
    mean = statistics.fmean(values)
    spread = statistics.pstdev(values)

    components = []
    for _ in range(waves):
        angle = rng.uniform(0, math.pi)
        period = rng.uniform(12, 40)
        components.append((
            2 * math.pi * math.cos(angle) / period,
            2 * math.pi * math.sin(angle) / period,
            rng.uniform(0, 2 * math.pi),
            rng.uniform(8, 20),
        ))

    rows = []
    for y in range(full_height):
        line = []
        for x in range(full_width):
            value = 128 + 45 * (smooth[y][x] - mean) / spread
            for step_x, step_y, phase, amplitude in components:
                value += amplitude * math.sin(step_x * x + step_y * y + phase)
            line.append(model.clamp(round(value), 0, 255))
        rows.append(line)
    return Canvas(rows)


def edge_scene(width, height, low, high):
    """A straight slanted edge, one pixel of ramp, low on the left."""
    normal_x = math.cos(math.radians(20))
    normal_y = math.sin(math.radians(20))
    centre_x = 16
    centre_y = 16
    rows = []
    for y in range(-MARGIN, height + MARGIN):
        line = []
        for x in range(-MARGIN, width + MARGIN):
            distance = (x - centre_x) * normal_x + (y - centre_y) * normal_y
            weight = model.clamp(distance + 0.5, 0.0, 1.0)
            line.append(round(low + (high - low) * weight))
        rows.append(line)
    return Canvas(rows)


# ---------------------------------------------------------------
# Host side
# ---------------------------------------------------------------

@dataclass
class Case:
    name: str
    seed: int
    width: int
    height: int
    tiles: list
    motion: object
    penalty: int
    alpha2: int
    coarse_present: bool
    previous_present: bool
    coarse_noise: int
    previous_noise: int
    tolerance: int
    scene: str = "texture"
    radius: int = 1
    waves: int = 2


def render_frames(case, rng):
    if case.scene == "edge":
        canvas = edge_scene(case.width, case.height, 30, 230)
    else:
        canvas = texture(rng, case.width, case.height, case.radius, case.waves)
    reference = [[canvas.pixel(x, y) for x in range(case.width)] for y in range(case.height)]
    current = []
    for y in range(case.height):
        line = []
        for x in range(case.width):
            u, v = case.motion(x, y)
            line.append(model.clamp(round(canvas.bilinear(x + u, y + v)), 0, 255))
        current.append(line)
    return reference, current


def host_pixel(frame, x, y):
    return frame[model.clamp(y, 0, len(frame) - 1)][model.clamp(x, 0, len(frame[0]) - 1)]


def pixel_beats(frame, left, top, rows, kind):
    beats = []
    for row in range(rows):
        for part in range(3):
            tdata = 0
            for j in range(16):
                tdata |= host_pixel(frame, left + 16 * part - 8 + j, top + row) << (8 * j)
            beats.append((tdata, kind))
    return beats


def vector_beats(vectors, kind):
    beats = []
    for start in range(0, len(vectors), 4):
        tdata = 0
        for i, (u, v) in enumerate(vectors[start:start + 4]):
            tdata |= model.vector_word(u, v) << (32 * i)
        beats.append((tdata, kind))
    return beats


def coarse_vectors(case, rng, tile_x, tile_y):
    vectors = []
    for row in range(4):
        for column in range(4):
            u, v = case.motion(32 * tile_x + 8 * column + 3.5, 32 * tile_y + 8 * row + 3.5)
            vectors.append((
                round(8 * u) + rng.randint(-case.coarse_noise, case.coarse_noise),
                round(8 * v) + rng.randint(-case.coarse_noise, case.coarse_noise),
            ))
    return vectors


def previous_vectors(case, rng, tile_x, tile_y):
    vectors = []
    for by in range(8):
        for bx in range(8):
            u, v = case.motion(32 * tile_x + 4 * bx + 1.5, 32 * tile_y + 4 * by + 1.5)
            vectors.append((
                round(16 * u) + rng.randint(-case.previous_noise, case.previous_noise),
                round(16 * v) + rng.randint(-case.previous_noise, case.previous_noise),
            ))
    return vectors


def tile_beats(case, rng, reference, current, tile_x, tile_y, row_start):
    header = model.Header(
        tile_x=tile_x,
        tile_y=tile_y,
        level=0,
        row_start=row_start,
        coarse_present=case.coarse_present,
        previous_present=case.previous_present,
        bits=0,
    )
    beats = [(header.encode(), model.HEADER)]
    beats += pixel_beats(current, 32 * tile_x, 32 * tile_y - 4, 40, model.CURRENT)
    stripes = (0, 1, 2) if row_start else (2,)
    for stripe in stripes:
        left = 32 * (tile_x - 1 + stripe)
        beats += pixel_beats(reference, left, 32 * tile_y - 16 - 4, 72, model.REFERENCE)

    # Vectors marked absent carry random values, which the engine must ignore
    coarse = coarse_vectors(case, rng, tile_x, tile_y)
    previous = previous_vectors(case, rng, tile_x, tile_y)
    if not case.coarse_present:
        coarse = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(16)]
    if not case.previous_present:
        previous = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(64)]
    beats += vector_beats(coarse, model.COARSE)
    beats += vector_beats(previous, model.PREVIOUS)
    return [(tdata, kind, int(i == len(beats) - 1)) for i, (tdata, kind) in enumerate(beats)]


# ---------------------------------------------------------------
# Cases
# ---------------------------------------------------------------

def constant(u, v):
    return lambda x, y: (u, v)


def workload_motion(x, y):
    return 2.5 + 0.012 * (x - 96) - 0.004 * (y - 32), -1.0 + 0.012 * (y - 32) + 0.004 * (x - 96)


def row_of(tile_y, count):
    return [(tile_x, tile_y, tile_x == 0) for tile_x in range(count)]


CASES = [
    Case(name="workload", seed=11, width=256, height=128,
         tiles=row_of(0, 6) + row_of(1, 6), motion=workload_motion,
         penalty=2, alpha2=64, coarse_present=True, previous_present=True,
         coarse_noise=3, previous_noise=6, tolerance=4),
    Case(name="short", seed=12, width=160, height=128,
         tiles=row_of(1, 3), motion=constant(-3.25, 1.75),
         penalty=3, alpha2=100, coarse_present=True, previous_present=True,
         coarse_noise=3, previous_noise=6, tolerance=4, radius=2, waves=3),
    Case(name="noseed", seed=13, width=128, height=96,
         tiles=row_of(1, 2), motion=constant(1.0, 1.0),
         penalty=2, alpha2=64, coarse_present=False, previous_present=False,
         coarse_noise=0, previous_noise=0, tolerance=4),
    Case(name="shift_int", seed=14, width=128, height=96,
         tiles=row_of(1, 2), motion=constant(5.0, 0.0),
         penalty=2, alpha2=64, coarse_present=True, previous_present=True,
         coarse_noise=3, previous_noise=6, tolerance=2),
    Case(name="shift_sub", seed=15, width=128, height=96,
         tiles=row_of(1, 2), motion=constant(2.5, -1.25),
         penalty=2, alpha2=64, coarse_present=True, previous_present=True,
         coarse_noise=3, previous_noise=6, tolerance=4),

    # Lambda 0 sends the ties of the flat replicated corner to the first candidate, so
    # block (0, 0) wins at (-32, -16) and pass 1 samples column -1 and row -1. The true
    # match lies outside the image, so there is no motion check.
    Case(name="corner", seed=16, width=128, height=96,
         tiles=row_of(0, 2), motion=constant(-31.0, -15.0),
         penalty=0, alpha2=64, coarse_present=False, previous_present=True,
         coarse_noise=0, previous_noise=0, tolerance=0),

    # The motion lies beyond the search range of the zero seed, so It reaches -200
    Case(name="edge", seed=17, width=64, height=64,
         tiles=row_of(0, 1), motion=constant(6.0, 2.0),
         penalty=2, alpha2=0, coarse_present=False, previous_present=False,
         coarse_noise=0, previous_noise=0, tolerance=0, scene="edge"),
]


def true_motion_q4(case):
    points = [
        case.motion(32 * tile_x + x, 32 * tile_y + y)
        for tile_x, tile_y, _ in case.tiles
        for y in range(32)
        for x in range(32)
    ]
    return (
        round(16 * statistics.fmean(p[0] for p in points)),
        round(16 * statistics.fmean(p[1] for p in points)),
    )


def build(case):
    rng = random.Random(case.seed)
    reference, current = render_frames(case, rng)
    beats = []
    for tile_x, tile_y, row_start in case.tiles:
        beats += tile_beats(case, rng, reference, current, tile_x, tile_y, row_start)

    engine = model.Engine()
    engine.write_register(model.REG_LAMBDA, case.penalty)
    engine.write_register(model.REG_ALPHA2, case.alpha2)
    out = []
    flows = []
    for tdata, tuser, tlast in beats:
        produced = engine.push(tdata, tuser, tlast)
        if produced:
            flows.append(engine.trace.fields[-1])
        out += produced
    assert not engine.type_error and not engine.last_error
    return beats, out, flows


def statistics_line(case, flows):
    errors_u = []
    errors_v = []
    for (tile_x, tile_y, _), flow in zip(case.tiles, flows):
        for y in range(32):
            for x in range(32):
                u, v = case.motion(32 * tile_x + x, 32 * tile_y + y)
                errors_u.append(flow[y][x][0] - 16 * u)
                errors_v.append(flow[y][x][1] - 16 * v)
    mean_u = statistics.fmean(errors_u)
    mean_v = statistics.fmean(errors_v)
    return (
        f"{case.name:10s} error u {mean_u:+7.2f} sd {statistics.pstdev(errors_u):6.2f}"
        f"  v {mean_v:+7.2f} sd {statistics.pstdev(errors_v):6.2f}  (Q4)"
    )


def motion_check(case, flows, true_u, true_v):
    pixels = [vector for flow in flows for line in flow for vector in line]
    mean_u = statistics.fmean(u for u, _ in pixels)
    mean_v = statistics.fmean(v for _, v in pixels)
    if case.tolerance and max(abs(mean_u - true_u), abs(mean_v - true_v)) > case.tolerance:
        raise SystemExit(
            f"{case.name}: mean flow ({mean_u:.2f}, {mean_v:.2f}) is beyond {case.tolerance} "
            f"of ({true_u}, {true_v})")


def write_case(case, folder):
    beats, out, flows = build(case)
    true_u, true_v = true_motion_q4(case)
    motion_check(case, flows, true_u, true_v)
    info = [
        len(beats),
        len(out),
        len(case.tiles),
        case.penalty,
        case.alpha2,
        true_u & 0xFFFFFFFF,
        true_v & 0xFFFFFFFF,
        case.tolerance,
    ]
    (folder / f"{case.name}.in.hex").write_text(
        "".join(f"{tuser:02x}{tlast:02x}{tdata:032x}\n" for tdata, tuser, tlast in beats))
    (folder / f"{case.name}.out.hex").write_text(
        "".join(f"{tlast:02x}{tdata:016x}\n" for tdata, tlast in out))
    (folder / f"{case.name}.info.hex").write_text("".join(f"{value:08x}\n" for value in info))
    return statistics_line(case, flows)


def case_files():
    return [f"{case.name}.{suffix}.hex" for case in CASES for suffix in ("in", "out", "info")]


def main():
    parser = argparse.ArgumentParser(description="Generate the bench cases from the model.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()

    if not arguments.check:
        arguments.out.mkdir(parents=True, exist_ok=True)
        for case in CASES:
            print(write_case(case, arguments.out))
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for case in CASES:
            print(write_case(case, scratch))
        differ = []
        for name in case_files():
            kept = arguments.out / name
            if not kept.is_file() or not filecmp.cmp(kept, scratch / name, shallow=False):
                differ.append(name)
    for name in differ:
        print(f"differs: {arguments.out / name}")
    print("cases match the model" if not differ else f"{len(differ)} case files differ")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
