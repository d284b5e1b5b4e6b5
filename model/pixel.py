import collections

import numpy as np

BACK_PAIRS = (
    ((1, 1), (2, 2)), ((2, 2), (3, 3)), ((3, 3), (4, 4)),
    ((1, 2), (2, 3)), ((2, 3), (3, 4)),
    ((2, 1), (3, 2)), ((3, 2), (4, 3)),
)
FORWARD_PAIRS = (
    ((1, 4), (2, 3)), ((2, 3), (3, 2)), ((3, 2), (4, 1)),
    ((1, 3), (2, 2)), ((2, 2), (3, 1)),
    ((2, 4), (3, 3)), ((3, 3), (4, 2)),
)

CHANNEL_WEIGHTS = np.array([1, 2, 1], dtype=np.int32)

CONTROL_OUTPUT_ENABLE = 1 << 0
CONTROL_OSD_ENABLE = 1 << 1
CONTROL_COLOR_BYPASS = 1 << 2
CONTROL_FORCE_BLACK = 1 << 3
CONTROL_PANEL_POWER = 1 << 4

REGISTER_DEFAULTS = {
    "CONTROL": 0x0011,
    "RULE_THRESHOLD": 48,
    "CLS_FLAT": 2,
    "CLS_EDGE": 64,
    "CLS_MID_MAX": 12,
    "CLS_TEXTURE_MAX": 20,
    "BLEND_MODE": 0,
    "OSD_X": 0,
    "OSD_Y": 0,
    "OSD_COLS": 0,
    "OSD_ROWS": 0,
    "OSD_FG_RG": 0,
    "OSD_FG_B_BG_R": 0,
    "OSD_BG_GB": 0,
    "OSD_BG_ENABLE": 0,
}

CHAR_SIZE = 2048
FONT_SIZE = 4096
LUT_SIZE = 256


def default_registers():
    regs = dict(REGISTER_DEFAULTS)
    regs["CHAR"] = np.zeros(CHAR_SIZE, dtype=np.int32)
    regs["FONT"] = np.zeros(FONT_SIZE, dtype=np.int32)
    regs["LUT"] = np.tile(np.arange(LUT_SIZE, dtype=np.int32), (3, 1))
    return regs


def complete_registers(regs):
    full = default_registers()
    if regs:
        full.update(regs)
    full["CHAR"] = np.asarray(full["CHAR"], dtype=np.int32).reshape(CHAR_SIZE) & 0xFF
    full["FONT"] = np.asarray(full["FONT"], dtype=np.int32).reshape(FONT_SIZE) & 0xFF
    full["LUT"] = np.asarray(full["LUT"], dtype=np.int32).reshape(3, LUT_SIZE) & 0xFF
    return full


# phase arithmetic

ONE = 65536
TILE_OFFSET = 262144
Mapping = collections.namedtuple("Mapping", "step_x step_y left top width height border")


def fixed_step(step):
    # release 1.2 steps are sixteenths (8, 10, 12), every other step is in 1/65536
    step = int(step)
    return step << 12 if 0 < step < 16 else step


def mapping(step, panel_w=None, panel_h=None):
    if isinstance(step, Mapping):
        return step
    if has_window(step):
        fields = step if isinstance(step, dict) else step._asdict()
        return Mapping(int(fields["step_x"]), int(fields["step_y"]), int(fields["left"]), int(fields["top"]),
                       int(fields["width"]), int(fields["height"]), tuple(int(c) for c in fields["border"]))
    step = fixed_step(step)
    return Mapping(step, step, 0, 0, panel_w, panel_h, (0, 0, 0))


def has_window(step):
    return isinstance(step, (Mapping, dict)) or hasattr(step, "_asdict")


def _axis_steps(step):
    if has_window(step):
        window = mapping(step)
        return (window.step_x, window.left), (window.step_y, window.top)
    step = fixed_step(step)
    return (step, 0), (step, 0)


def accumulator(coordinate, step, origin=0):
    coordinate = np.asarray(coordinate, dtype=np.int64)
    step = fixed_step(step)
    return step * (coordinate - origin) + (step >> 1)


def source_position(coordinate, step, origin=0):
    return accumulator(coordinate, step, origin) - ONE // 2


def phase(coordinate, step, origin=0):
    q = accumulator(coordinate, step, origin)
    return q >> 16, ((q >> 12) & 15) - 8


