#!/usr/bin/env python3
# =============================================================================
# compare_vectors.py   Compare tree vectors from the reference model
# =============================================================================

"""Writes compare_vectors_base.hex and compare_vectors_final.hex: per case
one context, 85 cost words, the expected map and the mask of the map bits
that are compared, one hex value a line.

Unit costs are drawn so that the parent and the sum of its children are
close, which makes both split outcomes common, and pictures are drawn so
that CTUs meet the right and bottom edges. Base cases are single CTUs
anywhere in a picture. Final cases are whole small pictures in raster order,
because each CTU rates its left column from the modes of the one before.
In the final revision only the modes of chosen units are compared, since
the repair reads no other.
"""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.ips_model import Config, Engine  # noqa: E402
from model.intra import CTU, DC, SEARCH_MODES, estimate_bits, z_index, z_position  # noqa: E402

CASES = 48
SEED = 4711
MAP_BITS = 340


def pack(fields):
    """Packs (value, width) pairs, the first one at the top."""
    value = 0
    for field, width in fields:
        assert 0 <= field < (1 << width), (field, width)
        value = (value << width) | field
    return value


def cost_word(costs, best_index, best_cost):
    word = 0
    for mode, cost in enumerate(costs):
        word |= int(cost) << (24 * mode)
    word |= int(best_index) << 168
    word |= int(best_cost) << 172
    return word


def draw_costs(rng):
    """Seven costs for every unit of each size, parents near their children."""
    costs = {8: rng.integers(200, 30000, size=(64, 7))}
    for size, child in ((16, 8), (32, 16)):
        count = (CTU // size) ** 2
        child_sum = costs[child].reshape(count, 4, 7).sum(axis=1)
        scale = rng.uniform(0.85, 1.15, size=(count, 7))
        costs[size] = np.minimum((child_sum * scale).astype(np.int64), (1 << 22) - 1)
    costs[64] = costs[32].sum(axis=0, keepdims=True)
    return costs


def ctu_lines(engine, rng, pick, cx, cy, width, height, seq, tag):
    """Context, cost words, expected map and mask of one CTU."""
    config = Config(pick.randint(0, 255), pick.randint(0, 15), pick.randint(0, 15),
                    pick.randint(0, 15))
    costs = draw_costs(rng)
    bits = np.array([estimate_bits(mode, config) for mode in SEARCH_MODES])
    best_index = {}
    best_cost = {}
    for size, cost in costs.items():
        rated = cost + config.lambda_value * bits
        best_index[size] = np.argmin(rated, axis=1)
        best_cost[size] = rated.min(axis=1)

    engine.width = width
    engine.height = height
    if cx == 0 or not hasattr(engine, 'compare_column'):
        engine.compare_column = np.full(8, DC)
    split, chosen, mode_map = engine.compare(cx, cy, config, costs, best_index, best_cost)
    engine.compare_column = mode_map[:, 7].copy()

    lines = [pack([(config.lambda_value, 8), (config.bits_planar, 4), (config.bits_dc, 4),
                   (config.bits_angular, 4), (width // 8, 10), (height // 8, 10),
                   (cx, 7), (cy, 7), (int(cx == 0 and cy == 0), 1), (tag, 2),
                   (seq, 2), (pick.randrange(256), 8)])]
    for size in (8, 16, 32):
        for unit in range(len(costs[size])):
            lines.append(cost_word(costs[size][unit], best_index[size][unit],
                                   best_cost[size][unit]))
    lines.append(cost_word(costs[64][0], best_index[64][0], best_cost[64][0]))

    def flag(size, unit):
        x, y = z_position(unit)
        return int(split.get((size, size * x, size * y), False))

    # Modes: the base revision compares the best index of every unit, the
    # final revision the mode of every chosen unit
    final = engine.revision == 'final'
    modes = {size: [int(best_index[size][unit]) for unit in range(len(best_index[size]))]
             for size in (8, 16, 32, 64)}
    masks = {size: [0 if final else 7] * len(modes[size]) for size in modes}
    for size, x, y, mode in chosen:
        unit = z_index(x // size, y // size)
        masks[size][unit] = 7
        modes[size][unit] = SEARCH_MODES.index(mode)
    for size in modes:
        modes[size] = [mode & mask for mode, mask in zip(modes[size], masks[size])]

    inside = 0
    for block in range(64):
        x, y = z_position(block)
        if CTU * cx + 8 * x < width and CTU * cy + 8 * y < height:
            inside |= 1 << block

    def map_word(split_of, mode_of):
        fields = [(split_of(64, 0), 1)]
        fields.append((sum(split_of(32, unit) << unit for unit in range(4)), 4))
        fields.append((sum(split_of(16, unit) << unit for unit in range(16)), 16))
        fields.append((mode_of[64][0], 3))
        for size, count in ((32, 4), (16, 16), (8, 64)):
            fields += [(mode_of[size][unit], 3) for unit in reversed(range(count))]
        fields.append((inside, 64))
        return pack(fields)

    lines.append(map_word(flag, modes))
    lines.append(map_word(lambda size, unit: 1, masks) | ((1 << 64) - 1))
    return lines


def base_cases(rng, pick):
    lines = []
    engine = Engine('base')
    for case in range(CASES):
        width = 8 * pick.randint(1, 960) if case % 3 else 8 * pick.randint(1, 40)
        height = 8 * pick.randint(1, 1023) if case % 3 else 8 * pick.randint(1, 40)
        columns = -(-width // CTU)
        rows = -(-height // CTU)
        cx = pick.randrange(columns) if case % 2 else columns - 1
        cy = pick.randrange(rows) if case % 4 < 2 else rows - 1
        lines += ctu_lines(engine, rng, pick, cx, cy, width, height, case % 4, case % 4)
    return lines


def final_cases(rng, pick):
    lines = []
    engine = Engine('final')
    count = 0
    tag = 0
    while count < CASES:
        width = 8 * pick.randint(9, 40)
        height = 8 * pick.randint(1, 24)
        tag = (tag + 1) % 4
        for cy in range(-(-height // CTU)):
            for cx in range(-(-width // CTU)):
                if count < CASES:
                    lines += ctu_lines(engine, rng, pick, cx, cy, width, height, count % 4, tag)
                    count += 1
    return lines


def main():
    for revision, cases in (('base', base_cases), ('final', final_cases)):
        rng = np.random.default_rng(SEED)
        pick = random.Random(SEED)
        lines = cases(rng, pick)
        output = Path(__file__).with_name(f'compare_vectors_{revision}.hex')
        output.write_text(''.join(f'{value:0128x}\n' for value in lines))
        print(f'{CASES} {revision} cases written to {output.name}')


if __name__ == '__main__':
    main()
