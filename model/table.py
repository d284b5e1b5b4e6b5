import collections
from fractions import Fraction

from . import geometry, pixel

FIELDS = ("line_total", "line_active", "frame_total", "frame_active", "pairs", "step_x", "step_y",
          "left", "top", "width", "height", "border")
Entry = collections.namedtuple("Entry", FIELDS)
Limits = collections.namedtuple("Limits", "min_width max_width min_height max_height panel_width panel_height")


def geometry_limits(name):
    (min_width, max_width), (min_height, max_height) = geometry.source_range(name)
    return Limits(min_width, max_width, min_height, max_height, *geometry.panel_size(name))


PRODUCTION = geometry_limits("full")
CI = geometry_limits("ci")

REFUSED_STEP = 1 << 0
REFUSED_WINDOW = 1 << 1
REFUSED_ACTIVE = 1 << 2
REFUSED_SIZE = 1 << 3
REFUSED_LAST_X = 1 << 4
REFUSED_LAST_Y = 1 << 5

CORE_CLOCK = 75000000
MAX_SOURCE_CLOCK = 82500000
MIN_RATE = 23
MAX_RATE = 61
FIFO_DEPTH = 512
FIFO_MARGIN = 64

ADDRESSES = {
    "index": 0x0090, "line_total": 0x0091, "line_active": 0x0092, "frame_total": 0x0093,
    "frame_active": 0x0094, "flags": 0x0095, "step_x": 0x0096, "step_y": 0x0097, "left": 0x0098,
    "top": 0x0099, "width": 0x009A, "height": 0x009B, "border_rg": 0x009C, "border_b": 0x009D,
    "commit": 0x009E,
}


class Refused(ValueError):
    def __init__(self, reasons):
        super().__init__("; ".join(reasons))
        self.reasons = list(reasons)


def entry(**fields):
    missing = [name for name in FIELDS if name not in fields]
    if missing:
        raise ValueError("entry lacks %s" % ", ".join(missing))
    unknown = sorted(set(fields) - set(FIELDS))
    if unknown:
        raise ValueError("entry has unknown fields %s" % ", ".join(unknown))
    values = {name: int(fields[name]) for name in FIELDS if name != "border"}
    border = tuple(int(channel) for channel in fields["border"])
    if len(border) != 3:
        raise ValueError("border %r is not three channels" % (fields["border"],))
    return Entry(border=border, **values)


def source_size(item):
    return (2 * item.line_active if item.pairs else item.line_active), item.frame_active


def registers(item):
    # the values as the 16-bit registers hold them
    return {"line_total": item.line_total & 0xFFF, "line_active": item.line_active & 0xFFF,
            "frame_total": item.frame_total & 0xFFF, "frame_active": item.frame_active & 0xFFF,
            "pairs": item.pairs & 1, "step_x": item.step_x & 0xFFFF, "step_y": item.step_y & 0xFFFF,
            "left": item.left & 0xFFF, "top": item.top & 0xFFF, "width": item.width & 0xFFF,
            "height": item.height & 0xFFF, "border": tuple(channel & 0xFF for channel in item.border)}


def commit_check(item, limits=PRODUCTION, enable=True):
    if not enable:
        return 0
    held = Entry(**registers(item))
    source_w, source_h = source_size(held)
    refused = 0
    if held.step_x == 0 or held.step_y == 0:
        refused |= REFUSED_STEP
    if (held.width == 0 or held.height == 0 or held.left % 4 or held.width % 4
            or held.left + held.width > limits.panel_width or held.top + held.height > limits.panel_height):
        refused |= REFUSED_WINDOW
    if (held.line_active == 0 or held.line_active >= held.line_total
            or held.frame_active == 0 or held.frame_active >= held.frame_total):
        refused |= REFUSED_ACTIVE
    if (source_w % 2 or not limits.min_width <= source_w <= limits.max_width
            or not limits.min_height <= source_h <= limits.max_height):
        refused |= REFUSED_SIZE
    # S (2 w - 1) <= 2 Ws 65536, written without the subtraction
    if 2 * held.step_x * held.width > source_w * 131072 + held.step_x:
        refused |= REFUSED_LAST_X
    if 2 * held.step_y * held.height > source_h * 131072 + held.step_y:
        refused |= REFUSED_LAST_Y
    return refused


