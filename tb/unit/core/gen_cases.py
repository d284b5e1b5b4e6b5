#!/usr/bin/env python3
"""Writes scaler_core cases: a source frame, its tile map, the buffer and table state, and the
expected panel frame from model/pixel.py.

A case file holds whitespace-separated hex tokens: the name, the read code, read generation,
latest code, table generation and the generation that the geometry port reads, the entry's geometry (step_x, step_y, left, top, width,
height, border, source width and height), the line at which the buffer is taken, then the
source size and pixels, the tile map size and entries, and the expected frame.
"""

import argparse
import os
import sys

import numpy as np

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, REPOSITORY)

from model import geometry, pixel, scenes  # noqa: E402

ONE = 65536
PREFETCH_LINES = 8


def fitted_step(source, window):
    """Largest step whose last position lies within half a pixel of the source."""
    return min(ONE - 1, source * 2 * ONE // (2 * window - 1))


def entry(width, height, left, top, window_width, window_height, border, step_x=None, step_y=None):
    return {
        "step_x": step_x or fitted_step(width, window_width),
        "step_y": step_y or fitted_step(height, window_height),
        "left": left, "top": top, "width": window_width, "height": window_height,
        "border": border, "source": (width, height),
    }


def source_frame(rng, width, height):
    scene = scenes.load_scene(os.path.join(REPOSITORY, "tests", "cases", "ci_mixed.json"))
    frame = scenes.render(scene, width, height).frame(0).astype(np.int32)
    noise = rng.integers(-6, 7, size=frame.shape) * (rng.random(frame.shape[:2]) < 0.2)[..., None]
    return np.clip(frame + noise, 0, 255).astype(np.uint8)


def cases(panel_width, panel_height):
    """(name, read code, read generation, latest code, table generation, generation at the geometry
    port, entry or built-in mode). A geometry generation behind the table's stands for a commit
    between the frame start and the take."""
    gray = (40, 90, 160)
    return [
        ("builtin_mode1", 1, 0, 1, 0, 0, 1),
        ("builtin_mode3", 3, 0, 3, 0, 0, 3),
        ("centred_border", 4, 3, 4, 3, 3, entry(70, 34, 16, 12, 96, 48, gray)),
        ("top_beyond_prefetch", 5, 1, 5, 1, 1, entry(100, 30, 0, 20, panel_width, 40, (200, 16, 8))),
        ("shift_four", 6, 0, 6, 0, 0, entry(124, 70, 0, 0, panel_width, panel_height, (0, 0, 0))),
        ("width_two_mod_four", 7, 2, 7, 2, 2, entry(94, 54, 0, 0, panel_width, panel_height, (0, 0, 0))),
        ("top_within_prefetch", 8, 5, 8, 5, 5, entry(80, 40, 8, 6, 112, 60, (250, 250, 250))),
        ("generation_stale", 9, 4, 9, 5, 5, entry(100, 30, 0, 20, panel_width, 40, (16, 200, 8))),
        ("generation_changed", 11, 4, 11, 5, 4, entry(100, 30, 0, 20, panel_width, 40, (96, 16, 8))),
        ("code_changed", 1, 0, 10, 0, 0, entry(100, 30, 0, 20, panel_width, 40, (8, 16, 200))),
    ]


def write_case(path, name, read_code, read_generation, latest_code, table_generation, geometry_generation,
               mapping, rng, panel_width, panel_height):
    if isinstance(mapping, int):
        width, height = geometry.source_size("ci", mapping)
        step = geometry.STEPS[mapping]
        model_step = step
        fields = [step << 12, step << 12, 0, 0, panel_width, panel_height, 0, width, height]
        top = 0
    else:
        width, height = mapping["source"]
        model_step = {key: mapping[key] for key in ("step_x", "step_y", "left", "top", "width", "height",
                                                    "border")}
        border = mapping["border"]
        fields = [mapping["step_x"], mapping["step_y"], mapping["left"], mapping["top"], mapping["width"],
                  mapping["height"], (border[0] << 16) | (border[1] << 8) | border[2], width, height]
        top = mapping["top"]
    take_line = max(0, top - PREFETCH_LINES)

    src = source_frame(rng, width, height)
    regs = pixel.default_registers()
    try:
        tile_map = pixel.classify(src, regs["CLS_FLAT"], regs["CLS_EDGE"], regs["CLS_MID_MAX"],
                                  regs["CLS_TEXTURE_MAX"])
    except ValueError as error:
        raise SystemExit("model/pixel.py cannot classify case %s: %s" % (name, error))
    try:
        expected = pixel.scale_frame(src, model_step, panel_width, panel_height, {}, tile_map=tile_map)
    except (TypeError, ValueError, KeyError, AttributeError) as error:
        raise SystemExit("model/pixel.py cannot scale case %s: %s" % (name, error))

    # a frame shown under another code or a changed entry is black from the take
    shown = read_code == latest_code and (read_code < 4 or read_generation == table_generation ==
                                          geometry_generation)
    if not shown:
        expected = expected.copy()
        expected[take_line:] = 0

    def packed(image):
        image = np.asarray(image, dtype=np.int64)
        return (image[..., 0] << 16) | (image[..., 1] << 8) | image[..., 2]

    entries = (tile_map[0].astype(np.int64) << 8) | tile_map[1].astype(np.int64)
    with open(path, "w") as out:
        out.write("%s %x %x %x %x %x\n" % (name, read_code, read_generation, latest_code, table_generation,
                                          geometry_generation))
        out.write(" ".join("%x" % value for value in fields) + " %x\n" % take_line)
        out.write("%x %x\n" % (width, height))
        for row in packed(src):
            out.write(" ".join("%x" % value for value in row) + "\n")
        out.write("%x %x\n" % (entries.shape[1], entries.shape[0]))
        for row in entries:
            out.write(" ".join("%x" % value for value in row) + "\n")
        out.write("%x %x\n" % (panel_width, panel_height))
        for row in packed(expected):
            out.write(" ".join("%x" % value for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    panel_width, panel_height = geometry.panel_size("ci")
    os.makedirs(arguments.output, exist_ok=True)
    names = []
    for case in cases(panel_width, panel_height):
        write_case(os.path.join(arguments.output, case[0] + ".txt"), *case, rng, panel_width, panel_height)
        names.append(case[0])
    with open(os.path.join(arguments.output, "cases.txt"), "w") as out:
        out.write("\n".join(names) + "\n")
    print("%d cases written to %s" % (len(names), arguments.output))


if __name__ == "__main__":
    main()
