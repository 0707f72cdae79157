# =============================================================================
# test_stimulus.py   Unit tests of the configuration rules and file format
# =============================================================================

import tempfile
import unittest
from pathlib import Path

import numpy as np

from model import content
from model.ips_model import Config, Engine
from model.stimulus import (Ambiguous, Stimulus, check_quadtree, ctu_tiles, ring_word,
                            tile_hex)


def small_picture(seed=1, width=128, height=64):
    return content.natural(np.random.default_rng(seed), width, height)


class Format(unittest.TestCase):

    def test_tile_packing(self):
        tile = np.arange(16, dtype=np.uint8).reshape(1, 4, 4)
        # sample (i, j) at bits 8*(4*j+i): sample (0, 0) is the last byte
        self.assertEqual(tile_hex(tile), ['0f0e0d0c0b0a09080706050403020100'])

    def test_ctu_tile_order(self):
        block = np.arange(64 * 64).reshape(64, 64) % 251
        tiles = ctu_tiles(block)
        np.testing.assert_array_equal(tiles[0], block[0:4, 0:4])
        np.testing.assert_array_equal(tiles[1], block[0:4, 4:8])
        np.testing.assert_array_equal(tiles[2], block[4:8, 0:4])
        np.testing.assert_array_equal(tiles[127], block[28:32, 60:64])

    def test_ring_word(self):
        self.assertEqual(ring_word(0x00, 8), 0x00800008)
        self.assertEqual(ring_word(0x06, 0), 0x00860000)
        self.assertEqual(ring_word(0x04, 7680), 0x00841e00)

    def test_files(self):
        stim = Stimulus(seed=5)
        stim.configure(lambda_value=20, width=128, height=64)
        stim.picture(small_picture(), 128, 64)
        stim.drain()
        with tempfile.TemporaryDirectory() as folder:
            stim.write_files(folder)
            stim_lines = Path(folder, 'stim.txt').read_text().splitlines()
            dec_lines = Path(folder, 'dec.txt').read_text().splitlines()
            rec_lines = Path(folder, 'rec.txt').read_text().splitlines()
        self.assertEqual(stim_lines[0], 'cfg 40 0 0 0 5')
        self.assertEqual(stim_lines[-2:], ['drain', 'end'])
        self.assertEqual(sum(line.startswith('beat 1') for line in stim_lines), 1)
        self.assertEqual(sum(line.startswith('beat') for line in stim_lines), 512)
        self.assertEqual(int(dec_lines[0]), len(dec_lines) - 1)
        self.assertEqual(len(rec_lines), 512)
        offset = 0
        for line in dec_lines[1:]:
            fields = line.split()
            word = int(fields[0], 16)
            self.assertEqual(int(fields[2]), offset)
            size = 8 << ((word >> 6) & 3)
            offset += (size // 4) ** 2
            self.assertEqual(int(fields[3]), len(fields) - 4)
            self.assertLessEqual(int(fields[3]), 9)
            self.assertTrue(all(int(line) < int(fields[2]) for line in fields[4:]))


class Quadtree(unittest.TestCase):

    def setUp(self):
        picture = content.natural(np.random.default_rng(8), 120, 72)
        self.decisions = Engine().code_picture(picture, 120, 72, [Config()] * 4)
        check_quadtree(self.decisions, 120, 72)

    def test_missing_unit(self):
        with self.assertRaises(AssertionError):
            check_quadtree(self.decisions[:-1], 120, 72)

    def test_repeated_unit(self):
        with self.assertRaises(AssertionError):
            check_quadtree(self.decisions + self.decisions[-1:], 120, 72)

    def test_order(self):
        swapped = self.decisions[:]
        swapped[3], swapped[4] = swapped[4], swapped[3]
        with self.assertRaises(AssertionError):
            check_quadtree(swapped, 120, 72)

    def test_unit_outside(self):
        with self.assertRaises(AssertionError):
            check_quadtree(self.decisions, 112, 72)


class Configuration(unittest.TestCase):

    def lambdas(self, stim, picture=0):
        return [config.lambda_value for config in stim.pictures[picture]['configs']]

    def test_sync_takes_effect_at_next_ctu(self):
        stim = Stimulus()
        stim.configure(lambda_value=10, width=128, height=64)
        events = {100: [lambda s: s.write('lambda_value', 30), lambda s: s.commit()],
                  256: [lambda s: s.sync()]}
        stim.picture(small_picture(), 128, 64, events)
        self.assertEqual(self.lambdas(stim), [10, 30])

    def test_commit_without_sync_near_a_ctu_start_is_refused(self):
        stim = Stimulus()
        stim.configure(lambda_value=10, width=128, height=64)
        events = {100: [lambda s: s.write('lambda_value', 30), lambda s: s.commit()]}
        with self.assertRaises(Ambiguous):
            stim.picture(small_picture(), 128, 64, events)

    def test_commit_at_a_ctu_start_is_refused(self):
        stim = Stimulus()
        stim.configure(lambda_value=10, width=192, height=64)
        events = {256: [lambda s: s.write('lambda_value', 30), lambda s: s.commit()]}
        with self.assertRaises(Ambiguous):
            stim.picture(small_picture(width=192), 192, 64, events)

    def test_commit_settles_after_256_beats(self):
        # lambda unchanged for CTU 1, new size for the next picture
        for beat, settled in ((256, True), (257, False)):
            stim = Stimulus()
            stim.configure(lambda_value=10, width=128, height=64)
            events = {beat: [lambda s: s.write('width', 64), lambda s: s.commit()]}
            stim.picture(small_picture(), 128, 64, events)
            if settled:
                stim.picture(small_picture(width=64), 64, 64)
                self.assertEqual(stim.pictures[1]['width'], 64)
            else:
                with self.assertRaises(Ambiguous):
                    stim.picture(small_picture(width=64), 64, 64)

    def test_same_values_are_not_ambiguous(self):
        stim = Stimulus()
        stim.configure(lambda_value=10, width=128, height=64)
        events = {200: [lambda s: s.write('lambda_value', 10), lambda s: s.commit()]}
        stim.picture(small_picture(), 128, 64, events)
        self.assertEqual(self.lambdas(stim), [10, 10])

    def test_size_taken_at_picture_start(self):
        stim = Stimulus()
        stim.configure(lambda_value=10, width=128, height=128)
        events = {300: [lambda s: s.write('width', 64), lambda s: s.write('height', 64),
                        lambda s: s.commit()]}
        stim.picture(small_picture(2, 128, 128), 128, 128, events)
        stim.picture(small_picture(3, 64, 64), 64, 64)
        self.assertEqual(len(stim.pictures), 2)

    def test_size_change_too_near_a_picture_start(self):
        stim = Stimulus()
        stim.configure(lambda_value=10, width=128, height=128)
        events = {900: [lambda s: s.write('width', 64), lambda s: s.write('height', 64),
                        lambda s: s.commit()]}
        stim.picture(small_picture(2, 128, 128), 128, 128, events)
        with self.assertRaises(Ambiguous):
            stim.picture(small_picture(3, 64, 64), 64, 64)

    def test_width_zero_is_eight(self):
        stim = Stimulus()
        stim.configure(lambda_value=10, width=0, height=8)
        stim.picture(small_picture(4, 8, 8), 8, 8)
        self.assertEqual(len(stim.pictures[0]['configs']), 1)

    def test_ring_reset_restores_defaults(self):
        stim = Stimulus()
        stim.configure(lambda_value=40, bits_angular=9, width=128, height=64)
        events = {100: [lambda s: s.sync(), lambda s: s.ring_reset(), lambda s: s.sync()]}
        stim.picture(small_picture(), 128, 64, events)
        self.assertEqual(stim.pictures[0]['configs'], [Config(40, 3, 3, 9), Config()])

    def test_ring_reset_without_wait_restores_defaults(self):
        stim = Stimulus()
        stim.configure(lambda_value=40, bits_angular=9, width=128, height=64)
        events = {255: [lambda s: s.ring_reset(2000, wait=False)], 256: [lambda s: s.sync()]}
        stim.picture(small_picture(), 128, 64, events)
        self.assertIn('ring_reset_async 2000', stim.lines)
        self.assertEqual(stim.lines[stim.lines.index('ring_reset_async 2000') + 1][:5], 'beat ')
        self.assertEqual(stim.pictures[0]['configs'], [Config(40, 3, 3, 9), Config()])

    def test_pace_line(self):
        stim = Stimulus()
        stim.pace(1)
        stim.pace(40, 5, 10, 20)
        self.assertEqual(stim.lines[-2:], ['pace 1 0 0 0', 'pace 40 5 10 20'])

    def test_reset_needs_a_sync_first(self):
        stim = Stimulus()
        stim.configure(lambda_value=40, width=128, height=64, sync=False)
        with self.assertRaises(ValueError):
            stim.core_reset()
        with self.assertRaises(ValueError):
            stim.ring_reset()

    def test_core_reset_keeps_configuration(self):
        stim = Stimulus()
        stim.configure(lambda_value=40, width=128, height=64)
        stim.configure(lambda_value=12)
        stim.picture(small_picture(), 128, 64, {300: [lambda s: s.core_reset()]})
        stim.picture(small_picture(2), 128, 64)
        self.assertTrue(stim.pictures[0]['dropped'])
        self.assertEqual(self.lambdas(stim, 1), [12, 12])
        beats = [line for line in stim.lines if line.startswith('beat')]
        self.assertEqual(len(beats), 300 + 512)

    def test_staging_write_alone_has_no_effect(self):
        stim = Stimulus()
        stim.configure(lambda_value=40, width=128, height=64)
        stim.write('lambda_value', 3)
        stim.sync()
        stim.picture(small_picture(), 128, 64)
        self.assertEqual(self.lambdas(stim), [40, 40])

    def test_read_back_changes_nothing(self):
        stim = Stimulus()
        stim.configure(lambda_value=40, width=128, height=64)
        stim.write('lambda_value', 3)
        stim.read_registers()
        stim.picture(small_picture(), 128, 64)
        self.assertEqual(self.lambdas(stim), [40, 40])
        reads = [int(line.split()[1], 16) for line in stim.lines
                 if line.startswith('ring') and not int(line.split()[1], 16) >> 23]
        self.assertEqual([(word >> 16) & 0x7f for word in reads],
                         list(range(0x00, 0x07)) + list(range(0x10, 0x17)))
        self.assertEqual(stim.words_since_sync, 0)

    def test_other_hop_is_forwarded_only(self):
        stim = Stimulus()
        stim.configure(lambda_value=40, width=128, height=64)
        stim.ring(ring_word(0x00, 3, hop=1))
        stim.ring(ring_word(0x06, 0, hop=1))
        stim.sync()
        stim.picture(small_picture(), 128, 64)
        self.assertEqual(self.lambdas(stim), [40, 40])


if __name__ == '__main__':
    unittest.main()
