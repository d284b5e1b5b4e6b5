#!/usr/bin/env python3
"""Writes lane test vectors with expected pixels from model/pixel.py.

Each line holds the mirrored 4x4 block as 96 hex digits (M44 first, M11 last),
u, v and the threshold in hex, then the expected rule and interpolator pixels.
"""

import argparse
import os
import sys

import numpy as np

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, REPOSITORY)

from model import pixel  # noqa: E402

PALETTE = np.array([
    [0, 0, 0], [255, 255, 255], [255, 0, 0], [0, 255, 0], [0, 0, 255],
    [255, 255, 0], [0, 255, 255], [255, 0, 255], [128, 128, 128], [32, 64, 96],
    [200, 180, 20], [16, 16, 16], [240, 240, 240], [90, 30, 160],
], dtype=np.int32)

THRESHOLD_EXTREMES = (0, 1, 2, 1019, 1020, 1021, 1023)
PHASES = [(u, v) for u in range(9) for v in range(9)]


def random_windows(rng, count):
    return rng.integers(0, 256, size=(count, 5, 5, 3), dtype=np.int32)


def palette_windows(rng, count, colors, noise):
    chosen = PALETTE[rng.integers(0, len(PALETTE), size=(count, colors))]
    pick = rng.integers(0, colors, size=(count, 5, 5))
    windows = np.take_along_axis(chosen[:, None, None, :, :], pick[..., None, None], axis=3)[..., 0, :]
    windows = windows + rng.integers(-noise, noise + 1, size=windows.shape)
    return np.clip(windows, 0, 255).astype(np.int32)


