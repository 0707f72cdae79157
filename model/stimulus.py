# =============================================================================
# stimulus.py   Case stimulus, configuration tracking and expected files
# =============================================================================

from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model.ips_model import Config, Engine
from model.intra import CTU, z_index, z_position

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

REGISTER = {'lambda_value': 0x00, 'bits_planar': 0x01, 'bits_dc': 0x02, 'bits_angular': 0x03,
            'width': 0x04, 'height': 0x05}
COMMIT = 0x06
COMMITTED_OFFSET = 0x10
UNUSED = 0x16
RESET_VALUE = {0x00: 16, 0x01: 3, 0x02: 3, 0x03: 5, 0x04: 1920, 0x05: 1080}
FIELD_MASK = {0x00: 0x00ff, 0x01: 0x000f, 0x02: 0x000f, 0x03: 0x000f,
              0x04: 0x1ff8, 0x05: 0x1ff8}

# A commit is settled once this many beats follow it without a sync.
SETTLE_BEATS = 256

# Ring words between syncs, so that a commit settled by beats is surely sent.
SETTLE_WORDS = 12

BEATS_PER_CTU = 256


def ring_word(address, data, write=True, hop=0):
    return (hop << 24) | (int(write) << 23) | (address << 16) | (data & 0xffff)


@dataclass(frozen=True)
class CoreView:
    """Configuration as the core loads it from the committed registers."""
    config: Config
    width: int
    height: int


def core_view(registers):
    width = (registers[0x04] >> 3) * 8 or 8
    height = (registers[0x05] >> 3) * 8 or 8
    config = Config(registers[0x00], registers[0x01], registers[0x02], registers[0x03])
    return CoreView(config, width, height)


class Ambiguous(Exception):
    """A CTU or picture start could take either of two configurations."""


class Detected(Exception):
    """A deliberate fault made the stimulus inconsistent, so it is detected."""


def tile_hex(tiles):
    """32 hex digits per tile, sample (i, j) at bits 8*(4*j+i)."""
    flat = np.ascontiguousarray(tiles.reshape(len(tiles), 16)[:, ::-1])
    return [row.tobytes().hex() for row in flat]


Z_TILES = [z_position(t) for t in range(BEATS_PER_CTU)]


def ctu_tiles(block):
    """The 256 tiles of a 64x64 block, in z-order."""
    grid = block.reshape(16, 4, 16, 4).swapaxes(1, 2)
    return np.stack([grid[ty, tx] for tx, ty in Z_TILES])


