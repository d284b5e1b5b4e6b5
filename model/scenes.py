import json

import numpy as np

from . import font

LINE_ART = 0
NATURAL = 1

WORDS = (
    "the frame line tile panel source clock data value input output status alarm pump valve "
    "pressure flow level tank motor speed sensor report total error ready open close start stop "
    "manual auto mode limit high low set point trend time date file edit view help window tools "
    "format insert table chart sheet cell sum average north south east west unit batch order "
    "quality return supply feed drain heater cooler filter station breaker feeder voltage current "
    "power energy phase bus main spare reserve check test run hold reset enable disable local remote"
).split()


class Canvas:
    def __init__(self, width, height, color=(0, 0, 0)):
        self.width = width
        self.height = height
        self.image = np.empty((height, width, 3), dtype=np.float64)
        self.image[:] = color
        self.kind = np.zeros((height, width), dtype=np.uint8)

    def clip_box(self, box):
        x0, y0, x1, y1 = (int(round(value)) for value in box)
        return (max(0, x0), max(0, y0), min(self.width, x1), min(self.height, y1))

    def mark(self, box, kind):
        x0, y0, x1, y1 = self.clip_box(box)
        if x1 > x0 and y1 > y0:
            self.kind[y0:y1, x0:x1] = kind

    def fill(self, box, color):
        x0, y0, x1, y1 = self.clip_box(box)
        if x1 > x0 and y1 > y0:
            self.image[y0:y1, x0:x1] = color

    def paste(self, x0, y0, pixels):
        height, width = pixels.shape[:2]
        cx0, cy0, cx1, cy1 = self.clip_box((x0, y0, x0 + width, y0 + height))
        if cx1 > cx0 and cy1 > cy0:
            self.image[cy0:cy1, cx0:cx1] = pixels[cy0 - y0:cy1 - y0, cx0 - x0:cx1 - x0]

    def blend(self, x0, y0, coverage, color):
        # coverage is (h, w) or (h, w, 3) for per-channel text
        height, width = coverage.shape[:2]
        cx0, cy0, cx1, cy1 = self.clip_box((x0, y0, x0 + width, y0 + height))
        if cx1 <= cx0 or cy1 <= cy0:
            return
        part = coverage[cy0 - y0:cy1 - y0, cx0 - x0:cx1 - x0]
        if part.ndim == 2:
            part = part[..., None]
        target = self.image[cy0:cy1, cx0:cx1]
        target[:] = target * (1.0 - part) + np.asarray(color, dtype=np.float64) * part

    def outline(self, box, color, width=1):
        x0, y0, x1, y1 = box
        self.fill((x0, y0, x1, y0 + width), color)
        self.fill((x0, y1 - width, x1, y1), color)
        self.fill((x0, y0, x0 + width, y1), color)
        self.fill((x1 - width, y0, x1, y1), color)

    def line(self, start, end, color, width=1.0, antialias=False):
        (xa, ya), (xb, yb) = start, end
        margin = width / 2.0 + 1.0
        x0 = int(np.floor(min(xa, xb) - margin))
        y0 = int(np.floor(min(ya, yb) - margin))
        x1 = int(np.ceil(max(xa, xb) + margin)) + 1
        y1 = int(np.ceil(max(ya, yb) + margin)) + 1
        ys, xs = np.mgrid[y0:y1, x0:x1].astype(np.float64)
        dx, dy = xb - xa, yb - ya
        length2 = dx * dx + dy * dy
        if length2 == 0:
            t = np.zeros_like(xs)
        else:
            t = np.clip(((xs - xa) * dx + (ys - ya) * dy) / length2, 0.0, 1.0)
        dist = np.hypot(xs - (xa + t * dx), ys - (ya + t * dy))
        if antialias:
            coverage = np.clip(width / 2.0 + 0.5 - dist, 0.0, 1.0)
        else:
            coverage = (dist <= max(0.5, width / 2.0)).astype(np.float64)
            if width <= 1.0:
                coverage = self._thin_line(xs, ys, start, end)
        self.blend(x0, y0, coverage, color)

    @staticmethod
    def _thin_line(xs, ys, start, end):
        (xa, ya), (xb, yb) = start, end
        steps = int(max(abs(xb - xa), abs(yb - ya))) + 1
        px = np.rint(np.linspace(xa, xb, steps)).astype(int)
        py = np.rint(np.linspace(ya, yb, steps)).astype(int)
        coverage = np.zeros(xs.shape)
        ox, oy = int(xs[0, 0]), int(ys[0, 0])
        coverage[py - oy, px - ox] = 1.0
        return coverage

    def circle(self, center, radius, color, width=1.0, antialias=False, filled=False):
        cx, cy = center
        margin = radius + width + 2
        x0, y0 = int(np.floor(cx - margin)), int(np.floor(cy - margin))
        x1, y1 = int(np.ceil(cx + margin)) + 1, int(np.ceil(cy + margin)) + 1
        ys, xs = np.mgrid[y0:y1, x0:x1].astype(np.float64)
        radial = np.hypot(xs - cx, ys - cy)
        dist = np.maximum(radial - radius, 0.0) if filled else np.abs(radial - radius)
        if antialias:
            coverage = np.clip(width / 2.0 + 0.5 - dist, 0.0, 1.0)
        else:
            coverage = (dist < max(0.5, width / 2.0)).astype(np.float64)
        self.blend(x0, y0, coverage, color)

    def text(self, x, y, text, color, scale=1.0, antialias=False, subpixel=False):
        coverage = text_coverage(text, scale, antialias, subpixel)
        self.blend(int(round(x)), int(round(y)), coverage, color)
        return coverage.shape[1]


