# =============================================================================
# ips_model.py   Search, compare and repair of a picture, bit exact
# =============================================================================

from dataclasses import dataclass, field

import numpy as np

from model.intra import (CTU, DC, PLANAR, PREDICTORS, SEARCH_MODES, VERTICAL, block_satd,
                         estimate_bits, group_availability, most_probable_modes, mpm_bits,
                         reference_coordinates, repair_candidates, substitute,
                         unit_positions, z_index, z_position)

LINE_STORE_COLUMNS = 8192
SEARCH_SIZES = (8, 16, 32)
SIZE_CODE = {8: 0, 16: 1, 32: 2, 64: 3}
HORIZONTAL = 10

# canvas of one CTU and its neighbours, p(a, b) at [b + 1, a + 1]
CANVAS_ROWS = CTU + 1
CANVAS_COLUMNS = CTU + 33


@dataclass(frozen=True)
class Config:
    lambda_value: int = 16
    bits_planar: int = 3
    bits_dc: int = 3
    bits_angular: int = 5


@dataclass
class Decision:
    size: int
    x: int
    y: int
    ctu_x: int
    ctu_y: int
    mode: int
    cost: int
    winner: int
    ctu_first: bool
    picture_first: bool
    tiles: np.ndarray
    rec_offset: int
    neighbours: list = field(default_factory=list)
    candidate_costs: list = field(default_factory=list)

    def word(self):
        value = self.mode
        value |= SIZE_CODE[self.size] << 6
        value |= (self.x // 8) << 8
        value |= (self.y // 8) << 11
        value |= int(self.ctu_first) << 14
        value |= int(self.picture_first) << 15
        value |= self.ctu_x << 16
        value |= self.ctu_y << 23
        value |= self.cost << 32
        return value


@dataclass
class CtuResult:
    costs: dict
    best_index: dict
    best_cost: dict
    split: dict
    chosen: list
    decisions: list


# -----------------------------------------------------------------------------
# Choices
# -----------------------------------------------------------------------------

def lowest(rated):
    """Position of the lowest value, ties to the first."""
    return int(np.argmin(rated))


def split_node(state, children, unit):
    """Split flag and J of a node of size 16 or more."""
    if state == 'crossing':
        return True, children
    if children < unit:
        return True, children
    return False, unit


def mpm_fault(left, above, faults):
    """MPMs with the deliberate errors of the final revision's rules.

    'mpm_left_edge', 'mpm_top_edge': planar instead of DC at the picture's
    left or top edge. 'mpm_left_ctu': DC instead of the previous CTU's mode
    at x = 0. 'mpm_above_row': the above mode taken from the CTU row above
    instead of DC. 'mpm_equal_low': A = B < 2 gives {A, the other, 26}.
    'mpm_equal_angular': A = B >= 2 gives {A, planar, DC}. 'mpm_low_pair':
    {A, B} = {planar, DC} gives horizontal as the third. 'mpm_third_planar'
    and 'mpm_third_dc': vertical as the third where planar or DC is due.
    """
    mpm = most_probable_modes(left, above)
    if left == above:
        if left < 2 and 'mpm_equal_low' in faults:
            return [left, 1 - left, VERTICAL]
        if left >= 2 and 'mpm_equal_angular' in faults:
            return [left, PLANAR, DC]
    elif max(left, above) < 2:
        if 'mpm_low_pair' in faults:
            return [left, above, HORIZONTAL]
    elif mpm[2] == PLANAR and 'mpm_third_planar' in faults:
        return [left, above, VERTICAL]
    elif mpm[2] == DC and 'mpm_third_dc' in faults:
        return [left, above, VERTICAL]
    return mpm


# -----------------------------------------------------------------------------
# Reference gather tables
# -----------------------------------------------------------------------------

class ReferenceTable:
    """Canvas indices and group availability of every unit of one size."""

    def __init__(self, size):
        self.size = size
        self.positions = unit_positions(size)
        columns = []
        rows = []
        self.groups = {}
        for x, y in self.positions:
            a, b = reference_coordinates(x, y, size)
            columns.append(a)
            rows.append(b)
        self.a = np.array(columns)
        self.b = np.array(rows)
        clipped_rows = np.clip(self.b + 1, 0, CANVAS_ROWS - 1)
        clipped_columns = np.clip(self.a + 1, 0, CANVAS_COLUMNS - 1)
        self.index = clipped_rows * CANVAS_COLUMNS + clipped_columns
        for left_ctu in (False, True):
            for above_ctu in (False, True):
                self.groups[left_ctu, above_ctu] = np.array(
                    [group_availability(x, y, size, left_ctu, above_ctu)
                     for x, y in self.positions])

    def availability(self, cx, cy, width, height):
        inside = (CTU * cx + self.a < width) & (CTU * cy + self.b < height)
        return self.groups[cx > 0, cy > 0] & inside


TABLES = {size: ReferenceTable(size) for size in SEARCH_SIZES}


def tile_order(size):
    """Tile offsets (column, row) of a unit, in z-order."""
    count = (size // 4) ** 2
    return [(4 * z_position(t)[0], 4 * z_position(t)[1]) for t in range(count)]


TILE_ORDER = {size: tile_order(size) for size in (8, 16, 32, 64)}


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """Reference model of the engine over a sequence of pictures.

    revision is 'base' or 'final'. faults names deliberate errors that the
    case generator uses to show that a case detects them. Those handled here
    are 'corner', which takes the corner of the units at (0, 32) from the
    CTU's own sample (63, 31), 'corner_bit', which inverts bit 1 of the
    corner register in the repair, and 'children64_high' and
    'children64_low', which move the J of the four children of the 64x64
    node by +32 and -32 in the compare. The MPM faults of the final revision
    are listed at mpm_fault.
    """

    def __init__(self, revision='base', faults=()):
        if revision not in ('base', 'final'):
            raise ValueError(f'unknown revision {revision}')
        self.revision = revision
        self.faults = frozenset(faults)
        self.line_store = np.zeros(LINE_STORE_COLUMNS + CTU, dtype=np.int64)

        # Bottom map rows of the CTU row above, for the mpm_above_row fault only
        self.compare_line = np.full(LINE_STORE_COLUMNS // 8, DC)
        self.final_line = np.full(LINE_STORE_COLUMNS // 8, DC)

    # -------------------------------------------------------------------------
    # Picture
    # -------------------------------------------------------------------------

    def code_picture(self, original, width, height, configs, repair_configs=None):
        """Decisions of one picture in output order.

        original holds the padded picture (64*Hc rows, 64*Wc columns). configs
        holds one Config per CTU in raster order. repair_configs, when given,
        replaces it in the repair only.
        """
        self.width = width
        self.height = height
        self.ctu_columns = -(-width // CTU)
        self.ctu_rows = -(-height // CTU)
        expected = (self.ctu_rows * CTU, self.ctu_columns * CTU)
        if original.shape != expected:
            raise ValueError(f'picture array {original.shape}, expected {expected}')
        if len(configs) != self.ctu_columns * self.ctu_rows:
            raise ValueError('one configuration per CTU is needed')

        self.original = original.astype(np.int64)
        self.rec = np.zeros(expected, dtype=np.int64)
        self.rec_line = np.full((expected[0] // 4, expected[1] // 4), -1, dtype=np.int64)
        self.rec_count = 0
        self.configs = configs
        self.repair_configs = repair_configs or configs
        self.results = []

        decisions = []
        for cy in range(self.ctu_rows):
            for cx in range(self.ctu_columns):
                result = self.code_ctu(cx, cy, picture_first=not decisions)
                self.results.append(result)
                decisions.extend(result.decisions)
        return decisions

    # -------------------------------------------------------------------------
    # CTU
    # -------------------------------------------------------------------------

    def code_ctu(self, cx, cy, picture_first):
        number = cy * self.ctu_columns + cx
        config = self.configs[number]
        x0 = CTU * cx
        y0 = CTU * cy
        original = self.original[y0:y0 + CTU, x0:x0 + CTU]

        # Above row and corner register
        if cx == 0:
            self.corner_register = 0
        above = self.line_store[x0:x0 + 96].copy()
        corner = self.corner_register
        self.corner_register = self.line_store[x0 + 63]

        if cx == 0:
            self.left_original = np.zeros(CTU, dtype=np.int64)
            self.left_rec = np.zeros(CTU, dtype=np.int64)
            self.compare_column = np.full(8, DC)
            self.final_column = np.full(8, DC)

        # Search
        canvas = self.canvas(above, corner, self.left_original, original)
        costs = {}
        for size in SEARCH_SIZES:
            costs[size] = self.search(canvas, size, cx, cy, original)
        costs[64] = costs[32].sum(axis=0, keepdims=True)

        best_index = {}
        best_cost = {}
        bits = np.array([estimate_bits(mode, config) for mode in SEARCH_MODES])
        for size, cost in costs.items():
            rated = cost + config.lambda_value * bits
            best_index[size] = np.argmin(rated, axis=1)  # first of equal values
            best_cost[size] = rated.min(axis=1)

        # Compare
        split, chosen, compare_map = self.compare(cx, cy, config, costs, best_index, best_cost)

        # Repair
        if 'corner_bit' in self.faults:
            corner ^= 2
        decisions = self.repair(cx, cy, self.repair_configs[number], chosen, above, corner,
                                original, picture_first)

        # Line store and left column for the next CTU
        rec_ctu = self.rec[y0:y0 + CTU, x0:x0 + CTU]
        if cy < self.ctu_rows - 1:
            self.line_store[x0:x0 + CTU] = rec_ctu[CTU - 1]
        self.left_original = original[:, CTU - 1].copy()
        self.left_rec = rec_ctu[:, CTU - 1].copy()
        self.compare_column = compare_map[:, 7].copy()
        self.compare_line[8 * cx:8 * cx + 8] = compare_map[7]

        return CtuResult(costs, best_index, best_cost, split, chosen, decisions)

    def canvas(self, above, corner, left, inner):
        canvas = np.zeros((CANVAS_ROWS, CANVAS_COLUMNS), dtype=np.int64)
        canvas[0, 1:] = above
        canvas[0, 0] = corner
        canvas[1:, 0] = left
        canvas[1:, 1:CTU + 1] = inner
        return canvas

    def classify(self, cx, cy, x, y, size):
        column = CTU * cx + x
        row = CTU * cy + y
        if column >= self.width or row >= self.height:
            return 'outside'
        if column + size <= self.width and row + size <= self.height:
            return 'inside'
        return 'crossing'

    # -------------------------------------------------------------------------
    # Search
    # -------------------------------------------------------------------------

    def search(self, canvas, size, cx, cy, original):
        table = TABLES[size]
        available = table.availability(cx, cy, self.width, self.height)
        reference = canvas.reshape(-1)[table.index]
        if 'corner' in self.faults and size <= 32:
            for unit, (x, y) in enumerate(table.positions):
                if x == 0 and y == 32:
                    reference[unit, 2 * size] = canvas[32, CTU]
        reference = substitute(reference, available)

        blocks = np.stack([original[y:y + size, x:x + size] for x, y in table.positions])
        prediction = PREDICTORS[size].predict(reference, SEARCH_MODES)
        return block_satd(blocks[:, None] - prediction)

    # -------------------------------------------------------------------------
    # Compare
    # -------------------------------------------------------------------------

    def compare(self, cx, cy, config, costs, best_index, best_cost):
        mode_map = np.full((8, 8), DC)
        split = {}
        decided = {}
        final = self.revision == 'final'
        left_column = self.compare_column

        def rate(size, x, y):
            unit = z_index(x // size, y // size)
            if not final:
                return best_index[size][unit], best_cost[size][unit]
            mpm = self.neighbour_mpm(mode_map, left_column, cx, x, y, size, cy, self.compare_line)
            bits = np.array([mpm_bits(mode, mpm) for mode in SEARCH_MODES])
            rated = costs[size][unit] + config.lambda_value * bits
            index = lowest(rated)
            return index, rated[index]

        def visit(size, x, y):
            state = self.classify(cx, cy, x, y, size)
            if state == 'outside':
                return 0
            if size == 8:
                index, cost = rate(size, x, y)
                decided[size, x, y] = index
                mode_map[y // 8, x // 8] = SEARCH_MODES[index]
                return cost

            half = size // 2
            children = sum(visit(half, x + dx, y + dy) for dy in (0, half) for dx in (0, half))
            if size == CTU:
                children += 32 * (('children64_high' in self.faults) -
                                  ('children64_low' in self.faults))
            index, cost = rate(size, x, y)
            split[size, x, y], total = split_node(state, children, cost)
            if not split[size, x, y]:
                decided[size, x, y] = index
                mode_map[y // 8:(y + size) // 8, x // 8:(x + size) // 8] = SEARCH_MODES[index]
            return total

        visit(CTU, 0, 0)

        chosen = []

        def collect(size, x, y):
            if self.classify(cx, cy, x, y, size) == 'outside':
                return
            if size == 8 or not split[size, x, y]:
                chosen.append((size, x, y, SEARCH_MODES[decided[size, x, y]]))
                return
            half = size // 2
            for dy in (0, half):
                for dx in (0, half):
                    collect(half, x + dx, y + dy)

        collect(CTU, 0, 0)
        return split, chosen, mode_map

    def neighbour_modes(self, mode_map, left_column, cx, x, y, size):
        """Left mode A and above mode B of a unit."""
        if x == 0:
            left = DC if cx == 0 else left_column[(y + size - 1) // 8]
        else:
            left = mode_map[(y + size - 1) // 8, (x - 1) // 8]
        if y == 0:
            above = DC
        else:
            above = mode_map[(y - 1) // 8, (x + size - 1) // 8]
        return int(left), int(above)

    def neighbour_mpm(self, mode_map, left_column, cx, x, y, size, cy=0, above_line=None):
        left, above = self.neighbour_modes(mode_map, left_column, cx, x, y, size)
        if not self.faults:
            return most_probable_modes(left, above)

        # Edge faults
        if x == 0 and cx == 0 and 'mpm_left_edge' in self.faults:
            left = PLANAR
        if x == 0 and cx > 0 and 'mpm_left_ctu' in self.faults:
            left = DC
        if y == 0 and cy == 0 and 'mpm_top_edge' in self.faults:
            above = PLANAR
        if y == 0 and cy > 0 and 'mpm_above_row' in self.faults:
            above = int(above_line[8 * cx + (x + size - 1) // 8])
        return mpm_fault(left, above, self.faults)

    # -------------------------------------------------------------------------
    # Repair
    # -------------------------------------------------------------------------

    def repair(self, cx, cy, config, chosen, above, corner, original, picture_first):
        x0 = CTU * cx
        y0 = CTU * cy
        rec_ctu = self.rec[y0:y0 + CTU, x0:x0 + CTU]
        final_map = np.full((8, 8), DC)
        decisions = []

        for size, x, y, winner in chosen:
            candidates = repair_candidates(winner)

            # Blocks and their reference canvas
            if size == CTU:
                blocks = [(32, bx, by) for bx, by in unit_positions(32)]
                canvas = self.canvas(above, corner, self.left_rec, original)
            else:
                blocks = [(size, x, y)]
                canvas = self.canvas(above, corner, self.left_rec, rec_ctu)

            satd = np.zeros(3, dtype=np.int64)
            for block_size, bx, by in blocks:
                reference = self.repair_reference(canvas, block_size, bx, by, cx, cy)
                prediction = PREDICTORS[block_size].predict(reference, candidates)
                block = original[by:by + block_size, bx:bx + block_size]
                satd += block_satd(block[None] - prediction)

            # Rate and choice
            if self.revision == 'final':
                mpm = self.neighbour_mpm(final_map, self.final_column, cx, x, y, size,
                                         cy, self.final_line)
                bits = np.array([mpm_bits(mode, mpm) for mode in candidates])
            else:
                bits = np.array([estimate_bits(mode, config) for mode in candidates])
            rated = satd + config.lambda_value * bits
            pick = lowest(rated)
            mode = candidates[pick]

            # Reconstruction by the transform block stand-in
            columns = x0 + x + np.arange(size)
            rows = y0 + y + np.arange(size)
            pattern = (columns[None, :] + 2 * rows[:, None] + mode) % 8
            rec_ctu[y:y + size, x:x + size] = original[y:y + size, x:x + size] ^ pattern
            final_map[y // 8:(y + size) // 8, x // 8:(x + size) // 8] = mode

            tiles = np.stack([rec_ctu[y + ty:y + ty + 4, x + tx:x + tx + 4]
                              for tx, ty in TILE_ORDER[size]]).astype(np.uint8)
            offset = self.rec_count
            for number, (tx, ty) in enumerate(TILE_ORDER[size]):
                self.rec_line[(y0 + y + ty) // 4, (x0 + x + tx) // 4] = offset + number
            self.rec_count += len(tiles)

            neighbours = []
            if size == 8:
                neighbours = self.neighbour_lines(cx, cy, x, y)

            decisions.append(Decision(size=size, x=x, y=y, ctu_x=cx, ctu_y=cy, mode=mode,
                                      cost=int(rated[pick]), winner=winner,
                                      ctu_first=not decisions,
                                      picture_first=picture_first and not decisions,
                                      tiles=tiles, rec_offset=offset, neighbours=neighbours,
                                      candidate_costs=list(zip(candidates, rated.tolist()))))

        self.final_column = final_map[:, 7].copy()
        self.final_line[8 * cx:8 * cx + 8] = final_map[7]
        return decisions

    def repair_reference(self, canvas, size, x, y, cx, cy):
        table = TABLES[size]
        unit = z_index(x // size, y // size)
        available = table.availability(cx, cy, self.width, self.height)[unit]
        reference = canvas.reshape(-1)[table.index[unit]]
        if 'corner' in self.faults and x == 0 and y == 32:
            reference[2 * size] = canvas[32, CTU]
        return substitute(reference, available)

    def neighbour_lines(self, cx, cy, x, y):
        """rec.txt lines, relative to the picture, holding the available references."""
        table = TABLES[8]
        unit = z_index(x // 8, y // 8)
        available = table.availability(cx, cy, self.width, self.height)[unit]
        columns = CTU * cx + table.a[unit][available]
        rows = CTU * cy + table.b[unit][available]
        lines = self.rec_line[rows // 4, columns // 4]
        if (lines < 0).any():
            raise AssertionError(f'reference of 8x8 unit ({x},{y}) in CTU ({cx},{cy}) '
                                 'was never reconstructed')
        return sorted(set(lines.tolist()))