def check_quadtree(decisions, width, height):
    """Decisions tile the picture area exactly, in order, and never leave it."""
    columns = -(-width // CTU)
    rows = -(-height // CTU)
    covered = np.zeros((rows * CTU // 8, columns * CTU // 8), dtype=np.int64)
    previous = None
    for decision in decisions:
        left = CTU * decision.ctu_x + decision.x
        top = CTU * decision.ctu_y + decision.y
        if left + decision.size > width or top + decision.size > height:
            raise AssertionError(f'decision {decision.word():016x} leaves the picture')
        order = (decision.ctu_y * columns + decision.ctu_x,
                 z_index(decision.x // 8, decision.y // 8))
        if previous is not None and order <= previous:
            raise AssertionError(f'decision {decision.word():016x} out of coding order')
        previous = order
        covered[top // 8:(top + decision.size) // 8, left // 8:(left + decision.size) // 8] += 1
    if not (covered[:height // 8, :width // 8] == 1).all():
        raise AssertionError('decisions do not cover the picture exactly once')


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

class Stimulus:
    """Builds stim.txt, dec.txt and rec.txt of one case.

    Configuration rule: a commit reaches every CTU whose beat 0 follows a
    later sync, or follows the commit by at least 256 beats. A CTU or picture
    start nearer than that must see the same values from either side, or
    Ambiguous is raised.
    """

    def __init__(self, rec_latency=40, pix_gap_pct=0, rec_stall_pct=0, dec_stall_pct=0,
                 seed=1, revision='base', faults=()):
        self.lines = [f'cfg {rec_latency} {pix_gap_pct} {rec_stall_pct} {dec_stall_pct} {seed}']
        self.faults = frozenset(faults)
        self.revision = revision

        self.staging = dict(RESET_VALUE)
        self.committed = dict(RESET_VALUE)
        self.commits_since_reset = 0
        self.settled = core_view(self.committed)
        self.pending = []
        self.words_since_sync = 0

        self.picture_count = 0
        self.pictures = []
        self.expected = None
        self.rec_lines = None

    # -------------------------------------------------------------------------
    # Ring
    # -------------------------------------------------------------------------

    def ring(self, word):
        self.lines.append(f'ring {word:08x}')
        self.words_since_sync += 1
        if word >> 24:
            return
        address = (word >> 16) & 0x7f
        data = word & 0xffff
        if not (word >> 23) & 1:
            return
        if address in FIELD_MASK:
            self.staging[address] = data & FIELD_MASK[address]
        elif address == COMMIT:
            self.committed = dict(self.staging)
            self.commits_since_reset += 1
            self.pending.append([core_view(self.committed), 0, self.words_since_sync])

    def write(self, name, value):
        self.ring(ring_word(REGISTER[name], value))

    def commit(self):
        self.ring(ring_word(COMMIT, 0))

    def read(self, address):
        self.ring(ring_word(address, 0, write=False))

    def read_registers(self):
        """Read back every staging and committed register and an unused address.

        A sync follows each group of seven reads, so that the next commit
        still settles within SETTLE_BEATS.
        """
        staging = list(REGISTER.values()) + [COMMIT]
        committed = [COMMITTED_OFFSET | address for address in REGISTER.values()] + [UNUSED]
        for group in (staging, committed):
            for address in group:
                self.read(address)
            self.sync()

    def configure(self, sync=True, **values):
        for name, value in values.items():
            self.write(name, value)
        self.commit()
        if sync:
            self.sync()

    def sync(self):
        self.lines.append('sync')
        if self.pending:
            self.settled = self.pending[-1][0]
        self.pending = []
        self.words_since_sync = 0

    # -------------------------------------------------------------------------
    # Resets, gaps and ends
    # -------------------------------------------------------------------------

    def idle(self, cycles):
        self.lines.append(f'idle {cycles}')

    def core_reset(self, cycles=4):
        if self.pending or self.words_since_sync:
            raise ValueError('a sync must precede a core reset')
        self.lines.append(f'core_reset {cycles}')
        if 'core_reset_defaults' in self.faults and self.commits_since_reset % 2 == 0:
            self.settled = core_view(RESET_VALUE)

    def ring_reset(self, cycles=4, wait=True):
        """Reset the ring for cycles ring cycles.

        Without wait the testbench goes on at once, so that the next beat is
        offered while ring_rst_n falls.
        """
        if self.pending or self.words_since_sync:
            raise ValueError('a sync must precede a ring reset')
        self.lines.append(f'ring_reset {cycles}' if wait else f'ring_reset_async {cycles}')
        self.staging = dict(RESET_VALUE)
        self.committed = dict(RESET_VALUE)
        keep = 'ring_reset_keep' in self.faults and self.commits_since_reset % 2 == 0
        if not keep:
            self.pending.append([core_view(self.committed), 0, 0])
        self.commits_since_reset = 0

    def pace(self, rec_latency, pix_gap_pct=0, rec_stall_pct=0, dec_stall_pct=0):
        """Transform latency and random gaps from here on, as in the cfg line."""
        self.lines.append(f'pace {rec_latency} {pix_gap_pct} {rec_stall_pct} {dec_stall_pct}')

    def drain(self):
        self.lines.append('drain')

    # -------------------------------------------------------------------------
    # Configuration seen at a beat 0
    # -------------------------------------------------------------------------

    def count_beat(self):
        for entry in self.pending:
            entry[1] += 1

    def core_config(self, picture_start):
        while self.pending and self.pending[0][1] >= SETTLE_BEATS:
            settled = [entry for entry in self.pending if entry[1] >= SETTLE_BEATS]
            if settled[-1][2] > SETTLE_WORDS:
                raise Ambiguous('too many ring words before a commit settled by beats')
            self.settled = settled[-1][0]
            self.pending = [entry for entry in self.pending if entry[1] < SETTLE_BEATS]

        candidates = [self.settled] + [entry[0] for entry in self.pending]
        if any(view.config != self.settled.config for view in candidates):
            raise Ambiguous(f'CTU start within {SETTLE_BEATS} beats of a commit '
                            'changes lambda or bits')
        if picture_start and any((view.width, view.height) !=
                                 (self.settled.width, self.settled.height)
                                 for view in candidates):
            raise Ambiguous(f'picture start within {SETTLE_BEATS} beats of a commit '
                            'changes the size')
        return self.settled

    # -------------------------------------------------------------------------
    # Picture
    # -------------------------------------------------------------------------

    def picture(self, original, width, height, events=None):
        """Send one picture, with actions run before given beat numbers.

        events maps a beat number of the picture to a list of callables that
        take this Stimulus. A core reset among them ends the picture there.
        """
        events = events or {}
        columns = -(-width // CTU)
        rows = -(-height // CTU)
        if original.shape != (rows * CTU, columns * CTU):
            raise ValueError('picture array does not match its size')

        index = self.picture_count
        self.picture_count += 1
        configs = []
        dropped = False
        for number in range(rows * columns):
            cy, cx = divmod(number, columns)
            block = original[CTU * cy:CTU * (cy + 1), CTU * cx:CTU * (cx + 1)]
            beats = tile_hex(ctu_tiles(block))
            for tile in range(BEATS_PER_CTU):
                beat = number * BEATS_PER_CTU + tile
                for action in events.get(beat, []):
                    if beat == 0:
                        raise ValueError('actions before a picture go ahead of picture()')
                    before = len(self.lines)
                    action(self)
                    if any(line.startswith('core_reset') for line in self.lines[before:]):
                        dropped = True
                if dropped:
                    break
                if tile == 0:
                    view = self.core_config(picture_start=number == 0)
                    if number == 0 and (view.width, view.height) != (width, height):
                        if self.faults:
                            raise Detected('picture size differs')
                        raise ValueError(f'core size {view.width}x{view.height}, '
                                         f'picture {width}x{height}')
                    configs.append(view.config)
                first = int(number == 0 and tile == 0)
                self.lines.append(f'beat {first} {beats[tile]}')
                self.count_beat()
            if dropped:
                break

        for action in events.get(rows * columns * BEATS_PER_CTU, []):
            action(self)

        # CTUs that were never sent are skipped by the testbench
        while len(configs) < rows * columns:
            configs.append(configs[-1])
        self.pictures.append({'index': index, 'original': original, 'width': width,
                              'height': height, 'configs': configs, 'dropped': dropped})

    def finish(self):
        """Run the model over every picture and collect the expected streams."""
        self.engine = Engine(self.revision, self.faults)
        self.expected = []
        self.rec_lines = []
        stream = [config for picture in self.pictures for config in picture['configs']]
        position = 0
        for picture in self.pictures:
            count = len(picture['configs'])
            repair_configs = None
            if 'repair_config' in self.faults:
                repair_configs = (stream + stream[-1:])[position + 1:position + 1 + count]
            position += count

            decisions = self.engine.code_picture(picture['original'], picture['width'],
                                                 picture['height'], picture['configs'],
                                                 repair_configs)
            check_quadtree(decisions, picture['width'], picture['height'])
            base = len(self.rec_lines)
            for decision in decisions:
                neighbours = [base + line for line in decision.neighbours]
                self.expected.append((decision, picture['index'], base + decision.rec_offset,
                                      neighbours))
                self.rec_lines.extend(tile_hex(decision.tiles))
            picture['decisions'] = decisions
            picture['results'] = self.engine.results
        return self.pictures

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def decision_lines(self):
        lines = [str(len(self.expected))]
        for decision, index, offset, neighbours in self.expected:
            fields = [f'{decision.word():016x}', str(index), str(offset), str(len(neighbours))]
            fields.extend(str(line) for line in neighbours)
            lines.append(' '.join(fields))
        return lines

    def write_files(self, folder, expected_folder=None):
        if self.expected is None:
            self.finish()
        folder = Path(folder)
        expected_folder = folder if expected_folder is None else Path(expected_folder)
        folder.mkdir(parents=True, exist_ok=True)
        expected_folder.mkdir(parents=True, exist_ok=True)
        stim = self.lines + ['end']
        (folder / 'stim.txt').write_text('\n'.join(stim) + '\n')
        (expected_folder / 'dec.txt').write_text('\n'.join(self.decision_lines()) + '\n')
        (expected_folder / 'rec.txt').write_text('\n'.join(self.rec_lines) + '\n' if self.rec_lines else '')
