#!/usr/bin/env python3
# =============================================================================
# search_reference.py   Search cost words of one CTU, from the spec
# =============================================================================

ANGLE = dict(zip(range(2, 35), (32, 26, 21, 17, 13, 9, 5, 2, 0,
                                -2, -5, -9, -13, -17, -21, -26, -32,
                                -26, -21, -17, -13, -9, -5, -2, 0,
                                2, 5, 9, 13, 17, 21, 26, 32)))
INVERSE_ANGLE = {-2: -4096, -5: -1638, -9: -910, -13: -630,
                 -17: -482, -21: -390, -26: -315, -32: -256}
SEARCH_MODES = (0, 1, 2, 10, 18, 26, 34)
HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


# -----------------------------------------------------------------------------
# Z-order
# -----------------------------------------------------------------------------

def z_index(column, row):
    index = 0
    for bit in range(4):
        index |= ((column >> bit) & 1) << (2 * bit)
        index |= ((row >> bit) & 1) << (2 * bit + 1)
    return index


def z_position(index):
    column = sum(((index >> (2 * bit)) & 1) << bit for bit in range(4))
    row = sum(((index >> (2 * bit + 1)) & 1) << bit for bit in range(4))
    return column, row


# -----------------------------------------------------------------------------
# Context
# -----------------------------------------------------------------------------

class Context:
    """Search context of one CTU; fields as in ips_ctx_t."""

    def __init__(self, lambda_, bits_planar, bits_dc, bits_angular, width8, height8,
                 ctu_x, ctu_y, corner, pic_first=0, pic_tag=0, seq=0):
        self.lambda_ = lambda_
        self.bits = (bits_planar, bits_dc, bits_angular)
        self.width8 = width8
        self.height8 = height8
        self.ctu_x = ctu_x
        self.ctu_y = ctu_y
        self.corner = corner
        self.pic_first = pic_first
        self.pic_tag = pic_tag
        self.seq = seq

    def width(self):
        return 8 * (self.width8 or 1)

    def height(self):
        return 8 * (self.height8 or 1)

    def packed(self):
        fields = ((self.lambda_, 8), (self.bits[0], 4), (self.bits[1], 4), (self.bits[2], 4),
                  (self.width8, 10), (self.height8, 10), (self.ctu_x, 7), (self.ctu_y, 7),
                  (self.pic_first, 1), (self.pic_tag, 2), (self.seq, 2), (self.corner, 8))
        value = 0
        for field, width in fields:
            value = (value << width) | (field & ((1 << width) - 1))
        return value


# -----------------------------------------------------------------------------
# Reference samples
# -----------------------------------------------------------------------------

def reference_array(size, x, y, context, original, above, left):
    """R[0..4N] after availability and substitution (spec 3.2 to 3.4).

    original[row][column] holds the CTU, above[0..95] the row above it and
    left[0..63] the previous CTU's right column.
    """
    cx, cy = context.ctu_x, context.ctu_y
    width, height = context.width(), context.height()
    unit_x, unit_y = x // size, y // size

    def precedes(other_x, other_y):
        return z_index(other_x, other_y) < z_index(unit_x, unit_y)

    left_group = x > 0 or cx > 0
    if x > 0:
        below_left_group = y + size < 64 and precedes(unit_x - 1, unit_y + 1)
    else:
        below_left_group = cx > 0 and y + size < 64
    corner_group = (x > 0 or cx > 0) and (y > 0 or cy > 0)
    above_group = y > 0 or cy > 0
    if y > 0:
        above_right_group = x + size < 64 and precedes(unit_x + 1, unit_y - 1)
    else:
        above_right_group = cy > 0

    def sample(column, row):
        if 0 <= column < 64 and 0 <= row < 64:
            return original[row][column]
        if row == -1:
            return context.corner if column == -1 else above[column]
        return left[row]

    def inside(column, row):
        return 64 * cx + column < width and 64 * cy + row < height

    values = []
    available = []
    for k in range(4 * size + 1):
        if k < 2 * size:
            column, row = x - 1, y + 2 * size - 1 - k
            group = below_left_group if k < size else left_group
        elif k == 2 * size:
            column, row = x - 1, y - 1
            group = corner_group
        else:
            column, row = x + k - 2 * size - 1, y - 1
            group = above_group if k <= 3 * size else above_right_group
        ok = group and inside(column, row)
        available.append(ok)
        values.append(sample(column, row) if ok else None)

    if not any(available):
        return [128] * (4 * size + 1)
    first = available.index(True)
    result = list(values)
    for k in range(first):
        result[k] = values[first]
    for k in range(first + 1, 4 * size + 1):
        if not available[k]:
            result[k] = result[k - 1]
    return result


