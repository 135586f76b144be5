#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_vectors.py  search unit vectors from the reference model
# ---------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import ofe_model as model

WINDOW_ROWS = model.WINDOW_HEIGHT + 2 * model.APRON
WINDOW_COLUMNS = model.WINDOW_WIDTH + 2 * model.APRON
TILE_ROWS = model.TILE + 2 * model.APRON


# ---------------------------------------------------------------
# Scenes
# ---------------------------------------------------------------

def texture(rng, height, width, radius):
    noise = [[rng.randrange(256) for _ in range(width + 2 * radius)] for _ in range(height + 2 * radius)]
    rows = []
    for y in range(height):
        line = []
        for x in range(width):
            total = 0
            for dy in range(2 * radius + 1):
                total += sum(noise[y + dy][x:x + 2 * radius + 1])
            line.append(total // ((2 * radius + 1) ** 2))
        rows.append(line)
    return rows


def shifted_tile(reference, motion_u, motion_v, rng, noise):
    """Current pixels with apron: the reference seen through a sub-pixel shift."""
    rows = []
    for y in range(TILE_ROWS):
        line = []
        for x in range(TILE_ROWS):
            # Pixel (x, y) of the current rows sits at window (x + 28, y + 12)
            source_x = x + 28 + model.APRON + motion_u
            source_y = y + 12 + model.APRON + motion_v
            left = int(source_x // 1)
            top = int(source_y // 1)
            fx = source_x - left
            fy = source_y - top

            def pick(column, row):
                return reference[model.clamp(row, 0, WINDOW_ROWS - 1)][model.clamp(column, 0, WINDOW_COLUMNS - 1)]

            upper = pick(left, top) * (1 - fx) + pick(left + 1, top) * fx
            lower = pick(left, top + 1) * (1 - fx) + pick(left + 1, top + 1) * fx
            value = upper * (1 - fy) + lower * fy + rng.uniform(-noise, noise)
            line.append(model.clamp(int(round(value)), 0, 255))
        rows.append(line)
    return rows


def textured_census(rng, motion_u, motion_v, radius, noise):
    reference = texture(rng, WINDOW_ROWS, WINDOW_COLUMNS, radius)
    current = shifted_tile(reference, motion_u, motion_v, rng, noise)
    window = model.census_plane(reference, model.APRON, model.APRON, model.WINDOW_WIDTH, model.WINDOW_HEIGHT)
    tile = model.census_plane(current, model.APRON, model.APRON, model.TILE, model.TILE)
    return window, tile


def pattern_census(rng, patterns):
    window = [[rng.choice(patterns) for _ in range(model.WINDOW_WIDTH)] for _ in range(model.WINDOW_HEIGHT)]
    tile = [[rng.choice(patterns) for _ in range(model.TILE)] for _ in range(model.TILE)]
    return window, tile


def random_census(rng):
    return pattern_census(rng, [rng.getrandbits(32) for _ in range(4096)])


def seed_field(rng, count, centre_u, centre_v, spread):
    return [
        (model.saturate(int(centre_u + rng.uniform(-spread, spread)), 16),
         model.saturate(int(centre_v + rng.uniform(-spread, spread)), 16))
        for _ in range(count)
    ]


# ---------------------------------------------------------------
# Memory images
# ---------------------------------------------------------------

def reference_image(window, slot3):
    banks = [[0] * 256 for _ in range(6)]
    for row in range(model.WINDOW_HEIGHT):
        for word in range(24):
            value = 0
            for j in range(4):
                value |= window[row][4 * word + j] << (32 * j)
            position = 8 * ((slot3 + word // 8) % 3) + word % 8
            bank = (position + 3 * (row % 2)) % 6
            banks[bank][4 * row + position // 6] = value
    return banks


def current_image(tile):
    words = []
    for y in range(model.TILE):
        for x in range(0, model.TILE, 4):
            value = 0
            for j in range(4):
                value |= tile[y][x + j] << (32 * j)
            words.append(value)
    return words


def vector_beats(coarse, previous):
    beats = []
    for group in (coarse, previous):
        for n in range(len(group) // 4):
            value = 0
            for i in range(4):
                value |= model.vector_word(*group[4 * n + i]) << (32 * i)
            beats.append(value)
    return beats


# ---------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------

def make_tiles(rng):
    tiles = []

    def add(name, census, coarse, previous, penalty, row_start, coarse_present, prev_present, slot3, reset_before=False):
        tiles.append(dict(
            name=name, census=census, coarse=coarse, previous=previous, penalty=penalty,
            row_start=row_start, coarse_present=coarse_present, prev_present=prev_present,
            slot3=slot3, reset_before=reset_before,
        ))

    # Textures with sub-pixel motion, seeds near the motion
    census = textured_census(rng, 3.4, -1.7, 2, 2.0)
    add("texture", census, seed_field(rng, 16, 27, -14, 20), seed_field(rng, 64, 54, -27, 30),
        2, True, True, True, 0)
    census = textured_census(rng, -6.6, 2.3, 1, 1.0)
    add("next", census, seed_field(rng, 16, -53, 18, 24), seed_field(rng, 64, -106, 37, 40),
        1, False, True, True, 1)

    # Few distinct signatures give many equal costs
    patterns = [0, 0xFFFFFFFF, 0x0000FFFF, 0x00FF00FF]
    add("ties", pattern_census(rng, patterns), seed_field(rng, 16, 0, 0, 40), seed_field(rng, 64, 0, 0, 40),
        0, False, False, False, 2)

    # Seeds far outside the window clamp at both ends
    far = [(rng.choice([-32768, -3000, 2500, 32767]), rng.choice([-32768, -1500, 1200, 32767])) for _ in range(64)]
    add("clamp", random_census(rng), far[:16], far, 15, False, True, True, 0)

    add("random", random_census(rng), seed_field(rng, 16, 10, 5, 200), seed_field(rng, 64, -20, 8, 300),
        3, True, True, False, 2)
    census = textured_census(rng, 0.5, 0.25, 2, 4.0)
    add("smooth", census, seed_field(rng, 16, 4, 2, 8), seed_field(rng, 64, 8, 4, 12),
        7, False, True, True, 1)

    # Run after a reset in mid-search: the left winners are gone
    census = textured_census(rng, -1.25, 4.5, 2, 2.0)
    add("after_reset", census, seed_field(rng, 16, -10, 36, 16), seed_field(rng, 64, -20, 72, 16),
        4, False, True, True, 2, reset_before=True)
    return tiles


def expected_vectors(tiles):
    right_winners = None
    for tile in tiles:
        if tile["reset_before"]:
            right_winners = None
        window, current = tile["census"]
        left = None if tile["row_start"] else right_winners
        vectors = []
        blocks = []
        for by in range(model.BLOCKS):
            neighbour = left[by] if left else None
            for bx in range(model.BLOCKS):
                seeds = model.block_seeds(bx, by, tile["coarse"], tile["previous"], neighbour,
                                          tile["coarse_present"], tile["prev_present"])
                result = model.search_block(current, window, bx, by, seeds, tile["penalty"])
                blocks.append(result)
                vectors.append(model.vector_word(*result.vector))
                neighbour = result.integer
        right_winners = [blocks[8 * by + 7].integer for by in range(model.BLOCKS)]
        tile["expected"] = vectors
        tile["blocks"] = blocks


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261219)
    tiles = make_tiles(rng)
    expected_vectors(tiles)

    with open(out / "reference.hex", "w") as reference, open(out / "current.hex", "w") as current, \
            open(out / "beats.hex", "w") as beats, open(out / "settings.hex", "w") as settings, \
            open(out / "expected.hex", "w") as expected, open(out / "rows.hex", "w") as rows:
        for tile in tiles:
            window, tile_census = tile["census"]
            for bank in reference_image(window, tile["slot3"]):
                for word in bank:
                    reference.write(f"{word:032x}\n")
            for word in current_image(tile_census):
                current.write(f"{word:032x}\n")
            for word in vector_beats(tile["coarse"], tile["previous"]):
                beats.write(f"{word:032x}\n")
            value = (tile["penalty"] | (tile["row_start"] << 4) | (tile["coarse_present"] << 5)
                     | (tile["prev_present"] << 6) | (tile["slot3"] << 7) | (tile["reset_before"] << 9))
            settings.write(f"{value:08x}\n")
            for word in tile["expected"]:
                expected.write(f"{word:08x}\n")
            # Costs of each candidate row in search order, bit 50 set where the seed is present
            for block in tile["blocks"]:
                for grid in block.costs:
                    for row in range(5):
                        value = 0
                        if grid is not None:
                            value = 1 << 50
                            for column in range(5):
                                value |= grid[5 * row + column] << (10 * column)
                        rows.write(f"{value:013x}\n")

    # Summary of what the tiles exercise
    for tile in tiles:
        blocks = tile["blocks"]
        fits = sum(1 for b in blocks if b.fit != (0, 0))
        seeds = [sum(1 for b in blocks if b.winner_seed == s) for s in range(3)]
        edges = sum(1 for b in blocks if 2 in (abs(b.winner_offset[0]), abs(b.winner_offset[1])))
        print(f"{tile['name']:12s} fits {fits:2d}  winners by seed {seeds}  on grid edge {edges:2d}")
    print(f"tiles {len(tiles)}")


if __name__ == "__main__":
    main()
