import numpy as np

FILL = 1
BARS = 2
RAMP = 3
TRIM = 4
IDENTIFICATION = 5
BORDER = 6

BAR_COLORS = np.array([
    (255, 255, 255),
    (255, 255, 0),
    (0, 255, 255),
    (0, 255, 0),
    (255, 0, 255),
    (255, 0, 0),
    (0, 0, 255),
    (0, 0, 0),
], dtype=np.uint8)

LINK_COLORS = np.array([
    (255, 0, 0),
    (0, 255, 0),
    (0, 0, 255),
    (255, 255, 255),
], dtype=np.uint8)

GRAY = 128

# slot order of the trim words, first slot in bit 6
TRIM_EVEN = 0b1010101
TRIM_ODD = 0b0101010


def fill_color(rg, b):
    return ((rg >> 8) & 0xFF, rg & 0xFF, b & 0xFF)


def draw(select, width, height, fill=(0, 0, 0)):
    if width % 4 or width <= 0 or height <= 0:
        raise ValueError("panel of %dx%d is not four links wide" % (width, height))
    if select not in (FILL, BARS, RAMP, IDENTIFICATION, BORDER):
        raise ValueError("pattern %r has no pixels" % (select,))
    x = np.arange(width)[None, :]
    y = np.arange(height)[:, None]
    link = x % 4
    clock = x // 4
    frame = np.zeros((height, width, 3), dtype=np.uint8)

    if select == FILL:
        frame[:, :] = np.array(fill, dtype=np.uint8)
    elif select == BARS:
        bar = 8 * clock // (width // 4)
        frame[:, :] = BAR_COLORS[np.broadcast_to(bar, (height, width))]
    elif select == RAMP:
        band = np.broadcast_to(4 * y // height, (height, width))
        value = np.broadcast_to(x % 256, (height, width)).astype(np.uint8)
        for channel, bands in enumerate(((0, 3), (1, 3), (2, 3))):
            frame[..., channel] = np.where(np.isin(band, bands), value, 0)
    elif select == IDENTIFICATION:
        lit = (x - y) % 32 == 0
        colors = LINK_COLORS[np.broadcast_to(link, (height, width))]
        frame[:] = np.where(lit[..., None], colors, 0)
    else:
        border = (x == 0) | (x == width - 1) | (y == 0) | (y == height - 1)
        grid = (x % 64 == 0) | (y % 64 == 0)
        frame[:] = np.where(grid[..., None], GRAY, 0)
        frame[np.broadcast_to(border, (height, width))] = 255
    return frame


def trim_word(k):
    return TRIM_ODD if k % 2 else TRIM_EVEN


def slots(word):
    return [(word >> (6 - slot)) & 1 for slot in range(7)]


# serial slots carry D1 D0 D6 D5 D4 D3 D2 of the link word D[6:0]
SLOT_BITS = (1, 0, 6, 5, 4, 3, 2)


def link_word(word):
    return sum(bit << position for bit, position in zip(slots(word), SLOT_BITS))
