#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_vectors.py  refinement unit vectors from the model
# ---------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import ofe_model as model

WIDTH = model.WINDOW_WIDTH
HEIGHT = model.WINDOW_HEIGHT
TILE = model.TILE
BLOCKS = model.BLOCKS


# ---------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------

def texture(rng, contrast=1.0):
    waves = [(rng.uniform(0.05, 0.4), rng.uniform(0.05, 0.4), rng.uniform(0, 6.3)) for _ in range(4)]
    rows = []
    for y in range(HEIGHT):
        row = []
        for x in range(WIDTH):
            value = 128 + sum(40 * math.sin(fx * x + fy * y + phase) for fx, fy, phase in waves) * contrast / 2
            value += rng.randint(-12, 12)
            row.append(model.clamp(int(value), 0, 255))
        rows.append(row)
    return rows


def step_edge(high, low):
    return [[high if x + y // 2 < 60 else low for x in range(WIDTH)] for y in range(HEIGHT)]


def flat(value):
    return [[value] * WIDTH for _ in range(HEIGHT)]


def current_from(window, shift_u, shift_v, rng, noise):
    rows = []
    for y in range(TILE):
        row = []
        for x in range(TILE):
            column = model.WINDOW_LEFT + x + shift_u
            line = model.WINDOW_TOP + y + shift_v
            value = model.window_pixel(window, column, line) + rng.randint(-noise, noise)
            row.append(model.clamp(value, 0, 255))
        rows.append(row)
    return rows


# Block vectors in Q4 within the reach of the search: the seed clamp of the
# block plan, two more pixels of grid and half a pixel of fit.
def search_vectors(rng):
    vectors = []
    for by in range(BLOCKS):
        for bx in range(BLOCKS):
            u = rng.randint(16 * (-32 - 4 * bx) - 8, 16 * (60 - 4 * bx) + 8)
            v = rng.randint(16 * (-16 - 4 * by) - 8, 16 * (44 - 4 * by) + 8)
            vectors.append((u, v))
    return vectors


def near_vectors(rng, u, v, spread):
    return [(u + rng.randint(-spread, spread), v + rng.randint(-spread, spread)) for _ in range(BLOCKS * BLOCKS)]


def wild_vectors(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(BLOCKS * BLOCKS)]


def make_tiles(rng):
    tiles = []

    window = texture(rng)
    tiles.append(("texture", window, current_from(window, 3, -2, rng, 4), search_vectors(rng), 64))

    # The corner case of the design review: motion (-31.5, -15.5) drives the
    # samples of block (0, 0) past the window corner.
    window = texture(rng)
    tiles.append(("corner", window, current_from(window, -31, -15, rng, 2), near_vectors(rng, -504, -248, 0), 64))

    window = step_edge(230, 30)
    tiles.append(("edge", window, current_from(window, 1, 0, rng, 0), near_vectors(rng, 8, 0, 40), 1))

    window = texture(rng, 2.0)
    tiles.append(("wild", window, current_from(window, 0, 0, rng, 60), wild_vectors(rng), 1))

    tiles.append(("flat", flat(77), current_from(flat(200), 0, 0, rng, 0), search_vectors(rng), 65535))

    window = texture(rng)
    tiles.append(("texture2", window, current_from(window, -5, 7, rng, 8), search_vectors(rng), 300))
    return tiles


# ---------------------------------------------------------------
# Memory images in the layout of the plan, section Memories
# ---------------------------------------------------------------

def pack(elements, width):
    word = 0
    for index, element in enumerate(elements):
        word |= (element & ((1 << width) - 1)) << (width * index)
    return word


def reference_images(window, slot4, rng):
    images = [[rng.getrandbits(128) for _ in range(256)] for _ in range(2)]
    for y in range(HEIGHT):
        for stripe in range(3):
            slot = (slot4 + stripe) % 4
            for half in range(2):
                left = 32 * stripe + 16 * half
                address = 64 * slot + 2 * (y // 2) + half
                images[y % 2][address] = pack(window[y][left:left + 16], 8)
    return images


def current_image(current, half, rng):
    image = [rng.getrandbits(64) for _ in range(256)]
    for y in range(TILE):
        for word in range(4):
            image[128 * half + 4 * y + word] = pack(current[y][8 * word:8 * word + 8], 8)
    return image


def field_image(field):
    return [pack([model.vector_word(*field[y][4 * word + j]) for j in range(4)], 32) for y in range(TILE) for word in range(8)]


def gradient_image(gradients):
    return [pack([gradients[y][4 * word + j].word() for j in range(4)], 32) for y in range(TILE) for word in range(8)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    files = {name: [] for name in ("ref0", "ref1", "cur", "vectors", "params", "grad", "flow1", "flow2", "flow3", "flow4")}
    names = []
    for name, window, current, vectors, alpha2 in make_tiles(rng):
        slot4 = rng.randrange(4)
        half = rng.randrange(2)
        gradients, fields = model.refine_tile(window, current, vectors, alpha2)
        ref0, ref1 = reference_images(window, slot4, rng)
        files["ref0"] += [f"{word:032x}" for word in ref0]
        files["ref1"] += [f"{word:032x}" for word in ref1]
        files["cur"] += [f"{word:016x}" for word in current_image(current, half, rng)]
        files["vectors"].append(f"{pack([model.vector_word(u, v) for u, v in vectors], 32):0512x}")
        files["params"].append(f"{alpha2:04x}{half:01x}{slot4:01x}")
        files["grad"] += [f"{word:032x}" for word in gradient_image(gradients)]
        for sweep in range(4):
            files[f"flow{sweep + 1}"] += [f"{word:032x}" for word in field_image(fields[sweep])]
        names.append(name)

    for name, lines in files.items():
        (out / f"{name}.hex").write_text("\n".join(lines) + "\n")
    (out / "tiles.hex").write_text(f"{len(names):x}\n")
    (out / "names.txt").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
