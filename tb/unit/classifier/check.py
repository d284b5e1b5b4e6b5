import argparse, os, subprocess, sys
import numpy as np
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)
from model import geometry, pixel, registers, scenes

# the specification's widest source line, production and CI
MAX_WIDTH = {"full": 1920, "ci": 96}

def build(kind, rtl, out):
    cmd = ["verilator", "--binary", "--timing", "-j", "3", "-O2", "-Wno-fatal", "--top-module", "classifier_tb",
           "--Mdir", out, "-o", "classifier_tb", "-GMAX_WIDTH=%d" % MAX_WIDTH[kind]] + [
           os.path.join(os.path.dirname(os.path.abspath(__file__)), "classifier_tb.sv"),
           os.path.join(rtl, "source", "tile_classifier.v"), os.path.join(rtl, "common", "ram_sdp.v")]
    subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(out, "classifier_tb")

def pack(regs):
    return ((int(regs["CLS_TEXTURE_MAX"]) & 0x7F) << 25 | (int(regs["CLS_MID_MAX"]) & 0x7F) << 18
            | (int(regs["CLS_EDGE"]) & 0x3FF) << 8 | (int(regs["CLS_FLAT"]) & 0xFF))

def stimulus(frames, path, blank):
    with open(path, "w") as out:
        for size, regs, src in frames:
            # with no blanking the next frame starts while the last tiles of a frame are still in the pipeline
            if blank:
                out.write("5 %x\n" % blank)
            out.write("4 %x\n" % pack(regs))
            h, w = src.shape[:2]
            s = src.astype(np.uint64)
            pix = (s[..., 0] << 16) | (s[..., 1] << 8) | s[..., 2]
            pairs = pix[:, 0::2] | (pix[:, 1::2] << 24)
            for y in range(h):
                for k in range(w // 2):
                    kind = 2 if (y == 0 and k == 0) else (1 if k == 0 else 0)
                    out.write("%d %012x\n" % (kind, int(pairs[y, k])))
            out.write("3 0\n")

def reference(src, cls_flat, cls_edge, cls_mid_max, cls_texture_max):
    # The tile rule for any even width: counts over the pixels present, and
    # limits (CLS * h * w) >> 6 for a tile of w x h pixels.
    src = np.asarray(src, dtype=np.int32)
    height, width = src.shape[:2]
    columns, rows = (width + 7) // 8, (height + 7) // 8
    cls_flat, cls_edge = int(cls_flat) & 0xFF, int(cls_edge) & 0x3FF
    mid = np.zeros((rows * 8, columns * 8), dtype=np.int32)
    horizontal = pixel.distance(src[:, :-1], src[:, 1:])
    mid[:height, :width - 1] += (horizontal > cls_flat) & (horizontal < cls_edge)
    vertical = pixel.distance(src[:-1], src[1:])
    mid[1:height, :width] += (vertical > cls_flat) & (vertical < cls_edge)
    lum = pixel.luma(src)
    cross = np.abs(lum[1:, 1:] - lum[1:, :-1] - lum[:-1, 1:] + lum[:-1, :-1])
    texture = np.zeros((rows * 8, columns * 8), dtype=np.int32)
    texture[1:height, 1:width] = (cross > 0) & (cross < cls_edge)
    n_mid = mid.reshape(rows, 8, columns, 8).sum(axis=(1, 3))
    n_texture = texture.reshape(rows, 8, columns, 8).sum(axis=(1, 3))
    heights = np.minimum(8, height - 8 * np.arange(rows))[:, None]
    widths = np.minimum(8, width - 8 * np.arange(columns))[None, :]
    by_mid = n_mid <= ((int(cls_mid_max) & 0x7F) * heights * widths) >> 6
    by_texture = n_texture <= ((int(cls_texture_max) & 0x7F) * heights * widths) >> 6
    line_art = by_mid | by_texture
    evidence = np.where(by_mid, n_mid, n_texture)
    weight = np.where(line_art, 255 - np.minimum(255, 8 * evidence), 0)
    return line_art.astype(np.int32), weight.astype(np.int32)

def expected(size, regs, src):
    args = (src, regs["CLS_FLAT"], regs["CLS_EDGE"], regs["CLS_MID_MAX"], regs["CLS_TEXTURE_MAX"])
    line_art, weight = reference(*args)
    # The rule above must agree with the model wherever the model takes the
    # width, which is every width once the model has the partial tile column.
    try:
        model_art, model_weight = pixel.classify(*args)
    except ValueError:
        if src.shape[1] % 8 == 0:
            raise
    else:
        if not (np.array_equal(model_art, line_art) and np.array_equal(model_weight, weight)):
            raise SystemExit("FAIL classifier: the check's tile rule differs from model.pixel.classify at %dx%d"
                             % (src.shape[1], src.shape[0]))
    return ((line_art << 8) | weight).reshape(-1)

def compare(frames, result):
    lines = open(result).read().split("\n")
    groups, current = [], {}
    for line in lines:
        if not line:
            continue
        if line == "done":
            groups.append(current); current = {}
            continue
        addr, data = line.split()
        # every line of a tile row writes its tiles, and the last write stands
        current[int(addr)] = int(data, 16)
    if current:
        return "entries after the last map_done"
    if len(groups) != len(frames):
        return "%d frames done, %d sent" % (len(groups), len(frames))
    bad = 0
    for index, ((size, regs, src), got) in enumerate(zip(frames, groups)):
        want = expected(size, regs, src)
        if sorted(got) != list(range(len(want))):
            outside = sorted(set(got) - set(range(len(want))))
            missing = sorted(set(range(len(want))) - set(got))
            return "frame %d: %d entries, expected %d, %d outside 0..%d (first %s), %d missing (first %s)" % (
                index, len(got), len(want), len(outside), len(want) - 1, outside[:1], len(missing), missing[:1])
        diff = [a for a in range(len(want)) if got[a] != want[a]]
        if diff:
            a = diff[0]
            return "frame %d (%dx%d): %d entries differ, first at %d: rtl %03x model %03x" % (
                index, src.shape[1], src.shape[0], len(diff), a, got[a], want[a])
    return None

def gradient(h, w, vertical, rng):
    a, b = rng.uniform(0, 255, 3), rng.uniform(0, 255, 3)
    t = np.linspace(0, 1, h if vertical else w)
    ramp = np.rint(a * (1 - t[:, None]) + b * t[:, None])
    return np.broadcast_to(ramp[:, None, :] if vertical else ramp[None, :, :], (h, w, 3)).astype(np.uint8)

def frames_for(which, seed, sizes):
    rng = np.random.default_rng(seed)
    defaults = registers.scene_registers({})
    out = []
    names = sorted(f for f in os.listdir(os.path.join(ROOT, "tests/cases")) if f.endswith(".json"))
    for size in sizes:
        w, h = size
        if which == "scenes":
            for name in names:
                scene = scenes.load_scene(os.path.join(ROOT, "tests/cases", name))
                out.append((size, registers.scene_registers(scene), scenes.render(scene, w, h).frame(0)))
        elif which == "synthetic":
            out.append((size, defaults, rng.integers(0, 256, (h, w, 3), dtype=np.uint8)))
            out.append((size, defaults, gradient(h, w, True, rng)))
            out.append((size, defaults, gradient(h, w, False, rng)))
            noisy = np.clip(gradient(h, w, False, rng).astype(int) + rng.integers(-3, 4, (h, w, 1)), 0, 255)
            out.append((size, defaults, noisy.astype(np.uint8)))
            low = np.clip(128 + rng.integers(-6, 7, (h, w, 3)), 0, 255).astype(np.uint8)
            for texture_max in (0, 5, 20, 64, 127):
                regs = dict(defaults, CLS_TEXTURE_MAX=texture_max, CLS_EDGE=int(rng.integers(1, 1024)),
                            CLS_FLAT=int(rng.integers(0, 8)), CLS_MID_MAX=int(rng.integers(0, 128)))
                out.append((size, regs, low))
        elif which == "random":
            out.append((size, defaults, rng.integers(0, 256, (h, w, 3), dtype=np.uint8)))
            low = np.clip(128 + rng.integers(-6, 7, (h, w, 3)), 0, 255).astype(np.uint8)
            regs = dict(defaults, CLS_TEXTURE_MAX=int(rng.integers(0, 128)), CLS_EDGE=int(rng.integers(1, 1024)),
                        CLS_FLAT=int(rng.integers(0, 8)), CLS_MID_MAX=int(rng.integers(0, 128)))
            out.append((size, regs, low))
        else:
            for name in which.split(","):
                scene = scenes.load_scene(os.path.join(ROOT, "tests/cases", name + ".json"))
                out.append((size, registers.scene_registers(scene), scenes.render(scene, w, h).frame(0)))
    return out

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", default="ci")
    parser.add_argument("--frames", default="scenes")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_classifier"))
    parser.add_argument("--gaps", type=int, default=30)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sizes", default="96x54,64x36", help="WxH list; 1, 2, 3 name the geometry's modes")
    parser.add_argument("--blank", type=int, default=16, help="idle cycles before each frame")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    sizes = [geometry.source_size(args.geometry, int(size)) if size.isdigit() else tuple(map(int, size.split("x")))
             for size in args.sizes.split(",")]
    for w, h in sizes:
        if w % 2 or not 2 <= w <= MAX_WIDTH[args.geometry]:
            raise SystemExit("FAIL classifier: width %d is odd or outside 2..%d" % (w, MAX_WIDTH[args.geometry]))
    binary = build(args.geometry, args.rtl, os.path.join(args.out, "obj_" + args.geometry))
    frames = frames_for(args.frames, args.seed, sizes)
    stim = os.path.join(args.out, "stimulus.txt"); result = os.path.join(args.out, "result.txt")
    stimulus(frames, stim, args.blank)
    subprocess.run([binary, "+in=" + stim, "+out=" + result, "+gaps=%d" % args.gaps, "+verilator+seed+%d" % args.seed],
                   check=True, stdout=subprocess.DEVNULL)
    error = compare(frames, result)
    tiles = sum(len(expected(*f)) for f in frames)
    if error:
        print("FAIL classifier %s %s sizes %s: %s" % (args.geometry, args.frames, args.sizes, error))
        sys.exit(1)
    print("PASS classifier %s %s sizes %s: %d frames, %d map entries equal to the reference"
          % (args.geometry, args.frames, args.sizes, len(frames), tiles))
