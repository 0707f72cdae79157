# =============================================================================
# test_intra.py   Unit tests of prediction, availability and SATD
# =============================================================================

import unittest

import numpy as np

from model import intra
from model.ips_model import Config


def direct_angular(reference, mode, size):
    """Angular prediction written sample by sample from the formulas."""
    n = size
    angle = intra.ANGLE[mode]
    corner = reference[2 * n]

    def left(j):
        return corner if j == -1 else reference[2 * n - 1 - j]

    def top(i):
        return corner if i == -1 else reference[2 * n + 1 + i]

    main, side = (top, left) if mode >= 18 else (left, top)
    ref = {0: corner}
    for k in range(1, n + 1):
        ref[k] = main(k - 1)
    if angle < 0 and (n * angle) >> 5 < -1:
        inverse = intra.INVERSE_ANGLE[angle]
        for k in range((n * angle) >> 5, 0):
            ref[k] = side(-1 + ((k * inverse + 128) >> 8))
    if angle >= 0:
        for k in range(n + 1, 2 * n + 1):
            ref[k] = main(k - 1)

    block = np.zeros((n, n), dtype=np.int64)
    for j in range(n):
        for i in range(n):
            along, across = (i, j) if mode >= 18 else (j, i)
            index = ((across + 1) * angle) >> 5
            fraction = ((across + 1) * angle) & 31
            if fraction:
                value = ((32 - fraction) * ref[along + index + 1]
                         + fraction * ref[along + index + 2] + 16) >> 5
            else:
                value = ref[along + index + 1]
            block[j, i] = value
    return block


def ramp_reference(size):
    """R with left(j) = 10 + j, top(i) = 100 + 2*i and corner 50."""
    n = size
    reference = np.zeros(4 * n + 1, dtype=np.int64)
    for j in range(2 * n):
        reference[2 * n - 1 - j] = 10 + j
    reference[2 * n] = 50
    for i in range(2 * n):
        reference[2 * n + 1 + i] = 100 + 2 * i
    return reference


class ZOrder(unittest.TestCase):

    def test_tiles(self):
        self.assertEqual(intra.z_position(127), (15, 7))
        self.assertEqual(intra.z_position(3), (1, 1))
        self.assertEqual(intra.z_index(15, 7), 127)

    def test_units(self):
        self.assertEqual(intra.unit_positions(8)[32], (0, 32))
        self.assertEqual(intra.unit_positions(32), [(0, 0), (32, 0), (0, 32), (32, 32)])


class Prediction(unittest.TestCase):

    def test_diagonal_18_copies(self):
        reference = ramp_reference(8)
        block = intra.predict(reference, 18, 8)
        self.assertEqual(block[0, 0], 50)
        self.assertEqual(block[5, 5], 50)
        self.assertEqual(block[0, 3], 100 + 2 * 2)
        self.assertEqual(block[4, 1], 10 + 2)

    def test_angular_2_and_34_copies(self):
        reference = ramp_reference(8)
        block_2 = intra.predict(reference, 2, 8)
        block_34 = intra.predict(reference, 34, 8)
        for j in range(8):
            for i in range(8):
                self.assertEqual(block_2[j, i], 10 + i + j + 1)
                self.assertEqual(block_34[j, i], 100 + 2 * (i + j + 1))

    def test_horizontal_and_vertical(self):
        reference = ramp_reference(8)
        self.assertEqual(intra.predict(reference, 10, 8)[6, 2], 16)
        self.assertEqual(intra.predict(reference, 26, 8)[6, 2], 104)
        self.assertEqual(intra.predict(reference, 10, 8)[6, 7], 16)
        self.assertEqual(intra.predict(reference, 26, 8)[7, 6], 112)

    def test_planar_on_ramp(self):
        # left(j) = 10 + j, top(i) = 100 + 2 i, top(8) = 116, left(8) = 18
        reference = ramp_reference(8)
        block = intra.predict(reference, 0, 8)
        self.assertEqual(block[0, 0], (7 * 10 + 1 * 116 + 7 * 100 + 1 * 18 + 8) >> 4)
        self.assertEqual(block[7, 7], (0 * 17 + 8 * 116 + 0 * 114 + 8 * 18 + 8) >> 4)
        self.assertEqual(block[0, 0], 57)
        self.assertEqual(block[7, 7], 67)

    def test_dc(self):
        reference = ramp_reference(8)
        expected = (sum(100 + 2 * i for i in range(8)) + sum(10 + j for j in range(8)) + 8) >> 4
        self.assertEqual(expected, 60)
        self.assertTrue((intra.predict(reference, 1, 8) == expected).all())

    def test_dc_and_planar_rounding(self):
        # 4x4, top 2 2 2 2, left 2 2 2 1: DC (15 + 4) >> 3 = 2, not 15 >> 3 = 1
        reference = np.full(17, 2)
        reference[4] = 1
        self.assertEqual(intra.predict(reference, 1, 4)[0, 0], 2)
        # planar (3, 3) of all ones but top(4) = 0: (3 + 0 + 0 + 4 + 4) >> 3 = 1
        reference = np.ones(17, dtype=np.int64)
        reference[2 * 4 + 1 + 4] = 0
        self.assertEqual(intra.predict(reference, 0, 4)[3, 3], (0 + 0 + 0 + 4 * 1 + 4) >> 3)
        self.assertEqual(intra.predict(reference, 0, 4)[0, 3], (0 + 0 + 0 + 4 + 4) >> 3)

    def test_fractional_angle(self):
        # mode 27 (A = 2) at row 0: frac 2, ((30 * top(i) + 2 * top(i+1)) + 16) >> 5
        reference = ramp_reference(4)
        block = intra.predict(reference, 27, 4)
        self.assertEqual(block[0, 0], (30 * 100 + 2 * 102 + 16) >> 5)
        self.assertEqual(block[0, 0], 100)
        # row 3: (4 * 2) = 8, frac 8: (24 * 100 + 8 * 102 + 16) >> 5 = 101
        self.assertEqual(block[3, 0], 101)

    def test_projected_reference(self):
        # mode 11 (A = -2) needs no projection at 8, mode 14 (A = -13) does
        reference = ramp_reference(8)
        block = intra.predict(reference, 14, 8)
        # column i = 7: idx = (8 * -13) >> 5 = -4, frac = 24
        # ref[-3] = top(-1 + ((-3 * -630 + 128) >> 8)) = top(6) = 112
        # ref[-2] = top(-1 + ((-2 * -630 + 128) >> 8)) = top(4) = 108
        self.assertEqual(block[0, 7], (8 * 112 + 24 * 108 + 16) >> 5)
        self.assertEqual(block[0, 7], 109)

    def test_all_modes_against_direct(self):
        rng = np.random.default_rng(5)
        for size in (4, 8, 16, 32):
            reference = rng.integers(0, 256, 4 * size + 1)
            for mode in range(2, 35):
                with self.subTest(size=size, mode=mode):
                    np.testing.assert_array_equal(intra.predict(reference, mode, size),
                                                  direct_angular(reference, mode, size))