def shape_windows(rng):
    """Two-color edges, corners and thin lines rendered at sub-pixel offsets."""
    rows, columns = np.mgrid[0:5, 0:5]
    y = rows - 2.0
    x = columns - 2.0
    masks = []

    for degrees in np.arange(0.0, 360.0, 7.5):
        angle = np.radians(degrees)
        normal = np.cos(angle) * x + np.sin(angle) * y
        for offset in np.arange(-1.5, 1.75, 0.25):
            masks.append(normal < offset)
            masks.append(np.abs(normal - offset) < 0.5)

    for corner_y in (-1, 0, 1):
        for corner_x in (-1, 0, 1):
            for sign_y in (-1, 1):
                for sign_x in (-1, 1):
                    masks.append((sign_x * (x - corner_x) >= 0) & (sign_y * (y - corner_y) >= 0))
                    masks.append((sign_x * (x - corner_x) + sign_y * (y - corner_y)) >= 0)
                    masks.append((sign_x * (x - corner_x) >= 0) & (sign_y * (y - corner_y) >= 0)
                                 & (sign_x * (x - corner_x) + sign_y * (y - corner_y) <= 2))

    for period in (1, 2):
        masks.append((rows // period) % 2 == 0)
        masks.append((columns // period) % 2 == 0)
        masks.append(((rows + columns) // period) % 2 == 0)
        masks.append(((rows - columns) // period) % 2 == 0)

    masks = np.unique(np.array(masks, dtype=bool).reshape(len(masks), 25), axis=0).reshape(-1, 5, 5)
    pairs = [(0, 1), (1, 0), (2, 6), (7, 3), (8, 9), (4, 5), (11, 12), (10, 13)]
    windows = []
    for mask in masks:
        for first, second in pairs:
            windows.append(np.where(mask[..., None], PALETTE[first], PALETTE[second]))
    windows = np.array(windows, dtype=np.int32)
    noise = rng.integers(-3, 4, size=windows.shape) * (rng.random(len(windows)) < 0.3)[:, None, None, None]
    return np.clip(windows + noise, 0, 255).astype(np.int32)


def extreme_windows():
    """Largest distances and gradient sums, and flat windows."""
    rows, columns = np.mgrid[0:5, 0:5]
    low = np.array([0, 0, 0])
    high = np.array([255, 255, 255])
    magenta = np.array([255, 0, 255])
    green = np.array([0, 255, 0])
    windows = []
    for pattern in (rows % 2, columns % 2, (rows + columns) % 2, (rows // 2) % 2, np.zeros((5, 5), int)):
        for first, second in ((low, high), (high, low), (magenta, green), (green, magenta)):
            windows.append(np.where(pattern[..., None] == 1, first, second))
    return np.array(windows, dtype=np.int32)


def features(M):
    """Gradient sums and weighted distances, only to pick windows on the decision boundaries."""
    Y = pixel.luma(M)
    back = sum(np.abs(Y[:, a[0], a[1]] - Y[:, b[0], b[1]]) for a, b in pixel.BACK_PAIRS)
    forward = sum(np.abs(Y[:, a[0], a[1]] - Y[:, b[0], b[1]]) for a, b in pixel.FORWARD_PAIRS)

    def d(a, b):
        return pixel.distance(M[:, a[0], a[1]], M[:, b[0], b[1]])

    wd_ei = d((2, 2), (3, 3)) + sum(d(a, b) for a, b in pixel.BACK_PAIRS)
    wd_fh = d((2, 3), (3, 2)) + sum(d(a, b) for a, b in pixel.FORWARD_PAIRS)
    return back, forward, wd_ei, wd_fh


def boundary_windows(rng, wanted):
    found = {"interp_ei": [], "interp_fh": [], "rule": []}
    for _ in range(400):
        M = palette_windows(rng, 4096, int(rng.integers(2, 4)), int(rng.integers(0, 20)))
        back, forward, wd_ei, wd_fh = features(M)
        found["interp_ei"].append(M[(2 * back == forward) & (forward > 0)])
        found["interp_fh"].append(M[(2 * forward == back) & (back > 0)])
        found["rule"].append(M[(wd_ei == wd_fh) & (wd_ei > 0)])
        if all(sum(len(part) for part in parts) >= wanted for parts in found.values()):
            break
    return np.concatenate([np.concatenate(parts)[:wanted] for parts in found.values()])


def with_all_phases(windows, thresholds):
    count = len(windows)
    M = np.repeat(windows, len(PHASES), axis=0)
    u = np.tile(np.array([p[0] for p in PHASES], dtype=np.int32), count)
    v = np.tile(np.array([p[1] for p in PHASES], dtype=np.int32), count)
    T = np.repeat(np.asarray(thresholds, dtype=np.int32), len(PHASES))
    return M, u, v, T


def threshold_edges(rng, windows):
    """Thresholds equal to a compared distance and one below it."""
    pairs = (((2, 2), (2, 3)), ((2, 2), (3, 2)), ((2, 3), (3, 2)), ((2, 2), (2, 1)),
             ((2, 2), (1, 2)), ((2, 3), (1, 3)), ((3, 2), (3, 1)), ((2, 3), (2, 4)), ((3, 2), (4, 2)))
    which = rng.integers(0, len(pairs), size=len(windows))
    distances = np.array([pixel.distance(M[a[0], a[1]], M[b[0], b[1]])
                          for M, (a, b) in zip(windows, (pairs[k] for k in which))])
    below = rng.random(len(windows)) < 0.5
    return np.clip(distances - below, 0, 1023).astype(np.int32)


def build(seed):
    rng = np.random.default_rng(seed)
    groups = []

    # random windows and thresholds
    count = 20000
    groups.append((random_windows(rng, count), rng.integers(0, 9, count), rng.integers(0, 9, count),
                   rng.integers(0, 1024, count)))

    # few-color windows at every phase
    windows = np.concatenate([palette_windows(rng, 150, 2, 0), palette_windows(rng, 150, 3, 8)])
    thresholds = rng.choice(np.array([0, 8, 24, 48, 96, 200, 600, 1020, 1023]), len(windows))
    groups.append(with_all_phases(windows, thresholds))

    # edges, corners and lines, a share at every phase and the default threshold
    windows = shape_windows(rng)
    chosen = rng.choice(len(windows), 1200, replace=False)
    groups.append(with_all_phases(windows[chosen], np.full(len(chosen), 48)))

    # the same shapes at the threshold extremes
    count = len(windows)
    groups.append((windows, rng.integers(0, 9, count), rng.integers(0, 9, count),
                   rng.choice(np.array(THRESHOLD_EXTREMES), count)))

    # extreme colors at every phase and threshold extreme
    windows = np.repeat(extreme_windows(), len(THRESHOLD_EXTREMES), axis=0)
    thresholds = np.tile(np.array(THRESHOLD_EXTREMES), len(extreme_windows()))
    groups.append(with_all_phases(windows, thresholds))

    # thresholds on a compared distance
    windows = palette_windows(rng, 20000, 3, 30)
    count = len(windows)
    groups.append((windows, rng.integers(0, 9, count), rng.integers(0, 9, count),
                   threshold_edges(rng, windows)))

    # gradient and weighted-distance ties at every phase
    windows = boundary_windows(rng, 60)
    groups.append(with_all_phases(windows, rng.integers(0, 1024, len(windows))))

    M = np.concatenate([g[0] for g in groups]).astype(np.int32)
    u = np.concatenate([g[1] for g in groups]).astype(np.int32)
    v = np.concatenate([g[2] for g in groups]).astype(np.int32)
    T = np.concatenate([g[3] for g in groups]).astype(np.int32)
    return M, u, v, T


def expected(M, u, v, T):
    P = np.asarray(pixel.interp_pixels(M, u, v), dtype=np.int64)
    R = np.empty_like(P)
    for threshold in np.unique(T):
        chosen = T == threshold
        R[chosen] = pixel.rule_pixels(M[chosen], u[chosen], v[chosen], int(threshold))
    for name, values in (("interp_pixels", P), ("rule_pixels", R)):
        if values.shape != (len(M), 3) or values.min() < 0 or values.max() > 255:
            raise SystemExit("model %s returned values outside 0..255 or of shape %s" % (name, values.shape))
    return R, P


def pack(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    return (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]


def write(path, M, u, v, T, R, P):
    inner = pack(M[:, 1:5, 1:5]).reshape(len(M), 16)
    rule = pack(R)
    interp = pack(P)
    with open(path, "w") as out:
        for index in range(len(M)):
            block = "".join("%06x" % value for value in inner[index][::-1])
            out.write("%s %x %x %03x %06x %06x\n" % (block, u[index], v[index], T[index],
                                                     rule[index], interp[index]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    M, u, v, T = build(arguments.seed)
    R, P = expected(M, u, v, T)
    write(arguments.output, M, u, v, T, R, P)
    print("%d vectors written to %s" % (len(M), arguments.output))


if __name__ == "__main__":
    main()
