import numpy as np


def write_ppm(path, image):
    image = np.asarray(image)
    if image.ndim != 3 or image.shape[2] != 3:
        raise ValueError("expected an HxWx3 image, got shape %s" % (image.shape,))
    if image.min() < 0 or image.max() > 255:
        raise ValueError("pixel values outside 0..255")
    height, width = image.shape[:2]
    with open(path, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (width, height))
        out.write(np.ascontiguousarray(image, dtype=np.uint8).tobytes())


def _header_fields(data):
    fields = []
    position = 0
    while len(fields) < 4:
        while position < len(data) and data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while position < len(data) and data[position:position + 1] not in (b"\n", b"\r"):
                position += 1
            continue
        start = position
        while position < len(data) and not data[position:position + 1].isspace():
            position += 1
        if start == position:
            raise ValueError("truncated PPM header")
        fields.append(data[start:position])
    return fields, position + 1


def read_ppm(path):
    with open(path, "rb") as source:
        data = source.read()
    fields, offset = _header_fields(data)
    if fields[0] != b"P6":
        raise ValueError("%s is not a binary PPM (P6)" % path)
    width, height, maxval = (int(field) for field in fields[1:])
    if maxval != 255:
        raise ValueError("%s has maxval %d, only 255 is supported" % (path, maxval))
    size = width * height * 3
    pixels = np.frombuffer(data, dtype=np.uint8, count=size, offset=offset)
    if pixels.size != size:
        raise ValueError("%s is truncated" % path)
    return pixels.reshape(height, width, 3).copy()
