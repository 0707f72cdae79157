#!/usr/bin/env python3
# =============================================================================
# repair_reference.py   Reference repair and vectors for the repair bench
# =============================================================================

import argparse
import math
import os
import random

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

SEARCH_MODES = (0, 1, 2, 10, 18, 26, 34)

ANGLE = dict(zip(range(2, 35), (32, 26, 21, 17, 13, 9, 5, 2, 0,
                                -2, -5, -9, -13, -17, -21, -26, -32,
                                -26, -21, -17, -13, -9, -5, -2, 0,
                                2, 5, 9, 13, 17, 21, 26, 32)))

INVERSE_ANGLE = {-2: -4096, -5: -1638, -9: -910, -13: -630,
                 -17: -482, -21: -390, -26: -315, -32: -256}

HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


def z_index(column, row):
    index = 0
    for bit in range(4):
        index |= ((column >> bit) & 1) << (2 * bit)
        index |= ((row >> bit) & 1) << (2 * bit + 1)
    return index


def z_position(index):
    column = 0
    row = 0
    for bit in range(4):
        column |= ((index >> (2 * bit)) & 1) << bit
        row |= ((index >> (2 * bit + 1)) & 1) << bit
    return column, row


def candidates(winner):
    if winner == 0:
        return [0, 1, 26]
    if winner == 1:
        return [1, 0, 26]
    return [winner] + sorted((2 + ((winner + 29) % 32), 2 + ((winner - 1) % 32)))


def most_probable(left, above):
    if left == above:
        if left < 2:
            return [0, 1, 26]
        return [left, 2 + ((left + 29) % 32), 2 + ((left - 1) % 32)]
    if 0 not in (left, above):
        third = 0
    elif 1 not in (left, above):
        third = 1
    else:
        third = 26
    return [left, above, third]


# -----------------------------------------------------------------------------
# Prediction
# -----------------------------------------------------------------------------

def predict(reference, size, mode):
    """Predicted block indexed [j][i] from R[0..4N]."""
    n = size
    shift = n.bit_length()

    def left(j):
        return reference[2 * n - 1 - j]

    def top(i):
        return reference[2 * n + 1 + i]

    corner = reference[2 * n]
    block = [[0] * n for _ in range(n)]

    if mode == 0:
        for j in range(n):
            for i in range(n):
                block[j][i] = ((n - 1 - i) * left(j) + (i + 1) * top(n)
                               + (n - 1 - j) * top(i) + (j + 1) * left(n) + n) >> shift
        return block

    if mode == 1:
        dc = (sum(top(i) for i in range(n)) + sum(left(j) for j in range(n)) + n) >> shift
        return [[dc] * n for _ in range(n)]

    angle = ANGLE[mode]
    vertical = mode >= 18
    main = top if vertical else left
    other = left if vertical else top
    ref = {0: corner}
    for k in range(1, n + 1):
        ref[k] = main(k - 1)
    if angle < 0 and (n * angle) >> 5 < -1:
        inverse = INVERSE_ANGLE[angle]
        for k in range((n * angle) >> 5, 0):
            index = -1 + ((k * inverse + 128) >> 8)
            ref[k] = corner if index == -1 else other(index)
    if angle >= 0:
        for k in range(n + 1, 2 * n + 1):
            ref[k] = main(k - 1)

    for j in range(n):
        for i in range(n):
            along, across = (i, j) if vertical else (j, i)
            index = ((across + 1) * angle) >> 5
            fraction = ((across + 1) * angle) & 31
            if fraction:
                value = ((32 - fraction) * ref[along + index + 1]
                         + fraction * ref[along + index + 2] + 16) >> 5
            else:
                value = ref[along + index + 1]
            block[j][i] = value
    return block


def satd(original, prediction):
    """4x4 Hadamard SATD of two tiles given as [j][i]."""
    difference = [[original[j][i] - prediction[j][i] for i in range(4)] for j in range(4)]
    left = [[sum(HADAMARD[r][k] * difference[k][c] for k in range(4)) for c in range(4)]
            for r in range(4)]
    total = sum(abs(sum(left[r][k] * HADAMARD[k][c] for k in range(4)))
                for r in range(4) for c in range(4))
    return (total + 1) >> 1


# -----------------------------------------------------------------------------
# Availability and substitution
# -----------------------------------------------------------------------------

