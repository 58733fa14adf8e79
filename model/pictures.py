import numpy as np

WIDTH = 1920

# GLYPHS
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 7
CELL_WIDTH = 7
CELL_HEIGHT = 11
GLYPH_TOP = 2
GLYPH_COUNT = 64


def _blank(height):
    return np.zeros((height, WIDTH, 3), dtype=np.uint8)


def _strokes():
    strokes = []
    rows, columns = np.mgrid[0:GLYPH_HEIGHT, 0:GLYPH_WIDTH]
    for column in (0, 2, 4):
        strokes.append(columns == column)
        strokes.append((columns == column) & (rows >= 3))
    for row in (0, 3, 6):
        strokes.append(rows == row)
    strokes.append(np.abs(rows * (GLYPH_WIDTH - 1) - columns * (GLYPH_HEIGHT - 1)) <= 3)
    strokes.append(np.abs(rows * (GLYPH_WIDTH - 1) - (GLYPH_WIDTH - 1 - columns) * (GLYPH_HEIGHT - 1)) <= 3)
    strokes.append((rows >= 3) & ((rows - 3) ** 2 * 4 + (columns - 2) ** 2 * 3 >= 10) & ((rows - 3) ** 2 * 4 + (columns - 2) ** 2 * 3 <= 20))
    return strokes


def glyph_atlas(seed):
    """Cells of CELL_HEIGHT x CELL_WIDTH, glyph 0 is a space."""
    rng = np.random.default_rng(seed)
    strokes = _strokes()
    atlas = np.zeros((GLYPH_COUNT, CELL_HEIGHT, CELL_WIDTH), dtype=bool)
    for glyph in range(1, GLYPH_COUNT):
        chosen = rng.choice(len(strokes), size=rng.integers(2, 5), replace=False)
        shape = np.any([strokes[stroke] for stroke in chosen], axis=0)
        top = GLYPH_TOP + (1 if glyph % 7 == 0 else 0)
        atlas[glyph, top:top + GLYPH_HEIGHT, 1:1 + GLYPH_WIDTH] = shape
    return atlas


# PICTURES

def desktop_text(height, seed=0):
    """Dense small text on flat backgrounds, the worst case for significant groups."""
    rng = np.random.default_rng(seed)
    atlas = glyph_atlas(seed)
    lines = -(-height // CELL_HEIGHT)
    columns = -(-WIDTH // CELL_WIDTH)

    codes = np.zeros((lines, columns), dtype=np.int64)
    for line in range(lines):
        if rng.random() < 0.08:
            continue
        position = int(rng.integers(0, 12))
        end = columns - int(rng.integers(0, 20))
        while position < end:
            stop = min(position + int(rng.integers(2, 10)), end)
            codes[line, position:stop] = rng.integers(1, GLYPH_COUNT, size=stop - position)
            position = stop + 1

    ink = atlas[codes].transpose(0, 2, 1, 3).reshape(lines * CELL_HEIGHT, columns * CELL_WIDTH)[:height, :WIDTH]

    picture = np.empty((height, WIDTH, 3), dtype=np.uint8)
    picture[:] = (246, 246, 242)
    picture[:, :240] = (222, 228, 236)
    picture[:, 1200:] = (255, 255, 255)

    palette = np.array([(20, 20, 20), (0, 60, 170), (150, 20, 20), (60, 60, 60)], dtype=np.uint8)
    line_colors = palette[rng.integers(0, len(palette), size=lines)]
    colors = np.repeat(line_colors, CELL_HEIGHT, axis=0)[:height]
    picture[ink] = np.broadcast_to(colors[:, None, :], picture.shape)[ink]
    return picture


def window_edges(height, seed=0):
    """Overlapping windows with borders and title bars on a flat desktop."""
    rng = np.random.default_rng(seed)
    picture = np.empty((height, WIDTH, 3), dtype=np.uint8)
    picture[:] = (0, 96, 112)

    for _ in range(12):
        top = int(rng.integers(-height, height))
        left = int(rng.integers(-200, WIDTH - 100))
        bottom = top + int(rng.integers(height // 2 + 8, 2 * height + 40))
        right = left + int(rng.integers(160, 900))
        title = tuple(int(value) for value in rng.integers(40, 200, size=3))
        body = tuple(int(value) for value in rng.integers(200, 256, size=3))

        rows = slice(max(top, 0), max(min(bottom, height), 0))
        cols = slice(max(left, 0), min(right, WIDTH))
        picture[rows, cols] = (90, 90, 90)
        inner_rows = slice(max(top + 1, 0), max(min(bottom - 1, height), 0))
        inner_cols = slice(max(left + 1, 0), min(right - 1, WIDTH))
        picture[inner_rows, inner_cols] = body
        title_rows = slice(max(top + 1, 0), max(min(top + 23, bottom - 1, height), 0))
        picture[title_rows, inner_cols] = title

        button_top = top + 6
        for button in range(3):
            button_left = right - 20 - 18 * button
            picture[max(button_top, 0):max(min(button_top + 12, height), 0),
                    max(button_left, 0):max(min(button_left + 12, WIDTH), 0)] = (230, 230, 230)
    return picture


def gradients(height, seed=0):
    """Smooth ramps in each channel."""
    rng = np.random.default_rng(seed)
    rows = np.arange(height)[:, None]
    columns = np.arange(WIDTH)[None, :]
    picture = np.empty((height, WIDTH, 3), dtype=np.uint8)
    for channel in range(3):
        slope_x, slope_y = rng.uniform(-0.3, 0.3, size=2)
        offset = rng.uniform(0, 255)
        values = offset + slope_x * columns + slope_y * rows
        picture[..., channel] = np.abs((values % 510) - 255).astype(np.uint8)
    return picture


def _upsample(coarse, height, cell):
    rows = np.arange(height) / cell
    columns = np.arange(WIDTH) / cell
    row0 = rows.astype(int)
    column0 = columns.astype(int)
    row_weight = (rows - row0)[:, None, None]
    column_weight = (columns - column0)[None, :, None]
    top = coarse[row0][:, column0] * (1 - column_weight) + coarse[row0][:, column0 + 1] * column_weight
    bottom = coarse[row0 + 1][:, column0] * (1 - column_weight) + coarse[row0 + 1][:, column0 + 1] * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def photograph(height, seed=0):
    """Smoothed noise over several scales, like a natural photograph."""
    rng = np.random.default_rng(seed)
    luminance = np.zeros((height, WIDTH, 1))
    for cell, weight in ((256, 1.0), (64, 0.5), (16, 0.25), (4, 0.12)):
        coarse = rng.standard_normal((height // cell + 2, WIDTH // cell + 2, 1))
        luminance += weight * _upsample(coarse, height, cell)
    tint = _upsample(rng.standard_normal((height // 128 + 2, WIDTH // 128 + 2, 3)), height, 128)
    grain = rng.standard_normal((height, WIDTH, 3))
    values = 128 + 60 * luminance + 30 * tint + 3 * grain
    return np.clip(values, 0, 255).astype(np.uint8)


def all_zero(height, seed=0):
    return _blank(height)


def full_range_noise(height, seed=0):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 256, size=(height, WIDTH, 3), dtype=np.uint8)


def bright_pixel(height, seed=0):
    rng = np.random.default_rng(seed)
    picture = _blank(height)
    picture[rng.integers(0, height), rng.integers(0, WIDTH)] = 255
    return picture


PICTURES = {
    "text": desktop_text,
    "windows": window_edges,
    "gradient": gradients,
    "photo": photograph,
    "zero": all_zero,
    "noise": full_range_noise,
    "pixel": bright_pixel,
}
