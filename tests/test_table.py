import pytest

from model import pixel, table

# VESA DMT, CVT and CEA-861 figures: pixel clock, horizontal total and active pixels, vertical total and active lines
TIMINGS = {
    "1280x1024 DMT": (108000000, 1688, 1280, 1066, 1024, True),
    "1920x1200 CVT reduced blanking": (154000000, 2080, 1920, 1235, 1200, True),
    "1680x1050 CVT reduced blanking": (119000000, 1840, 1680, 1080, 1050, True),
    "1680x1050 DMT": (146250000, 2240, 1680, 1089, 1050, True),
    "1440x900 CVT reduced blanking": (88750000, 1600, 1440, 926, 900, True),
    "1440x900 DMT": (106500000, 1904, 1440, 934, 900, True),
    "1366x768 DMT": (85500000, 1792, 1366, 798, 768, True),
    "1360x768 DMT": (85500000, 1792, 1360, 795, 768, True),
    "1280x960 DMT": (108000000, 1800, 1280, 1000, 960, True),
    "1280x800 CVT": (83500000, 1680, 1280, 831, 800, True),
    "1024x768 DMT": (65000000, 1344, 1024, 806, 768, False),
    "1024x768 DMT as pairs": (65000000, 1344, 1024, 806, 768, True),
    "800x600 DMT": (40000000, 1056, 800, 628, 600, False),
    "1600x1200 CVT reduced blanking": (130250000, 1760, 1600, 1235, 1200, True),
    "1600x1200 DMT": (162000000, 2160, 1600, 1250, 1200, True),
    "1280x720 at 50 Hz CEA": (74250000, 1980, 1280, 750, 720, False),
    "1920x1080 at 50 Hz CEA": (148500000, 2640, 1920, 1125, 1080, True),
}

# panel windows of the aspect fit, worked by hand
WINDOWS = {
    "1280x1024 DMT": (380, 0, 1800, 1440),
    "1920x1200 CVT reduced blanking": (128, 0, 2304, 1440),
    "1366x768 DMT": (0, 0, 2560, 1439),
    "1360x768 DMT": (4, 0, 2548, 1440),
    "1280x960 DMT": (320, 0, 1920, 1440),
    "800x600 DMT": (320, 0, 1920, 1440),
    "1280x720 at 50 Hz CEA": (0, 0, 2560, 1440),
}


def measured(pixel_clock, h_total, h_active, v_total, v_active, pairs):
    per_clock = 2 if pairs else 1
    return dict(line_total=h_total // per_clock, line_active=h_active // per_clock, frame_total=v_total,
                frame_active=v_active, pairs=pairs, pixel_clock=pixel_clock)


def last_position(step, count):
    # source position of the last output pixel, in pixels, without the fixed-point shortcut
    return (step * (count - 1) + step / 2) / 65536 - 0.5


@pytest.mark.parametrize("name", sorted(TIMINGS))
@pytest.mark.parametrize("fit", ["aspect", "panel"])
def test_listed_timing_accepted(name, fit):
    timing = TIMINGS[name]
    item = table.host_entry(fit=fit, **measured(*timing))
    source_w, source_h = table.source_size(item)
    assert (source_w, source_h) == (timing[2] - timing[2] % 2, timing[4])
    assert table.commit_check(item) == 0
    assert item.left % 4 == 0 and item.width % 4 == 0
    assert item.left + item.width <= 2560 and item.top + item.height <= 1440
    assert 0 < item.step_x < 65536 and 0 < item.step_y < 65536
    assert item.step_x == 65536 * source_w // item.width and item.step_y == 65536 * source_h // item.height
    assert source_w - 1 < last_position(item.step_x, item.width) <= source_w - 0.5
    assert source_h - 1 < last_position(item.step_y, item.height) <= source_h - 0.5
    if fit == "panel":
        assert (item.left, item.top, item.width, item.height) == (0, 0, 2560, 1440)
        return
    # the largest window keeping the aspect, centred within the multiple of 4
    assert item.width == 2560 or item.height == 1440
    assert abs(item.width * source_h - item.height * source_w) < 4 * max(source_w, source_h)
    assert abs(2 * item.left + item.width - 2560) <= 4 and abs(2 * item.top + item.height - 1440) <= 1
    if name in WINDOWS:
        assert (item.left, item.top, item.width, item.height) == WINDOWS[name]


def test_line_loads_of_the_fast_timings():
    backlog, average, _ = table.line_load(960, 1040, True, 77000000)
    assert round(float(backlog), 1) == 24.9 and float(average) < 75e6
    backlog, average, _ = table.line_load(800, 1080, True, 81000000)
    assert round(float(backlog), 1) == 59.3 and float(average) == 60e6
    backlog, _, _ = table.line_load(640, 1344, False, 65000000)
    assert backlog == 0
    # the highest pair clock and the widest line give the largest backlog of the range
    backlog, _, _ = table.line_load(960, 1000, True, 82500000)
    assert 87 < backlog < 88 < table.FIFO_DEPTH - table.FIFO_MARGIN


