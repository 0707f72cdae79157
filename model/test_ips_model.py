# =============================================================================
# test_ips_model.py   Unit tests of search, compare and repair
# =============================================================================

import unittest

import numpy as np

from model import content, intra
from model.ips_model import Config, Engine, lowest, split_node
from model.intra import CTU, SEARCH_MODES
from model.cases import close_picture, close_row
from model.stimulus import check_quadtree


def sample_source(original, rec, cx, cy, a, b, phase, unit=None):
    """p(a, b) of CTU (cx, cy) taken sample by sample from the picture arrays.

    phase is 'search' or 'repair'. unit holds the CTU area of a 64x64 unit in
    repair, whose own samples come from the originals.
    """
    column = CTU * cx + a
    row = CTU * cy + b
    if b == -1:
        return rec[row, column]
    if a == -1:
        return original[row, column] if phase == 'search' else rec[row, column]
    if phase == 'search' or unit:
        return original[row, column]
    return rec[row, column]


def reference(original, rec, cx, cy, x, y, size, width, height, phase, unit=None):
    a, b = intra.reference_coordinates(x, y, size)
    available = intra.availability(x, y, size, cx, cy, width, height)
    samples = np.array([sample_source(original, rec, cx, cy, int(i), int(j), phase, unit)
                        if ok else 0 for i, j, ok in zip(a, b, available)])
    return intra.substitute(samples, available)


def block_cost(original, prediction, cx, cy, x, y, size):
    block = original[CTU * cy + y:CTU * cy + y + size, CTU * cx + x:CTU * cx + x + size]
    return int(intra.block_satd(block.astype(np.int64) - prediction))


def check_repair(test, original, rec, decisions, width, height, config):
    """Candidates, choice and cost of every decision from sample sources."""
    for decision in decisions:
        cx, cy = decision.ctu_x, decision.ctu_y
        candidates = intra.repair_candidates(decision.winner)
        if decision.size == 64:
            blocks = [(32, x, y) for x, y in intra.unit_positions(32)]
        else:
            blocks = [(decision.size, decision.x, decision.y)]
        rated = []
        for mode in candidates:
            satd = 0
            for size, x, y in blocks:
                samples = reference(original, rec, cx, cy, x, y, size, width, height,
                                    'repair', unit=decision.size == 64)
                satd += block_cost(original, intra.predict(samples, mode, size),
                                   cx, cy, x, y, size)
            rated.append(satd + config.lambda_value * intra.estimate_bits(mode, config))
        pick = lowest(rated)
        test.assertEqual(decision.mode, candidates[pick])
        test.assertEqual(decision.cost, rated[pick])


class Helpers(unittest.TestCase):

    def test_lowest_takes_first_tie(self):
        self.assertEqual(lowest([5, 3, 3, 4]), 1)
        self.assertEqual(lowest([2, 2, 2]), 0)

    def test_split_only_when_strictly_lower(self):
        self.assertEqual(split_node('inside', 100, 100), (False, 100))
        self.assertEqual(split_node('inside', 99, 100), (True, 99))
        self.assertEqual(split_node('inside', 101, 100), (False, 100))
        self.assertEqual(split_node('crossing', 500, 100), (True, 500))


