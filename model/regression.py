import hashlib
import os

import numpy as np

COLUMNS = ("scene", "geometry", "mode", "frame", "source", "map", "output", "interp", "rule")
MODES = (1, 2, 3)


def digest(image):
    return hashlib.sha256(np.ascontiguousarray(image, dtype=np.uint8).tobytes()).hexdigest()


def map_digest(tile_map):
    line_art, weight = tile_map
    return digest(np.stack([np.asarray(line_art), np.asarray(weight)]).astype(np.uint8))


def scene_names(cases):
    return sorted(name[:-5] for name in os.listdir(cases) if name.endswith(".json"))


def scene_frames(package, cases, name, mode, frames=None):
    # rows of one scene and built-in mode, from the model package given (current or release 1.2)
    scene = package.scenes.load_scene(os.path.join(cases, name + ".json"))
    kind = scene["geometry"]
    regs = package.registers.scene_registers(scene)
    source_w, source_h = package.geometry.source_size(kind, mode)
    panel_w, panel_h = package.geometry.panel_size(kind)
    step = package.geometry.STEPS[mode]
    rendered = package.scenes.render(scene, source_w, source_h)
    count = int(scene.get("frames", 1))
    rows = []
    for index in range(count) if frames is None else [k for k in frames if k < count]:
        src = rendered.frame(index)
        tile_map = package.stamp.classify_frame(src, regs)
        output, paths = package.pixel.scale_frame(src, step, panel_w, panel_h, regs, tile_map=tile_map, paths=True)
        rows.append({"scene": name, "geometry": kind, "mode": str(mode), "frame": str(index),
                     "source": digest(src), "map": map_digest(tile_map), "output": digest(output),
                     "interp": digest(paths["interp"]), "rule": digest(paths["rule"])})
    return rows


def write_table(path, rows, note):
    with open(path, "w") as out:
        out.write("# %s\n" % note)
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row[column] for column in COLUMNS) + "\n")


def read_table(path):
    rows = []
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if not line.startswith("#")]
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        raise ValueError("%s: header is not %s" % (path, " ".join(COLUMNS)))
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or any(len(value) != 64 for value in fields[4:]):
            raise ValueError("%s: line %d does not parse: %r" % (path, number, line))
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def differences(expected, actual):
    keyed = {(row["scene"], row["mode"], row["frame"]): row for row in actual}
    wrong = []
    for row in expected:
        key = (row["scene"], row["mode"], row["frame"])
        other = keyed.get(key)
        if other is None:
            wrong.append("%s mode %s frame %s: not computed" % key)
            continue
        for column in COLUMNS[4:]:
            if row[column] != other[column]:
                wrong.append("%s mode %s frame %s: %s differs" % (key + (column,)))
    return wrong
