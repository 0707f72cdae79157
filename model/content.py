# =============================================================================
# content.py   Synthetic picture content for the cases
# =============================================================================

import numpy as np

from model import intra
from model.intra import CTU


def padded_shape(width, height):
    return -(-height // CTU) * CTU, -(-width // CTU) * CTU


def fill_outside(picture, width, height, rng):
    """Random padding, so that a sample outside the picture that leaks shows up."""
    picture = picture.copy()
    noise = rng.integers(0, 256, picture.shape, dtype=np.uint8)
    picture[height:, :] = noise[height:, :]
    picture[:, width:] = noise[:, width:]
    return picture


def finish(field, width, height, rng):
    picture = np.clip(np.rint(field), 0, 255).astype(np.uint8)
    return fill_outside(picture, width, height, rng)


# -----------------------------------------------------------------------------
# Smooth and flat content
# -----------------------------------------------------------------------------

def smooth_field(rng, shape, cell, low=40, high=215):
    """Bilinear interpolation of a random grid with the given cell size."""
    rows, columns = shape
    grid = rng.uniform(low, high, (rows // cell + 2, columns // cell + 2))
    y = np.arange(rows) / cell
    x = np.arange(columns) / cell
    y0 = np.floor(y).astype(int)
    x0 = np.floor(x).astype(int)
    fy = (y - y0)[:, None]
    fx = (x - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def flat(rng, width, height, level=None, slope=0.0, noise=0.0):
    rows, columns = padded_shape(width, height)
    level = rng.uniform(60, 190) if level is None else level
    y, x = np.mgrid[0:rows, 0:columns]
    field = level + slope * (x + y) / 8.0 + rng.normal(0, noise, (rows, columns))
    return finish(field, width, height, rng)


def natural(rng, width, height, texture=(0, 0, 2, 8), edges=3, noise=0.3):
    """Smooth shading with sharp edges and textured patches of varying strength."""
    rows, columns = padded_shape(width, height)
    field = smooth_field(rng, (rows, columns), 96, 70, 190)

    # Edges
    y, x = np.mgrid[0:rows, 0:columns]
    for _ in range(edges):
        angle = rng.uniform(0, np.pi)
        offset = rng.uniform(0, rows * abs(np.sin(angle)) + columns * abs(np.cos(angle)))
        step = rng.choice([-1, 1]) * rng.uniform(20, 60)
        field += step * ((x * np.cos(angle) + y * np.sin(angle)) > offset)

    # Texture, strength chosen per 32x32 block
    strength = rng.choice(texture, (rows // 32, columns // 32))
    strength = np.kron(strength, np.ones((32, 32)))
    field += strength * rng.standard_normal((rows, columns))
    field += rng.normal(0, noise, (rows, columns))
    return finish(field, width, height, rng)


# -----------------------------------------------------------------------------
# Detailed content
# -----------------------------------------------------------------------------

def detailed(rng, width, height, base=None, ctus=None, modes=(2, 10, 18, 26, 34),
             noise=3, seed_noise=60):
    """Every 8x8 block continues its own references in one exact-copy direction.

    Blocks are built in coding order from the references that the search will
    see, each in a direction that differs from its left, above and above-right
    neighbours, so that no larger unit predicts its four quarters well. Blocks
    with few available references get strong noise to seed the texture.
    Only the CTUs listed in ctus (raster numbers) are built when it is given.
    """
    rows, columns = padded_shape(width, height)
    if base is None:
        picture = rng.integers(0, 256, (rows, columns)).astype(np.int64)
    else:
        picture = base.astype(np.int64)
    ctu_columns = columns // CTU
    positions = intra.unit_positions(8)

    for number in range((rows // CTU) * ctu_columns):
        if ctus is not None and number not in ctus:
            continue
        cy, cx = divmod(number, ctu_columns)
        directions = {}
        for x, y in positions:
            a, b = intra.reference_coordinates(x, y, 8)
            available = intra.availability(x, y, 8, cx, cy, width, height)
            sample_rows = np.clip(CTU * cy + b, 0, rows - 1)
            sample_columns = np.clip(CTU * cx + a, 0, columns - 1)
            reference = intra.substitute(picture[sample_rows, sample_columns], available)

            near = {directions.get((x - 8, y)), directions.get((x, y - 8)),
                    directions.get((x + 8, y - 8)), directions.get((x - 8, y - 8))}
            options = [mode for mode in modes if mode not in near] or list(modes)
            mode = options[rng.integers(len(options))]
            directions[x, y] = mode

            amplitude = noise if available.sum() > 16 else seed_noise
            block = intra.predict(reference, mode, 8)
            block = block + rng.integers(-amplitude, amplitude + 1, (8, 8))
            top = CTU * cy + y
            left = CTU * cx + x
            picture[top:top + 8, left:left + 8] = np.clip(block, 0, 255)

    return fill_outside(picture.astype(np.uint8), width, height, rng)
