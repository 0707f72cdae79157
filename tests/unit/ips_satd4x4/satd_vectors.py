#!/usr/bin/env python3
# =============================================================================
# satd_vectors.py   SATD reference vectors for the unit testbench
# =============================================================================

import argparse
import random

HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]


def tile_samples(value):
    return [(value >> (8 * k)) & 0xFF for k in range(16)]


def tile_value(samples):
    value = 0
    for k, sample in enumerate(samples):
        value |= (sample & 0xFF) << (8 * k)
    return value


def satd(original, predicted):
    residual = [[original[4 * j + i] - predicted[4 * j + i] for i in range(4)] for j in range(4)]
    rows = [[sum(HADAMARD[a][k] * residual[k][i] for k in range(4)) for i in range(4)] for a in range(4)]
    full = [[sum(rows[a][k] * HADAMARD[k][b] for k in range(4)) for b in range(4)] for a in range(4)]
    return (sum(abs(full[a][b]) for a in range(4) for b in range(4)) + 1) >> 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    pairs = []

    # extremes: every Hadamard sign pattern at full swing
    for a in range(4):
        for b in range(4):
            pattern = [255 if HADAMARD[a][j] * HADAMARD[b][i] > 0 else 0 for j in range(4) for i in range(4)]
            pairs.append((pattern, [255 - s for s in pattern]))
            pairs.append(([255 - s for s in pattern], pattern))
    # the pattern that reaches the 8,160 bound, and its mirror
    widest = [255 if (0x356 >> k) & 1 else 0 for k in range(16)]
    pairs.append((widest, [255 - s for s in widest]))
    pairs.append(([255 - s for s in widest], widest))
    pairs.append(([0] * 16, [0] * 16))
    pairs.append(([255] * 16, [0] * 16))
    pairs.append(([0] * 16, [255] * 16))

    # random and near-flat tiles
    while len(pairs) < arguments.count:
        if generator.random() < 0.5:
            original = [generator.randrange(256) for _ in range(16)]
            predicted = [generator.randrange(256) for _ in range(16)]
        else:
            base = generator.randrange(256)
            original = [min(255, max(0, base + generator.randrange(-6, 7))) for _ in range(16)]
            predicted = [min(255, max(0, base + generator.randrange(-6, 7))) for _ in range(16)]
        pairs.append((original, predicted))

    with open(arguments.output, "w") as channel:
        for original, predicted in pairs:
            channel.write("%032x%032x%04x\n" % (tile_value(original), tile_value(predicted), satd(original, predicted)))


if __name__ == "__main__":
    main()