# -----------------------------------------------------------------------------
# Prediction
# -----------------------------------------------------------------------------

def predict(size, mode, reference):
    """Predicted unit as pred[j][i] (spec 3.5)."""
    log2 = size.bit_length() - 1

    def left(j):
        return reference[2 * size - 1 - j]

    def top(i):
        return reference[2 * size + 1 + i]

    corner = reference[2 * size]
    pred = [[0] * size for _ in range(size)]

    if mode == 0:
        for j in range(size):
            for i in range(size):
                pred[j][i] = ((size - 1 - i) * left(j) + (i + 1) * top(size)
                              + (size - 1 - j) * top(i) + (j + 1) * left(size) + size) >> (log2 + 1)
        return pred

    if mode == 1:
        dc = (sum(top(i) for i in range(size)) + sum(left(j) for j in range(size)) + size) >> (log2 + 1)
        return [[dc] * size for _ in range(size)]

    angle = ANGLE[mode]
    vertical = mode >= 18
    main = (lambda k: top(k - 1)) if vertical else (lambda k: left(k - 1))
    side = (lambda k: left(k - 1)) if vertical else (lambda k: top(k - 1))
    ref = {0: corner}
    for k in range(1, size + 1):
        ref[k] = main(k)
    if angle < 0 and (size * angle) >> 5 < -1:
        inverse = INVERSE_ANGLE[angle]
        for k in range((size * angle) >> 5, 0):
            index = -1 + ((k * inverse + 128) >> 8)
            ref[k] = corner if index == -1 else side(index + 1)
    elif angle >= 0:
        for k in range(size + 1, 2 * size + 1):
            ref[k] = main(k)

    for j in range(size):
        for i in range(size):
            position, along = (j, i) if vertical else (i, j)
            idx = ((position + 1) * angle) >> 5
            frac = ((position + 1) * angle) & 31
            if frac:
                value = ((32 - frac) * ref[along + idx + 1] + frac * ref[along + idx + 2] + 16) >> 5
            else:
                value = ref[along + idx + 1]
            pred[j][i] = value
    return pred


# -----------------------------------------------------------------------------
# Costs
# -----------------------------------------------------------------------------

def satd(residual):
    rows = [[sum(HADAMARD[a][k] * residual[k][i] for k in range(4)) for i in range(4)] for a in range(4)]
    full = [[sum(rows[a][k] * HADAMARD[k][b] for k in range(4)) for b in range(4)] for a in range(4)]
    return (sum(abs(value) for line in full for value in line) + 1) >> 1


def unit_costs(size, x, y, context, original, above, left):
    reference = reference_array(size, x, y, context, original, above, left)
    costs = []
    for mode in SEARCH_MODES:
        pred = predict(size, mode, reference)
        total = 0
        for tile_y in range(0, size, 4):
            for tile_x in range(0, size, 4):
                residual = [[original[y + tile_y + j][x + tile_x + i] - pred[tile_y + j][tile_x + i]
                             for i in range(4)] for j in range(4)]
                total += satd(residual)
        costs.append(total)
    return costs


def cost_word(costs, context):
    best_index = 0
    best_cost = None
    for index, cost in enumerate(costs):
        bits = context.bits[min(index, 2)]
        rated = cost + context.lambda_ * bits
        if best_cost is None or rated < best_cost:
            best_cost = rated
            best_index = index
    word = 0
    for index, cost in enumerate(costs):
        word |= cost << (24 * index)
    word |= best_index << 168
    word |= best_cost << 172
    return word


def search_words(size, context, original, above, left):
    """Cost words of one engine for one CTU, as (address, word) in write order."""
    words = []
    count = (64 // size) ** 2
    ctu_costs = [0] * 7
    for unit in range(count):
        column, row = z_position(unit)
        costs = unit_costs(size, size * column, size * row, context, original, above, left)
        words.append((unit, cost_word(costs, context)))
        ctu_costs = [a + b for a, b in zip(ctu_costs, costs)]
    if size == 32:
        words.append((4, cost_word(ctu_costs, context)))
    return words


def tile_samples(original, tile):
    column, row = z_position(tile)
    return [original[4 * row + j][4 * column + i] for j in range(4) for i in range(4)]
