# ----------------------------------------------------------------------------
# images.py
# Synthetic stereo pairs with known disparity
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

WIDTH = 640
ROWS = 480
MARGIN = 64
TEXTURE_COLUMNS = WIDTH + MARGIN


@dataclass
class StereoPair:
    left: np.ndarray
    right: np.ndarray
    truth: np.ndarray
    visible: np.ndarray
    textured: np.ndarray
    layer: np.ndarray

    def crop(self, first_row, rows):
        band = slice(first_row, first_row + rows)
        return StereoPair(self.left[band], self.right[band], self.truth[band],
                          self.visible[band], self.textured[band], self.layer[band])


# ----------------------------------------------------------------------------
# Textures
# ----------------------------------------------------------------------------

def add_noise(rng, image, amplitude):
    noise = rng.integers(-amplitude, amplitude + 1, size=image.shape)
    return np.clip(image.astype(np.int32) + noise, 0, 255).astype(np.uint8)


def random_colour(rng):
    return rng.integers(0, 256, size=3)


def blob_texture(rng, rows, columns, blobs, smallest, largest, noise):
    image = np.empty((rows, columns, 3), dtype=np.int32)
    image[:] = random_colour(rng)
    for _ in range(blobs):
        cy, cx = int(rng.integers(0, rows)), int(rng.integers(0, columns))
        ay, ax = int(rng.integers(smallest, largest + 1)), int(rng.integers(smallest, largest + 1))
        colour = random_colour(rng)
        y0, y1 = max(0, cy - ay), min(rows, cy + ay + 1)
        x0, x1 = max(0, cx - ax), min(columns, cx + ax + 1)
        yy, xx = np.mgrid[y0:y1, x0:x1]
        if rng.integers(0, 2):
            inside = (yy - cy) ** 2 * ax * ax + (xx - cx) ** 2 * ay * ay <= ay * ay * ax * ax
        else:
            inside = np.ones(yy.shape, dtype=bool)
        image[y0:y1, x0:x1][inside] = colour
    return add_noise(rng, image, noise)


def stripe_texture(rng, rows, columns, narrowest, widest, noise):
    image = np.empty((rows, columns, 3), dtype=np.int32)
    x = 0
    while x < columns:
        width = int(rng.integers(narrowest, widest + 1))
        image[:, x:x + width] = random_colour(rng)
        x += width
    for y in range(0, rows, 16):
        image[y:y + 2] = random_colour(rng)
    return add_noise(rng, image, noise)


def gradient_texture(rng, rows, columns, noise):
    yy, xx = np.mgrid[0:rows, 0:columns]
    start, slope_x, slope_y = random_colour(rng), rng.integers(-3, 4, size=3), rng.integers(-3, 4, size=3)
    image = start[None, None, :] + (xx[..., None] * slope_x) // 8 + (yy[..., None] * slope_y) // 8
    return add_noise(rng, np.clip(image, 0, 255), noise)


def noise_texture(rng, rows, columns):
    return rng.integers(0, 256, size=(rows, columns, 3)).astype(np.uint8)


def flat_texture(rng, rows, columns):
    image = np.empty((rows, columns, 3), dtype=np.uint8)
    image[:] = random_colour(rng)
    return image


# ----------------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------------

def rectangle(x0, x1, y0, y1):
    mask = np.zeros((ROWS, TEXTURE_COLUMNS), dtype=bool)
    mask[y0:y1, x0:x1] = True
    return mask


def disc(cx, cy, radius):
    yy, xx = np.mgrid[0:ROWS, 0:TEXTURE_COLUMNS]
    return (xx - cx) ** 2 + (yy - cy) ** 2 <= radius * radius


def scene_layers(rng):
    """Layers from far to near: texture, mask and disparity per row, all in left coordinates."""
    full = (ROWS, TEXTURE_COLUMNS)
    rows = np.arange(ROWS)
    layers = []

    def add(texture, mask, disparity, textured=True):
        disparity = np.broadcast_to(np.asarray(disparity, dtype=np.int64), (ROWS,))
        layers.append((texture, mask, disparity.copy(), textured))

    # Far field and back wall
    add(blob_texture(rng, *full, 900, 3, 14, 6), np.ones(full, dtype=bool), 0)
    add(blob_texture(rng, *full, 1200, 2, 10, 8), rectangle(0, TEXTURE_COLUMNS, 40, 260), 10)

    # Ground plane, slanted
    ground = np.where(rows >= 260, 12 + (rows - 260) * 28 // 219, 0)
    add(blob_texture(rng, *full, 1500, 2, 8, 10), rectangle(0, TEXTURE_COLUMNS, 260, ROWS), ground)

    # Objects
    add(blob_texture(rng, *full, 700, 3, 18, 4), rectangle(70, 250, 70, 300), 24)
    add(noise_texture(rng, *full), disc(430, 190, 85), 42)
    add(flat_texture(rng, *full), rectangle(290, 390, 320, 430), 30, textured=False)
    add(gradient_texture(rng, *full, 1), rectangle(120, 230, 360, 460), 52, textured=False)
    add(stripe_texture(rng, *full, 2, 9, 6), rectangle(520, 620, 290, 420), 63)
    return layers


def render(layers, view_shift):
    """Image and layer index seen from one camera; the right camera reads u = x + d."""
    image = np.zeros((ROWS, WIDTH, 3), dtype=np.uint8)
    index = np.full((ROWS, WIDTH), -1, dtype=np.int64)
    columns = np.arange(WIDTH)
    for number, (texture, mask, disparity, _) in enumerate(layers):
        for y in range(ROWS):
            u = columns + (disparity[y] if view_shift else 0)
            cover = mask[y, u]
            image[y, cover] = texture[y, u[cover]]
            index[y, cover] = number
    return image, index


def stereo_pair(seed=1):
    rng = np.random.default_rng(seed)
    layers = scene_layers(rng)
    left, left_index = render(layers, view_shift=False)
    right, right_index = render(layers, view_shift=True)

    disparities = np.stack([layer[2] for layer in layers])
    truth = disparities[left_index, np.arange(ROWS)[:, None]]
    columns = np.arange(WIDTH)[None, :]
    source = columns - truth
    inside = source >= 0
    seen = np.take_along_axis(right_index, np.clip(source, 0, WIDTH - 1), axis=1)
    visible = inside & (seen == left_index)
    textured = np.array([layer[3] for layer in layers])[left_index]

    # Sensor noise, independent per camera
    left = add_noise(rng, left, 2)
    right = add_noise(rng, right, 2)
    return StereoPair(left, right, truth, visible, textured, left_index)
