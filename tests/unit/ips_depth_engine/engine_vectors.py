#!/usr/bin/env python3
# =============================================================================
# engine_vectors.py   CTU stimulus and expected cost words for the engines
# =============================================================================

import argparse
import os
import random
import sys

import numpy as np

import search_reference as reference

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model.intra import block_satd, substitute, PREDICTORS, SEARCH_MODES  # noqa: E402
from model.ips_model import CANVAS_COLUMNS, CANVAS_ROWS, TABLES  # noqa: E402

# Pictures of the sequence: (width, height, CTUs as (cx, cy) in send order).
# A CTU with cx > 0 always follows its left neighbour. The CTU marked with
# abort_after is cut by a core reset after that many items.
SEQUENCE = (
    {"width": 200, "height": 136, "ctus": [(cx, cy) for cy in range(3) for cx in range(4)]},
    {"width": 96, "height": 40, "ctus": [(0, 0)], "abort_after": 700},
    {"width": 96, "height": 40, "ctus": [(0, 0), (1, 0)]},
    {"width": 8, "height": 8, "ctus": [(0, 0)]},
    {"width": 7680, "height": 4320, "ctus": [(118, 0), (119, 0), (118, 67), (119, 67)]},
)


def smooth_ctu(generator):
    """Ramp plus noise, so that the modes differ in cost."""
    base = generator.randrange(256)
    slope_x = generator.uniform(-3.0, 3.0)
    slope_y = generator.uniform(-3.0, 3.0)
    noise = generator.choice((0, 2, 6, 20))
    ctu = []
    for row in range(64):
        line = []
        for column in range(64):
            value = base + slope_x * column + slope_y * row + generator.randint(-noise, noise)
            line.append(min(255, max(0, int(value))))
        ctu.append(line)
    return ctu


def noise_ctu(generator):
    return [[generator.randrange(256) for _ in range(64)] for _ in range(64)]


def model_costs(size, context, original, above, left):
    """Unit costs [unit][mode index] from the project model."""
    canvas = np.zeros((CANVAS_ROWS, CANVAS_COLUMNS), dtype=np.int64)
    canvas[0, 1:] = above
    canvas[0, 0] = context.corner
    canvas[1:, 0] = left
    canvas[1:, 1:65] = np.array(original)
    table = TABLES[size]
    available = table.availability(context.ctu_x, context.ctu_y, context.width(), context.height())
    samples = substitute(canvas.reshape(-1)[table.index], available)
    picture = np.array(original)
    blocks = np.stack([picture[y:y + size, x:x + size] for x, y in table.positions])
    prediction = PREDICTORS[size].predict(samples, SEARCH_MODES)
    return block_satd(blocks[:, None] - prediction).tolist()


def expected_words(size, context, original, above, left):
    """Cost words from the model, checked against the reference of this folder."""
    costs = model_costs(size, context, original, above, left)
    words = [(unit, reference.cost_word(unit_costs, context)) for unit, unit_costs in enumerate(costs)]
    if size == 32:
        totals = [sum(unit_costs[mode] for unit_costs in costs) for mode in range(7)]
        words.append((4, reference.cost_word(totals, context)))
    own = reference.search_words(size, context, original, above, left)
    if own != words:
        for (address, word), (own_address, own_word) in zip(words, own):
            if word != own_word:
                print("model and reference disagree: size %d unit %d model %064x reference %064x"
                      % (size, address, word, own_word))
                break
        sys.exit(1)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("directory")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    contexts = []
    lines = []
    tiles = []
    aborts = []
    expected = {8: [], 16: [], 32: []}
    previous = None

    for picture in SEQUENCE:
        width8 = picture["width"] // 8
        height8 = picture["height"] // 8
        pic_tag = generator.randrange(4)
        for position, (cx, cy) in enumerate(picture["ctus"]):
            context = reference.Context(
                lambda_=generator.randrange(256),
                bits_planar=generator.randrange(16),
                bits_dc=generator.randrange(16),
                bits_angular=generator.randrange(16),
                width8=width8, height8=height8, ctu_x=cx, ctu_y=cy,
                corner=generator.randrange(256),
                pic_first=int(position == 0), pic_tag=pic_tag, seq=len(contexts) % 4)
            original = smooth_ctu(generator) if generator.random() < 0.7 else noise_ctu(generator)
            above = [generator.randrange(256) for _ in range(96)]
            left = [line[63] for line in previous] if previous is not None else [0] * 64

            contexts.append(context.packed())
            for index in range(12):
                word = 0
                for k in range(8):
                    word |= above[8 * index + k] << (8 * k)
                lines.append(word)
            for tile in range(256):
                samples = reference.tile_samples(original, tile)
                tiles.append(sum(sample << (8 * k) for k, sample in enumerate(samples)))

            abort_after = picture.get("abort_after", 0)
            aborts.append(abort_after)
            if abort_after:
                previous = None
                continue
            for size in (8, 16, 32):
                expected[size].extend(expected_words(size, context, original, above, left))
            previous = original

    directory = arguments.directory
    os.makedirs(directory, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(directory, name), "w") as channel:
            for value in values:
                channel.write("%0*x\n" % (digits, value))

    write("contexts.hex", contexts, 17)
    write("lines.hex", lines, 16)
    write("tiles.hex", tiles, 32)
    write("aborts.hex", aborts, 4)
    for size in (8, 16, 32):
        write("expected%d.hex" % size, [(address << 256) | word for address, word in expected[size]], 66)
    with open(os.path.join(directory, "counts.txt"), "w") as channel:
        channel.write("ctus %d\n" % len(contexts))
        for size in (8, 16, 32):
            channel.write("words%d %d\n" % (size, len(expected[size])))


if __name__ == "__main__":
    main()
