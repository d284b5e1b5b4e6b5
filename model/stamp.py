import inspect
import os

import numpy as np

from . import pixel, ppm

BITS = 16
BLOCK = 4
COLUMNS = 4
ORIGIN = (8, 8)
SIZE = BLOCK * COLUMNS


def classify_frame(src, regs):
    # every classifier register that pixel.classify takes, by its own name
    full = pixel.complete_registers(regs)
    names = list(inspect.signature(pixel.classify).parameters)[1:]
    return pixel.classify(src, *(full[name.upper()] for name in names))


def stamp_pixels(number):
    bits = (int(number) >> np.arange(BITS)) & 1
    grid = bits.reshape(BITS // COLUMNS, COLUMNS) * 255
    block = np.kron(grid, np.ones((BLOCK, BLOCK), dtype=np.int64))
    return np.repeat(block[:, :, None], 3, axis=2).astype(np.uint8)


def stamped(src, number):
    x0, y0 = ORIGIN
    out = np.array(src, dtype=np.uint8, copy=True)
    out[y0:y0 + SIZE, x0:x0 + SIZE] = stamp_pixels(number)
    return out


def _touching(indices, low, high):
    # indices: (n, k) source or tile indices per output coordinate
    return np.nonzero(((indices >= low) & (indices <= high)).any(axis=1))[0]


def output_rectangle(source_w, source_h, step, panel_w, panel_h):
    """Panel rectangle holding every output pixel that the stamp can change.

    An output pixel reads only the source pixels of its window and the weight
    map entries of its two tile rows and columns. A map entry of tile (ty, tx)
    reads source rows 8 ty - 1 to 8 ty + 7 and columns 8 tx to 8 tx + 8, so
    the stamp reaches the tiles below; every other output pixel is unchanged.
    """
    x0, y0 = ORIGIN
    x1, y1 = x0 + SIZE - 1, y0 + SIZE - 1
    tile_columns, tile_rows = pixel.tile_grid(source_w, source_h)
    tile_x0, tile_x1 = max(0, -(-(x0 - 8) // 8)), min(tile_columns - 1, x1 // 8)
    tile_y0, tile_y1 = max(0, -(-(y0 - 7) // 8)), min(tile_rows - 1, (y1 + 1) // 8)

    window = pixel.mapping(step, panel_w, panel_h)
    span_x0, span_y0, span_x1, span_y1 = pixel.window_span(window, panel_w, panel_h)
    spans = []
    for first, last, axis_step, origin, size, low, high, tile_low, tile_high, tiles in (
            (span_x0, span_x1, window.step_x, window.left, source_w, x0, x1, tile_x0, tile_x1, tile_columns),
            (span_y0, span_y1, window.step_y, window.top, source_h, y0, y1, tile_y0, tile_y1, tile_rows)):
        coordinate = np.arange(first, last)
        nearest, delta = pixel.phase(coordinate, axis_step, origin)
        indices = pixel._mirrored_indices(nearest, delta, size)
        a, b, _ = pixel._tile_axis(coordinate, axis_step, tiles, origin)
        hit = np.union1d(_touching(indices, low, high), _touching(np.stack([a, b], axis=1), tile_low, tile_high))
        spans.append((first + int(hit.min()), first + int(hit.max()) + 1))
    (px0, px1), (py0, py1) = spans
    return px0, py0, px1 - px0, py1 - py0


def region(src, tile_map, step, regs, xs, ys):
    regs = pixel.complete_registers(regs)
    control = int(regs["CONTROL"])
    source_h, source_w = src.shape[:2]
    xs, ys = np.asarray(xs), np.asarray(ys)
    grid_x, grid_y = np.meshgrid(xs, ys)
    windows, u, v = pixel.canonical_windows(src, grid_x, grid_y, step)
    interp = pixel.interp_pixels(windows, u, v)
    rule = pixel.rule_pixels(windows, u, v, int(regs["RULE_THRESHOLD"]) & 0x3FF)
    weight = pixel.blend_weights(tile_map[1], grid_x, grid_y, step, source_w, source_h).reshape(-1)
    out = pixel.blend_pixels(rule, interp, weight, int(regs["BLEND_MODE"]))
    out = out.reshape(len(ys), len(xs), 3)
    if pixel.has_window(step):
        window = pixel.mapping(step)
        outside = ((grid_x < window.left) | (grid_x >= window.left + window.width)
                   | (grid_y < window.top) | (grid_y >= window.top + window.height))
        out = np.where(outside[..., None], np.array(window.border, dtype=np.int32), out)
    out = pixel.output_color(out, regs)
    if control & pixel.CONTROL_FORCE_BLACK:
        out = np.zeros_like(out)
    out = out.astype(np.uint8)
    if control & pixel.CONTROL_OSD_ENABLE:
        out = pixel.osd_overlay(out, grid_x, grid_y, regs).astype(np.uint8)
    return out


def write_stamps(out_dir, sources, step, panel_w, panel_h, regs, count):
    """Source stamps and the changed output rectangle of frames 0 to count - 1.

    Frame k is source image k mod len(sources) with the number k stamped in.
    """
    source_h, source_w = sources[0].shape[:2]
    px, py, pw, ph = output_rectangle(source_w, source_h, step, panel_w, panel_h)
    xs = np.arange(px, px + pw)
    ys = np.arange(py, py + ph)
    stamps = np.zeros((count * SIZE, SIZE, 3), dtype=np.uint8)
    patches = np.zeros((count * ph, pw, 3), dtype=np.uint8)
    seen = {}
    for number in range(count):
        src = stamped(sources[number % len(sources)], number)
        tile_map = classify_frame(src, regs)
        patch = region(src, tile_map, step, regs, xs, ys)
        key = patch.tobytes()
        if key in seen:
            raise ValueError("frames %d and %d give the same output rectangle" % (seen[key], number))
        seen[key] = number
        stamps[number * SIZE:(number + 1) * SIZE] = stamp_pixels(number)
        patches[number * ph:(number + 1) * ph] = patch
    ppm.write_ppm(os.path.join(out_dir, "stamp_src.ppm"), stamps)
    ppm.write_ppm(os.path.join(out_dir, "stamp_exp.ppm"), patches)
    with open(os.path.join(out_dir, "stamp.txt"), "w") as out:
        out.write("frames %d\nsource %d %d %d %d\noutput %d %d %d %d\n" % (
            count, ORIGIN[0], ORIGIN[1], SIZE, SIZE, px, py, pw, ph))
    return px, py, pw, ph


def check(src, number, step, panel_w, panel_h, regs):
    """Differing pixels between the whole stamped frame and the patched one."""
    numbered = stamped(src, number)
    tile_map = classify_frame(numbered, regs)
    whole = pixel.scale_frame(numbered, step, panel_w, panel_h, regs, tile_map=tile_map)
    patched = pixel.scale_frame(src, step, panel_w, panel_h, regs)
    source_h, source_w = src.shape[:2]
    px, py, pw, ph = output_rectangle(source_w, source_h, step, panel_w, panel_h)
    patched[py:py + ph, px:px + pw] = region(numbered, tile_map, step, regs, np.arange(px, px + pw), np.arange(py, py + ph))
    return int((whole != patched).any(axis=2).sum())
