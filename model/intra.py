# =============================================================================
# intra.py   Intra prediction, availability, substitution and SATD
# =============================================================================

import numpy as np

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

PLANAR = 0
DC = 1
VERTICAL = 26

# mode index of the cost word to mode number
SEARCH_MODES = (0, 1, 2, 10, 18, 26, 34)

ANGLE = {}
for mode, angle in zip(range(2, 35), (32, 26, 21, 17, 13, 9, 5, 2, 0,
                                      -2, -5, -9, -13, -17, -21, -26, -32,
                                      -26, -21, -17, -13, -9, -5, -2, 0,
                                      2, 5, 9, 13, 17, 21, 26, 32)):
    ANGLE[mode] = angle

INVERSE_ANGLE = {-2: -4096, -5: -1638, -9: -910, -13: -630,
                 -17: -482, -21: -390, -26: -315, -32: -256}

CTU = 64


# -----------------------------------------------------------------------------
# Z-order
# -----------------------------------------------------------------------------

def z_index(column, row):
    """Interleave column bits (even) and row bits (odd)."""
    index = 0
    for bit in range(8):
        index |= ((column >> bit) & 1) << (2 * bit)
        index |= ((row >> bit) & 1) << (2 * bit + 1)
    return index


def z_position(index):
    """Column and row of a z-order index."""
    column = 0
    row = 0
    for bit in range(8):
        column |= ((index >> (2 * bit)) & 1) << bit
        row |= ((index >> (2 * bit + 1)) & 1) << bit
    return column, row