def text_coverage(text, scale, antialias=False, subpixel=False):
    bitmap = font.text_bitmap(text).astype(np.float64)
    width = int(np.ceil(bitmap.shape[1] * scale))
    height = int(np.ceil(bitmap.shape[0] * scale))
    if scale == int(scale) and not antialias and not subpixel:
        return np.kron(bitmap, np.ones((int(scale), int(scale))))
    samples = 4
    offsets = (np.arange(samples) + 0.5) / samples

    def sample(shift):
        sy = ((np.arange(height)[:, None] + offsets[None, :]) / scale).reshape(-1)
        sx = ((np.arange(width)[:, None] + offsets[None, :] + shift) / scale).reshape(-1)
        iy = np.clip(np.floor(sy).astype(int), 0, bitmap.shape[0] - 1)
        ix = np.clip(np.floor(sx).astype(int), 0, bitmap.shape[1] - 1)
        inside = (sx >= 0) & (sx < bitmap.shape[1])
        values = bitmap[iy][:, ix] * inside[None, :]
        return values.reshape(height, samples, width, samples).mean(axis=(1, 3))

    if not antialias and not subpixel:
        return (sample(0.0) >= 0.5).astype(np.float64)
    if subpixel:
        # colour fringes of stripe RGB rendering, red subpixel on the left
        return np.stack([sample(-1.0 / 3.0), sample(0.0), sample(1.0 / 3.0)], axis=-1)
    return sample(0.0)


def value_noise(height, width, cell, rng):
    cell = max(1.5, float(cell))
    grid_h = int(np.ceil(height / cell)) + 2
    grid_w = int(np.ceil(width / cell)) + 2
    lattice = rng.uniform(-1.0, 1.0, (grid_h, grid_w))
    fy = np.arange(height) / cell
    fx = np.arange(width) / cell
    iy, ix = np.floor(fy).astype(int), np.floor(fx).astype(int)
    ty, tx = fy - iy, fx - ix
    ty = ty * ty * (3 - 2 * ty)
    tx = tx * tx * (3 - 2 * tx)
    top = lattice[iy][:, ix] * (1 - tx) + lattice[iy][:, ix + 1] * tx
    bottom = lattice[iy + 1][:, ix] * (1 - tx) + lattice[iy + 1][:, ix + 1] * tx
    return top * (1 - ty)[:, None] + bottom * ty[:, None]


def fractal_noise(height, width, base_cell, octaves, rng):
    total = np.zeros((height, width))
    amplitude = 1.0
    cell = base_cell
    for _ in range(octaves):
        total += amplitude * value_noise(height, width, cell, rng)
        amplitude *= 0.55
        cell /= 2.0
    return total