LANES = 4
LaneGroups = collections.namedtuple("LaneGroups", "column shift offset delta mirror phase")


def lane_groups(step, width):
    # column and shift per group of four output pixels of the window, offset, mirror and phase per lane
    if width % LANES:
        raise ValueError("output width %d is not a multiple of %d" % (width, LANES))
    step = fixed_step(step)
    if not 0 < step < ONE:
        raise ValueError("step %d is not between 0 and 1" % step)
    nearest, delta = phase(np.arange(width).reshape(-1, LANES), step)
    column = nearest[:, 0]
    shift = np.diff(column, prepend=0)
    offset = nearest - column[:, None]
    return LaneGroups(column, shift, offset, delta, (delta < 0).astype(np.int64), np.abs(delta))


# window and canonical orientation

def _mirrored_indices(nearest, delta, size):
    sign = np.where(delta < 0, -1, 1)
    offsets = np.arange(5) - 2
    index = nearest[..., None] + sign[..., None] * offsets
    return np.clip(index, 0, size - 1)


def pack(src):
    src = np.asarray(src, dtype=np.int32)
    return (src[..., 0] << 16) | (src[..., 1] << 8) | src[..., 2]


def canonical_windows(src, xs, ys, step, packed=None):
    src = np.asarray(src)
    height, width = src.shape[:2]
    xs, ys = np.broadcast_arrays(np.asarray(xs), np.asarray(ys))
    xs = xs.reshape(-1)
    ys = ys.reshape(-1)
    (step_x, left), (step_y, top) = _axis_steps(step)
    nx, dx = phase(xs, step_x, left)
    ny, dy = phase(ys, step_y, top)
    columns = _mirrored_indices(nx, dx, width)
    rows = _mirrored_indices(ny, dy, height)
    # gather packed 24-bit words, then split them into channels
    if packed is None:
        packed = pack(src)
    words = packed.reshape(-1)[rows[:, :, None] * width + columns[:, None, :]]
    M = np.stack([words >> 16, (words >> 8) & 255, words & 255], axis=-1)
    return M, np.abs(dx).astype(np.int32), np.abs(dy).astype(np.int32)


# color distance and luma

def luma(pixels):
    pixels = np.asarray(pixels, dtype=np.int32)
    return pixels[..., 0] + 2 * pixels[..., 1] + pixels[..., 2]


def distance(p, q):
    diff = np.abs(np.asarray(p, dtype=np.int32) - np.asarray(q, dtype=np.int32))
    return diff[..., 0] + 2 * diff[..., 1] + diff[..., 2]


# directional interpolator

def _gradient_sums(Y):
    gb = np.zeros(Y.shape[0], dtype=np.int32)
    gf = np.zeros(Y.shape[0], dtype=np.int32)
    for (a, b), (c, d) in BACK_PAIRS:
        gb += np.abs(Y[:, a, b] - Y[:, c, d])
    for (a, b), (c, d) in FORWARD_PAIRS:
        gf += np.abs(Y[:, a, b] - Y[:, c, d])
    return gb, gf


def interp_weights(M, u, v):
    M = np.asarray(M, dtype=np.int32)
    u = np.asarray(u, dtype=np.int32)
    v = np.asarray(v, dtype=np.int32)
    gb, gf = _gradient_sums(luma(M))
    along_ei = 2 * gb < gf
    along_fh = ~along_ei & (2 * gf < gb)
    u_major = u >= v

    wE = (16 - u) * (16 - v)
    wF = u * (16 - v)
    wH = (16 - u) * v
    wI = u * v

    wE = np.where(along_fh, 16 * (16 - u - v), wE)
    wF = np.where(along_fh, 16 * u, wF)
    wH = np.where(along_fh, 16 * v, wH)
    wI = np.where(along_fh, 0, wI)

    wE = np.where(along_ei, np.where(u_major, 16 * (16 - u), 16 * (16 - v)), wE)
    wF = np.where(along_ei, np.where(u_major, 16 * (u - v), 0), wF)
    wH = np.where(along_ei, np.where(u_major, 0, 16 * (v - u)), wH)
    wI = np.where(along_ei, np.where(u_major, 16 * v, 16 * u), wI)
    return wE, wF, wH, wI


