import json
import os
from fractions import Fraction

import numpy as np
import pytest

from model import font, pixel, ppm, registers, run, scenes, stamp, table

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
STEPS = [16384, 32768, 40960, 45511, 46967, 49152, 54613, 60000, 65535]


def window_entry(**changes):
    fields = dict(line_total=60, line_active=43, frame_total=60, frame_active=50, pairs=1, step_x=46967,
                  step_y=45511, left=4, top=0, width=120, height=72, border=(10, 20, 30))
    fields.update(changes)
    return table.entry(**fields)


def scene_source(width, height, frame=0):
    return scenes.render(scenes.load_scene(os.path.join(CASES, "ci_mixed.json")), width, height).frame(frame)


# positions against exact fractions

def exact_phase(x, step, origin):
    # position of output pixel x in source pixels, plus one half, with the half step rounded down
    shifted = Fraction(step * (x - origin) + step // 2, 65536)
    nearest = shifted.numerator // shifted.denominator
    sixteenths = int((shifted - nearest) * 16)
    tile = Fraction(step * (x - origin) + step // 2 - 262144, 65536) / 8
    tile_index = tile.numerator // tile.denominator
    tile_frac = int((tile - tile_index) * 16)
    return nearest, sixteenths - 8, tile_index, tile_frac


@pytest.mark.parametrize("step", STEPS + [4097])
def test_positions_exact(step):
    xs = np.arange(0, 2560, 7)
    nearest, delta = pixel.phase(xs, step)
    a, _, frac = pixel._tile_axis(xs, step, 10 ** 6)
    for k, x in enumerate(xs):
        n, d, tile_index, tile_frac = exact_phase(int(x), step, 0)
        assert (nearest[k], delta[k], frac[k], a[k]) == (n, d, tile_frac, max(0, tile_index)), x


def test_release12_steps_are_sixteenths():
    assert [pixel.fixed_step(step) for step in (8, 10, 12, 15, 16, 49152)] == [32768, 40960, 49152, 61440, 16, 49152]


def test_every_phase_appears():
    for step in (45511, 46967, 60000, 63000):
        _, delta = pixel.phase(np.arange(2560), step)
        assert set(delta.tolist()) == set(range(-8, 8)), step
        _, _, frac = pixel._tile_axis(np.arange(2560), step, 1000)
        assert set(frac.tolist()) == set(range(16)), step


def test_window_origin():
    nearest, delta = pixel.phase(np.array([4, 5, 123]), 46967, 4)
    assert nearest[0] == 0 and list(delta[:1]) == [((46967 // 2) >> 12) - 8]
    assert nearest[-1] == 85
    assert np.array_equal(pixel.phase(np.arange(4, 124), 46967, 4)[0], pixel.phase(np.arange(120), 46967)[0])


# interpolator, rule cuts and blend weights at all sixteen phases

def two_tone(mask):
    return np.repeat(np.where(np.array(mask, dtype=bool), 230, 20)[None, :, :, None], 3, axis=3).astype(np.int32)


def plane_window(alpha, beta):
    rows, columns = np.indices((5, 5))
    value = 100 + alpha * rows + beta * columns
    return np.repeat(value[None, :, :, None], 3, axis=3).astype(np.int32)


@pytest.mark.parametrize("direction", ["bilinear", "along_ei", "along_fh"])
def test_interp_weights_every_phase_pair(direction):
    # every direction reproduces a plane exactly: sum of weights 256, mean position (v, u) sixteenths
    masks = {"bilinear": np.zeros((5, 5)), "along_ei": np.eye(5), "along_fh": np.eye(5)[:, ::-1]}
    M = two_tone(masks[direction])
    for dx in range(-8, 8):
        for dy in range(-8, 8):
            u, v = np.array([abs(dx)]), np.array([abs(dy)])
            wE, wF, wH, wI = (int(w[0]) for w in pixel.interp_weights(M, u, v))
            assert min(wE, wF, wH, wI) >= 0 and wE + wF + wH + wI == 256, (dx, dy)
            assert (wF + wI, wH + wI) == (16 * abs(dx), 16 * abs(dy)), (direction, dx, dy)
            if direction == "bilinear":
                a, b = Fraction(abs(dx), 16), Fraction(abs(dy), 16)
                expected = [256 * w for w in ((1 - a) * (1 - b), a * (1 - b), (1 - a) * b, a * b)]
                assert [wE, wF, wH, wI] == expected


def test_interp_plane_every_phase_pair():
    # whichever direction a plane selects, the output is the plane at the phase, rounded half up
    for alpha, beta in ((16, 0), (0, 16), (8, 16), (-16, 16), (12, -4)):
        M = plane_window(alpha, beta)
        for dx in range(-8, 8):
            for dy in range(-8, 8):
                u, v = abs(dx), abs(dy)
                out = pixel.interp_pixels(M, np.array([u]), np.array([v]))[0]
                exact = Fraction(1600 + alpha * (32 + v) + beta * (32 + u), 16) + Fraction(1, 2)
                assert np.all(out == exact.numerator // exact.denominator), (alpha, beta, dx, dy)


def test_rule_cut_every_phase_pair():
    # the cut weight is the covered share of the pixel in quarters, from the signed distance to the cut line
    shallow = np.array([[0, 0, 0, 0, 0], [0, 0, 0, 0, 0], [0, 0, 0, 1, 1], [0, 1, 1, 1, 1], [1, 1, 1, 1, 1]])
    masks = {0: np.array([[0, 0, 0, 0, 0], [0, 0, 0, 0, 1], [0, 0, 0, 1, 1], [0, 0, 1, 1, 1], [0, 1, 1, 1, 1]]),
             1: shallow, 2: shallow.T}
    for slope, mask in masks.items():
        M = two_tone(mask)
        for dx in range(-8, 8):
            for dy in range(-8, 8):
                u, v = abs(dx), abs(dy)
                rule, found, t = pixel.rule_decisions(M, np.array([u]), np.array([v]), 48)
                assert rule[0] == 4 and found[0] == slope
                distance = {0: u + v - 8, 1: u + 2 * v - 12, 2: 2 * u + v - 12}[slope]
                assert t[0] == sorted((0, distance + 2, 4))[1], (slope, dx, dy)


def test_blend_weights_every_fraction_pair():
    # coordinates of every tile fraction from the exact positions, then bilinear weights in fractions
    step = 3000
    window = pixel.Mapping(step, step, 0, 0, 2560, 2560, (0, 0, 0))
    by_fraction = {}
    for x in range(2560):
        _, _, tile_index, tile_frac = exact_phase(x, step, 0)
        if 0 <= tile_index < 12:
            by_fraction.setdefault(tile_frac, (x, tile_index))
    assert sorted(by_fraction) == list(range(16))
    rng = np.random.default_rng(12)
    weight_map = rng.integers(0, 256, (13, 13)).astype(np.int32)
    for fx, (x, tx) in by_fraction.items():
        for fy, (y, ty) in by_fraction.items():
            a, b = Fraction(fx, 16), Fraction(fy, 16)
            value = ((1 - a) * (1 - b) * int(weight_map[ty, tx]) + a * (1 - b) * int(weight_map[ty, tx + 1])
                     + (1 - a) * b * int(weight_map[ty + 1, tx]) + a * b * int(weight_map[ty + 1, tx + 1]))
            got = pixel.blend_weights(weight_map, np.array([x]), np.array([y]), window, 100, 100)[0]
            rounded = value + Fraction(1, 2)
            assert got == rounded.numerator // rounded.denominator, (fx, fy)


# window and border

def test_window_and_border():
    item = window_entry()
    src = scene_source(86, 50)
    frame, paths = pixel.scale_frame(src, item, 128, 72, {}, paths=True)
    assert np.all(frame[:, :4] == (10, 20, 30)) and np.all(frame[:, 124:] == (10, 20, 30))
    assert np.all(paths["interp"][:, :4] == (10, 20, 30)) and np.all(paths["weight"][:, :4] == 0)
    region = stamp.region(src, stamp.classify_frame(src, {}), item, {}, np.arange(128), np.arange(72))
    assert np.array_equal(region, frame)
    # the border passes the color tables unless bypassed, and the OSD like a picture pixel
    lut = np.stack([255 - np.arange(256), np.arange(256), np.full(256, 7)])
    mapped = pixel.scale_frame(src, item, 128, 72, {"LUT": lut})
    assert np.all(mapped[:, :4] == (245, 20, 7))
    assert np.all(pixel.scale_frame(src, item, 128, 72, {"LUT": lut, "CONTROL": 0x15})[:, :4] == (10, 20, 30))
    osd = {"CONTROL": 0x13, "OSD_X": 0, "OSD_Y": 0, "OSD_COLS": 1, "OSD_ROWS": 1, "OSD_FG_RG": 0xFF00,
           "OSD_FG_B_BG_R": 0x0001, "OSD_BG_GB": 0x0203, "OSD_BG_ENABLE": 1,
           "CHAR": np.zeros(2048, dtype=np.int32), "FONT": font.osd_font_memory()}
    with_osd = pixel.scale_frame(src, item, 128, 72, osd)
    assert np.all(with_osd[:32, :16] != (10, 20, 30)) and np.all(with_osd[40:, :4] == (10, 20, 30))
    # black frames are black everywhere, border too
    assert not pixel.scale_frame(src, item, 128, 72, {"CONTROL": 0x19}).any()
    assert not pixel.scale_frame(None, item, 128, 72, {}).any()


def test_window_with_top_border():
    item = window_entry(line_active=32, frame_active=40, step_x=65536 * 64 // 96, step_y=65536 * 40 // 60,
                        left=16, top=8, width=96, height=60)
    src = scene_source(64, 40)
    frame = pixel.scale_frame(src, item, 128, 72, {})
    inside = frame[8:68, 16:112]
    assert np.all(frame[:8] == (10, 20, 30)) and np.all(frame[68:] == (10, 20, 30))
    assert np.all(frame[:, :16] == (10, 20, 30)) and np.all(frame[:, 112:] == (10, 20, 30))
    # the window alone scales as a full panel of its size
    alone = pixel.scale_frame(src, window_entry(line_active=32, frame_active=40, step_x=item.step_x,
                                                step_y=item.step_y, left=0, top=0, width=96, height=60), 96, 60, {})
    assert np.array_equal(inside, alone)


@pytest.mark.parametrize("mode, width, height", [(1, 96, 54), (2, 64, 36), (3, 80, 45)])
def test_builtin_entry_equals_builtin_mode(mode, width, height):
    steps = {1: 49152, 2: 32768, 3: 40960}
    item = window_entry(line_active=width // 2, frame_active=height, step_x=steps[mode], step_y=steps[mode],
                        left=0, top=0, width=128, height=72)
    src = scene_source(width, height, 1)
    assert np.array_equal(pixel.scale_frame(src, item, 128, 72, {}),
                          pixel.scale_frame(src, {1: 12, 2: 8, 3: 10}[mode], 128, 72, {}))


# partial last tile column

def brute_counts(src, flat, edge):
    src = src.astype(np.int64)
    height, width = src.shape[:2]
    mid = np.zeros(((height + 7) // 8, (width + 7) // 8), dtype=np.int64)
    texture = np.zeros_like(mid)
    for y in range(height):
        for x in range(width):
            if x + 1 < width:
                d = int(np.abs(src[y, x] - src[y, x + 1]) @ [1, 2, 1])
                mid[y // 8, x // 8] += flat < d < edge
            if y > 0:
                d = int(np.abs(src[y, x] - src[y - 1, x]) @ [1, 2, 1])
                mid[y // 8, x // 8] += flat < d < edge
            if x > 0 and y > 0:
                lum = src[y - 1:y + 1, x - 1:x + 1] @ [1, 2, 1]
                cross = abs(int(lum[1, 1] - lum[1, 0] - lum[0, 1] + lum[0, 0]))
                texture[y // 8, x // 8] += 0 < cross < edge
    return mid, texture


@pytest.mark.parametrize("width, height", [(82, 45), (84, 50), (86, 36), (88, 24), (34, 26)])
def test_partial_tile_column_counts(width, height):
    rng = np.random.default_rng(width)
    src = np.clip(128 + rng.integers(-12, 13, (height, width, 3)), 0, 255).astype(np.uint8)
    src[:, : width // 3] = 200
    mid, texture = brute_counts(src, 2, 64)
    assert np.array_equal(pixel.tile_mid_counts(src, 2, 64), mid)
    assert np.array_equal(pixel.tile_texture_counts(src, 64), texture)
    assert pixel.tile_grid(width, height) == ((width + 7) // 8, (height + 7) // 8)
    assert list(pixel.tile_widths(width)[-1:]) == [width - 8 * ((width - 1) // 8)]


@pytest.mark.parametrize("last, mid_limit, texture_limit", [(2, 3, 5), (4, 6, 10), (6, 9, 15), (8, 12, 20)])
def test_partial_column_limits(last, mid_limit, texture_limit):
    width = 16 + last
    # full-height rows: limit (CLS * 8 * w) >> 6; a 5-line last row: (CLS * 5 * w) >> 6
    assert ((12 * 8 * last) >> 6, (20 * 8 * last) >> 6) == (mid_limit, texture_limit)
    n_texture = np.full((2, 3), 64)
    n_mid = np.array([[12, 12, mid_limit], [7, 7, (12 * 5 * last) >> 6]])
    line_art, _ = pixel.classify_counts(n_mid, n_texture, 13, 12, 20, width)
    assert line_art.tolist() == [[1, 1, 1], [1, 1, 1]]
    line_art, _ = pixel.classify_counts(n_mid + 1, n_texture, 13, 12, 20, width)
    assert line_art.tolist() == [[0, 0, 0], [0, 0, 0]]
    n_mid = np.full((2, 3), 128)
    n_texture = np.array([[20, 20, texture_limit], [12, 12, (20 * 5 * last) >> 6]])
    assert pixel.classify_counts(n_mid, n_texture, 13, 12, 20, width)[0].tolist() == [[1, 1, 1], [1, 1, 1]]
    assert pixel.classify_counts(n_mid, n_texture + 1, 13, 12, 20, width)[0].tolist() == [[0, 0, 0], [0, 0, 0]]


def test_edge_clamp_of_a_half_word_line():
    # 86 pixels: the window of the last output pixels reads column 85 repeated
    src = np.zeros((50, 86, 3), dtype=np.uint8)
    src[..., 0] = np.arange(86)
    M, _, _ = pixel.canonical_windows(src, np.array([123]), np.array([0]), window_entry())
    assert M[0, 2, :, 0].max() == 85 and list(M[0, 2, 2:, 0]) == [85, 85, 85]


# lane groups at any step

@pytest.mark.parametrize("step", STEPS)
def test_lane_groups_any_step(step):
    width = 2304
    groups = pixel.lane_groups(step, width)
    nearest, delta = pixel.phase(np.arange(width), step)
    assert np.array_equal((groups.column[:, None] + groups.offset).reshape(-1), nearest)
    assert np.array_equal(groups.delta.reshape(-1), delta)
    assert np.array_equal(groups.mirror, (groups.delta < 0).astype(int))
    assert np.array_equal(groups.phase, np.abs(groups.delta))
    assert np.array_equal(np.cumsum(groups.shift), groups.column)
    assert groups.shift.min() >= 0 and groups.shift.max() <= 4
    assert np.all(groups.offset >= 0) and np.all(groups.offset <= np.arange(4))
    # every lane reads within the eight window columns from two left of lane 0's nearest
    assert np.all(groups.offset + 2 + 2 <= 7)
    assert (groups.shift[1:].max() == 4) == (step > 49152)


def test_lane_groups_refuse_bad_steps():
    with pytest.raises(ValueError):
        pixel.lane_groups(65536, 128)
    with pytest.raises(ValueError):
        pixel.lane_groups(0, 128)
    with pytest.raises(ValueError):
        pixel.lane_groups(40960, 130)


# model command with a table entry

def test_run_command_entry(tmp_path):
    scene = scenes.load_scene(os.path.join(CASES, "ci_mixed.json"))
    scene["entry"] = {"line_total": 60, "line_active": 43, "frame_total": 60, "frame_active": 50, "pairs": 1,
                      "fit": "aspect", "border": [10, 20, 30]}
    path = tmp_path / "scene.json"
    path.write_text(json.dumps(scene))
    out = tmp_path / "out"
    run.main(["--scene", str(path), "--geometry", "ci", "--mode", "6", "--frames", "2", "--stamps", "16",
              "--out", str(out)])
    item = table.entry(**json.loads((out / "entry.json").read_text()))
    assert item == window_entry()
    writes = [line.split() for line in (out / "table.txt").read_text().splitlines()]
    assert writes[0] == ["0090", "0002"] and writes[-1] == ["009e", "0001"]
    regs = registers.scene_registers(scene)
    for k in range(2):
        src = ppm.read_ppm(str(out / ("src_%03d.ppm" % k)))
        assert src.shape == (50, 86, 3)
        assert np.array_equal(ppm.read_ppm(str(out / ("exp_%03d.ppm" % k))), pixel.scale_frame(src, item, 128, 72, regs))
        assert stamp.check(src, 5 + k, item, 128, 72, regs) == 0
    # the same entry as a file, and the refusals
    (tmp_path / "entry.json").write_text(json.dumps(item._asdict()))
    run.main(["--scene", os.path.join(CASES, "ci_mixed.json"), "--mode", "4", "--entry", str(tmp_path / "entry.json"),
              "--frames", "1", "--out", str(tmp_path / "file")])
    assert (tmp_path / "file" / "exp_000.ppm").read_bytes() == (out / "exp_000.ppm").read_bytes()
    (tmp_path / "bad.json").write_text(json.dumps(dict(item._asdict(), step_x=65535)))
    for arguments in (["--mode", "4"], ["--mode", "4", "--entry", str(tmp_path / "bad.json")],
                      ["--mode", "1", "--entry", str(tmp_path / "entry.json")]):
        with pytest.raises(SystemExit):
            run.main(["--scene", os.path.join(CASES, "ci_mixed.json"), "--out", str(tmp_path / "x")] + arguments)
