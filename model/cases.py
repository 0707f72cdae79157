# =============================================================================
# cases.py   Testbench cases and their generator
# =============================================================================

import argparse
import functools
import sys
import time
from collections import Counter
from pathlib import Path

import numpy as np

from model import content
from model.ips_model import Config, Engine
from model.intra import CTU, DC, PLANAR, estimate_bits, most_probable_modes, mpm_bits
from model.stimulus import Detected, Stimulus

CASES = {}
REVISIONS = ('base', 'final')

# Deliberate errors in the MPM rules, each of which the final revision's
# expected files must show
MPM_FAULTS = ('mpm_left_edge', 'mpm_top_edge', 'mpm_left_ctu', 'mpm_above_row', 'mpm_equal_low',
              'mpm_equal_angular', 'mpm_low_pair', 'mpm_third_planar', 'mpm_third_dc')


def case(name, faults=(), final_faults=()):
    """Register a case builder and the faults that the case must detect.

    faults are detected in the base revision's expected files, final_faults
    in the final revision's.
    """
    def register(builder):
        CASES[name] = (builder, {'base': tuple(faults), 'final': tuple(final_faults)})
        return builder
    return register


def code(picture, width, height, config, revision='base'):
    count = -(-width // CTU) * -(-height // CTU)
    return Engine(revision).code_picture(picture, width, height, [config] * count)


def decisions_of(stim, picture):
    return stim.pictures[picture]['decisions']


def sizes(decisions):
    return Counter(decision.size for decision in decisions)


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def frozen(picture):
    """Read-only uint8 copy, for content that is built once and cached."""
    picture = picture.astype(np.uint8)
    picture.setflags(write=False)
    return picture


def fully_split_detail(width, height, lambda_value, first_seed, ctus=None, base=None):
    """Detailed content whose every CTU (or every listed CTU) splits to 8x8."""
    for seed in range(first_seed, first_seed + 50):
        picture = content.detailed(np.random.default_rng(seed), width, height,
                                   base=base, ctus=ctus)
        decisions = code(picture, width, height, Config(lambda_value))
        columns = -(-width // CTU)
        inside = [d for d in decisions
                  if ctus is None or d.ctu_y * columns + d.ctu_x in ctus]
        if all(d.size == 8 for d in inside):
            return picture
    raise AssertionError('no detailed content splits fully')


# -----------------------------------------------------------------------------
# Throughput
# -----------------------------------------------------------------------------

@case('workload')
def workload(faults=()):
    width, height, lambda_value = 384, 128, 0
    picture = fully_split_detail(width, height, lambda_value, 100)

    stim = Stimulus(rec_latency=40, seed=11, faults=faults)
    stim.configure(lambda_value=lambda_value, width=width, height=height)
    stim.picture(picture, width, height)
    stim.drain()
    return stim


def check_workload(stim):
    decisions = decisions_of(stim, 0)
    require(len(decisions) == 12 * 64 and sizes(decisions)[8] == 12 * 64,
            'every CTU of the workload must split to 8x8')


@case('flat_detailed')
def flat_detailed(faults=()):
    width, height, lambda_value = 192, 64, 4
    base = content.flat(np.random.default_rng(1), width, height, level=128)
    picture = fully_split_detail(width, height, lambda_value, 200, ctus={2}, base=base)

    stim = Stimulus(rec_latency=40, seed=12, faults=faults)
    stim.configure(lambda_value=lambda_value, width=width, height=height)
    stim.picture(picture, width, height)
    stim.drain()

    # Three detailed CTUs in a row with a 1-cycle transform block, so that
    # each repair ends long before the next CTU's compare
    stim.pace(rec_latency=1)
    stim.configure(lambda_value=0, width=192, height=64)
    stim.picture(fully_split_detail(192, 64, 0, 230), 192, 64)
    stim.drain()
    return stim


def check_flat_detailed(stim):
    decisions = decisions_of(stim, 0)
    by_ctu = Counter((d.ctu_x, d.size) for d in decisions)
    require(by_ctu[0, 64] == 1 and by_ctu[1, 64] == 1, 'flat CTUs must be one 64x64 unit')
    require(by_ctu[2, 8] == 64, 'detailed CTU must split to 8x8')
    require(sizes(decisions_of(stim, 1)) == {8: 3 * 64}, 'the second picture must split to 8x8')


# -----------------------------------------------------------------------------
# Back-pressure and natural content
# -----------------------------------------------------------------------------

@case('stalls')
def stalls(faults=()):
    width, height = 192, 128
    picture = content.natural(np.random.default_rng(21), width, height)

    stim = Stimulus(rec_latency=40, pix_gap_pct=25, rec_stall_pct=30, dec_stall_pct=95,
                    seed=21, faults=faults)
    stim.configure(lambda_value=40, width=width, height=height)
    stim.picture(picture, width, height)

    # Decisions held this long let a repair finish while the previous word
    # still waits, and make a detailed CTU's repair outlast the next search
    stim.configure(lambda_value=4, width=128, height=128)
    stim.picture(fully_split_detail(128, 128, 4, 300), 128, 128)
    stim.drain()
    return stim


def check_stalls(stim):
    require(sizes(decisions_of(stim, 1)) == {8: 4 * 64}, 'the detailed picture must split to 8x8')


@case('mixed')
def mixed(faults=()):
    rng = np.random.default_rng(31)
    stim = Stimulus(rec_latency=40, pix_gap_pct=10, rec_stall_pct=15, dec_stall_pct=15,
                    seed=31, faults=faults)

    stim.configure(lambda_value=32, width=192, height=128)
    stim.picture(content.natural(rng, 192, 128), 192, 128)

    stim.configure(lambda_value=56, bits_planar=2, bits_dc=4, bits_angular=6,
                   width=128, height=128)
    stim.picture(content.natural(rng, 128, 128, texture=(0, 2, 4, 12), edges=5), 128, 128)
    stim.drain()
    return stim


# -----------------------------------------------------------------------------
# Picture edges
# -----------------------------------------------------------------------------

@case('edges')
def edges(faults=(), padding_seed=0):
    rng = np.random.default_rng(41)
    stim = Stimulus(rec_latency=40, pix_gap_pct=5, seed=41, faults=faults)

    for width, height in ((200, 136), (120, 40)):
        picture = content.natural(rng, width, height, texture=(0, 2, 8, 16), edges=4)
        padding = np.random.default_rng(1000 + padding_seed + width)
        picture = content.fill_outside(picture, width, height, padding)
        stim.configure(lambda_value=24, width=width, height=height)
        stim.picture(picture, width, height)
    stim.drain()
    return stim


def check_edges(stim):
    other = edges(padding_seed=7)
    other.finish()
    require(other.decision_lines() == stim.decision_lines() and
            other.rec_lines == stim.rec_lines,
            'samples outside the picture reached a decision')


# The first row fills the line store to column 7679. A core reset ends the
# second row after two CTUs, since each further CTU only repeats a search.
# The slope gives every CTU a bottom line unlike that of any CTU one column
# bit away, so a stuck line store address bit changes those two CTUs.
WIDE_SENT = 120 + 2
WIDE_COLUMN_BITS = range(7)


@case('edges_wide')
def edges_wide(faults=()):
    width, height = 7680, 96
    stim = Stimulus(rec_latency=40, seed=51, faults=faults)
    stim.configure(lambda_value=16, width=width, height=height)
    events = {WIDE_SENT * 256: [lambda s: s.drain(), lambda s: s.core_reset(4)]}
    stim.picture(wide_picture(), width, height, events)
    return stim


@functools.cache
def wide_picture():
    return frozen(content.flat(np.random.default_rng(51), 7680, 96, level=40, slope=0.07))


class LineStoreAlias(Engine):
    """Model whose line store writes also land with one bit of the CTU column cleared."""

    def __init__(self, bit):
        super().__init__()
        self.bit = bit

    def code_ctu(self, cx, cy, picture_first):
        result = super().code_ctu(cx, cy, picture_first)
        alias = cx & ~(1 << self.bit)
        if cy == 0 and alias != cx:
            self.line_store[CTU * alias:CTU * (alias + 1)] = self.line_store[CTU * cx:CTU * (cx + 1)]
        return result


def check_edges_wide(stim):
    decisions = decisions_of(stim, 0)
    sent = [d for d in decisions if d.ctu_y * 120 + d.ctu_x < WIDE_SENT]
    top = sizes([d for d in sent if d.ctu_y == 0])
    bottom = sizes([d for d in sent if d.ctu_y == 1])
    require(top[64] >= 110, f'top row should be mostly 64x64, got {dict(top)}')
    require(bottom[32] >= 2 and bottom[64] == 0, f'second row must cross the picture, got {dict(bottom)}')

    words = [d.word() for d in sent if d.ctu_y == 1]
    config = [Config(16)] * 240
    for bit in WIDE_COLUMN_BITS:
        aliased = LineStoreAlias(bit).code_picture(wide_picture(), 7680, 96, config)
        changed = [d.word() for d in aliased if d.ctu_y == 1 and d.ctu_x < WIDE_SENT - 120]
        require(changed != words, f'line store column bit {bit} stuck at 0 changes no decision')


@case('narrow')
def narrow(faults=()):
    rng = np.random.default_rng(61)
    stim = Stimulus(rec_latency=40, pix_gap_pct=5, rec_stall_pct=5, seed=61, faults=faults)

    for width, height in ((64, 128), (128, 128), (192, 128), (256, 64)):
        picture = content.natural(rng, width, height)
        events = {}
        if width == 192:
            # gap before CTU (1, 1) and in the middle of CTU (2, 1)
            events[4 * 256] = [lambda s: s.idle(1000)]
            events[5 * 256 + 100] = [lambda s: s.idle(1000)]
        stim.configure(lambda_value=24, width=width, height=height)
        stim.picture(picture, width, height, events)
    stim.drain()
    return stim


# -----------------------------------------------------------------------------
# Configuration ring
# -----------------------------------------------------------------------------

@case('ring', faults=('repair_config',))
def ring(faults=()):
    rng = np.random.default_rng(71)
    stim = Stimulus(rec_latency=40, pix_gap_pct=5, seed=71, faults=faults)
    stim.configure(lambda_value=12, width=128, height=72)

    # Lambda change mid CTU 1, taken from CTU 2 on; size change mid CTU 2
    first = 256 + int(rng.integers(1, 250))
    second = 512 + int(rng.integers(1, 250))
    events = {
        first: [lambda s: s.write('lambda_value', 20), lambda s: s.commit()],
        512: [lambda s: s.sync()],
        second: [lambda s: s.write('width', 128), lambda s: s.write('height', 128),
                 lambda s: s.read_registers(), lambda s: s.commit()],
    }
    stim.picture(ring_picture(0), 128, 72, events)

    # Lambda 8 from CTU 2, then 16 committed during the last CTU
    first = 256 + int(rng.integers(1, 250))
    last = 768 + int(rng.integers(1, 250))
    events = {
        first: [lambda s: s.write('lambda_value', 8), lambda s: s.commit()],
        512: [lambda s: s.sync()],
        last: [lambda s: s.write('lambda_value', 16), lambda s: s.commit()],
        1024: [lambda s: s.sync()],
    }
    stim.picture(ring_picture(1), 128, 128, events)

    stim.configure(width=64, height=64)
    stim.picture(ring_picture(2), 64, 64)
    stim.drain()
    return stim


def ring_picture(number):
    width, height = ((128, 72), (128, 128), (64, 64))[number]
    return content.natural(np.random.default_rng(700 + number), width, height,
                           texture=(0, 2, 6, 12))


def check_ring(stim):
    configs = [picture['configs'] for picture in stim.pictures]
    require([c.lambda_value for c in configs[0]] == [12, 12, 20, 20], 'picture 0 lambda')
    require([c.lambda_value for c in configs[1]] == [20, 20, 8, 8], 'picture 1 lambda')
    require([c.lambda_value for c in configs[2]] == [16], 'picture 2 lambda')

    # The last CTU of picture 1 must change when its repair takes lambda 16
    faulty = ring(faults=('repair_config',))
    faulty.finish()
    words = [d.word() for d in decisions_of(stim, 1) if (d.ctu_x, d.ctu_y) == (1, 1)]
    changed = [d.word() for d in decisions_of(faulty, 1) if (d.ctu_x, d.ctu_y) == (1, 1)]
    require(words != changed, 'lambda 16 in the repair of the last CTU changes nothing')


@case('core_reset', faults=('core_reset_defaults',))
def core_reset(faults=()):
    rng = np.random.default_rng(81)
    stim = Stimulus(rec_latency=40, seed=81, faults=faults)

    # Two commits, then a reset while CTU 1 is searched and CTU 0 repaired
    stim.configure(lambda_value=40, width=192, height=64)
    stim.configure(lambda_value=8)
    stim.picture(content.natural(rng, 192, 64), 192, 64,
                 {512: [lambda s: s.core_reset(4)]})
    stim.picture(content.natural(rng, 192, 64), 192, 64)

    # Three commits, then a reset in the repair of a detailed picture
    stim.configure(lambda_value=24, width=128, height=64)
    stim.picture(fully_split_detail(128, 64, 24, 800), 128, 64)
    stim.idle(4500)
    stim.core_reset(4)
    stim.picture(content.natural(rng, 128, 64), 128, 64)
    stim.drain()
    return stim


@case('ring_reset', faults=('ring_reset_keep',))
def ring_reset(faults=()):
    rng = np.random.default_rng(91)
    stim = Stimulus(rec_latency=40, pix_gap_pct=5, seed=91, faults=faults)

    # Two commits, then a ring reset in CTU 0, with the registers read before
    # and after it
    stim.configure(lambda_value=40, bits_planar=1, bits_dc=2, bits_angular=7,
                   width=128, height=64)
    stim.configure(lambda_value=6)
    events = {100: [lambda s: s.read_registers(), lambda s: s.ring_reset(3), lambda s: s.sync(),
                    lambda s: s.read_registers()]}
    stim.picture(content.natural(rng, 128, 64), 128, 64, events)

    # The default size is too large for the bench, so only the size is set
    stim.configure(width=64, height=64)
    stim.picture(content.natural(rng, 64, 64), 64, 64)

    # Odd count of commits, then a ring reset in the last CTU
    stim.configure(lambda_value=48, bits_angular=3, width=128, height=64)
    stim.configure(lambda_value=6)
    events = {400: [lambda s: s.sync(), lambda s: s.ring_reset(3), lambda s: s.sync()]}
    stim.picture(content.natural(rng, 128, 64), 128, 64, events)
    stim.configure(width=64, height=64)
    stim.picture(content.natural(rng, 64, 64), 64, 64)
    stim.drain()

    # Two detailed CTUs, pixels in every cycle and a 1-cycle transform block.
    # A 2,000-cycle ring reset falls while CTU 1's last beat is offered and
    # held for CTU 0's compare, so the beat waits for the reset too.
    stim.pace(rec_latency=1)
    stim.configure(lambda_value=0, width=128, height=64)
    events = {511: [lambda s: s.ring_reset(2000, wait=False)],
              512: [lambda s: s.sync()]}
    stim.picture(fully_split_detail(128, 64, 0, 260), 128, 64, events)
    stim.drain()
    return stim


def check_ring_reset(stim):
    default = Config()
    configs = [picture['configs'] for picture in stim.pictures]
    require(configs[0] == [Config(6, 1, 2, 7), default],
            'first ring reset must bring the defaults from CTU 1')
    require(configs[1] == [default], 'picture after the ring reset must use defaults')
    require(configs[2] == [Config(6, 3, 3, 3)] * 2 and configs[3] == [default],
            'second ring reset must bring the defaults from the next picture')
    require(sizes(decisions_of(stim, 4)) == {8: 2 * 64}, 'the last picture must split to 8x8')


# -----------------------------------------------------------------------------
# Directed content
# -----------------------------------------------------------------------------

CORNER_LAMBDA = 8


@case('corner', faults=('corner', 'corner_bit', 'children64_high', 'children64_low'))
def corner(faults=()):
    stim = Stimulus(rec_latency=40, seed=101, faults=faults)
    stim.configure(lambda_value=CORNER_LAMBDA, width=128, height=64)
    stim.picture(corner_picture(), 128, 64)

    stim.configure(width=128, height=128)
    stim.picture(close_picture(), 128, 128)
    stim.drain()
    return stim


def diagonal(picture, top, left, size, source=None):
    """Fill a unit with a copy of its references in source along mode 18."""
    source = picture if source is None else source
    for j in range(size):
        for i in range(size):
            if i == j:
                value = source[top - 1, left - 1]
            elif i > j:
                value = source[top - 1, left + i - j - 1]
            else:
                value = source[top + j - i - 1, left - 1]
            picture[top + j, left + i] = value


@functools.cache
def corner_picture():
    """CTU 1's unit at (0, 32) is a diagonal from CTU 0's sample (63, 31).

    Both CTUs carry strong texture elsewhere, so that they split to 8x8. CTU
    1's own tile 127 is dark and CTU 0's (63, 31) is bright.
    """
    rng = np.random.default_rng(102)
    picture = content.detailed(rng, 128, 64).astype(np.int64)

    picture[31, 63] = 235
    picture[28:32, 124:128] = 20
    diagonal(picture, 32, 64, 8)
    return frozen(picture)


def margin64(result):
    """J of a CTU's 64x64 unit less the J of its children, positive when split."""
    def node(size, unit):
        if size == 8:
            return result.best_cost[8][unit]
        children = sum(node(size // 2, 4 * unit + quarter) for quarter in range(4))
        return min(children, result.best_cost[size][unit])

    return int(result.best_cost[64][0] - sum(node(32, quarter) for quarter in range(4)))


# split by at most 32, then kept by less than 32
CLOSE_MARGINS = ((1, 32), (-31, 0))


def close_row(first_seeds):
    """Two flat CTUs with light noise, tuned to the margins of CLOSE_MARGINS.

    The noise of each CTU is searched from its own first seed. CTU 0's sample
    (63, 63) is bright, as the corner of CTU (1, 1) below. The reconstructed
    samples are returned too.
    """
    picture = np.full((64, 128), 128, dtype=np.uint8)
    for number, (low, high) in enumerate(CLOSE_MARGINS):
        first = first_seeds[number]
        for seed in range(first, first + 100):
            trial = picture.copy()
            noise = content.flat(np.random.default_rng(seed), 64, 64, level=128, noise=2)
            trial[:, CTU * number:CTU * (number + 1)] = noise
            trial[63, 63] = 235
            engine = Engine()
            engine.code_picture(trial, 128, 64, [Config(CORNER_LAMBDA)] * 2)
            if low <= margin64(engine.results[number]) <= high:
                picture = trial
                break
        else:
            raise AssertionError(f'no noise gives CTU {number} a 64x64 margin in {low}..{high}')
    return picture, engine.rec


@functools.cache
def close_picture():
    """Close 64x64 decisions in the top row, and a corner unit in CTU (1, 1).

    CTU (1, 1) is detailed, except for its 16x16 unit at (0, 0), which is a
    diagonal from its corner, CTU 0's bright sample (63, 63). The corner and
    the above row are taken as reconstructed, as the search sees them.
    """
    rng = np.random.default_rng(104)
    top, rec = close_row((113, 126))
    base = np.vstack([top, content.flat(rng, 128, 64, level=128)])
    picture = content.detailed(rng, 128, 128, base=base, ctus={2, 3}).astype(np.int64)
    source = picture.copy()
    source[CTU - 1, :] = rec[CTU - 1, :]
    diagonal(picture, 64, 64, 16, source)
    return frozen(picture)


def check_corner(stim):
    def unit(run, picture, ctu, x, y):
        found = [d for d in decisions_of(run, picture)
                 if (d.ctu_x, d.ctu_y, d.x, d.y) == ctu + (x, y)]
        return found[0] if found else None

    chosen = unit(stim, 0, (1, 0), 0, 32)
    require(chosen is not None and chosen.size == 8 and chosen.winner == 18,
            'unit (0, 32) of CTU 1 must be an 8x8 won by mode 18')

    # CTU 1's own (63, 31) as the corner must change the unit's mode
    faulty = corner(faults=('corner',))
    faulty.finish()
    wrong = unit(faulty, 0, (1, 0), 0, 32)
    require(wrong is None or (wrong.size, wrong.mode) != (chosen.size, chosen.mode),
            'a wrong corner leaves the mode of unit (0, 32) unchanged')

    # The corner register decides unit (0, 0) of CTU (1, 1) to its low bits
    chosen = unit(stim, 1, (1, 1), 0, 0)
    require(chosen is not None and chosen.size == 16 and chosen.winner == 18,
            'unit (0, 0) of CTU (1, 1) must be a 16x16 won by mode 18')
    faulty = corner(faults=('corner_bit',))
    faulty.finish()
    wrong = unit(faulty, 1, (1, 1), 0, 0)
    require(wrong is None or wrong.word() != chosen.word(),
            'bit 1 of the corner leaves the word of unit (0, 0) of CTU (1, 1) unchanged')

    # 64x64 nodes decided by less than 32
    margins = [margin64(result) for result in stim.pictures[1]['results'][:2]]
    require(all(low <= margin <= high for margin, (low, high) in zip(margins, CLOSE_MARGINS)),
            f'64x64 margins {margins} outside {CLOSE_MARGINS}')


# The MPM picture of the final revision follows the repair picture in the
# same case, because the bench takes at most twelve runs
@case('repair_modes', final_faults=MPM_FAULTS)
def repair_modes(faults=()):
    width, height = 128, 64
    picture = repair_modes_picture(width, height)
    stim = Stimulus(rec_latency=40, seed=111, faults=faults)
    stim.configure(lambda_value=6, width=width, height=height)
    stim.picture(picture, width, height)

    stim.configure(lambda_value=MPM_LAMBDA, width=MPM_WIDTH, height=MPM_HEIGHT)
    stim.picture(mpm_picture(), MPM_WIDTH, MPM_HEIGHT)
    stim.drain()
    return stim


def repair_modes_coverage(decisions):
    winners = Counter(d.winner for d in decisions)
    finals = Counter((d.winner, d.mode) for d in decisions)
    missing = [mode for mode in (0, 1, 2, 34) if not winners[mode]]
    if missing:
        return f'no search winner {missing}'
    if not any(finals[winner, mode] for winner in (2, 34) for mode in (3, 33)):
        return 'no 3 or 33 chosen over winner 2 or 34'
    if not any(finals[winner, mode] for winner in (0, 1) for mode in (0, 1, 26)
               if mode != winner):
        return 'no planar or DC winner repaired to another mode'
    return None


def repair_modes_picture(width, height):
    for seed in range(110, 160):
        picture = content.detailed(np.random.default_rng(seed), width, height,
                                   modes=(0, 1, 2, 3, 33, 34), noise=2)
        decisions = code(picture, width, height, Config(6))
        if repair_modes_coverage(decisions) is None:
            return picture
    raise AssertionError('no content covers the repair candidates')


def check_repair_modes(stim):
    problem = repair_modes_coverage(decisions_of(stim, 0))
    require(problem is None, problem)


# -----------------------------------------------------------------------------
# MPM rate of the final revision
# -----------------------------------------------------------------------------

class MpmCensus(Engine):
    """Final revision model that counts the MPM situations of every rated unit."""

    def __init__(self):
        super().__init__('final')
        self.census = Counter()
        self.stage = None
        self.repair_mpms = []

    def compare(self, *arguments):
        self.stage = 'compare'
        return super().compare(*arguments)

    def repair(self, *arguments):
        self.stage = 'repair'
        return super().repair(*arguments)

    def neighbour_mpm(self, mode_map, left_column, cx, x, y, size, cy=0, above_line=None):
        left, above = self.neighbour_modes(mode_map, left_column, cx, x, y, size)
        third = most_probable_modes(left, above)[2]
        found = []
        if x == 0 and cx == 0:
            found.append('left_edge')
        if x == 0 and cx > 0 and left != DC:
            found.append('left_ctu')
        if y == 0 and cy == 0:
            found.append('top_edge')
        if y == 0 and cy > 0 and above_line[8 * cx + (x + size - 1) // 8] != DC:
            found.append('row_above')
        if left == above:
            found.append('equal_low' if left < 2 else 'equal_angular')
        elif max(left, above) < 2:
            found.append('low_pair')
        else:
            found.append('third_planar' if third == PLANAR else 'third_dc')
        for situation in found:
            self.census[self.stage, situation] += 1
        mpm = super().neighbour_mpm(mode_map, left_column, cx, x, y, size, cy, above_line)
        if self.stage == 'repair':
            self.repair_mpms.append(mpm)
        return mpm


# Natural content at a lambda where the rate often outweighs the SATD
# difference of the best modes. Of seeds 500 to 503, seed 502 puts the most
# units below the CTU row boundary over a unit that is not DC.
MPM_WIDTH = 128
MPM_HEIGHT = 128
MPM_LAMBDA = 32
MPM_SEED = 502
MPM_SITUATIONS = ('left_edge', 'top_edge', 'left_ctu', 'row_above', 'equal_low',
                  'equal_angular', 'low_pair', 'third_planar', 'third_dc')


@functools.cache
def mpm_picture():
    rng = np.random.default_rng(MPM_SEED)
    return frozen(content.natural(rng, MPM_WIDTH, MPM_HEIGHT, texture=(0, 2, 4, 12), edges=5))


def mpm_census():
    """Census of the MPM picture, and its final decisions.

    The census also counts the compare winners that differ from the base
    revision's for the same unit, and the repairs whose choice among the
    same candidates would differ with the base revision's bit estimates.
    """
    ctus = -(-MPM_WIDTH // CTU) * -(-MPM_HEIGHT // CTU)
    config = Config(MPM_LAMBDA)
    engine = MpmCensus()
    final = engine.code_picture(mpm_picture(), MPM_WIDTH, MPM_HEIGHT, [config] * ctus)
    base = Engine('base').code_picture(mpm_picture(), MPM_WIDTH, MPM_HEIGHT, [config] * ctus)

    def place(decision):
        return decision.ctu_x, decision.ctu_y, decision.x, decision.y, decision.size

    base_winner = {place(decision): decision.winner for decision in base}
    census = engine.census
    census['winner_changed'] = sum(place(decision) in base_winner and
                                   base_winner[place(decision)] != decision.winner
                                   for decision in final)
    for decision, mpm in zip(final, engine.repair_mpms):
        candidates = [candidate for candidate, _ in decision.candidate_costs]
        satd = [rated - config.lambda_value * mpm_bits(candidate, mpm)
                for candidate, rated in decision.candidate_costs]
        fixed = [cost + config.lambda_value * estimate_bits(candidate, config)
                 for candidate, cost in zip(candidates, satd)]
        census['repair_changed'] += candidates[int(np.argmin(fixed))] != decision.mode
    return census, final


def check_mpm(stim):
    census, final = mpm_census()
    require([d.word() for d in final] == [d.word() for d in decisions_of(stim, 1)],
            'the MPM census model differs from the case')
    missing = [f'{stage} {situation}' for stage in ('compare', 'repair')
               for situation in MPM_SITUATIONS if not census[stage, situation]]
    require(not missing, f'MPM picture lacks {missing}')
    require(census['winner_changed'] > 0, 'no compare winner of the MPM picture changes with the rate')
    require(census['repair_changed'] > 0, 'no repair choice of the MPM picture changes with the rate')
    counts = ' '.join(f'{situation} {census["compare", situation]}/{census["repair", situation]}'
                      for situation in MPM_SITUATIONS)
    print(f'{"":14s} MPM picture, rated units in compare/repair: {counts}; changed by the rate: '
          f'winners {census["winner_changed"]}, repair choices {census["repair_changed"]}', flush=True)


CHECKS = {
    'workload': check_workload,
    'flat_detailed': check_flat_detailed,
    'stalls': check_stalls,
    'edges': check_edges,
    'edges_wide': check_edges_wide,
    'ring': check_ring,
    'ring_reset': check_ring_reset,
    'corner': check_corner,
    'repair_modes': check_repair_modes,
}

FINAL_CHECKS = {
    'repair_modes': check_mpm,
}


# -----------------------------------------------------------------------------
# Generation
# -----------------------------------------------------------------------------

def summary(name, stim):
    decisions = [entry[0] for entry in stim.expected]
    beats = sum(line.startswith('beat') for line in stim.lines)
    count = sizes(decisions)
    changed = sum(d.mode != d.winner for d in decisions)
    return (f'{name:14s} pictures {len(stim.pictures)}  beats {beats:6d}  '
            f'decisions {len(decisions):4d} (8:{count[8]} 16:{count[16]} 32:{count[32]} '
            f'64:{count[64]})  rec {len(stim.rec_lines):6d}  repaired {changed}')


def detects(builder, fault, reference):
    try:
        faulty = builder(faults=(fault,))
        faulty.revision = reference.revision
        faulty.finish()
    except Detected:
        return True
    return (faulty.decision_lines() != reference.decision_lines() or
            faulty.rec_lines != reference.rec_lines)


def generate(names, folder, revisions, check_faults):
    for name in names:
        builder, faults = CASES[name]
        stim = builder()
        for revision in revisions:
            start = time.time()
            stim.revision = revision
            stim.finish()
            checks = CHECKS if revision == 'base' else FINAL_CHECKS
            if name in checks:
                checks[name](stim)
            if check_faults:
                for fault in faults[revision]:
                    require(detects(builder, fault, stim), f'{name} misses fault {fault} in {revision}')

            # Both revisions share the stimulus, and the final revision's
            # expected files go to a folder of their own
            if revision == 'base':
                stim.write_files(folder / name)
            else:
                stim.write_files(folder / name, folder / name / revision)
            print(f'{summary(name, stim)}  {revision:5s}  {time.time() - start:5.1f} s', flush=True)


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Write the testbench cases.')
    parser.add_argument('--out', default='tests/cases', type=Path)
    parser.add_argument('--revision', action='append', choices=REVISIONS)
    parser.add_argument('--case', action='append', choices=sorted(CASES))
    parser.add_argument('--no-fault-checks', action='store_true')
    options = parser.parse_args(arguments)
    names = options.case or list(CASES)
    revisions = [revision for revision in REVISIONS if revision in (options.revision or REVISIONS)]
    generate(names, options.out, revisions, not options.no_fault_checks)
    return 0


if __name__ == '__main__':
    sys.exit(main())