def interp_pixels(M, u, v):
    M = np.asarray(M, dtype=np.int32)
    wE, wF, wH, wI = interp_weights(M, u, v)
    total = (wE[:, None] * M[:, 2, 2] + wF[:, None] * M[:, 2, 3]
             + wH[:, None] * M[:, 3, 2] + wI[:, None] * M[:, 3, 3] + 128)
    return total >> 8


# line-art rule network

def rule_decisions(M, u, v, T):
    M = np.asarray(M, dtype=np.int32)
    u = np.asarray(u, dtype=np.int32)
    v = np.asarray(v, dtype=np.int32)
    # channel planes of each window position, contiguous over the pixels
    planes = np.ascontiguousarray(M.transpose(1, 2, 3, 0))

    def d(a, b):
        p, q = planes[a], planes[b]
        return np.abs(p[0] - q[0]) + 2 * np.abs(p[1] - q[1]) + np.abs(p[2] - q[2])

    def s(a, b):
        return d(a, b) <= T

    E, F, H, I = (2, 2), (2, 3), (3, 2), (3, 3)
    wd_ei = d(E, I)
    for a, b in BACK_PAIRS:
        wd_ei = wd_ei + d(a, b)
    wd_fh = d(F, H)
    for a, b in FORWARD_PAIRS:
        wd_fh = wd_fh + d(a, b)

    no_corner = s(E, F) | s(E, H) | ~s(F, H)
    square = s(E, (2, 1)) & s(E, (1, 2)) & s(F, (1, 3)) & s(H, (3, 1))
    no_diagonal = wd_fh >= wd_ei

    rule = np.full(M.shape[0], 4, dtype=np.int32)
    rule = np.where(no_diagonal, 3, rule)
    rule = np.where(square, 2, rule)
    rule = np.where(no_corner, 1, rule)

    hz = s(H, (3, 1)) & s(F, (2, 4))
    vt = s(F, (1, 3)) & s(H, (4, 2))
    shallow = hz & ~vt
    steep = vt & ~hz
    slope = np.where(shallow, 1, np.where(steep, 2, 0)).astype(np.int32)
    f = np.where(shallow, u + 2 * v - 12, np.where(steep, 2 * u + v - 12, u + v - 8))
    t = np.clip(f + 2, 0, 4).astype(np.int32)
    return rule, slope, t


def rule_pixels(M, u, v, T):
    M = np.asarray(M, dtype=np.int32)
    u = np.asarray(u, dtype=np.int32)
    v = np.asarray(v, dtype=np.int32)
    rule, _, t = rule_decisions(M, u, v, T)
    E = M[:, 2, 2]
    S = np.where((u >= v)[:, None], M[:, 2, 3], M[:, 3, 2])
    cut = (E * (4 - t[:, None]) + S * t[:, None] + 2) >> 2
    return np.where((rule == 4)[:, None], cut, E)


# tile classifier

def tile_grid(width, height):
    if width % 2:
        raise ValueError("source width %d is not even" % width)
    return (width + 7) // 8, (height + 7) // 8


def _tile_sums(counts, width, height):
    tile_columns, tile_rows = tile_grid(width, height)
    padded = np.zeros((tile_rows * 8, tile_columns * 8), dtype=np.int32)
    padded[:height, :width] = counts
    return padded.reshape(tile_rows, 8, tile_columns, 8).sum(axis=(1, 3))


def tile_mid_counts(src, cls_flat, cls_edge):
    src = np.asarray(src, dtype=np.int32)
    height, width = src.shape[:2]
    mid = np.zeros((height, width), dtype=np.int32)

    horizontal = distance(src[:, :-1], src[:, 1:])
    mid[:, :-1] += (horizontal > cls_flat) & (horizontal < cls_edge)

    vertical = distance(src[:-1], src[1:])
    mid[1:] += (vertical > cls_flat) & (vertical < cls_edge)

    return _tile_sums(mid, width, height)


def tile_texture_counts(src, cls_edge):
    # cross difference of luma over each 2x2 block, counted at its lower right pixel
    lum = luma(src)
    height, width = lum.shape
    cross = np.abs(lum[1:, 1:] - lum[1:, :-1] - lum[:-1, 1:] + lum[:-1, :-1])
    texture = np.zeros((height, width), dtype=np.int32)
    texture[1:, 1:] = (cross > 0) & (cross < cls_edge)
    return _tile_sums(texture, width, height)