def fit_window(source_w, source_h, fit, panel_w, panel_h):
    if fit == "panel":
        return 0, 0, panel_w, panel_h
    if fit != "aspect":
        raise ValueError("fit %r is neither aspect nor panel" % fit)
    if source_w * panel_h >= source_h * panel_w:
        width = panel_w - panel_w % 4
        height = min(panel_h, width * source_h // source_w)
    else:
        height = panel_h
        width = min(panel_w, height * source_w // source_h) // 4 * 4
    left = (panel_w - width) // 8 * 4
    top = (panel_h - height) // 2
    return left, top, width, height


def steps(source_w, source_h, width, height):
    # rounded down, so S (2 w - 1) < 2 Ws 65536 always holds
    return pixel.ONE * source_w // width, pixel.ONE * source_h // height


def line_load(line_active, line_total, pairs, source_clock, core_clock=CORE_CLOCK):
    # input FIFO backlog at the end of an active line and the average pair rate over a line
    source_clock = Fraction(source_clock)
    pair_rate = source_clock if pairs else source_clock / 2
    line_pairs = line_active if pairs else Fraction(line_active, 2)
    active_time = line_active / source_clock
    backlog = max(Fraction(0), line_pairs - active_time * core_clock)
    average = line_pairs * source_clock / line_total
    return backlog, average, pair_rate


def range_problems(line_total, line_active, frame_total, frame_active, pairs, pixel_clock, limits=PRODUCTION,
                   core_clock=CORE_CLOCK):
    problems = []
    source_w = 2 * line_active if pairs else line_active
    source_clock = Fraction(pixel_clock) / (2 if pairs else 1)
    if source_w % 2 or not limits.min_width <= source_w <= limits.max_width:
        problems.append("width %d is not even within %d to %d" % (source_w, limits.min_width, limits.max_width))
    if not limits.min_height <= frame_active <= limits.max_height:
        problems.append("height %d is outside %d to %d" % (frame_active, limits.min_height, limits.max_height))
    if not 0 < line_active < line_total <= 0xFFF or not 0 < frame_active < frame_total <= 0xFFF:
        problems.append("active is not below total, or a total exceeds 4095")
        return problems
    if source_clock > MAX_SOURCE_CLOCK:
        problems.append("src_clk %.3f MHz is above %.1f MHz" % (source_clock / 1e6, MAX_SOURCE_CLOCK / 1e6))
    rate = source_clock / (line_total * frame_total)
    if not MIN_RATE <= rate <= MAX_RATE:
        problems.append("vertical rate %.3f Hz is outside %d to %d Hz" % (rate, MIN_RATE, MAX_RATE))
    backlog, average, _ = line_load(line_active, line_total, pairs, source_clock, core_clock)
    if backlog > FIFO_DEPTH - FIFO_MARGIN:
        problems.append("input FIFO backlog of %.1f pairs exceeds %d" % (backlog, FIFO_DEPTH - FIFO_MARGIN))
    if average >= core_clock:
        problems.append("average pair rate %.3f MHz is not below core_clk" % (average / 1e6))
    return problems


def fit_entry(line_total, line_active, frame_total, frame_active, pairs, fit="aspect", limits=PRODUCTION,
              border=(0, 0, 0)):
    source_w = 2 * line_active if pairs else line_active
    left, top, width, height = fit_window(source_w, frame_active, fit, limits.panel_width, limits.panel_height)
    if width <= source_w or height <= frame_active:
        raise Refused(["%dx%d into a %dx%d window is not an upscale" % (source_w, frame_active, width, height)])
    step_x, step_y = steps(source_w, frame_active, width, height)
    item = Entry(line_total, line_active, frame_total, frame_active, int(bool(pairs)), step_x, step_y, left, top,
                 width, height, tuple(border))
    refused = commit_check(item, limits)
    if refused:
        raise Refused(["commit check refuses the entry (TABLE_REFUSED 0x%02x)" % refused])
    return item


def host_entry(line_total, line_active, frame_total, frame_active, pairs, pixel_clock, fit="aspect",
               limits=PRODUCTION, border=(0, 0, 0)):
    problems = range_problems(line_total, line_active, frame_total, frame_active, pairs, pixel_clock, limits)
    if problems:
        raise Refused(problems)
    return fit_entry(line_total, line_active, frame_total, frame_active, pairs, fit, limits, border)


def scene_entry(fields, name="ci"):
    # an entry object of a scene: every field, or the timing with "fit" for the host reference's window
    fields = dict(fields)
    fit = fields.pop("fit", None)
    if fit is None:
        return entry(**fields)
    timing = {key: int(fields.pop(key)) for key in ("line_total", "line_active", "frame_total", "frame_active",
                                                     "pairs")}
    border = tuple(fields.pop("border", (0, 0, 0)))
    if fields:
        raise ValueError("entry with a fit has unknown fields %s" % ", ".join(sorted(fields)))
    return fit_entry(fit=fit, limits=geometry_limits(name), border=border, **timing)


def register_writes(item, index, enable=True):
    held = registers(item)
    red, green, blue = held["border"]
    return [
        (ADDRESSES["index"], index & 15),
        (ADDRESSES["line_total"], held["line_total"]),
        (ADDRESSES["line_active"], held["line_active"]),
        (ADDRESSES["frame_total"], held["frame_total"]),
        (ADDRESSES["frame_active"], held["frame_active"]),
        (ADDRESSES["flags"], (held["pairs"] << 1) | int(bool(enable))),
        (ADDRESSES["step_x"], held["step_x"]),
        (ADDRESSES["step_y"], held["step_y"]),
        (ADDRESSES["left"], held["left"]),
        (ADDRESSES["top"], held["top"]),
        (ADDRESSES["width"], held["width"]),
        (ADDRESSES["height"], held["height"]),
        (ADDRESSES["border_rg"], (red << 8) | green),
        (ADDRESSES["border_b"], blue),
        (ADDRESSES["commit"], 1),
    ]