def unit_positions(size):
    """CTU positions (x, y) of the units of one size, in z-order."""
    count = (CTU // size) ** 2
    return [(size * z_position(u)[0], size * z_position(u)[1]) for u in range(count)]


# -----------------------------------------------------------------------------
# Reference array geometry
# -----------------------------------------------------------------------------

def reference_coordinates(x, y, size):
    """CTU coordinates (a, b) of R[0..4N]."""
    k = np.arange(2 * size)
    a = np.concatenate([np.full(2 * size, x - 1), [x - 1], x + k])
    b = np.concatenate([y + 2 * size - 1 - k, [y - 1], np.full(2 * size, y - 1)])
    return a, b


def group_availability(x, y, size, left_ctu, above_ctu):
    """Availability of R[0..4N] by group, without the picture edge.

    left_ctu and above_ctu tell whether cx > 0 and cy > 0.
    """
    n = size
    here = z_index(x // n, y // n)

    left = x > 0 or left_ctu
    if x > 0:
        below_left = y + n < CTU and z_index((x - n) // n, (y + n) // n) < here
    else:
        below_left = left_ctu and y + n < CTU
    corner = (x > 0 or left_ctu) and (y > 0 or above_ctu)
    above = y > 0 or above_ctu
    if y > 0:
        above_right = x + n < CTU and z_index((x + n) // n, (y - n) // n) < here
    else:
        above_right = above_ctu

    return np.concatenate([np.full(n, below_left), np.full(n, left), [corner],
                           np.full(n, above), np.full(n, above_right)])


def availability(x, y, size, cx, cy, width, height):
    """Availability of R[0..4N] including the per-sample picture edge."""
    a, b = reference_coordinates(x, y, size)
    inside = (CTU * cx + a < width) & (CTU * cy + b < height)
    return group_availability(x, y, size, cx > 0, cy > 0) & inside


# -----------------------------------------------------------------------------
# Substitution
# -----------------------------------------------------------------------------

def substitute(samples, available):
    """Fill unavailable samples along the last axis as the standard does."""
    samples = np.asarray(samples, dtype=np.int64)
    available = np.asarray(available, dtype=bool)
    length = samples.shape[-1]

    last = np.where(available, np.arange(length), -1)
    last = np.maximum.accumulate(last, axis=-1)
    first = np.argmax(available, axis=-1)
    index = np.where(last < 0, first[..., None], last)
    result = np.take_along_axis(samples, index, axis=-1)

    result[~available.any(axis=-1)] = 128
    return result


# -----------------------------------------------------------------------------
# Prediction matrices
# -----------------------------------------------------------------------------

def _angular_source(mode, size, k):
    """Index into R of ref[k] for an angular mode."""
    n = size
    angle = ANGLE[mode]
    if k >= 0:
        return 2 * n + k if mode >= 18 else 2 * n - k
    projected = (k * INVERSE_ANGLE[angle] + 128) >> 8
    return 2 * n - projected if mode >= 18 else 2 * n + projected


def _prediction_matrix(mode, size):
    n = size
    log2 = n.bit_length() - 1
    length = 4 * n + 1
    matrix = np.zeros((n * n, length), dtype=np.int64)

    def left(j):
        return 2 * n - 1 - j

    def top(i):
        return 2 * n + 1 + i

    if mode == PLANAR:
        for j in range(n):
            for i in range(n):
                row = matrix[j * n + i]
                row[left(j)] += n - 1 - i
                row[top(n)] += i + 1
                row[top(i)] += n - 1 - j
                row[left(n)] += j + 1
        return matrix, n, log2 + 1

    if mode == DC:
        for i in range(n):
            matrix[:, top(i)] += 1
            matrix[:, left(i)] += 1
        return matrix, n, log2 + 1

    # Angular, with 32 * ref + 16 >> 5 standing in for a plain copy
    angle = ANGLE[mode]
    for j in range(n):
        for i in range(n):
            along, across = (i, j) if mode >= 18 else (j, i)
            index = ((across + 1) * angle) >> 5
            fraction = ((across + 1) * angle) & 31
            row = matrix[j * n + i]
            row[_angular_source(mode, n, along + index + 1)] += 32 - fraction
            if fraction:
                row[_angular_source(mode, n, along + index + 2)] += fraction
    return matrix, 16, 5


class Predictor:
    """All 35 intra predictions of one unit size as integer matrices."""

    def __init__(self, size):
        self.size = size
        matrices = []
        offsets = []
        shifts = []
        for mode in range(35):
            matrix, offset, shift = _prediction_matrix(mode, size)
            matrices.append(matrix)
            offsets.append(offset)
            shifts.append(shift)
        self.matrices = np.stack(matrices)
        self.offsets = np.array(offsets, dtype=np.int64)
        self.shifts = np.array(shifts, dtype=np.int64)

    def predict(self, reference, modes):
        """Predicted blocks for references (..., 4N+1), shape (..., modes, N, N)."""
        modes = list(modes)
        reference = np.asarray(reference, dtype=np.int64)
        weighted = np.einsum('mpk,...k->...mp', self.matrices[modes], reference)
        prediction = (weighted + self.offsets[modes][:, None]) >> self.shifts[modes][:, None]
        return prediction.reshape(reference.shape[:-1] + (len(modes), self.size, self.size))


PREDICTORS = {size: Predictor(size) for size in (4, 8, 16, 32)}


def predict(reference, mode, size):
    """One predicted block (N, N), indexed [row j, column i]."""
    return PREDICTORS[size].predict(reference, [mode])[0]


# -----------------------------------------------------------------------------
# SATD
# -----------------------------------------------------------------------------

HADAMARD = np.array([[1, 1, 1, 1],
                     [1, -1, 1, -1],
                     [1, 1, -1, -1],
                     [1, -1, -1, 1]], dtype=np.int64)


def satd4x4(residual):
    """SATD of 4x4 tiles in the last two axes."""
    transformed = HADAMARD @ np.asarray(residual, dtype=np.int64) @ HADAMARD
    return (np.abs(transformed).sum(axis=(-1, -2)) + 1) >> 1


def block_satd(residual):
    """Sum of tile SATD of square blocks in the last two axes."""
    residual = np.asarray(residual, dtype=np.int64)
    size = residual.shape[-1]
    tiles = size // 4
    shaped = residual.reshape(residual.shape[:-2] + (tiles, 4, tiles, 4))
    shaped = np.swapaxes(shaped, -3, -2)
    return satd4x4(shaped).sum(axis=(-1, -2))


# -----------------------------------------------------------------------------
# Candidates and MPM
# -----------------------------------------------------------------------------

def adjacent_modes(mode):
    return sorted((2 + ((mode + 29) % 32), 2 + ((mode - 1) % 32)))


def repair_candidates(winner):
    """Repair candidates of a compare winner, in tie order."""
    if winner == PLANAR:
        return [PLANAR, DC, VERTICAL]
    if winner == DC:
        return [DC, PLANAR, VERTICAL]
    return [winner] + adjacent_modes(winner)


def most_probable_modes(left_mode, above_mode):
    if left_mode == above_mode:
        if left_mode < 2:
            return [PLANAR, DC, VERTICAL]
        return [left_mode, 2 + ((left_mode + 29) % 32), 2 + ((left_mode - 1) % 32)]
    if PLANAR not in (left_mode, above_mode):
        third = PLANAR
    elif DC not in (left_mode, above_mode):
        third = DC
    else:
        third = VERTICAL
    return [left_mode, above_mode, third]


def mpm_bits(mode, mpm):
    if mode == mpm[0]:
        return 2
    if mode in mpm[1:]:
        return 3
    return 6


def estimate_bits(mode, config):
    if mode == PLANAR:
        return config.bits_planar
    if mode == DC:
        return config.bits_dc
    return config.bits_angular