class Search(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.width, cls.height = 184, 184
        rng = np.random.default_rng(3)
        cls.original = content.natural(rng, cls.width, cls.height, texture=(0, 4, 12))
        cls.config = Config(20, 3, 3, 5)
        cls.engine = Engine()
        cls.decisions = cls.engine.code_picture(cls.original, cls.width, cls.height,
                                                [cls.config] * 9)
        cls.rec = cls.engine.rec.copy()

    def test_costs_from_sample_sources(self):
        # every unit of CTUs (1, 1), (2, 0) and (2, 2), all three depths
        for cx, cy in ((1, 1), (2, 0), (2, 2)):
            result = self.engine.results[cy * 3 + cx]
            for size in (8, 16, 32):
                for unit, (x, y) in enumerate(intra.unit_positions(size)):
                    samples = reference(self.original, self.rec, cx, cy, x, y, size,
                                        self.width, self.height, 'search')
                    for index, mode in enumerate(SEARCH_MODES):
                        prediction = intra.predict(samples, mode, size)
                        expected = block_cost(self.original, prediction, cx, cy, x, y, size)
                        self.assertEqual(result.costs[size][unit][index], expected,
                                         f'CTU ({cx},{cy}) {size} at ({x},{y}) mode {mode}')

    def test_64_is_sum_of_32(self):
        for result in self.engine.results:
            np.testing.assert_array_equal(result.costs[64][0], result.costs[32].sum(axis=0))

    def test_best_candidate(self):
        result = self.engine.results[4]
        bits = np.array([3, 3, 5, 5, 5, 5, 5])
        for size in (8, 16, 32, 64):
            rated = result.costs[size] + 20 * bits
            np.testing.assert_array_equal(result.best_cost[size], rated.min(axis=1))

    def test_quadtree(self):
        check_quadtree(self.decisions, self.width, self.height)

    def test_repair_from_sample_sources(self):
        check_repair(self, self.original, self.rec, self.decisions, self.width, self.height,
                     self.config)

    def test_repair_of_64x64_units(self):
        width, height = 128, 192
        picture = content.flat(np.random.default_rng(6), width, height, level=128)
        picture[100:140, 20:90] = 90
        engine = Engine()
        config = Config(16)
        decisions = engine.code_picture(picture, width, height, [config] * 6)
        self.assertGreaterEqual(sum(d.size == 64 for d in decisions), 2)
        check_repair(self, picture, engine.rec, decisions, width, height, config)

    def test_reconstruction(self):
        for decision in self.decisions[:40]:
            left = CTU * decision.ctu_x + decision.x
            top = CTU * decision.ctu_y + decision.y
            for number, tile in enumerate(decision.tiles):
                column, row = intra.z_position(number)
                for j in range(4):
                    for i in range(4):
                        x = left + 4 * column + i
                        y = top + 4 * row + j
                        value = self.original[y, x] ^ ((x + 2 * y + decision.mode) % 8)
                        self.assertEqual(tile[j, i], value)

    def test_line_store(self):
        # row 1 wrote its bottom line, the last row (row 2) did not
        line = self.engine.line_store
        np.testing.assert_array_equal(line[:self.width], self.rec[127, :self.width])

    def test_word(self):
        decision = self.decisions[0]
        word = decision.word()
        self.assertEqual(word & 0x3f, decision.mode)
        self.assertEqual((word >> 14) & 3, 3)
        self.assertEqual(word >> 32, decision.cost)
        later = [d for d in self.decisions if (d.ctu_x, d.ctu_y) == (2, 1)][0]
        word = later.word()
        self.assertEqual((word >> 14) & 3, 1)
        self.assertEqual((word >> 16) & 0x7f, 2)
        self.assertEqual((word >> 23) & 0x7f, 1)


class Edges(unittest.TestCase):

    def test_flat_ctus_take_one_unit(self):
        picture = content.flat(np.random.default_rng(1), 128, 64, level=128)
        decisions = Engine().code_picture(picture, 128, 64, [Config(4)] * 2)
        self.assertEqual([(d.size, d.ctu_x) for d in decisions], [(64, 0), (64, 1)])

    def test_nothing_outside(self):
        # flat padding makes the crossing nodes as cheap as the inside ones
        picture = np.full((64, 128), 128, dtype=np.uint8)
        decisions = Engine().code_picture(picture, 72, 40, [Config()] * 2)
        check_quadtree(decisions, 72, 40)
        self.assertEqual(sum(d.size ** 2 for d in decisions), 72 * 40)

    def test_padding_never_reaches_a_decision(self):
        rng = np.random.default_rng(10)
        picture = content.natural(rng, 136, 72)
        words = []
        for seed in (1, 2):
            padded = content.fill_outside(picture, 136, 72, np.random.default_rng(seed))
            decisions = Engine().code_picture(padded, 136, 72, [Config()] * 6)
            words.append([d.word() for d in decisions])
        self.assertEqual(words[0], words[1])


class Faults(unittest.TestCase):

    def test_children64_moves_the_split_by_32(self):
        # CTU 0 splits by a margin of at most 32, CTU 1 keeps its 64x64 unit
        picture, _ = close_row((113, 126))
        for faults, splits in (((), [True, False]), (('children64_high',), [False, False]),
                               (('children64_low',), [True, True])):
            engine = Engine(faults=faults)
            engine.code_picture(picture, 128, 64, [Config(8)] * 2)
            self.assertEqual([result.split[64, 0, 0] for result in engine.results], splits)

    def test_corner_bit_reaches_the_repair_alone(self):
        # CTU (1, 1) opens with a 16x16 unit predicted from its corner
        picture = close_picture()
        results = []
        for faults in ((), ('corner_bit',)):
            engine = Engine(faults=faults)
            engine.code_picture(picture, 128, 128, [Config(8)] * 4)
            results.append(engine.results)
        for clean, faulty in zip(*results):
            self.assertEqual(clean.chosen, faulty.chosen)
        words = [[decision.word() for decision in result[3].decisions] for result in results]
        self.assertNotEqual(words[0][0], words[1][0])
        self.assertEqual(words[0][1:], words[1][1:])


class FinalRevision(unittest.TestCase):

    def compare(self, costs, left_column=None, cx=0):
        engine = Engine('final')
        engine.width = engine.height = 1024
        engine.compare_column = np.full(8, intra.DC) if left_column is None else left_column
        # larger units cost far more, so that every node splits to 8x8
        default = {8: 1000, 16: 100000, 32: 400000, 64: 1600000}
        full = {size: np.array([costs.get((size, u), [default[size]] * 7)
                                for u in range((CTU // size) ** 2)])
                for size in (8, 16, 32, 64)}
        return engine.compare(cx, 0, Config(10), full, None, None)

    def test_map_gives_left_mode(self):
        # 8x8 unit 0 clearly horizontal, unit 1 has equal costs: MPM A = 10 wins
        costs = {(8, 0): [900, 900, 900, 100, 900, 900, 900], (8, 1): [500] * 7}
        split, chosen, mode_map = self.compare(costs)
        self.assertEqual(mode_map[0, 0], 10)
        self.assertEqual(mode_map[0, 1], 10)

    def test_base_would_take_planar(self):
        engine = Engine('base')
        engine.width = engine.height = 1024
        engine.compare_column = np.full(8, intra.DC)
        rated = np.array([500] * 7) + 10 * np.array([3, 3, 5, 5, 5, 5, 5])
        self.assertEqual(lowest(rated), 0)

    def test_previous_ctu_column(self):
        # x = 0 with cx > 0 reads the previous CTU's column 7
        left = np.array([34, 2, 2, 2, 2, 2, 2, 2])
        split, chosen, mode_map = self.compare({(8, 0): [500] * 7}, left_column=left, cx=1)
        self.assertEqual(mode_map[0, 0], 34)
        split, chosen, mode_map = self.compare({(8, 0): [500] * 7}, left_column=left, cx=0)
        self.assertEqual(mode_map[0, 0], intra.PLANAR)

    def test_above_is_dc_at_ctu_top(self):
        engine = Engine('final')
        mode_map = np.full((8, 8), 26)
        self.assertEqual(engine.neighbour_mpm(mode_map, np.full(8, 26), 1, 0, 0, 8),
                         intra.most_probable_modes(26, intra.DC))
        self.assertEqual(engine.neighbour_mpm(mode_map, np.full(8, 26), 1, 8, 8, 8),
                         intra.most_probable_modes(26, 26))

    def test_repair_rate_prefers_mpm(self):
        # MPM {26, DC, planar}, candidates 25, 26, 27 at SATD 790, 800, 795
        mpm = intra.most_probable_modes(26, intra.DC)
        self.assertEqual(mpm, [26, 1, 0])
        satd = np.array([800, 790, 795])
        candidates = intra.repair_candidates(26)
        self.assertEqual(candidates, [26, 25, 27])
        final = satd + 16 * np.array([intra.mpm_bits(mode, mpm) for mode in candidates])
        base = satd + 16 * np.array([intra.estimate_bits(m, Config()) for m in candidates])
        self.assertEqual(candidates[lowest(final)], 26)
        self.assertEqual(candidates[lowest(base)], 25)

    def test_final_repair_from_emitted_modes(self):
        width, height = 128, 128
        picture = content.natural(np.random.default_rng(4), width, height, texture=(0, 4, 12))
        engine = Engine('final')
        decisions = engine.code_picture(picture, width, height, [Config(24)] * 4)
        check_quadtree(decisions, width, height)

        # final modes of every 8x8 block as sent, for the MPM rate
        modes = np.full((height // 8, width // 8), -1)
        for decision in decisions:
            cx, cy = decision.ctu_x, decision.ctu_y
            column = (CTU * cx + decision.x) // 8
            row = (CTU * cy + decision.y) // 8
            count = decision.size // 8
            if decision.x == 0 and cx == 0:
                left_mode = intra.DC
            else:
                left_mode = modes[row + count - 1, column - 1]
            above_mode = intra.DC if decision.y == 0 else modes[row - 1, column + count - 1]
            mpm = intra.most_probable_modes(int(left_mode), int(above_mode))

            if decision.size == 64:
                blocks = [(32, x, y) for x, y in intra.unit_positions(32)]
            else:
                blocks = [(decision.size, decision.x, decision.y)]
            expected = []
            for mode in intra.repair_candidates(decision.winner):
                satd = 0
                for size, x, y in blocks:
                    samples = reference(picture, engine.rec, cx, cy, x, y, size, width,
                                        height, 'repair', unit=decision.size == 64)
                    satd += block_cost(picture, intra.predict(samples, mode, size),
                                       cx, cy, x, y, size)
                expected.append((mode, satd + 24 * intra.mpm_bits(mode, mpm)))
            self.assertEqual(decision.candidate_costs, expected)
            pick = lowest([rated for mode, rated in expected])
            self.assertEqual(decision.mode, expected[pick][0])
            modes[row:row + count, column:column + count] = decision.mode


if __name__ == '__main__':
    unittest.main()