def test_builtin_steps_from_the_host_reference():
    item = table.host_entry(**measured(*TIMINGS["1920x1080 at 50 Hz CEA"]))
    assert (item.step_x, item.step_y, item.left, item.top, item.width, item.height) == (49152, 49152, 0, 0, 2560, 1440)
    item = table.host_entry(**measured(*TIMINGS["1280x720 at 50 Hz CEA"]))
    assert (item.step_x, item.step_y) == (32768, 32768)


@pytest.mark.parametrize("timing, reason", [
    # 1280x1024 at 75 Hz (DMT)
    ((135000000, 1688, 1280, 1066, 1024, True), "vertical rate"),
    # 1366x768 taken one pixel per clock at 85.5 MHz
    ((85500000, 1792, 1366, 798, 768, False), "src_clk"),
    # 2048x1152 at 60 Hz (CVT reduced blanking)
    ((156750000, 2208, 2048, 1185, 1152, True), "width"),
    # 1280x1024 at 20 Hz
    ((36000000, 1688, 1280, 1066, 1024, True), "vertical rate"),
    # 640x400 is too short
    ((31500000, 832, 640, 445, 400, False), "height"),
    # active pairs at 82 MHz over almost the whole line
    ((164000000, 2000, 1920, 1250, 1200, True), "average pair rate"),
])
def test_timing_refused(timing, reason):
    with pytest.raises(table.Refused) as refused:
        table.host_entry(**measured(*timing))
    assert any(reason in text for text in refused.value.reasons), refused.value.reasons


def test_downscale_refused():
    small = table.PRODUCTION._replace(panel_width=1280, panel_height=720)
    with pytest.raises(table.Refused) as refused:
        table.host_entry(limits=small, **measured(*TIMINGS["1920x1080 at 50 Hz CEA"]))
    assert "not an upscale" in str(refused.value)


def ci_entry(**changes):
    fields = dict(line_total=60, line_active=48, frame_total=60, frame_active=54, pairs=1, step_x=49152,
                  step_y=49152, left=0, top=0, width=128, height=72, border=(1, 2, 3))
    fields.update(changes)
    return table.entry(**fields)


@pytest.mark.parametrize("changes, bits", [
    ({}, 0),
    ({"step_x": 0}, table.REFUSED_STEP),
    ({"step_y": 0x10000}, table.REFUSED_STEP),
    ({"width": 0}, table.REFUSED_WINDOW),
    ({"height": 0}, table.REFUSED_WINDOW),
    ({"left": 2, "width": 124}, table.REFUSED_WINDOW),
    ({"width": 126}, table.REFUSED_WINDOW),
    ({"left": 4}, table.REFUSED_WINDOW),
    ({"top": 1}, table.REFUSED_WINDOW),
    ({"line_total": 48}, table.REFUSED_ACTIVE),
    ({"frame_active": 0}, table.REFUSED_ACTIVE | table.REFUSED_SIZE | table.REFUSED_LAST_Y),
    ({"frame_total": 54}, table.REFUSED_ACTIVE),
    ({"pairs": 0, "line_active": 15, "step_x": 4096}, table.REFUSED_SIZE),
    ({"pairs": 0, "line_active": 47, "step_x": 24000}, table.REFUSED_SIZE),
    ({"pairs": 0}, table.REFUSED_LAST_X),
    ({"line_active": 49, "line_total": 61}, table.REFUSED_SIZE),
    ({"frame_active": 23, "step_y": 16384}, table.REFUSED_SIZE),
    ({"frame_active": 61, "frame_total": 70}, table.REFUSED_SIZE),
    # 96 source pixels over 128: S (2 * 128 - 1) <= 96 * 131072 up to S = 49344
    ({"step_x": 49344}, 0),
    ({"step_x": 49345}, table.REFUSED_LAST_X),
    # 54 lines over 72: S * 143 <= 54 * 131072 up to S = 49495
    ({"step_y": 49495}, 0),
    ({"step_y": 49496}, table.REFUSED_LAST_Y),
    ({"step_x": 0xFFFF, "step_y": 0xFFFF}, table.REFUSED_LAST_X | table.REFUSED_LAST_Y),
])
def test_commit_check(changes, bits):
    assert table.commit_check(ci_entry(**changes), table.CI) == bits
    assert table.commit_check(ci_entry(**changes), table.CI, enable=False) == 0


def test_commit_check_boundary_is_half_a_pixel():
    for source, count in ((96, 128), (54, 72), (1366, 2560), (1200, 1440), (640, 2560)):
        limit = source * 131072 // (2 * count - 1)
        assert last_position(limit, count) <= source - 0.5 < last_position(limit + 1, count)


def test_register_writes():
    item = ci_entry(border=(0x12, 0x34, 0x56))
    writes = dict(table.register_writes(item, 5))
    assert writes[0x0090] == 5 and writes[0x0095] == 3 and writes[0x0096] == 49152
    assert writes[0x009C] == 0x1234 and writes[0x009D] == 0x56
    assert table.register_writes(item, 5)[-1] == (0x009E, 1)
    assert dict(table.register_writes(item, 5, enable=False))[0x0095] == 2


def test_entry_fields():
    with pytest.raises(ValueError):
        table.entry(line_total=60)
    with pytest.raises(ValueError):
        ci_entry(colour=1)
    assert pixel.mapping(ci_entry()) == pixel.Mapping(49152, 49152, 0, 0, 128, 72, (1, 2, 3))