class Satd(unittest.TestCase):

    def test_zero_and_dc(self):
        self.assertEqual(intra.satd4x4(np.zeros((4, 4))), 0)
        # constant 1: M(0,0) = 16, (16 + 1) >> 1 = 8
        self.assertEqual(intra.satd4x4(np.ones((4, 4))), 8)

    def test_single_sample(self):
        # one sample of 1: every M entry is +-1, (16 + 1) >> 1 = 8
        residual = np.zeros((4, 4))
        residual[2, 1] = 1
        self.assertEqual(intra.satd4x4(residual), 8)

    def test_checkerboard(self):
        residual = np.array([[1, -1, 1, -1], [-1, 1, -1, 1]] * 2)
        self.assertEqual(intra.satd4x4(residual), 8)

    def test_maximum(self):
        residual = np.full((4, 4), 255)
        residual[::2, 1::2] = -255
        residual[1::2, ::2] = -255
        self.assertLessEqual(intra.satd4x4(residual), 8160)
        self.assertEqual(intra.satd4x4(np.full((4, 4), 255)), 2040)

    def test_block_sum(self):
        residual = np.zeros((8, 8))
        residual[4:, 4:] = 1
        self.assertEqual(intra.block_satd(residual), 8)
        self.assertEqual(intra.block_satd(np.ones((8, 8))), 32)