def tile_heights(height):
    tile_rows = (height + 7) // 8
    heights = np.full(tile_rows, 8, dtype=np.int32)
    heights[-1] = height - 8 * (tile_rows - 1)
    return heights


def tile_widths(width):
    return tile_heights(width)


def classify_counts(n_mid, n_texture, height, cls_mid_max, cls_texture_max, width=None):
    n_mid = np.asarray(n_mid)
    heights = tile_heights(height)[:, None]
    widths = 8 if width is None else tile_widths(width)[None, :]
    pixels = heights * widths
    by_mid = n_mid <= (int(cls_mid_max) * pixels) >> 6
    by_texture = n_texture <= (int(cls_texture_max) * pixels) >> 6
    line_art = by_mid | by_texture
    evidence = np.where(by_mid, n_mid, n_texture)
    weight = np.where(line_art, 255 - np.minimum(255, 8 * evidence), 0)
    return line_art.astype(np.int32), weight.astype(np.int32)


def classify(src, cls_flat, cls_edge, cls_mid_max, cls_texture_max=REGISTER_DEFAULTS["CLS_TEXTURE_MAX"]):
    n_mid = tile_mid_counts(src, int(cls_flat) & 0xFF, int(cls_edge) & 0x3FF)
    n_texture = tile_texture_counts(src, int(cls_edge) & 0x3FF)
    height, width = np.asarray(src).shape[:2]
    return classify_counts(n_mid, n_texture, height, int(cls_mid_max) & 0x7F, int(cls_texture_max) & 0x7F, width)


# blend weights

def _tile_axis(coordinate, step, count, origin=0):
    t = accumulator(coordinate, step, origin) - TILE_OFFSET
    t0 = t >> 19
    frac = (t >> 15) & 15
    a = np.clip(t0, 0, count - 1)
    b = np.clip(t0 + 1, 0, count - 1)
    return a, b, frac


def blend_weights(weight_map, xs, ys, step, Ws, Hs):
    weight_map = np.asarray(weight_map, dtype=np.int32)
    tile_columns, tile_rows = tile_grid(Ws, Hs)
    if weight_map.shape != (tile_rows, tile_columns):
        raise ValueError("weight map shape %s does not match %dx%d" % (weight_map.shape, Ws, Hs))
    xs, ys = np.broadcast_arrays(np.asarray(xs), np.asarray(ys))
    (step_x, left), (step_y, top) = _axis_steps(step)
    xa, xb, fx = _tile_axis(xs, step_x, tile_columns, left)
    ya, yb, fy = _tile_axis(ys, step_y, tile_rows, top)
    top_row = weight_map[ya, xa] * (16 - fx) + weight_map[ya, xb] * fx
    bottom_row = weight_map[yb, xa] * (16 - fx) + weight_map[yb, xb] * fx
    return ((top_row * (16 - fy) + bottom_row * fy + 128) >> 8).astype(np.int32)


# blender, color tables and OSD

def blend_pixels(R, P, w, blend_mode=0):
    w = np.asarray(w, dtype=np.int32)
    wl = w + (w >> 7)
    if blend_mode == 1:
        wl = np.zeros_like(wl)
    elif blend_mode == 2:
        wl = np.full_like(wl, 256)
    wl = wl[..., None]
    return (wl * np.asarray(R, dtype=np.int32) + (256 - wl) * np.asarray(P, dtype=np.int32) + 128) >> 8


def osd_colors(regs):
    fg_rg = int(regs["OSD_FG_RG"]) & 0xFFFF
    fg_b_bg_r = int(regs["OSD_FG_B_BG_R"]) & 0xFFFF
    bg_gb = int(regs["OSD_BG_GB"]) & 0xFFFF
    foreground = np.array([fg_rg >> 8, fg_rg & 0xFF, fg_b_bg_r >> 8], dtype=np.int32)
    background = np.array([fg_b_bg_r & 0xFF, bg_gb >> 8, bg_gb & 0xFF], dtype=np.int32)
    return foreground, background