def synth_photo(width, height, rng, noise=2.5, style="landscape"):
    size = max(width, height)
    yy = (np.arange(height) / max(1, height - 1))[:, None] * np.ones((1, width))
    xx = np.ones((height, 1)) * (np.arange(width) / max(1, width - 1))[None, :]

    sky_top = rng.uniform([40, 80, 150], [110, 150, 230])
    sky_low = rng.uniform([150, 180, 200], [220, 225, 250])
    ground_near = rng.uniform([40, 50, 20], [110, 110, 60])
    ground_far = rng.uniform([80, 100, 50], [150, 160, 110])
    horizon = rng.uniform(0.3, 0.6) + 0.08 * value_noise(1, width, width / 3.0, rng)[0]

    if style == "indoor":
        sky_top = rng.uniform([120, 100, 80], [200, 180, 160])
        sky_low = rng.uniform([160, 140, 120], [230, 210, 190])
        ground_near = rng.uniform([60, 40, 30], [120, 90, 60])
        ground_far = rng.uniform([100, 80, 60], [160, 130, 100])

    above = yy < horizon[None, :]
    t_sky = np.clip(yy / np.maximum(horizon[None, :], 1e-3), 0, 1)[..., None]
    t_ground = np.clip((yy - horizon[None, :]) / np.maximum(1 - horizon[None, :], 1e-3), 0, 1)[..., None]
    image = np.where(above[..., None],
                     sky_top * (1 - t_sky) + sky_low * t_sky,
                     ground_far * (1 - t_ground) + ground_near * t_ground)

    # texture, weak in the sky and strong on the ground
    texture = fractal_noise(height, width, size / 4.0, 6, rng)
    detail = fractal_noise(height, width, max(2.0, size / 40.0), 3, rng)
    amplitude = np.where(above, 6.0, 28.0)
    image += (amplitude * texture + np.where(above, 1.5, 14.0) * detail)[..., None]
    tint = fractal_noise(height, width, size / 6.0, 3, rng)
    image += (tint[..., None] * np.array([8.0, -3.0, -6.0]))

    # soft-edged objects such as trees, rocks or buildings
    for _ in range(int(rng.integers(2, 6))):
        cx, cy = rng.uniform(0, width), rng.uniform(0.3, 1.0) * height
        rx, ry = rng.uniform(0.04, 0.18) * width, rng.uniform(0.05, 0.25) * height
        softness = rng.uniform(1.0, 3.0)
        radial = np.hypot((xx * (width - 1) - cx) / rx, (yy * (height - 1) - cy) / ry)
        edge = np.clip((1.0 - radial) * min(rx, ry) / softness, 0, 1)[..., None]
        color = rng.uniform([20, 30, 10], [140, 130, 90])
        shading = 18.0 * fractal_noise(height, width, max(3.0, min(rx, ry) / 2), 3, rng)[..., None]
        image = image * (1 - edge) + (color + shading) * edge

    vignette = 1.0 - 0.25 * ((xx - 0.5) ** 2 + (yy - 0.5) ** 2)
    image *= vignette[..., None]

    # sensor noise, stronger in the shadows
    luma = image.mean(axis=2, keepdims=True)
    sigma = noise * (0.7 + 0.6 * np.clip(1.0 - luma / 255.0, 0, 1))
    image += rng.normal(0.0, 1.0, image.shape) * sigma
    image += rng.normal(0.0, 0.6 * noise, (height, width, 1))
    return np.clip(np.rint(image), 0, 255)


def random_words(rng, count, capitalize=True):
    words = [WORDS[int(i)] for i in rng.integers(0, len(WORDS), count)]
    if capitalize and words:
        words[0] = words[0].capitalize()
    return words


