import numpy as np

ATTENUATED = -0.245
SPECTRUM_SCALE = 2047 / 1024


def blank(background):
    return np.full((32, 32), background, dtype=float)


def lines(rng, background, vertical):
    tile = blank(background)
    pitch = int(rng.choice([4, 6, 8]))
    width = int(rng.integers(1, pitch))
    offset = int(rng.integers(0, pitch))
    for start in range(offset % pitch, 32, pitch):
        if vertical:
            tile[:, start:start + width] = 1.0
        else:
            tile[start:start + width, :] = 1.0
    return tile


def contacts(rng, background):
    tile = blank(background)
    size = int(rng.integers(2, 5))
    pitch = int(rng.choice([8, 16]))
    for y in range(int(rng.integers(0, 4)), 32, pitch):
        for x in range(int(rng.integers(0, 4)), 32, pitch):
            tile[y:y + size, x:x + size] = 1.0
    return tile


def corners(rng, background):
    tile = blank(background)
    for _ in range(int(rng.integers(2, 5))):
        x0, y0 = (int(c) for c in rng.integers(0, 28, size=2))
        arm = int(rng.integers(6, 16))
        width = int(rng.integers(2, 5))
        tile[y0:y0 + width, x0:x0 + arm] = 1.0
        tile[y0:y0 + arm, x0:x0 + width] = 1.0
    return tile


def rectangles(rng, background):
    tile = blank(background)
    for _ in range(int(rng.integers(4, 9))):
        x0, y0 = (int(c) for c in rng.integers(0, 30, size=2))
        w, h = (int(c) for c in rng.integers(2, 10, size=2))
        tile[y0:y0 + h, x0:x0 + w] = 1.0
    return tile


PATTERNS = [
    ("lines_vertical_binary", lambda rng: lines(rng, 0.0, True)),
    ("lines_horizontal_attenuated", lambda rng: lines(rng, ATTENUATED, False)),
    ("contacts_binary", lambda rng: contacts(rng, 0.0)),
    ("corners_binary", lambda rng: corners(rng, 0.0)),
    ("contacts_attenuated", lambda rng: contacts(rng, ATTENUATED)),
    ("rectangles_binary", lambda rng: rectangles(rng, 0.0)),
    ("corners_attenuated", lambda rng: corners(rng, ATTENUATED)),
    ("rectangles_attenuated", lambda rng: rectangles(rng, ATTENUATED)),
]


def mask_tile(number, seed):
    """Mask transmission t[y, x] of tile `number`; clear is 1, chrome 0, attenuated -0.245."""
    name, make = PATTERNS[number % len(PATTERNS)]
    rng = np.random.default_rng([seed, number])
    return name, make(rng)


def quantized_spectrum(tile):
    """M(k) with k = 32 v + u, scaled so that a fully clear tile reaches 2047, rounded, 12 bits."""
    spectrum = np.fft.fft2(tile).reshape(-1) * SPECTRUM_SCALE
    re = np.clip(np.rint(spectrum.real), -2048, 2047).astype(np.int64)
    im = np.clip(np.rint(spectrum.imag), -2048, 2047).astype(np.int64)
    return re, im


def random_spectrum(rng, magnitude=2047):
    re = rng.integers(-magnitude - 1, magnitude + 1, size=1024).astype(np.int64)
    im = rng.integers(-magnitude - 1, magnitude + 1, size=1024).astype(np.int64)
    return re, im
