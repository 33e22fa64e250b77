#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# detect_vectors.py
# Tiles, configurations and expected records for the detect testbench
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import detect, stream  # noqa: E402

FRAMES = detect.FRAMES
BINS = detect.BINS
TOP = (1 << 32) - 1


# ----------------------------------------------------------------------------
# Tile shapes
# ----------------------------------------------------------------------------

def noise(rng, scale):
    return [[min(int(rng.expovariate(1.0) * scale), TOP) for _ in range(BINS)] for _ in range(FRAMES)]


def add_cells(tile, cells, rng, gain):
    for f, k in cells:
        if 0 <= f < FRAMES:
            tile[f][k % BINS] = min(tile[f][k % BINS] * gain + rng.randrange(1 << 20), (1 << 31) - 1)


def shape(rng):
    f = rng.randrange(FRAMES)
    k = rng.randrange(BINS)
    kind = rng.choice(["cell", "square", "line_bins", "line_frames", "diagonal", "corner", "blob", "frame"])
    if kind == "cell":
        return [(f, k)]
    if kind == "square":
        return [(f, k), (f + 1, k), (f, k + 1), (f + 1, k + 1)]
    if kind == "line_bins":
        return [(f, k + i) for i in range(rng.randrange(2, 6))]
    if kind == "line_frames":
        return [(f + i, k) for i in range(rng.randrange(2, 5))]
    if kind == "diagonal":
        return [(f + i, k + i) for i in range(3)]
    if kind == "corner":
        return [(f, k), (f + 1, k), (f + 1, k + 1), (f + 2, k + 2)]
    if kind == "blob":
        return [(f + i, k + j) for i in range(3) for j in range(3) if rng.random() < 0.7]
    return [(f, j) for j in range(BINS)]


def interference(rng):
    tile = noise(rng, rng.choice([1000, 1 << 16, 1 << 24]))
    for _ in range(rng.randrange(1, 6)):
        add_cells(tile, shape(rng), rng, rng.choice([20, 100, 5000]))
    return tile


def wide_values(rng):
    return [[rng.randrange(1 << 32) for _ in range(BINS)] for _ in range(FRAMES)]


def ties(rng):
    levels = [0, 1, rng.randrange(1 << 31), TOP]
    return [[rng.choice(levels) for _ in range(BINS)] for _ in range(FRAMES)]


def clutter(rng):
    tile = noise(rng, 1 << 10)
    for f in range(FRAMES):
        tile[f][0] = (1 << 31) - 1 - rng.randrange(1 << 8)
    return tile


# Quiet bins near full scale, with hot bin pairs that flag and neighbour-mask
# each other, so that the kept cells are all near 2^32 and a rounding of
# recip[n] upwards clips a field
def near_full_scale(rng):
    tile = [[0] * BINS for _ in range(FRAMES)]
    hot = set()
    for k in range(BINS):
        if rng.random() < 0.75:
            hot.add(k)
    for k in range(BINS):
        if k in hot:
            low_first = (k % 2 == 0)
            for f in range(FRAMES):
                if (f < 4) == low_first:
                    tile[f][k] = 0
                else:
                    tile[f][k] = TOP - rng.randrange(1 << 8)
        else:
            for f in range(FRAMES):
                tile[f][k] = TOP - rng.randrange(1 << 6)
    return tile


# A single quiet bin at full scale among hot bins leaves four kept cells, so
# that the lag of bin 0 or 4 rounds past 2^31 - 1 and that of bin 8 or 12
# reaches -2^31 exactly
def lag_extreme(rng):
    tile = near_full_scale(rng)
    quiet = rng.choice([0, 4, 8, 12])
    for k in range(BINS):
        for f in range(FRAMES):
            if k == quiet:
                tile[f][k] = TOP
            elif (f < 4) == (k % 2 == 0):
                tile[f][k] = 0
            else:
                tile[f][k] = TOP - rng.randrange(1 << 8)
    return tile


# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

def random_config(rng):
    threshold = rng.choice([0x0A0, 0x0A0, 0x030, 0x010, 0x000, 0xFFF, rng.randrange(1 << 12)])
    return stream.Config(threshold, rng.random() < 0.8, rng.random() < 0.7, rng.random() < 0.7)


def make_case(rng, index):
    kind = index % 8
    if kind == 0:
        return noise(rng, rng.choice([1, 100, 1 << 20])), random_config(rng)
    if kind == 1:
        return ties(rng), random_config(rng)
    if kind == 2:
        config = random_config(rng)
        if rng.random() < 0.7:
            config = stream.Config(rng.randrange(0x100, 1 << 12), config.excise, config.neighbour, config.frame)
        return wide_values(rng), config
    if kind == 3:
        return clutter(rng), stream.Config(0x0A0, rng.random() < 0.5, True, True)
    if kind == 4:
        tile = noise(rng, 1 << 20)
        return tile, stream.Config(0, True, rng.random() < 0.5, rng.random() < 0.5)
    if kind == 5:
        for _ in range(400):
            tile = near_full_scale(rng)
            config = stream.Config(rng.choice([16, 64, 0x0A0]), True, True, False)
            result = stream.process_tile(tile, config)
            if result.status["power_sat"] or result.status["lag_sat"]:
                return tile, config
        return tile, config
    if kind == 6 and index % 16 == 6:
        return lag_extreme(rng), stream.Config(16, True, True, False)
    return interference(rng), random_config(rng)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tiles", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one bit of this tile's expected record")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    seen = {name: 0 for name in stream.STATUS_BITS}
    seen["full_count"] = 0

    with open(args.out / "tiles.hex", "w") as tiles, \
         open(args.out / "config.hex", "w") as configs, \
         open(args.out / "expect.hex", "w") as expected:
        for index in range(args.tiles):
            tile, config = make_case(rng, index)
            new_config = rng.random() < 0.3
            result = stream.process_tile(tile, config, new_config=new_config)
            record = result.record & ((1 << 112) - 1)
            if index == args.corrupt:
                record ^= 1 << rng.randrange(112)

            for f in range(FRAMES):
                for k in range(BINS):
                    tiles.write(f"{tile[f][k]:08x}\n")
            word = (config.threshold | int(config.excise) << 12 | int(config.neighbour) << 13
                    | int(config.frame) << 14 | int(new_config) << 16)
            configs.write(f"{word:08x}\n")
            expected.write(f"{record:028x}\n")

            for name, value in result.status.items():
                seen[name] += int(bool(value))
            seen["full_count"] += int(sum(map(sum, result.kept)) == 128)

    print(" ".join(f"{name}={count}" for name, count in seen.items()))


if __name__ == "__main__":
    main()