def random_line(rng, characters, content="prose"):
    if content == "numbers":
        fields = []
        while len(" ".join(fields)) < characters:
            fields.append("%d.%02d" % (rng.integers(0, 9999), rng.integers(0, 100)))
        return " ".join(fields)[:characters]
    if content == "code":
        indent = "    " * int(rng.integers(0, 3))
        words = random_words(rng, 6, capitalize=False)
        forms = (
            "%s%s = %s(%s, %d);" % (indent, words[0], words[1], words[2], rng.integers(0, 256)),
            "%sif (%s > %d) {" % (indent, words[3], rng.integers(0, 100)),
            "%sreturn %s + %s;" % (indent, words[4], words[5]),
            "%s}" % indent,
            "%s# %s %s %s" % (indent, words[0], words[2], words[4]),
        )
        return forms[int(rng.integers(0, len(forms)))][:characters]
    words = random_words(rng, max(1, characters // 3))
    line = " ".join(words)
    if rng.random() < 0.3:
        line = line.replace(words[-1], "%d" % rng.integers(0, 10000))
    return line[:max(1, int(characters * rng.uniform(0.55, 1.0)))]


def draw_text_block(canvas, box, rng, spec):
    x0, y0, x1, y1 = box
    scale = float(spec.get("scale", 1))
    color = spec.get("color", [0, 0, 0])
    spacing = float(spec.get("spacing", 1.0))
    margin = spec.get("margin", 2)
    antialias = bool(spec.get("antialias", False))
    subpixel = bool(spec.get("subpixel", False))
    content = spec.get("content", "prose")
    cell_w = font.CELL_WIDTH * scale
    line_h = font.CELL_HEIGHT * scale * spacing
    characters = int((x1 - x0 - 2 * margin) // cell_w)
    y = y0 + margin
    while characters > 0 and y + font.CELL_HEIGHT * scale <= y1:
        line = random_line(rng, characters, content)
        canvas.text(x0 + margin, y, line, color, scale, antialias, subpixel)
        y += line_h


def draw_spreadsheet(canvas, box, rng, spec):
    x0, y0, x1, y1 = box
    scale = float(spec.get("scale", 1))
    grid = spec.get("grid", [212, 212, 212])
    header = spec.get("header", [240, 240, 240])
    text_color = spec.get("color", [0, 0, 0])
    antialias = bool(spec.get("antialias", False))
    row_h = int(round(font.CELL_HEIGHT * scale + 4))
    col_w = int(round(font.CELL_WIDTH * scale * 9))
    canvas.fill((x0, y0, x1, y0 + row_h), header)
    canvas.fill((x0, y0, x0 + col_w // 3, y1), header)
    for y in range(y0, y1, row_h):
        canvas.fill((x0, y, x1, y + 1), grid)
    for x in list(range(x0 + col_w // 3, x1, col_w)):
        canvas.fill((x, y0, x + 1, y1), grid)
    for row, y in enumerate(range(y0, y1 - row_h, row_h)):
        label = "%d" % row if row else ""
        canvas.text(x0 + 2, y + 2, label, text_color, scale, antialias)
        for x in range(x0 + col_w // 3, x1 - col_w, col_w):
            if row == 0:
                value = chr(ord("A") + (x - x0) // col_w % 26)
            elif rng.random() < 0.75:
                value = "%.2f" % rng.uniform(0, 9999) if rng.random() < 0.7 else random_words(rng, 1)[0]
            else:
                continue
            canvas.text(x + 3, y + 2, value[:8], text_color, scale, antialias)


def draw_schematic(canvas, box, rng, spec):
    x0, y0, x1, y1 = box
    wire = spec.get("color", [0, 0, 0])
    part = spec.get("part_color", [160, 0, 0])
    label = spec.get("label_color", [0, 0, 160])
    antialias = bool(spec.get("antialias", False))
    scale = float(spec.get("scale", 1))
    pitch = max(6, int(spec.get("pitch", 24)))
    width = float(spec.get("width", 1))

    if spec.get("dot_grid"):
        for gy in range(y0 + pitch // 2, y1, pitch // 2):
            for gx in range(x0 + pitch // 2, x1, pitch // 2):
                canvas.fill((gx, gy, gx + 1, gy + 1), spec["dot_grid"])

    columns = max(1, (x1 - x0) // (4 * pitch))
    rows = max(1, (y1 - y0) // (3 * pitch))
    for row in range(rows):
        for column in range(columns):
            cx = x0 + (4 * column + 2) * pitch
            cy = y0 + (3 * row + 1) * pitch + pitch // 2
            choice = int(rng.integers(0, 5))
            if choice == 0:
                # resistor zigzag
                points = [(cx - pitch, cy)]
                for k in range(6):
                    points.append((cx - pitch + (k + 0.5) * pitch / 3.0, cy + (pitch / 4.0 if k % 2 else -pitch / 4.0)))
                points.append((cx + pitch, cy))
                for a, b in zip(points, points[1:]):
                    canvas.line(a, b, part, width, antialias)
            elif choice == 1:
                # capacitor
                canvas.fill((cx - 2, cy - pitch // 2, cx - 1, cy + pitch // 2 + 1), part)
                canvas.fill((cx + 2, cy - pitch // 2, cx + 3, cy + pitch // 2 + 1), part)
                canvas.line((cx - pitch, cy), (cx - 2, cy), wire, width, antialias)
                canvas.line((cx + 3, cy), (cx + pitch, cy), wire, width, antialias)
            elif choice == 2:
                # amplifier triangle
                canvas.line((cx - pitch / 2, cy - pitch / 2), (cx - pitch / 2, cy + pitch / 2), part, width, antialias)
                canvas.line((cx - pitch / 2, cy - pitch / 2), (cx + pitch / 2, cy), part, width, antialias)
                canvas.line((cx - pitch / 2, cy + pitch / 2), (cx + pitch / 2, cy), part, width, antialias)
            elif choice == 3:
                # integrated circuit with pins
                canvas.outline((cx - pitch // 2, cy - pitch // 2, cx + pitch // 2, cy + pitch // 2 + 1), part)
                for k in range(-1, 2):
                    py = cy + k * pitch // 4
                    canvas.fill((cx - pitch, py, cx - pitch // 2, py + 1), wire)
                    canvas.fill((cx + pitch // 2, py, cx + pitch, py + 1), wire)
            else:
                # ground or source circle
                canvas.circle((cx, cy), pitch / 3.0, part, width, antialias)
                canvas.line((cx - pitch, cy), (cx - pitch / 3.0, cy), wire, width, antialias)
            # wires to the neighbours
            if column + 1 < columns:
                canvas.fill((cx + pitch, cy, cx + 3 * pitch, cy + 1), wire)
            if row + 1 < rows and rng.random() < 0.6:
                canvas.fill((cx + pitch + 1, cy, cx + pitch + 2, cy + 3 * pitch), wire)
                canvas.circle((cx + pitch + 1.5, cy + 0.5), 1.5, wire, filled=True)
            canvas.text(cx - pitch, cy - pitch, "%s%d" % ("RCUQV"[choice], row * columns + column + 1),
                        label, scale, antialias)


def draw_plot(canvas, box, rng, spec):
    x0, y0, x1, y1 = box
    axis = spec.get("axis", [0, 0, 0])
    grid = spec.get("grid", [220, 220, 220])
    colors = spec.get("curves", [[0, 90, 200], [210, 60, 0], [0, 150, 60]])
    antialias = bool(spec.get("antialias", True))
    scale = float(spec.get("scale", 1))
    width = float(spec.get("width", 1.0))
    left = x0 + int(font.CELL_WIDTH * scale * 5)
    bottom = y1 - int(font.CELL_HEIGHT * scale * 1.5)
    top = y0 + 4
    right = x1 - 4
    if right - left < 8 or bottom - top < 8:
        return
    ticks = int(spec.get("ticks", 6))
    for k in range(ticks + 1):
        gx = left + (right - left) * k // ticks
        gy = top + (bottom - top) * k // ticks
        canvas.fill((gx, top, gx + 1, bottom), grid)
        canvas.fill((left, gy, right, gy + 1), grid)
        canvas.text(x0 + 1, gy - font.CELL_HEIGHT * scale / 2, "%4d" % (100 - 100 * k // ticks), axis, scale)
        canvas.text(gx - font.CELL_WIDTH * scale, bottom + 2, "%d" % (10 * k), axis, scale)
    canvas.fill((left, top, left + 1, bottom + 1), axis)
    canvas.fill((left, bottom, right, bottom + 1), axis)
    xs = np.linspace(left + 1, right - 1, max(8, (right - left) // 3))
    for color in colors:
        base = fractal_noise(1, len(xs), len(xs) / 3.0, 3, rng)[0]
        ys = top + (bottom - top) * (0.5 + 0.4 * base)
        if spec.get("steps"):
            ys = np.rint(ys / 4) * 4
        for a, b, c, d in zip(xs, ys, xs[1:], ys[1:]):
            canvas.line((a, b), (c, d), color, width, antialias)


def draw_shapes(canvas, box, rng, spec):
    x0, y0, x1, y1 = box
    colors = spec.get("colors", [[0, 0, 0], [200, 0, 0], [0, 0, 200], [0, 130, 0]])
    antialias = bool(spec.get("antialias", False))
    count = int(spec.get("count", 12))
    width = float(spec.get("width", 1))
    span = min(x1 - x0, y1 - y0)
    for index in range(count):
        color = colors[index % len(colors)]
        kind = index % 5
        cx, cy = rng.uniform(x0 + 4, x1 - 4), rng.uniform(y0 + 4, y1 - 4)
        size = rng.uniform(0.08, 0.3) * span
        if kind == 0:
            canvas.outline((cx - size, cy - size / 2, cx + size, cy + size / 2), color, int(width))
        elif kind == 1:
            canvas.line((cx - size, cy), (cx + size, cy), color, width, antialias)
            canvas.line((cx, cy - size), (cx, cy + size), color, width, antialias)
        elif kind == 2:
            canvas.line((cx - size, cy - size), (cx + size, cy + size), color, width, antialias)
        elif kind == 3:
            canvas.circle((cx, cy), size / 2, color, width, antialias)
        else:
            angle = rng.uniform(0, np.pi)
            canvas.line((cx - size * np.cos(angle), cy - size * np.sin(angle)),
                        (cx + size * np.cos(angle), cy + size * np.sin(angle)), color, width, antialias)


def scaled_box(parent, fractions):
    px0, py0, px1, py1 = parent
    fx0, fy0, fx1, fy1 = fractions
    return (int(round(px0 + fx0 * (px1 - px0))), int(round(py0 + fy0 * (py1 - py0))),
            int(round(px0 + fx1 * (px1 - px0))), int(round(py0 + fy1 * (py1 - py0))))


def draw_shadow(canvas, box, size, strength=0.45):
    x0, y0, x1, y1 = box
    ys, xs = np.mgrid[y0:y1 + 2 * size, x0:x1 + 2 * size].astype(np.float64)
    dx = np.maximum(np.maximum(x0 + size // 2 - xs, xs - (x1 - 1 + size // 2)), 0)
    dy = np.maximum(np.maximum(y0 + size - ys, ys - (y1 - 1 + size)), 0)
    falloff = np.clip(1.0 - np.hypot(dx, dy) / size, 0, 1) ** 2
    canvas.blend(x0, y0, strength * falloff, [0, 0, 0])


def draw_window(canvas, box, rng, spec):
    x0, y0, x1, y1 = box
    if spec.get("shadow"):
        draw_shadow(canvas, box, int(spec["shadow"]))
    scale = float(spec.get("title_scale", 1))
    title_h = int(round(font.CELL_HEIGHT * scale + 6))
    frame_color = spec.get("frame", [100, 100, 100])
    title_color = spec.get("title_bar", [0, 120, 215])
    title_text = spec.get("title_color", [255, 255, 255])
    body = spec.get("body", [255, 255, 255])
    canvas.fill(box, body)
    if "title_gradient" in spec:
        start = np.array(title_color, dtype=np.float64)
        stop = np.array(spec["title_gradient"], dtype=np.float64)
        t = np.linspace(0, 1, max(1, x1 - x0))[None, :, None]
        canvas.paste(x0, y0, np.broadcast_to(start * (1 - t) + stop * t, (title_h, x1 - x0, 3)))
    else:
        canvas.fill((x0, y0, x1, y0 + title_h), title_color)
    title_end = x0 + 4 + canvas.text(x0 + 4, y0 + 3, spec.get("title", "Window"), title_text, scale,
                                     bool(spec.get("antialias", False)))
    button = title_h - 6
    for k in range(3):
        bx = x1 - (k + 1) * (button + 4)
        if bx > title_end:
            canvas.outline((bx, y0 + 3, bx + button, y0 + 3 + button), title_text)
    canvas.outline(box, frame_color)
    client = (x0 + 1, y0 + title_h, x1 - 1, y1 - 1)
    if spec.get("menu"):
        menu_h = int(round(font.CELL_HEIGHT * scale + 4))
        canvas.fill((client[0], client[1], client[2], client[1] + menu_h), spec.get("menu_color", [240, 240, 240]))
        x = client[0] + 4
        for word in ("File", "Edit", "View", "Tools", "Help"):
            x += canvas.text(x, client[1] + 2, word, [0, 0, 0], scale, bool(spec.get("antialias", False)))
            x += int(font.CELL_WIDTH * scale * 2)
        canvas.fill((client[0], client[1] + menu_h, client[2], client[1] + menu_h + 1), [200, 200, 200])
        client = (client[0], client[1] + menu_h + 1, client[2], client[3])
    for child in spec.get("content", []):
        draw_region(canvas, client, rng, child)


def shaded_bar(length, thickness, color, vertical, highlight=0.35):
    # cylinder shading across the bar
    across = np.linspace(-1.0, 1.0, max(2, thickness))
    light = 0.55 + highlight * np.cos(across * np.pi / 2) - 0.25 * np.clip(across, 0, 1)
    profile = np.asarray(color, dtype=np.float64)[None, :] * light[:, None]
    if vertical:
        return np.broadcast_to(profile[None, :, :], (length, thickness, 3))
    return np.broadcast_to(profile[:, None, :], (thickness, length, 3))


def draw_hmi(canvas, box, rng, spec):
    x0, y0, x1, y1 = box
    scale = float(spec.get("scale", 1))
    pipe_color = spec.get("pipe", [150, 160, 170])
    tank_color = spec.get("tank", [190, 195, 200])
    liquid = spec.get("liquid", [40, 110, 220])
    text_color = spec.get("color", [0, 0, 0])
    span_w, span_h = x1 - x0, y1 - y0
    pipe = max(3, int(span_h * 0.025))

    # pipes first, equipment over them
    rows = [y0 + int(span_h * f) for f in (0.25, 0.6, 0.85)]
    for py in rows:
        canvas.paste(x0, py, np.rint(shaded_bar(span_w, pipe, pipe_color, False)))
    for fx in (0.2, 0.5, 0.8):
        px = x0 + int(span_w * fx)
        canvas.paste(px, rows[0], np.rint(shaded_bar(rows[2] - rows[0] + pipe, pipe, pipe_color, True)))

    tanks = int(spec.get("tanks", 3))
    for k in range(tanks):
        tw = int(span_w * 0.12)
        th = int(span_h * 0.45)
        tx = x0 + int(span_w * (0.08 + 0.3 * k))
        ty = y0 + int(span_h * 0.1)
        body = np.rint(shaded_bar(th, tw, tank_color, True, highlight=0.4)).copy()
        level = int(th * rng.uniform(0.2, 0.9))
        body[th - level:] = np.rint(shaded_bar(level, tw, liquid, True, highlight=0.4))
        canvas.paste(tx, ty, body)
        canvas.outline((tx, ty, tx + tw, ty + th), [60, 60, 60])
        canvas.text(tx, ty + th + 3, "TK%d %d%%" % (101 + k, 100 * level // th), text_color, scale)

    # gradient push buttons
    button_h = int(font.CELL_HEIGHT * scale + 10)
    button_w = int(font.CELL_WIDTH * scale * 8)
    by = y1 - button_h - 4
    for k, label in enumerate(("START", "STOP", "RESET", "AUTO", "MANUAL")):
        bx = x0 + 4 + k * (button_w + 8)
        if bx + button_w > x1:
            break
        top = np.array(spec.get("button_top", [250, 250, 250]), dtype=np.float64)
        bottom = np.array(spec.get("button_bottom", [200, 205, 212]), dtype=np.float64)
        t = np.linspace(0, 1, button_h)[:, None, None]
        canvas.paste(bx, by, np.rint(np.broadcast_to(top * (1 - t) + bottom * t, (button_h, button_w, 3))))
        canvas.outline((bx, by, bx + button_w, by + button_h), [110, 110, 110])
        canvas.text(bx + 6, by + 5, label, text_color, scale)

    # valves and readouts
    for py in rows[1:]:
        for fx in (0.35, 0.65):
            vx = x0 + int(span_w * fx)
            size = pipe * 2
            color = [0, 170, 0] if rng.random() < 0.5 else [200, 0, 0]
            canvas.line((vx - size, py - size / 2), (vx + size, py + pipe + size / 2), color, 2, False)
            canvas.line((vx - size, py + pipe + size / 2), (vx + size, py - size / 2), color, 2, False)
            canvas.fill((vx - size, py - size, vx - size + 2, py + pipe + size), color)
            canvas.fill((vx + size - 1, py - size, vx + size + 1, py + pipe + size), color)
            readout = (vx + 2 * size, py - int(font.CELL_HEIGHT * scale) - 6)
            canvas.fill((readout[0], readout[1], readout[0] + int(font.CELL_WIDTH * scale * 7) + 4,
                         readout[1] + int(font.CELL_HEIGHT * scale) + 2), [0, 0, 0])
            canvas.text(readout[0] + 2, readout[1] + 1, "%6.1f" % rng.uniform(0, 999), [0, 255, 0], scale)


DRAWERS = {
    "text": draw_text_block,
    "spreadsheet": draw_spreadsheet,
    "schematic": draw_schematic,
    "plot": draw_plot,
    "shapes": draw_shapes,
    "window": draw_window,
    "hmi": draw_hmi,
}


def draw_region(canvas, parent, rng, spec):
    box = scaled_box(parent, spec.get("box", [0, 0, 1, 1]))
    x0, y0, x1, y1 = box
    if x1 <= x0 or y1 <= y0:
        return
    kind = spec["kind"]
    if kind == "photo":
        pixels = synth_photo(x1 - x0, y1 - y0, rng, float(spec.get("noise", 2.5)), spec.get("style", "landscape"))
        canvas.paste(x0, y0, pixels)
        canvas.mark(box, NATURAL)
        return
    canvas.mark(box, LINE_ART)
    if kind == "fill":
        canvas.fill(box, spec.get("color", [255, 255, 255]))
        return
    if kind == "gradient":
        start = np.array(spec["from"], dtype=np.float64)
        stop = np.array(spec["to"], dtype=np.float64)
        if spec.get("vertical"):
            t = np.linspace(0, 1, y1 - y0)[:, None, None]
        else:
            t = np.linspace(0, 1, x1 - x0)[None, :, None]
        canvas.paste(x0, y0, np.rint(np.broadcast_to(start * (1 - t) + stop * t, (y1 - y0, x1 - x0, 3))))
        return
    if "background" in spec:
        canvas.fill(box, spec["background"])
    DRAWERS[kind](canvas, box, rng, spec)


def load_scene(path):
    with open(path) as source:
        scene = json.load(source)
    scene.setdefault("name", path.rsplit("/", 1)[-1].rsplit(".", 1)[0])
    return scene


class RenderedScene:
    def __init__(self, base, kind, scene, width, height):
        self.base = base
        self.kind = kind
        self.scene = scene
        self.width = width
        self.height = height

    def frame_count(self):
        return int(self.scene.get("frames", 1))

    def frame(self, index):
        canvas = Canvas(self.width, self.height)
        canvas.image = self.base.astype(np.float64)
        animation = self.scene.get("animation")
        if animation:
            box = scaled_box((0, 0, self.width, self.height), animation["box"])
            x0, y0, x1, y1 = box
            canvas.fill(box, animation.get("background", [255, 255, 255]))
            color = animation.get("color", [0, 0, 0])
            if animation["kind"] == "block":
                size = max(2, min(y1 - y0, int(animation.get("size", 8))))
                travel = max(2, x1 - x0 - size)
                shift = int(animation.get("step", 8)) % travel or 1
                x = x0 + (index * shift) % travel
                canvas.fill((x, y0, x + size, y0 + size), color)
            elif animation["kind"] == "counter":
                # kept inside the frame so that small geometries still show the count
                scale = float(animation.get("scale", 1))
                text = "%s%03d" % (animation.get("label", "F"), index % 1000)
                x = min(x0 + 1, self.width - int(np.ceil(len(text) * font.CELL_WIDTH * scale)))
                y = min(y0 + 1, self.height - int(np.ceil(font.CELL_HEIGHT * scale)))
                canvas.text(max(0, x), max(0, y), text, color, scale)
        return np.clip(np.rint(canvas.image), 0, 255).astype(np.uint8)


def render(scene, width, height):
    rng = np.random.default_rng(int(scene["seed"]))
    canvas = Canvas(width, height, scene.get("background", [58, 110, 165]))
    frame_box = (0, 0, width, height)
    for spec in scene.get("regions", []):
        draw_region(canvas, frame_box, rng, spec)
    animation = scene.get("animation")
    if animation:
        canvas.mark(scaled_box(frame_box, animation["box"]), LINE_ART)
    base = np.clip(np.rint(canvas.image), 0, 255)
    return RenderedScene(base, canvas.kind.copy(), scene, width, height)


def tile_truth(kind):
    height, width = kind.shape
    tile_rows = (height + 7) // 8
    tile_columns = (width + 7) // 8
    padded = np.pad(kind, ((0, tile_rows * 8 - height), (0, tile_columns * 8 - width)), mode="edge")
    blocks = padded.reshape(tile_rows, 8, tile_columns, 8)
    low = blocks.min(axis=(1, 3))
    high = blocks.max(axis=(1, 3))
    pure = low == high
    # widened first, because -1 does not fit the uint8 region kinds and would wrap to 255
    truth = np.where(pure, low.astype(np.int32), -1)
    # line art = class 1 in the tile map, natural = class 0
    line_art = np.where(truth == LINE_ART, 1, np.where(truth == NATURAL, 0, -1))

    evaluated = np.zeros_like(pure)
    tile_rows, tile_columns = truth.shape
    for ty in range(tile_rows):
        for tx in range(tile_columns):
            if truth[ty, tx] < 0:
                continue
            block = truth[max(0, ty - 1):ty + 2, max(0, tx - 1):tx + 2]
            evaluated[ty, tx] = bool(np.all(block == truth[ty, tx]))
    return line_art, evaluated