def osd_overlay(frame, xs, ys, regs):
    origin_x = int(regs["OSD_X"]) & 0xFFFC
    origin_y = int(regs["OSD_Y"]) & 0xFFFF
    columns = int(regs["OSD_COLS"]) & 0xFFFF
    rows = int(regs["OSD_ROWS"]) & 0xFFFF
    rel_x = np.asarray(xs, dtype=np.int64) - origin_x
    rel_y = np.asarray(ys, dtype=np.int64) - origin_y
    col = rel_x >> 4
    row = rel_y >> 5
    inside = (rel_x >= 0) & (rel_y >= 0) & (col < columns) & (row < rows)
    if not inside.any():
        return frame
    col = np.where(inside, col, 0)
    row = np.where(inside, row, 0)
    code = regs["CHAR"][(row * 64 + col) & (CHAR_SIZE - 1)]
    bits = regs["FONT"][(code * 16 + ((rel_y >> 1) & 15)) & (FONT_SIZE - 1)]
    on = ((bits >> (7 - ((rel_x >> 1) & 7))) & 1).astype(bool) & inside
    foreground, background = osd_colors(regs)
    frame = np.where(on[..., None], foreground, frame)
    if int(regs["OSD_BG_ENABLE"]) & 1:
        frame = np.where((inside & ~on)[..., None], background, frame)
    return frame


def output_color(out, regs):
    if int(regs["CONTROL"]) & CONTROL_COLOR_BYPASS:
        return out
    lut = regs["LUT"]
    return np.stack([lut[c][out[..., c]] for c in range(3)], axis=-1)


# whole frame

def window_span(window, panel_w, panel_h):
    x0 = min(max(window.left, 0), panel_w)
    y0 = min(max(window.top, 0), panel_h)
    x1 = min(max(window.left + window.width, x0), panel_w)
    y1 = min(max(window.top + window.height, y0), panel_h)
    return x0, y0, x1, y1


def scale_frame(src, mode_step, panel_w, panel_h, regs, tile_map=None, paths=False):
    regs = complete_registers(regs)
    control = int(regs["CONTROL"])
    black = src is None or bool(control & CONTROL_FORCE_BLACK)
    window = mapping(mode_step, panel_w, panel_h)
    frame = np.zeros((panel_h, panel_w, 3), dtype=np.uint8)
    interp_frame = rule_frame = weight_frame = None

    if src is not None:
        src = np.asarray(src, dtype=np.uint8)
        source_h, source_w = src.shape[:2]
        if tile_map is None:
            tile_map = classify(src, regs["CLS_FLAT"], regs["CLS_EDGE"], regs["CLS_MID_MAX"],
                                regs["CLS_TEXTURE_MAX"])
        weight_map = np.asarray(tile_map[1], dtype=np.int32)
        threshold = int(regs["RULE_THRESHOLD"]) & 0x3FF
        blend_mode = int(regs["BLEND_MODE"])
        border = np.array(window.border, dtype=np.int32)
        x0, y0, x1, y1 = window_span(window, panel_w, panel_h)
        if not black:
            frame[:] = output_color(border[None, None, :], regs)
        if paths:
            interp_frame = np.zeros_like(frame)
            rule_frame = np.zeros_like(frame)
            interp_frame[:] = border
            rule_frame[:] = border
            weight_frame = np.zeros((panel_h, panel_w), dtype=np.int32)

        packed = pack(src)
        block = max(1, 65536 // max(1, x1 - x0))
        xs_line = np.arange(x0, x1)
        for row0 in range(y0, y1, block):
            row1 = min(y1, row0 + block)
            ys = np.arange(row0, row1)[:, None]
            xs = xs_line[None, :]
            M, u, v = canonical_windows(src, xs, ys, window, packed)
            P = interp_pixels(M, u, v)
            R = rule_pixels(M, u, v, threshold)
            w = blend_weights(weight_map, xs, ys, window, source_w, source_h).reshape(-1)
            out = blend_pixels(R, P, w, blend_mode)
            out = output_color(out, regs)
            shape = (row1 - row0, x1 - x0, 3)
            if not black:
                frame[row0:row1, x0:x1] = out.reshape(shape)
            if paths:
                interp_frame[row0:row1, x0:x1] = P.reshape(shape)
                rule_frame[row0:row1, x0:x1] = R.reshape(shape)
                weight_frame[row0:row1, x0:x1] = w.reshape(shape[:2])

    if control & CONTROL_OSD_ENABLE:
        ys, xs = np.mgrid[0:panel_h, 0:panel_w]
        frame = osd_overlay(frame, xs, ys, regs).astype(np.uint8)

    if paths:
        return frame, {"interp": interp_frame, "rule": rule_frame, "weight": weight_frame,
                       "tile_map": tile_map}
    return frame
