#!/usr/bin/env python3
"""Writes lane group vectors: a shared window and four lanes per line, from model/pixel.py.

Each line holds the step in 1/65536, the group number in its output line, the window
shift to the next group, the vertical phase v, the threshold and the shared window
(four canonical rows of eight columns, 192 hex digits, row 3 column 7 first). Four
lane fields follow, each with the column offset, the mirror, u, the expected rule
and interpolator pixels and a hash of the expected block.

Positions follow the accumulator of the section Phase arithmetic of the Scaler
microarchitecture, q = S x + S/2 in 1/65536 with n = q >> 16 and
delta = ((q >> 12) & 15) - 8. The built-in steps are checked against the model's
own phase arithmetic, and every step against pixel.lane_groups where the model
takes steps in 1/65536.
"""

import argparse
import os
import sys

import numpy as np

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, REPOSITORY)

from model import geometry, pixel, scenes  # noqa: E402

LANES = 4
ONE = 65536
# steps in 1/65536 beside the built-in ones: 0.9, 0.56, 0.78, 0.999, the largest, 1/3 and 1/4
STEPS = (58982, 36700, 51118, 65470, 65535, 21845, 16384)
THRESHOLDS = np.array([0, 8, 24, 48, 96, 200, 600, 1020, 1023])
SCENES = ("ci_lines", "text_sizes", "photo_gallery")
PALETTE = np.array([
    [0, 0, 0], [255, 255, 255], [255, 0, 0], [0, 255, 0], [0, 0, 255],
    [255, 255, 0], [0, 255, 255], [128, 128, 128], [32, 64, 96], [200, 180, 20],
], dtype=np.int32)


def block_hash(blocks):
    """FNV-1a over the 16 pixels of each block, M11 first, red byte first."""
    value = np.full(len(blocks), 2166136261, dtype=np.uint64)
    flat = blocks.reshape(len(blocks), 16, 3).astype(np.uint64)
    for index in range(16):
        for channel in range(3):
            value ^= flat[:, index, channel]
            value = (value * np.uint64(16777619)) & np.uint64(0xFFFFFFFF)
    return value


def palette_frame(rng, width, height):
    """Few-color rectangles and one-pixel lines, so that the rule network sees corners."""
    frame = np.broadcast_to(PALETTE[rng.integers(len(PALETTE))], (height, width, 3)).copy()
    for _ in range(40):
        x0, y0 = rng.integers(0, width), rng.integers(0, height)
        if rng.random() < 0.5:
            x1, y1 = x0 + rng.integers(1, 12), y0 + rng.integers(1, 10)
        else:
            x1, y1 = (x0 + 1, y0 + rng.integers(4, 20)) if rng.random() < 0.5 else (x0 + rng.integers(4, 20), y0 + 1)
        frame[y0:y1, x0:x1] = PALETTE[rng.integers(len(PALETTE))]
    return frame


def frames(rng, width, height):
    out = [rng.integers(0, 256, (height, width, 3), dtype=np.int32), palette_frame(rng, width, height)]
    for name in SCENES:
        scene = scenes.load_scene(os.path.join(REPOSITORY, "tests", "cases", name + ".json"))
        out.append(scenes.render(scene, width, height).frame(0).astype(np.int32))
    return out


def phase(coordinate, step):
    """Nearest source pixel and signed phase in sixteenths of output pixel ``coordinate``."""
    q = int(step) * np.asarray(coordinate, dtype=np.int64) + (int(step) >> 1)
    return q >> 16, ((q >> 12) & 15) - 8


def canonical_windows(src, xs, ys, step):
    """Mirrored 5x5 windows and phases, as pixel.canonical_windows."""
    height, width = src.shape[:2]
    nx, dx = phase(xs.reshape(-1), step)
    ny, dy = phase(ys.reshape(-1), step)
    offsets = np.arange(5) - 2
    columns = np.clip(nx[:, None] + np.where(dx < 0, -1, 1)[:, None] * offsets, 0, width - 1)
    rows = np.clip(ny[:, None] + np.where(dy < 0, -1, 1)[:, None] * offsets, 0, height - 1)
    M = src[rows[:, :, None], columns[:, None, :]].astype(np.int32)
    return M, np.abs(dx).astype(np.int32), np.abs(dy).astype(np.int32)


def check_model(step, sixteenths, panel_width):
    """The accumulator against the model: the release 1.2 arithmetic for a built-in step, and
    pixel.lane_groups for every step once the model takes steps in 1/65536."""
    xs = np.arange(panel_width)
    nearest, delta = phase(xs, step)
    if sixteenths is not None:
        model_nearest, model_delta = pixel.phase(xs, sixteenths)
        if not (np.array_equal(nearest, model_nearest) and np.array_equal(delta, model_delta)):
            raise SystemExit("the accumulator disagrees with pixel.phase at step %d/16" % sixteenths)
    if not hasattr(pixel, "accumulator"):
        return "release 1.2 model" if sixteenths is not None else "formula only"
    groups = pixel.lane_groups(step, panel_width)
    column = nearest.reshape(-1, LANES)[:, 0]
    if not (np.array_equal(groups.column, column)
            and np.array_equal(groups.offset, nearest.reshape(-1, LANES) - column[:, None])
            and np.array_equal(groups.delta, delta.reshape(-1, LANES))):
        raise SystemExit("the accumulator disagrees with pixel.lane_groups at step %d" % step)
    return "pixel.lane_groups"


