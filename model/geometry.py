GEOMETRIES = {
    "full": {"panel": (2560, 1440), 1: (1920, 1080), 2: (1280, 720), 3: (1600, 900)},
    "ci": {"panel": (128, 72), 1: (96, 54), 2: (64, 36), 3: (80, 45)},
}
STEPS = {1: 12, 2: 8, 3: 10}
POSITION_STEPS = {mode: step << 12 for mode, step in STEPS.items()}

# source range of the table entries: width, height
RANGES = {"full": ((640, 1920), (480, 1200)), "ci": ((32, 96), (24, 60))}
TABLE_CODES = range(4, 20)


def source_size(geometry, mode):
    return GEOMETRIES[geometry][mode]


def panel_size(geometry):
    return GEOMETRIES[geometry]["panel"]


def source_range(geometry):
    return RANGES[geometry]
