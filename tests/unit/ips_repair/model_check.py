#!/usr/bin/env python3
# =============================================================================
# model_check.py   Repair reference against the project model
# =============================================================================

# The bench reference repairs each CTU from the units, configurations and
# pictures that the project model chose, and the decision words must agree.

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.dirname(__file__))

from model import content                      # noqa: E402
from model.ips_model import Config, Engine     # noqa: E402
import repair_reference as reference           # noqa: E402

SIZE_CODE = {8: 0, 16: 1, 32: 2, 64: 3}


def fixed_config(rng):
    return Config(16, 3, 3, 5)


def random_config(rng):
    return Config(int(rng.integers(0, 256)), int(rng.integers(0, 16)),
                  int(rng.integers(0, 16)), int(rng.integers(0, 16)))


def check_picture(width, height, revision, seed, config_of):
    rng = np.random.default_rng(seed)
    picture = content.natural(rng, width, height)
    columns = -(-width // 64)
    rows = -(-height // 64)
    configs = [config_of(rng) for _ in range(columns * rows)]

    # Model run, keeping each CTU's chosen units and decisions
    engine = Engine(revision)
    repair_of_model = engine.repair
    repaired = []

    def keep(cx, cy, config, chosen, above, corner, original, picture_first):
        decisions = repair_of_model(cx, cy, config, chosen, above, corner, original, picture_first)
        repaired.append((cx, cy, config, list(chosen), decisions))
        return decisions

    engine.repair = keep
    engine.code_picture(picture, width, height, configs)

    # Reference run on the same units, with the transform stand-in alone
    samples = [[int(value) for value in row] + [0] * 64 for row in picture]
    recon = [[None] * len(samples[0]) for _ in samples]
    repair = reference.Repair(revision == 'final')
    previous_final = None
    compared = 0
    differing = 0
    for cx, cy, config, chosen, decisions in repaired:
        ctu = reference.Ctu()
        ctu.fields = {'lambda': config.lambda_value, 'bits_planar': config.bits_planar,
                      'bits_dc': config.bits_dc, 'bits_angular': config.bits_angular,
                      'width8': width // 8, 'height8': height // 8, 'ctu_x': cx, 'ctu_y': cy,
                      'pic_first': int(cx == 0 and cy == 0), 'pic_tag': 0, 'seq': 0,
                      'corner': 0}
        ctu.index = len(repair.ctus)
        repair.ctus.append(ctu)
        units = [(reference.z_index(x // 8, y // 8), SIZE_CODE[size],
                  reference.SEARCH_MODES.index(winner)) for size, x, y, winner in chosen]
        first = len(repair.decisions)
        previous_final = repair.repair_ctu(ctu, cx, cy, width, height, samples, recon, samples,
                                           previous_final, units)
        ours = repair.decisions[first:]
        if len(ours) != len(decisions):
            differing += 1
            print('CTU (%d, %d): %d decisions, model %d' % (cx, cy, len(ours), len(decisions)))
        for theirs, mine in zip(decisions, ours):
            compared += 1
            if theirs.word() != mine[0]:
                differing += 1
                print('CTU (%d, %d): word %016x, model %016x' % (cx, cy, mine[0], theirs.word()))
    return compared, differing


def main():
    pictures = [(192, 136, 'base', 1, random_config), (200, 136, 'base', 2, fixed_config),
                (72, 200, 'base', 3, random_config), (128, 128, 'final', 4, fixed_config),
                (192, 72, 'final', 5, random_config), (8, 8, 'base', 6, fixed_config)]
    compared = 0
    differing = 0
    for width, height, revision, seed, config_of in pictures:
        count, wrong = check_picture(width, height, revision, seed, config_of)
        print('%-5s %4dx%-4d %4d decisions, %d differ' % (revision, width, height, count, wrong))
        compared += count
        differing += wrong
    print('MODEL %s: %d decisions, %d differ' % ('AGREE' if differing == 0 else 'DIFFER',
                                               compared, differing))
    return 1 if differing else 0


if __name__ == '__main__':
    sys.exit(main())
