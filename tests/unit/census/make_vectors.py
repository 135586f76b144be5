#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_vectors.py  census unit vectors from the model
# ---------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import ofe_model as model

# Length of the bench's beat array
MAX_BEATS = 4000

# tile_x, row_start, cur_half, pixel range (a small range gives many equal pixels)
TILES = (
    (5, True, 0, 256),
    (6, False, 1, 4),
    (7, False, 0, 256),
    (0, True, 1, 256),
    (1, False, 0, 3),
)


# ---------------------------------------------------------------
# Memory images in the layout of the plan, section Memories
# ---------------------------------------------------------------

def pack(elements, width):
    word = 0
    for index, element in enumerate(elements):
        word |= (element & ((1 << width) - 1)) << (width * index)
    return word


class Memories:
    def __init__(self):
        self.ref_census = [[0] * 256 for _ in range(6)]
        self.ref_pixels = [[0] * 256 for _ in range(2)]
        self.cur_census = [0] * 256
        self.cur_pixels = [0] * 256

    def write_ref_census(self, census_slot, plane):
        for y in range(model.WINDOW_HEIGHT):
            for group in range(8):
                position = 8 * census_slot + group
                bank = (position + 3 * (y % 2)) % 6
                address = 4 * y + position // 6
                self.ref_census[bank][address] = pack(plane[y][4 * group:4 * group + 4], 32)

    def write_ref_pixels(self, pixel_slot, rows):
        for y in range(model.WINDOW_HEIGHT):
            for half in range(2):
                address = 64 * pixel_slot + 2 * (y // 2) + half
                self.ref_pixels[y % 2][address] = pack(rows[y][16 * half:16 * half + 16], 8)

    def write_current(self, census, pixels, cur_half):
        for y in range(model.TILE):
            for group in range(8):
                self.cur_census[8 * y + group] = pack(census[y][4 * group:4 * group + 4], 32)
            for group in range(4):
                self.cur_pixels[128 * cur_half + 4 * y + group] = pack(pixels[y][8 * group:8 * group + 8], 8)


# ---------------------------------------------------------------
# Beats
# ---------------------------------------------------------------

def random_rows(rng, count, pixel_range):
    return [[rng.randrange(pixel_range) for _ in range(48)] for _ in range(count)]


def row_beats(rows):
    return [pack(row[16 * part:16 * part + 16], 8) for row in rows for part in range(3)]


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    folder = arguments.folder
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    memories = Memories()
    beats = []
    tiles = []
    for number, (tile_x, row_start, cur_half, pixel_range) in enumerate(TILES):
        current_rows = random_rows(rng, 40, pixel_range)
        stripe_count = 3 if row_start else 1
        stripe_rows = random_rows(rng, 72 * stripe_count, pixel_range)
        current_beats = row_beats(current_rows)
        stripe_beats = row_beats(stripe_rows)
        beats += current_beats + stripe_beats
        tiles.append(pack([len(current_beats) + len(stripe_beats), cur_half, tile_x % 4, tile_x % 3, int(row_start)], 16))

        census = model.census_plane(current_rows, model.APRON, 8, model.TILE, model.TILE)
        pixels = [row[8:8 + model.TILE] for row in current_rows[model.APRON:model.APRON + model.TILE]]
        memories.write_current(census, pixels, cur_half)
        first = 0 if row_start else 2
        for index in range(stripe_count):
            rows = stripe_rows[72 * index:72 * index + 72]
            stripe = first + index
            plane = model.census_plane(rows, model.APRON, 8, model.STRIPE, model.WINDOW_HEIGHT)
            memories.write_ref_census((tile_x + stripe) % 3, plane)
            memories.write_ref_pixels((tile_x + stripe) % 4, [row[8:8 + model.STRIPE] for row in rows[4:68]])

        for bank in range(6):
            write_lines(folder / f"rc{bank}_{number}.hex", memories.ref_census[bank], 32)
        for macro in range(2):
            write_lines(folder / f"rp{macro}_{number}.hex", memories.ref_pixels[macro], 32)
        write_lines(folder / f"cc_{number}.hex", memories.cur_census, 32)
        write_lines(folder / f"cp_{number}.hex", memories.cur_pixels, 16)

    write_lines(folder / "beats.hex", beats + [0] * (MAX_BEATS - len(beats)), 32)
    write_lines(folder / "tiles.hex", tiles, 20)


if __name__ == "__main__":
    main()