class Availability(unittest.TestCase):

    def groups(self, x, y, size, cx, cy, width=1920, height=1080):
        available = intra.availability(x, y, size, cx, cy, width, height)
        n = size
        return (available[:n].tolist(), available[n:2 * n].tolist(), bool(available[2 * n]),
                available[2 * n + 1:3 * n + 1].tolist(), available[3 * n + 1:].tolist())

    def test_first_ctu(self):
        below_left, left, corner, above, above_right = self.groups(0, 0, 8, 0, 0)
        self.assertFalse(any(below_left + left + above + above_right) or corner)

    def test_inner_8x8(self):
        # unit 3 at (8, 8): left and above, below-left (0, 16) is later, above-right (16, 0) later
        below_left, left, corner, above, above_right = self.groups(8, 8, 8, 0, 0)
        self.assertTrue(all(left) and all(above) and corner)
        self.assertFalse(any(below_left) or any(above_right))

    def test_above_right_earlier(self):
        # unit 2 at (0, 8): above-right (8, 0) is unit 1
        self.assertTrue(all(self.groups(0, 8, 8, 1, 1)[4]))
        # unit 6 at (16, 8): above-right (24, 0) is unit 5
        self.assertTrue(all(self.groups(16, 8, 8, 0, 0)[4]))

    def test_below_left_earlier(self):
        # unit 5 at (24, 0): block (16, 8) is unit 6, later
        self.assertFalse(any(self.groups(24, 0, 8, 0, 0)[0]))
        # 16x16 unit 1 at (16, 0): block (0, 16) is unit 2, later
        self.assertFalse(any(self.groups(16, 0, 16, 0, 0)[0]))
        # unit 12 at (16, 16): block (8, 24) is unit 11, earlier
        self.assertTrue(all(self.groups(16, 16, 8, 0, 0)[0]))
        # unit 11 at (8, 24): block (0, 32) is unit 32, later
        self.assertFalse(any(self.groups(8, 24, 8, 0, 0)[0]))

    def test_ctu_edges(self):
        # x = 0 and cx > 0: left, corner and below-left come from the previous CTU
        below_left, left, corner, above, above_right = self.groups(0, 48, 16, 2, 0)
        self.assertTrue(all(left) and corner and all(above) and all(above_right))
        self.assertFalse(any(below_left))
        self.assertFalse(self.groups(0, 0, 16, 2, 0)[2])
        below_left, left, corner, above, above_right = self.groups(0, 32, 16, 2, 0)
        self.assertTrue(all(below_left) and corner)
        # y = 0 and cy > 0: above-right in the CTU above and to the right
        self.assertTrue(all(self.groups(56, 0, 8, 0, 1)[4]))
        # x + N = 64 with y > 0: never
        self.assertFalse(any(self.groups(56, 8, 8, 0, 1)[4]))

    def test_picture_edge_per_sample(self):
        # 8x8 at (56, 0) of CTU (0, 1) in a 64-wide picture: above-right beyond W
        self.assertFalse(any(self.groups(56, 0, 8, 0, 1, width=64, height=128)[4]))
        self.assertTrue(all(self.groups(56, 0, 8, 0, 1, width=72, height=128)[4]))
        # 16x16 at (32, 0), W = 56: above-right columns 48..63, only 48..55 inside
        above_right = self.groups(32, 0, 16, 0, 1, width=56, height=128)[4]
        self.assertEqual(above_right, [True] * 8 + [False] * 8)
        # below-left rows beyond H at x = 0, cx > 0
        below_left = self.groups(0, 16, 16, 1, 0, width=256, height=40)[0]
        self.assertEqual(below_left, [False] * 8 + [True] * 8)


class Substitution(unittest.TestCase):

    def test_none_available(self):
        result = intra.substitute(np.arange(17), np.zeros(17, dtype=bool))
        self.assertTrue((result == 128).all())

    def test_leading_and_gaps(self):
        samples = np.array([9, 9, 30, 9, 9, 40, 9])
        available = np.array([0, 0, 1, 0, 0, 1, 0], dtype=bool)
        self.assertEqual(intra.substitute(samples, available).tolist(),
                         [30, 30, 30, 30, 30, 40, 40])

    def test_batch(self):
        samples = np.array([[1, 2, 3], [4, 5, 6]])
        available = np.array([[False, False, False], [False, True, False]])
        self.assertEqual(intra.substitute(samples, available).tolist(),
                         [[128, 128, 128], [5, 5, 5]])


class Candidates(unittest.TestCase):

    def test_table(self):
        self.assertEqual(intra.repair_candidates(2), [2, 3, 33])
        self.assertEqual(intra.repair_candidates(34), [34, 3, 33])
        self.assertEqual(intra.repair_candidates(0), [0, 1, 26])
        self.assertEqual(intra.repair_candidates(1), [1, 0, 26])
        self.assertEqual(intra.repair_candidates(10), [10, 9, 11])
        self.assertEqual(intra.repair_candidates(18), [18, 17, 19])
        self.assertEqual(intra.repair_candidates(26), [26, 25, 27])

    def test_most_probable_modes(self):
        self.assertEqual(intra.most_probable_modes(1, 1), [0, 1, 26])
        self.assertEqual(intra.most_probable_modes(0, 0), [0, 1, 26])
        self.assertEqual(intra.most_probable_modes(10, 10), [10, 9, 11])
        self.assertEqual(intra.most_probable_modes(2, 2), [2, 33, 3])
        self.assertEqual(intra.most_probable_modes(34, 34), [34, 33, 3])
        self.assertEqual(intra.most_probable_modes(10, 26), [10, 26, 0])
        self.assertEqual(intra.most_probable_modes(0, 26), [0, 26, 1])
        self.assertEqual(intra.most_probable_modes(1, 0), [1, 0, 26])

    def test_rates(self):
        mpm = intra.most_probable_modes(26, 1)
        self.assertEqual([intra.mpm_bits(mode, mpm) for mode in (26, 1, 0, 25)], [2, 3, 3, 6])
        config = Config(16, 3, 4, 5)
        self.assertEqual([intra.estimate_bits(mode, config) for mode in (0, 1, 2, 34)],
                         [3, 4, 5, 5])


if __name__ == '__main__':
    unittest.main()
