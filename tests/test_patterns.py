import numpy as np
import pytest

from model import patterns
from model.geometry import panel_size

PANELS = [panel_size("full"), panel_size("ci")]
BARS = [(255, 255, 255), (255, 255, 0), (0, 255, 255), (0, 255, 0),
        (255, 0, 255), (255, 0, 0), (0, 0, 255), (0, 0, 0)]


def colors(frame):
    packed = frame.reshape(-1, 3).astype(np.int64) @ np.array([1 << 16, 1 << 8, 1])
    return {(int(v) >> 16, (int(v) >> 8) & 255, int(v) & 255) for v in np.unique(packed)}


@pytest.mark.parametrize("width, height", PANELS)
@pytest.mark.parametrize("select", [1, 2, 3, 5, 6])
def test_shape(select, width, height):
    frame = patterns.draw(select, width, height, (1, 2, 3))
    assert frame.shape == (height, width, 3)
    assert frame.dtype == np.uint8


@pytest.mark.parametrize("select", [0, 4, 7, 8])
def test_no_pixels(select):
    with pytest.raises(ValueError):
        patterns.draw(select, 128, 72, (0, 0, 0))


def test_fill():
    frame = patterns.draw(1, 128, 72, patterns.fill_color(0x12AB, 0xC4))
    assert colors(frame) == {(0x12, 0xAB, 0xC4)}


@pytest.mark.parametrize("width, height", PANELS)
def test_bars(width, height):
    frame = patterns.draw(2, width, height, (0, 0, 0))
    bar = width // 8
    for b, color in enumerate(BARS):
        assert colors(frame[:, b * bar:(b + 1) * bar]) == {color}
    assert (frame == frame[:1]).all()


def test_bars_uneven():
    # 13 link clocks: bar floor(8k / 13) of link clock k, same for its four pixels
    frame = patterns.draw(2, 52, 4, (0, 0, 0))
    for k in range(13):
        for link in range(4):
            assert tuple(frame[2, 4 * k + link]) == BARS[8 * k // 13]


@pytest.mark.parametrize("width, height", PANELS)
def test_ramp(width, height):
    frame = patterns.draw(3, width, height, (0, 0, 0))
    band = height // 4
    for b, channels in enumerate([(0,), (1,), (2,), (0, 1, 2)]):
        rows = frame[b * band:(b + 1) * band]
        assert (rows == rows[:1]).all()
        line = rows[0].astype(int)
        for channel in range(3):
            if channel in channels:
                assert list(line[:, channel]) == [x % 256 for x in range(width)]
                assert sorted(set(line[:, channel])) == list(range(min(width, 256)))
            else:
                assert not line[:, channel].any()


def test_ramp_every_code():
    frame = patterns.draw(3, 2560, 1440, (0, 0, 0))
    for band, channel in enumerate([0, 1, 2]):
        codes = frame[band * 360, :, channel]
        assert np.array_equal(np.bincount(codes, minlength=256), np.full(256, 10))


@pytest.mark.parametrize("width, height", PANELS)
def test_identification(width, height):
    frame = patterns.draw(5, width, height, (0, 0, 0))
    link_colors = [(255, 0, 0), (0, 255, 0), (0, 0, 255), (255, 255, 255)]
    for y in range(0, height, 7):
        lit = list(np.flatnonzero(frame[y].any(axis=1)))
        assert lit == [x for x in range(width) if (x - y) % 32 == 0]
        for x in lit:
            assert tuple(frame[y, x]) == link_colors[x % 4]
    assert tuple(frame[0, 0]) == (255, 0, 0)
    assert tuple(frame[1, 1]) == (0, 255, 0)
    assert tuple(frame[2, 2]) == (0, 0, 255)
    assert tuple(frame[3, 3]) == (255, 255, 255)
    assert tuple(frame[1, 0]) == (0, 0, 0)
    assert tuple(frame[33, 0]) == (0, 0, 0)
    assert tuple(frame[33, 1]) == (0, 255, 0)
    assert tuple(frame[0, 31]) == (0, 0, 0)
    assert tuple(frame[31, 0]) == (0, 0, 0)
    assert tuple(frame[0, 32]) == (255, 0, 0)


def test_identification_swapped_links():
    frame = patterns.draw(5, 128, 72, (0, 0, 0))
    swapped = frame.copy()
    swapped[:, 0::4], swapped[:, 1::4] = frame[:, 1::4], frame[:, 0::4]
    assert not np.array_equal(frame, swapped)


@pytest.mark.parametrize("width, height", PANELS)
def test_border_and_grid(width, height):
    frame = patterns.draw(6, width, height, (0, 0, 0))
    white, gray, black = (255, 255, 255), (128, 128, 128), (0, 0, 0)
    for edge in (frame[0], frame[-1], frame[:, 0], frame[:, -1]):
        assert colors(edge) == {white}
    inner = frame[1:-1, 1:-1]
    for y in range(1, height - 1):
        for x in [x for x in (1, 63, 64, 65, 128, width - 2) if x < width - 1]:
            expected = gray if x % 64 == 0 or y % 64 == 0 else black
            assert tuple(frame[y, x]) == expected
    assert colors(inner) <= {gray, black}


def test_border_ci():
    frame = patterns.draw(6, 128, 72, (0, 0, 0))
    assert colors(frame[64, 1:-1]) == {(128, 128, 128)}
    assert colors(frame[1:-1, 64]) == {(128, 128, 128)}
    assert tuple(frame[1, 127]) == (255, 255, 255)
    assert tuple(frame[71, 5]) == (255, 255, 255)
    assert tuple(frame[70, 126]) == (0, 0, 0)


def test_trim_words():
    assert patterns.trim_word(0) == 0b1010101
    assert patterns.trim_word(1) == 0b0101010
    for k in range(640):
        assert patterns.trim_word(k) == (0b1010101 if k % 2 == 0 else 0b0101010)
        assert patterns.trim_word(k) ^ patterns.trim_word(k + 1) == 0b1111111


def test_trim_alternates_every_slot():
    serial = []
    for k in range(8):
        serial += patterns.slots(patterns.trim_word(k))
    assert all(a != b for a, b in zip(serial, serial[1:]))


def test_trim_link_words():
    assert patterns.link_word(patterns.trim_word(0)) == 0b1010110
    assert patterns.link_word(patterns.trim_word(1)) == 0b0101001
