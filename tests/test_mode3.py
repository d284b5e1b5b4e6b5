import os

import numpy as np
import pytest

from model import classifier_bar, geometry, pixel, ppm, registers, run, scenes, stamp

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
SCENES = sorted(name for name in os.listdir(CASES) if name.endswith(".json"))

# output pixels 0 to 7 at step 10, in the model's nearest pixel and signed delta
EVEN_OFFSETS = [0, 0, 1, 2]
ODD_OFFSETS = [0, 1, 2, 2]
EVEN_DELTAS = [-3, 7, 1, -5]
ODD_DELTAS = [5, -1, -7, 3]
PHASES = [13, 7, 1, 11, 5, 15, 9, 3]


def test_geometry():
    assert geometry.source_size("full", 3) == (1600, 900)
    assert geometry.source_size("ci", 3) == (80, 45)
    assert geometry.STEPS[3] == 10
    # 5/8 of the panel in both directions
    for name in ("full", "ci"):
        panel_w, panel_h = geometry.panel_size(name)
        assert geometry.source_size(name, 3) == (panel_w * 5 // 8, panel_h * 5 // 8)


# group generator

@pytest.mark.parametrize("width", [2560, 128])
def test_lane_groups_step_10(width):
    groups = pixel.lane_groups(10, width)
    count = width // 4
    assert groups.offset.shape == (count, 4) and groups.delta.shape == (count, 4)
    for g in range(count):
        odd = g % 2
        assert list(groups.offset[g]) == (ODD_OFFSETS if odd else EVEN_OFFSETS), g
        assert list(groups.delta[g]) == (ODD_DELTAS if odd else EVEN_DELTAS), g
        assert list(groups.delta[g] & 15) == PHASES[4 * odd:4 * odd + 4], g
        assert groups.shift[g] == (0 if g == 0 else 2 if odd else 3), g
        assert groups.column[g] == 5 * g // 2, g
    # the last group reaches the last source column and no further
    assert groups.column[-1] + groups.offset[-1, -1] == width * 5 // 8 - 1


@pytest.mark.parametrize("step, shift", [(12, 3), (8, 2)])
def test_lane_groups_constant_offsets(step, shift):
    groups = pixel.lane_groups(step, 2560)
    assert np.all(groups.offset == groups.offset[0])
    assert np.all(groups.delta == groups.delta[0])
    assert groups.shift[0] == 0 and np.all(groups.shift[1:] == shift)


@pytest.mark.parametrize("step", [8, 10, 12])
def test_lane_groups_rebuild_phase(step):
    groups = pixel.lane_groups(step, 128)
    nearest, delta = pixel.phase(np.arange(128), step)
    assert np.array_equal((groups.column[:, None] + groups.offset).reshape(-1), nearest)
    assert np.array_equal(groups.delta.reshape(-1), delta)
    assert np.array_equal(np.cumsum(groups.shift), groups.column)
    # a group spans at most two columns of the five-column window per lane
    assert groups.offset.min() == 0 and groups.offset.max() <= 2
    with pytest.raises(ValueError):
        pixel.lane_groups(step, 126)


# edges and vertical pattern

def coded_source(width, height):
    # red and green hold the column, blue the row divided by four
    columns = np.arange(width)
    src = np.zeros((height, width, 3), dtype=np.uint8)
    src[..., 0] = columns & 255
    src[..., 1] = columns >> 8
    src[..., 2] = (np.arange(height) >> 2)[:, None]
    return src


def window_columns(M):
    return M[0, 2, :, 0] + 256 * M[0, 2, :, 1]


def test_edges_clamp_step_10():
    src = coded_source(1600, 900)
    nearest, delta = pixel.phase(np.array([0, 1, 2558, 2559]), 10)
    assert list(nearest) == [0, 0, 1599, 1599] and list(delta) == [-3, 7, -7, 3]

    M, u, v = pixel.canonical_windows(src, np.array([0]), np.array([0]), 10)
    assert u[0] == 3 and v[0] == 3
    # mirrored at the left edge, so E and F both read column 0
    assert list(window_columns(M)) == [2, 1, 0, 0, 0]

    M, u, v = pixel.canonical_windows(src, np.array([2559]), np.array([1439]), 10)
    assert u[0] == 3 and v[0] == 3
    assert list(window_columns(M)) == [1597, 1598, 1599, 1599, 1599]
    # rows 897 to 899, then 899 twice
    assert list(M[0, :, 2, 2]) == [897 >> 2, 898 >> 2, 899 >> 2, 899 >> 2, 899 >> 2]

    nearest, delta = pixel.phase(np.array([0, 1439]), 10)
    assert list(nearest) == [0, 899] and list(delta) == [-3, 3]


@pytest.mark.parametrize("panel, source", [(2560, 1600), (1440, 900), (128, 80), (72, 45)])
def test_nearest_within_source(panel, source):
    nearest, delta = pixel.phase(np.arange(panel), 10)
    assert nearest.min() == 0 and nearest.max() == source - 1
    assert set(np.unique(delta & 15)) == set(PHASES)


def test_vertical_pattern():
    y = np.arange(1440)
    # the source position (10 y - 3) / 16 rounded down advances 1, 1, 0, 1, 0, 1, 1, 0 from line 1
    floor_advance = np.diff(pixel.source_position(y, 10) >> 16)
    assert np.array_equal(floor_advance, np.resize([1, 1, 0, 1, 0, 1, 1, 0], 1439))
    # the nearest row follows the same cycle four lines later
    nearest, _ = pixel.phase(y, 10)
    advance = np.diff(nearest)
    assert np.array_equal(advance, np.resize([0, 1, 1, 0, 1, 1, 0, 1], 1439))
    assert np.array_equal(advance[:-4], floor_advance[4:])
    assert nearest[-1] == 899


# partial tile rows

@pytest.mark.parametrize("height, rows, last", [(900, 113, 4), (45, 6, 5)])
def test_last_tile_row(height, rows, last):
    heights = pixel.tile_heights(height)
    assert len(heights) == rows and heights[-1] == last and np.all(heights[:-1] == 8)
    mid_limit = (12 * last) >> 3
    texture_limit = (20 * last) >> 3
    assert (mid_limit, texture_limit) == {4: (6, 10), 5: (7, 12)}[last]

    # the mid-pair and texture limits of the last row, each with the other rule out of the way
    n_mid = np.full((rows, 2), 128)
    n_texture = np.full((rows, 2), 64)
    n_mid[-1] = [mid_limit, mid_limit + 1]
    n_mid[-2] = [mid_limit + 1, 12]
    line_art, _ = pixel.classify_counts(n_mid, n_texture, height, 12, 20)
    assert list(line_art[-1]) == [1, 0] and list(line_art[-2]) == [1, 1]
    n_mid = np.full((rows, 2), 128)
    n_texture[-1] = [texture_limit, texture_limit + 1]
    line_art, _ = pixel.classify_counts(n_mid, n_texture, height, 12, 20)
    assert list(line_art[-1]) == [1, 0]


@pytest.mark.parametrize("width, height", [(1600, 900), (80, 45)])
def test_last_tile_row_counts(width, height):
    # a checkerboard of step 2: every pair is a mid pair and every pixel a texture pixel
    src = np.full((height, width, 3), 100, dtype=np.uint8)
    src[(np.indices((height, width)).sum(axis=0) % 2) == 1] = 102
    last = height % 8
    n_mid = pixel.tile_mid_counts(src, 0, 64)
    n_texture = pixel.tile_texture_counts(src, 64)
    assert n_mid.shape == n_texture.shape == ((height + 7) // 8, width // 8)
    # the first line and column of the frame have no vertical pair and no texture pixel
    assert n_mid[0, 1] == 120 and n_mid[1, 1] == 128 and n_mid[-1, 1] == 16 * last
    assert n_texture[0, 1] == 56 and n_texture[1, 1] == 64 and n_texture[-1, 1] == 8 * last
    # the scaled limits give the last row the class of the full rows on either side of the limit
    for limit, expected in ((64, 1), (63, 0)):
        line_art, _ = pixel.classify(src, 0, 64, 0, limit)
        assert np.all(line_art[1:, 1:] == expected), limit


# frame generator at both mode-3 sizes

def last_row_truth(kind):
    # class of each last-row tile from the real lines only, -1 where the tile is mixed
    height, width = kind.shape
    rows = kind[8 * ((height - 1) // 8):].reshape(-1, width // 8, 8).transpose(1, 0, 2).reshape(width // 8, -1)
    pure = rows.min(axis=1) == rows.max(axis=1)
    line_art = np.where(rows[:, 0] == scenes.LINE_ART, 1, 0)
    return np.where(pure, line_art, -1)


@pytest.mark.parametrize("name", SCENES)
@pytest.mark.parametrize("width, height", [(1600, 900), (80, 45)])
def test_scene_renders(name, width, height):
    scene = scenes.load_scene(os.path.join(CASES, name))
    rendered = scenes.render(scene, width, height)
    frames = [rendered.frame(k) for k in range(max(2, rendered.frame_count()))]
    assert all(frame.shape == (height, width, 3) and frame.dtype == np.uint8 for frame in frames)
    assert all(not np.array_equal(a, b) for a, b in zip(frames, frames[1:]))
    assert rendered.kind.shape == (height, width)
    truth, evaluated = scenes.tile_truth(rendered.kind)
    assert truth.shape == ((height + 7) // 8, width // 8)
    assert np.array_equal(truth[-1], last_row_truth(rendered.kind))
    assert np.array_equal(evaluated[-1], classifier_bar.last_row_scored(rendered.kind))


# ground truth of the last tile row

def scored_by_pixels(kind):
    height, width = kind.shape
    scored = np.zeros(((height + 7) // 8, width // 8), dtype=bool)
    for ty in range(scored.shape[0]):
        for tx in range(scored.shape[1]):
            box = kind[max(0, 8 * ty - 8):8 * ty + 16, max(0, 8 * tx - 8):8 * tx + 16]
            scored[ty, tx] = box.min() == box.max()
    return scored


def test_last_row_scored_only_away_from_borders():
    kind = np.zeros((900, 48), dtype=np.uint8)
    # a border inside the last row, between lines 897 and 898, under tiles 0 and 1
    kind[898:, :16] = scenes.NATURAL
    truth, evaluated = scenes.tile_truth(kind)
    assert list(truth[-1]) == [-1, -1, 1, 1, 1, 1]
    assert list(evaluated[-1]) == [False, False, False, True, True, True]
    assert evaluated[-2, 3] and not evaluated[-2, 2]

    # a border on the first line of the last row
    kind = np.zeros((900, 48), dtype=np.uint8)
    kind[896:] = scenes.NATURAL
    truth, evaluated = scenes.tile_truth(kind)
    assert np.all(truth[-1] == 0) and np.all(truth[-2] == 1)
    assert not evaluated[-2:].any() and evaluated[-3].all()

    # a natural block of three by two tiles in the corner
    kind = np.zeros((900, 48), dtype=np.uint8)
    kind[888:, :24] = scenes.NATURAL
    truth, evaluated = scenes.tile_truth(kind)
    assert list(evaluated[-1]) == [True, True, False, False, True, True]
    assert list(truth[-1, :2]) == [0, 0]
    assert np.array_equal(evaluated[-1], classifier_bar.last_row_scored(kind))


@pytest.mark.parametrize("height", [900, 45, 36])
def test_scored_tiles_match_pixel_boxes(height):
    rng = np.random.default_rng(height)
    for _ in range(20):
        kind = np.zeros((height, 96), dtype=np.uint8)
        for _ in range(4):
            x0, y0 = rng.integers(0, 96), rng.integers(max(0, height - 40), height)
            kind[y0:y0 + rng.integers(1, 30), x0:x0 + rng.integers(1, 40)] = rng.integers(0, 2)
        _, evaluated = scenes.tile_truth(kind)
        expected = scored_by_pixels(kind)
        assert np.array_equal(evaluated, expected)
        assert np.array_equal(classifier_bar.last_row_scored(kind), expected[-1])


def test_bar_refuses_a_wrong_last_row(monkeypatch):
    scene = scenes.load_scene(os.path.join(CASES, "ci_mixed.json"))
    classifier_bar.evaluate(scene, "ci", 3)
    truth_of = scenes.tile_truth
    # padding the region map with line art instead of its last line
    monkeypatch.setattr(scenes, "tile_truth", lambda kind: truth_of(
        np.pad(kind, ((0, 8 - kind.shape[0] % 8), (0, 0)), constant_values=scenes.LINE_ART)))
    with pytest.raises(ValueError):
        classifier_bar.evaluate(scene, "ci", 3)


# model command and classifier bar

def test_run_command_ci(tmp_path):
    out = tmp_path / "out"
    name = os.path.join(CASES, "ci_mixed.json")
    run.main(["--scene", name, "--geometry", "ci", "--mode", "3", "--frames", "2", "--out", str(out)])
    regs = registers.scene_registers(scenes.load_scene(name))
    frames = [ppm.read_ppm(str(out / ("src_%03d.ppm" % k))) for k in range(2)]
    assert frames[0].shape == (45, 80, 3)
    assert not np.array_equal(frames[0], frames[1])
    for k in range(2):
        expected = ppm.read_ppm(str(out / ("exp_%03d.ppm" % k)))
        assert expected.shape == (72, 128, 3)
        assert np.array_equal(expected, pixel.scale_frame(frames[k], 10, 128, 72, regs))
        line_art, _ = run.read_map(str(out / ("map_%03d.txt" % k)))
        assert line_art.shape == (6, 10)


def test_run_command_full(tmp_path):
    out = tmp_path / "out"
    name = os.path.join(CASES, "text_sizes.json")
    run.main(["--scene", name, "--geometry", "full", "--mode", "3", "--frames", "1", "--no-paths",
              "--out", str(out)])
    src = ppm.read_ppm(str(out / "src_000.ppm"))
    assert src.shape == (900, 1600, 3)
    line_art, weight = run.read_map(str(out / "map_000.txt"))
    assert line_art.shape == (113, 200)
    regs = registers.scene_registers(scenes.load_scene(name))
    assert np.array_equal((line_art, weight), pixel.classify(src, regs["CLS_FLAT"], regs["CLS_EDGE"],
                                                            regs["CLS_MID_MAX"], regs["CLS_TEXTURE_MAX"]))
    expected = ppm.read_ppm(str(out / "exp_000.ppm"))
    assert expected.shape == (1440, 2560, 3)
    # corners and a band of lines through the last tile row against the window path alone
    xs = np.r_[0:8, 2552:2560]
    ys = np.r_[0:8, 1424:1440]
    patch = stamp.region(src, (line_art, weight), 10, regs, xs, ys)
    assert np.array_equal(expected[np.ix_(ys, xs)], patch)


def test_integer_arithmetic():
    rng = np.random.default_rng(10)
    src = rng.integers(0, 256, (45, 80, 3), dtype=np.uint8)
    xs, ys = np.meshgrid(np.arange(128), np.arange(72))
    M, u, v = pixel.canonical_windows(src, xs, ys, 10)
    line_art, weight = pixel.classify(src, 2, 64, 12)
    arrays = (M, u, v, pixel.interp_pixels(M, u, v), pixel.rule_pixels(M, u, v, 48), line_art, weight,
              pixel.blend_weights(weight, xs, ys, 10, 80, 45), *pixel.lane_groups(10, 128))
    assert all(np.issubdtype(np.asarray(a).dtype, np.integer) for a in arrays)
    # u and v take every odd value from 1 to 7 and nothing else
    assert set(np.unique(u)) == set(np.unique(v)) == {1, 3, 5, 7}


def test_stamp_rectangle_mode_3():
    scene = scenes.load_scene(os.path.join(CASES, "ci_mixed.json"))
    src = scenes.render(scene, 80, 45).frame(1)
    regs = registers.scene_registers(scene)
    for number in (0, 1, 0x5A5A, 0xFFFF):
        assert stamp.check(src, number, 10, 128, 72, regs) == 0
    px, py, pw, ph = stamp.output_rectangle(80, 45, 10, 128, 72)
    xs, ys = np.arange(px, px + pw), np.arange(py, py + ph)

    def patch(number):
        numbered = stamp.stamped(src, number)
        return stamp.region(numbered, stamp.classify_frame(numbered, regs), 10, regs, xs, ys)

    zero = patch(0)
    for bit in range(stamp.BITS):
        assert not np.array_equal(patch(1 << bit), zero), bit


def test_classifier_bar_modes(capsys):
    assert classifier_bar.main(["--geometry", "ci", "--cases", CASES]) == 0
    out = capsys.readouterr().out
    assert all("tuning ci mode %d" % mode in out for mode in (1, 2, 3)) and "80x45" in out
    assert classifier_bar.main(["--geometry", "ci", "--mode", "3", "--cases", CASES]) == 0
    out = capsys.readouterr().out
    assert "tuning ci mode 3" in out and "mode 1" not in out and "96x54" not in out


def test_classifier_hmi_scenes_mode_3():
    hmi = [scenes.load_scene(os.path.join(CASES, "hmi_panel.json"))]
    hmi += [scene for scene in classifier_bar.held_out_scenes(CASES) if scene["name"].startswith("hmi_panel/")]
    for scene in hmi:
        evaluated, agree, counts, _ = classifier_bar.evaluate(scene, "full", 3)
        assert agree >= classifier_bar.BAR * evaluated, scene["name"]
        assert counts["last"] > 0


def test_last_row_of_camera_wall():
    # natural tiles, line art and a border within the last four lines all reach the bar at 1600x900
    rendered = scenes.render(scenes.load_scene(os.path.join(CASES, "camera_wall.json")), 1600, 900)
    truth, evaluated = scenes.tile_truth(rendered.kind)
    assert {0, 1, -1} <= set(truth[-1].tolist())
    assert evaluated[-1][truth[-1] == 0].any() and evaluated[-1][truth[-1] == 1].any()
    assert not evaluated[-1][truth[-1] == -1].any()
    # the photograph that ends on line 897 leaves mixed tiles in the last row only
    assert np.all(truth[-2, 104:160] == 0) and np.all(truth[-1, 104:160] == -1)