def group_vectors(src, step, panel_width, panel_height, rng):
    height, width = src.shape[:2]
    xs = np.arange(panel_width)
    nearest, signed = phase(xs, step)
    column = nearest.reshape(-1, LANES)[:, 0]
    offset = nearest.reshape(-1, LANES) - column[:, None]
    delta = signed.reshape(-1, LANES)
    group_count = panel_width // LANES
    if offset.min() < 0 or (offset > np.arange(LANES)).any():
        raise SystemExit("step %d gives a lane offset outside 0 to its lane" % step)

    # shared window: canonical rows of the output line, eight columns from n0 - 2
    ys = np.arange(panel_height)
    ny, dy = phase(ys, step)
    sign = np.where(dy < 0, -1, 1)
    rows = np.clip(ny[:, None] + sign[:, None] * (np.arange(1, 5) - 2), 0, height - 1)
    columns = np.clip(column[:, None] - 2 + np.arange(8), 0, width - 1)
    windows = src[rows[:, None, :, None], columns[None, :, None, :]]

    # expected blocks and pixels of every output pixel
    grid_y, grid_x = np.meshgrid(ys, xs, indexing="ij")
    M, u, v = canonical_windows(src, grid_x, grid_y, step)
    T = rng.choice(THRESHOLDS, size=(panel_height, group_count))
    T_pixels = np.repeat(T, LANES, axis=1).reshape(-1)
    P = np.asarray(pixel.interp_pixels(M, u, v), dtype=np.int64)
    R = np.empty_like(P)
    for threshold in np.unique(T_pixels):
        chosen = T_pixels == threshold
        R[chosen] = pixel.rule_pixels(M[chosen], u[chosen], v[chosen], int(threshold))
    hashes = block_hash(M[:, 1:5, 1:5])

    # shift to the next group, also after the last group of the line
    following, _ = phase(4 * np.arange(1, group_count + 1), step)

    shape = (panel_height, group_count, LANES)
    return {
        "shift": following - column,
        "windows": windows,
        "v": v.reshape(panel_height, panel_width)[:, 0],
        "T": T,
        "offset": np.broadcast_to(offset, shape),
        "mirror": np.broadcast_to(delta < 0, shape).astype(int),
        "u": u.reshape(shape),
        "rule": pack(R).reshape(shape),
        "interp": pack(P).reshape(shape),
        "hash": hashes.reshape(shape),
    }


def source_size(step, panel_width, panel_height):
    """Smallest even size whose last position lies within half a pixel of the source."""
    width = -(-step * (2 * panel_width - 1) // (2 * ONE))
    height = -(-step * (2 * panel_height - 1) // (2 * ONE))
    return width + width % 2, max(height, 8)


def pack(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    return (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]


def write_vectors(out, step, vectors):
    windows = pack(vectors["windows"])
    panel_height, group_count = vectors["T"].shape
    for y in range(panel_height):
        for g in range(group_count):
            window = "".join("%06x" % value for value in windows[y, g].reshape(-1)[::-1])
            lanes = " ".join("%x %x %x %06x %06x %08x" % (
                vectors["offset"][y, g, l], vectors["mirror"][y, g, l], vectors["u"][y, g, l],
                vectors["rule"][y, g, l], vectors["interp"][y, g, l], vectors["hash"][y, g, l])
                for l in range(LANES))
            out.write("%x %x %x %x %03x %s %s\n" % (step, g, vectors["shift"][g], vectors["v"][y], vectors["T"][y, g],
                                                 window, lanes))
    return panel_height * group_count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--geometry", default="ci", choices=sorted(geometry.GEOMETRIES))
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    panel_width, panel_height = geometry.panel_size(arguments.geometry)
    runs = [(geometry.STEPS[mode] << 12, geometry.STEPS[mode], geometry.source_size(arguments.geometry, mode))
            for mode in (1, 2, 3)]
    runs += [(step, None, source_size(step, panel_width, panel_height)) for step in STEPS]
    count = 0
    with open(arguments.output, "w") as out:
        for step, sixteenths, (width, height) in runs:
            checked = check_model(step, sixteenths, panel_width)
            print("step %d: source %dx%d, positions checked against %s" % (step, width, height, checked))
            for src in frames(rng, width, height):
                if sixteenths is not None:
                    grid_y, grid_x = np.meshgrid(np.arange(panel_height), np.arange(panel_width), indexing="ij")
                    own = canonical_windows(src, grid_x, grid_y, step)
                    model = pixel.canonical_windows(src, grid_x, grid_y, sixteenths)
                    if not all(np.array_equal(a, b) for a, b in zip(own, model)):
                        raise SystemExit("canonical windows disagree with the model at step %d/16" % sixteenths)
                count += write_vectors(out, step, group_vectors(src, step, panel_width, panel_height, rng))
    print("%d groups written to %s" % (count, arguments.output))


if __name__ == "__main__":
    main()