def reference_positions(x, y, n):
    """CTU positions (a, b) and group name of R[0..4N]."""
    positions = []
    for k in range(2 * n):
        positions.append((x - 1, y + 2 * n - 1 - k, 'below' if k < n else 'left'))
    positions.append((x - 1, y - 1, 'corner'))
    for k in range(2 * n):
        positions.append((x + k, y - 1, 'above' if k < n else 'right'))
    return positions


def availability(x, y, n, cx, cy, width, height):
    here = z_index(x // n, y // n)
    if x > 0:
        below = y + n < 64 and z_index((x - n) // n, (y + n) // n) < here
    else:
        below = cx > 0 and y + n < 64
    if y > 0:
        right = x + n < 64 and z_index((x + n) // n, (y - n) // n) < here
    else:
        right = cy > 0
    group = {'left': x > 0 or cx > 0,
             'below': below,
             'corner': (x > 0 or cx > 0) and (y > 0 or cy > 0),
             'above': y > 0 or cy > 0,
             'right': right}
    result = []
    for a, b, name in reference_positions(x, y, n):
        inside = 64 * cx + a < width and 64 * cy + b < height
        result.append(group[name] and inside)
    return result


def substitute(samples, available):
    if not any(available):
        return [128] * len(samples)
    first = available.index(True)
    result = list(samples)
    for k in range(first):
        result[k] = samples[first]
    for k in range(first + 1, len(samples)):
        if not available[k]:
            result[k] = result[k - 1]
    return result


# -----------------------------------------------------------------------------
# Compare map
# -----------------------------------------------------------------------------

class CompareMap:
    def __init__(self):
        self.split64 = 0
        self.split32 = [0] * 4
        self.split16 = [0] * 16
        self.mode64 = 0
        self.mode32 = [0] * 4
        self.mode16 = [0] * 16
        self.mode8 = [0] * 64
        self.inside8 = [0] * 64

    def packed(self):
        value = self.split64
        for flag in reversed(self.split32):
            value = (value << 1) | flag
        for flag in reversed(self.split16):
            value = (value << 1) | flag
        value = (value << 3) | self.mode64
        for mode in reversed(self.mode32):
            value = (value << 3) | mode
        for mode in reversed(self.mode16):
            value = (value << 3) | mode
        for mode in reversed(self.mode8):
            value = (value << 3) | mode
        for flag in reversed(self.inside8):
            value = (value << 1) | flag
        return value


def node_class(cx, cy, x, y, size, width, height):
    left = 64 * cx + x
    top = 64 * cy + y
    if left >= width or top >= height:
        return 'outside'
    if left + size <= width and top + size <= height:
        return 'inside'
    return 'crossing'


def random_map(rng, cx, cy, width, height, style):
    result = CompareMap()
    for block in range(64):
        bx, by = z_position(block)
        result.inside8[block] = int(node_class(cx, cy, 8 * bx, 8 * by, 8, width, height) != 'outside')

    split_chance = {'detailed': 1.0, 'flat': 0.0, 'mixed': 0.5, 'large': 0.3}[style]

    def decide(x, y, size):
        kind = node_class(cx, cy, x, y, size, width, height)
        if kind == 'crossing':
            return 1
        if kind == 'outside':
            return rng.randint(0, 1)
        return int(rng.random() < split_chance)

    result.split64 = decide(0, 0, 64)
    for index in range(4):
        ux, uy = z_position(index)
        result.split32[index] = decide(32 * ux, 32 * uy, 32)
    for index in range(16):
        ux, uy = z_position(index)
        result.split16[index] = decide(16 * ux, 16 * uy, 16)
    result.mode64 = rng.randint(0, 6)
    result.mode32 = [rng.randint(0, 6) for _ in range(4)]
    result.mode16 = [rng.randint(0, 6) for _ in range(16)]
    result.mode8 = [rng.randint(0, 6) for _ in range(64)]
    return result


def chosen_units(compare_map):
    """(block, size code, mode index) of the chosen units in z-order."""
    units = []
    block = 0
    while block < 64:
        inside = compare_map.inside8[block]
        if block == 0 and (not inside or not compare_map.split64):
            size, winner = 3, compare_map.mode64
        elif block % 16 == 0 and (not inside or not compare_map.split32[block // 16]):
            size, winner = 2, compare_map.mode32[block // 16]
        elif block % 4 == 0 and (not inside or not compare_map.split16[block // 4]):
            size, winner = 1, compare_map.mode16[block // 4]
        else:
            size, winner = 0, compare_map.mode8[block]
        if inside:
            units.append((block, size, winner))
        block += 1 << (2 * size)
    return units


# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

def picture_content(rng, width, height, style):
    """Original samples of the padded picture, indexed [Y][X]."""
    columns = 64 * ((width + 63) // 64) + 64
    rows = 64 * ((height + 63) // 64)
    picture = [[0] * columns for _ in range(rows)]
    if style == 'flat':
        level = rng.randint(20, 235)
        for row in range(rows):
            for column in range(columns):
                picture[row][column] = level
        return picture
    gx = rng.uniform(-1.5, 1.5)
    gy = rng.uniform(-1.5, 1.5)
    base = rng.randint(60, 190)
    stripes = [(rng.uniform(0.05, 0.4), rng.uniform(0, 6.28), rng.uniform(10, 40),
                rng.choice([(1, 0), (0, 1), (1, 1), (1, -1), (2, 1), (1, 2), (1, -2)]))
               for _ in range(2)]
    noise = 3 if style == 'smooth' else 24
    for row in range(rows):
        for column in range(columns):
            value = base + gx * (column % 97) + gy * (row % 89)
            for frequency, phase, amplitude, (dx, dy) in stripes:
                value += amplitude * math.sin(frequency * (dx * column + dy * row) + phase)
            value += rng.randint(-noise, noise)
            picture[row][column] = max(0, min(255, int(value)))
    return picture


class Ctu:
    def __init__(self):
        self.fields = {}


def ctx_packed(fields):
    value = 0
    for name, width in (('lambda', 8), ('bits_planar', 4), ('bits_dc', 4), ('bits_angular', 4),
                        ('width8', 10), ('height8', 10), ('ctu_x', 7), ('ctu_y', 7),
                        ('pic_first', 1), ('pic_tag', 2), ('seq', 2), ('corner', 8)):
        value = (value << width) | (fields[name] & ((1 << width) - 1))
    return value


def noise(column, row, bits):
    """Offset of the reconstructed samples from the originals, by position."""
    value = (column * 0x9E3779B1 + row * 0x85EBCA77 + bits * 0xC2B2AE3D) & 0xFFFFFFFF
    return (value >> 13) & ((1 << bits) - 1)


def tile_value(picture, x0, y0):
    value = 0
    for j in range(4):
        for i in range(4):
            value |= picture[y0 + j][x0 + i] << (8 * (4 * j + i))
    return value


# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

class Repair:
    """Repair of a sequence of pictures, CTU by CTU, in coding order."""

    def __init__(self, final):
        self.final = final
        self.ctus = []
        self.decisions = []
        self.seq = 0
        self.tag = 0

    def picture(self, rng, width, height, map_style, content_style, settings,
                noise_bits):
        columns = (width + 63) // 64
        rows = (height + 63) // 64
        original = picture_content(rng, width, height, content_style)
        padded_rows = len(original)
        padded_columns = len(original[0])
        rec_base = [[original[row][column] ^ noise(column, row, noise_bits)
                     for column in range(padded_columns)] for row in range(padded_rows)]
        recon = [[None] * padded_columns for _ in range(padded_rows)]
        junk = [[rng.getrandbits(8) for _ in range(padded_columns)] for _ in range(padded_rows)]
        width8 = (width // 8) % 1024
        height8 = (height // 8) % 1024
        previous_final = None

        for cy in range(rows):
            for cx in range(columns):
                ctu = Ctu()
                lam, bits_planar, bits_dc, bits_angular = settings(rng)
                corner = 0
                if cx > 0 and cy > 0:
                    corner = recon[64 * cy - 1][64 * cx - 1]
                ctu.fields = dict(
                    {'lambda': lam}, bits_planar=bits_planar, bits_dc=bits_dc,
                    bits_angular=bits_angular, width8=width8, height8=height8, ctu_x=cx, ctu_y=cy,
                    pic_first=int(cx == 0 and cy == 0), pic_tag=self.tag, seq=self.seq,
                    corner=corner)
                ctu.map = random_map(rng, cx, cy, width, height, map_style)
                ctu.orig = [tile_value(original, 64 * cx + 4 * z_position(t)[0],
                                       64 * cy + 4 * z_position(t)[1]) for t in range(256)]
                ctu.noise_bits = noise_bits
                ctu.line = []
                for word in range(12):
                    value = 0
                    for k in range(8):
                        column = 64 * cx + 8 * word + k
                        sample = junk[0][column % padded_columns]
                        if cy > 0 and column < width:
                            sample = recon[64 * cy - 1][column]
                        value |= sample << (8 * k)
                    ctu.line.append(value)
                ctu.index = len(self.ctus)
                self.ctus.append(ctu)
                previous_final = self.repair_ctu(ctu, cx, cy, width, height, original, recon,
                                                 rec_base, previous_final)
                self.seq = (self.seq + 1) % 4
        self.tag = (self.tag + 1) % 4

    def repair_ctu(self, ctu, cx, cy, width, height, original, recon, rec_base, previous_final,
                   units=None):
        fields = ctu.fields
        final_map = [None] * 64
        if units is None:
            units = chosen_units(ctu.map)
        last_row = (max(height // 8, 1) - 1) >> 3
        for number, (block, size_code, winner_index) in enumerate(units):
            bx, by = z_position(block)
            x, y = 8 * bx, 8 * by
            size = 8 << size_code
            winner = SEARCH_MODES[winner_index]
            modes = candidates(winner)
            parts = [(x, y, size)] if size < 64 else [(0, 0, 32), (32, 0, 32), (0, 32, 32), (32, 32, 32)]
            totals = [0, 0, 0]
            current_blocks = set()
            previous_blocks = set()
            for px, py, n in parts:
                reference, used = self.reference(ctu, cx, cy, px, py, n, width, height,
                                                 original, recon, size == 64)
                current_blocks |= used[0]
                previous_blocks |= used[1]
                predictions = [predict(reference, n, mode) for mode in modes]
                for ty in range(0, n, 4):
                    for tx in range(0, n, 4):
                        tile = [[original[64 * cy + py + ty + j][64 * cx + px + tx + i]
                                 for i in range(4)] for j in range(4)]
                        for slot in range(3):
                            part = [[predictions[slot][ty + j][tx + i] for i in range(4)]
                                    for j in range(4)]
                            totals[slot] += satd(tile, part)

            if self.final:
                left = 1
                if x > 0:
                    left = final_map[z_index(bx - 1, (y + size - 1) // 8)]
                elif cx > 0:
                    left = previous_final[(y + size - 1) // 8]
                above = 1
                if y > 0:
                    above = final_map[z_index((x + size - 1) // 8, by - 1)]
                mpm = most_probable(left, above)
                bits = [2 if mode == mpm[0] else 3 if mode in mpm[1:] else 6 for mode in modes]
            else:
                bits = [fields['bits_planar'] if mode == 0 else fields['bits_dc'] if mode == 1
                        else fields['bits_angular'] for mode in modes]
            rated = [totals[slot] + fields['lambda'] * bits[slot] for slot in range(3)]
            best = min(range(3), key=lambda slot: (rated[slot], slot))
            final_mode = modes[best]
            cost = rated[best]

            for entry in range(block, block + (1 << (2 * size_code))):
                final_map[entry] = final_mode
            for row in range(size):
                for column in range(size):
                    big_x = 64 * cx + x + column
                    big_y = 64 * cy + y + row
                    recon[big_y][big_x] = rec_base[big_y][big_x] ^ ((big_x + 2 * big_y + final_mode) % 8)

            first = number == 0
            last = number == len(units) - 1
            word = (final_mode | (size_code << 6) | (bx << 8) | (by << 11) | (int(first) << 14)
                    | (int(first and fields['pic_first']) << 15) | (cx << 16) | (cy << 23)
                    | (cost << 32))
            record = (bx | (by << 3) | (size_code << 6) | (fields['seq'] << 8) | (int(last) << 10)
                      | (int(cy < last_row) << 11) | (cx << 12) | (fields['pic_tag'] << 19))
            current_mask = sum(1 << b for b in current_blocks)
            previous_mask = sum(1 << r for r in previous_blocks)
            self.decisions.append((word, record, ctu.index, int(size_code == 0),
                                   current_mask, previous_mask))
        return [final_map[z_index(7, row)] for row in range(8)]

    def reference(self, ctu, cx, cy, x, y, n, width, height, original, recon, whole):
        available = availability(x, y, n, cx, cy, width, height)
        samples = []
        current_blocks = set()
        previous_blocks = set()
        for (a, b, _), usable in zip(reference_positions(x, y, n), available):
            if not usable:
                samples.append(0)
                continue
            big_x = 64 * cx + a
            big_y = 64 * cy + b
            if whole and 0 <= a < 64 and 0 <= b < 64:
                samples.append(original[big_y][big_x])
                continue
            value = recon[big_y][big_x]
            assert value is not None, (cx, cy, x, y, n, a, b)
            samples.append(value)
            if 0 <= a < 64 and 0 <= b < 64:
                current_blocks.add(z_index(a // 8, b // 8))
            elif a == -1 and b >= 0:
                previous_blocks.add(b // 8)
        return substitute(samples, available), (current_blocks, previous_blocks)


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def write_case(folder, repair, options):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'ctx.hex'), 'w') as stream:
        for ctu in repair.ctus:
            stream.write('%017x\n' % ctx_packed(ctu.fields))
    with open(os.path.join(folder, 'map.hex'), 'w') as stream:
        for ctu in repair.ctus:
            stream.write('%085x\n' % ctu.map.packed())
    with open(os.path.join(folder, 'orig.hex'), 'w') as stream:
        for ctu in repair.ctus:
            for value in ctu.orig:
                stream.write('%032x\n' % value)
    with open(os.path.join(folder, 'noise.hex'), 'w') as stream:
        for ctu in repair.ctus:
            stream.write('%x\n' % ctu.noise_bits)
    with open(os.path.join(folder, 'line.hex'), 'w') as stream:
        for ctu in repair.ctus:
            for value in ctu.line:
                stream.write('%016x\n' % value)
    with open(os.path.join(folder, 'expected.hex'), 'w') as stream:
        for word, record, index, small, current_mask, previous_mask in repair.decisions:
            stream.write('%02x%016x%02x%02x%08x%016x\n'
                         % (previous_mask, current_mask, small, index, record, word))
    with open(os.path.join(folder, 'case.txt'), 'w') as stream:
        stream.write('+ctus=%d +decisions=%d %s\n'
                     % (len(repair.ctus), len(repair.decisions), options))


def base_settings(rng):
    return rng.randint(0, 255), rng.randint(0, 15), rng.randint(0, 15), rng.randint(0, 15)


def fixed_settings(rng):
    return 16, 3, 3, 5


CASES = {
    # name: (seed, final, pictures (width, height, map style, content, noise), settings, bench options)
    'mixed':     (1, False, [(192, 136, 'mixed', 'natural', 3), (72, 72, 'mixed', 'natural', 2)],
                  base_settings, '+latency=40'),
    'detailed':  (2, False, [(256, 128, 'detailed', 'natural', 2)], fixed_settings, '+latency=40'),
    'large':     (3, False, [(200, 136, 'large', 'natural', 3), (128, 64, 'flat', 'smooth', 0)],
                  base_settings, '+latency=40'),
    'edges':     (4, False, [(8, 8, 'mixed', 'natural', 1), (72, 200, 'mixed', 'smooth', 2),
                             (136, 8, 'mixed', 'natural', 0), (64, 128, 'large', 'natural', 2)],
                  base_settings, '+latency=40'),
    'flat':      (5, False, [(128, 128, 'mixed', 'flat', 0), (192, 64, 'mixed', 'flat', 1)],
                  base_settings, '+latency=40'),
    'stalls':    (6, False, [(192, 136, 'mixed', 'natural', 3)], base_settings,
                  '+latency=40 +dec_stall=40 +rec_stall=30 +line_stall=50 +start_gap=2'),
    'reset':     (8, False, [(192, 136, 'mixed', 'natural', 3), (128, 72, 'mixed', 'natural', 2)],
                  base_settings, '+latency=40 +reset_ctu=4 +reset_delay=250 +resume_ctu=9'),
    'final':     (7, True, [(192, 136, 'mixed', 'natural', 3), (128, 72, 'large', 'smooth', 1)],
                  fixed_settings, '+latency=40'),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--case', action='append')
    arguments = parser.parse_args()
    for name in arguments.case or sorted(CASES):
        seed, final, pictures, settings, options = CASES[name]
        rng = random.Random(seed)
        repair = Repair(final)
        for width, height, map_style, content, noise in pictures:
            repair.picture(rng, width, height, map_style, content, settings, noise)
        write_case(os.path.join(arguments.out, name), repair,
                   options + (' +final=1' if final else ''))
        print('%-10s %3d CTUs %4d decisions' % (name, len(repair.ctus), len(repair.decisions)))


if __name__ == '__main__':
    main()
