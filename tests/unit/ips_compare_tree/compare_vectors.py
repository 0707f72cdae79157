#!/usr/bin/env python3
# =============================================================================
# compare_vectors.py   Compare tree vectors from the reference model
# =============================================================================

"""Writes compare_vectors.hex: per case one context, 85 cost words and the
expected map, one hex value a line.

Unit costs are drawn so that the parent and the sum of its children are
close, which makes both split outcomes common, and pictures are drawn so
that CTUs meet the right and bottom edges.
"""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model.ips_model import Config, Engine  # noqa: E402
from model.intra import CTU, DC, SEARCH_MODES, estimate_bits, z_position  # noqa: E402

CASES = 48
SEED = 4711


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


def main():
    rng = np.random.default_rng(SEED)
    pick = random.Random(SEED)
    lines = []
    for case in range(CASES):
        width = 8 * pick.randint(1, 960) if case % 3 else 8 * pick.randint(1, 40)
        height = 8 * pick.randint(1, 1023) if case % 3 else 8 * pick.randint(1, 40)
        columns = -(-width // CTU)
        rows = -(-height // CTU)
        cx = pick.randrange(columns) if case % 2 else columns - 1
        cy = pick.randrange(rows) if case % 4 < 2 else rows - 1
        config = Config(pick.randint(0, 255), pick.randint(0, 15), pick.randint(0, 15),
                        pick.randint(0, 15))
        seq = case % 4

        costs = draw_costs(rng)
        bits = np.array([estimate_bits(mode, config) for mode in SEARCH_MODES])
        best_index = {}
        best_cost = {}
        for size, cost in costs.items():
            rated = cost + config.lambda_value * bits
            best_index[size] = np.argmin(rated, axis=1)
            best_cost[size] = rated.min(axis=1)

        engine = Engine('base')
        engine.width = width
        engine.height = height
        engine.compare_column = np.full(8, DC)
        split, _, _ = engine.compare(cx, cy, config, costs, best_index, best_cost)

        context = pack([(config.lambda_value, 8), (config.bits_planar, 4), (config.bits_dc, 4),
                        (config.bits_angular, 4), (width // 8, 10), (height // 8, 10),
                        (cx, 7), (cy, 7), (int(cx == 0 and cy == 0), 1), (case % 4, 2),
                        (seq, 2), (pick.randrange(256), 8)])
        lines.append(context)
        for size in (8, 16, 32):
            for unit in range(len(costs[size])):
                lines.append(cost_word(costs[size][unit], best_index[size][unit],
                                       best_cost[size][unit]))
        lines.append(cost_word(costs[64][0], best_index[64][0], best_cost[64][0]))

        def flag(size, unit):
            x, y = z_position(unit)
            return int(split.get((size, size * x, size * y), False))

        inside = 0
        for block in range(64):
            x, y = z_position(block)
            if CTU * cx + 8 * x < width and CTU * cy + 8 * y < height:
                inside |= 1 << block
        fields = [(flag(64, 0), 1)]
        fields.append((sum(flag(32, unit) << unit for unit in range(4)), 4))
        fields.append((sum(flag(16, unit) << unit for unit in range(16)), 16))
        fields.append((int(best_index[64][0]), 3))
        for size, count in ((32, 4), (16, 16), (8, 64)):
            fields += [(int(best_index[size][unit]), 3) for unit in reversed(range(count))]
        fields.append((inside, 64))
        lines.append(pack(fields))

    output = Path(__file__).with_name('compare_vectors.hex')
    output.write_text(''.join(f'{value:0128x}\n' for value in lines))
    print(f'{CASES} cases written to {output.name}')


if __name__ == '__main__':
    main()
