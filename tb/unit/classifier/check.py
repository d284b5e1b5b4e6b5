import argparse, os, subprocess, sys
import numpy as np
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, ROOT)
from model import geometry, pixel, registers, scenes

BLANK = 16

def build(kind, rtl, out):
    sizes = geometry.GEOMETRIES[kind]
    params = ["-GMODE%d_%s=%d" % (mode, name, sizes[mode][index])
              for mode in (1, 2, 3) if mode in sizes for index, name in enumerate(("WIDTH", "HEIGHT"))]
    cmd = ["verilator", "--binary", "--timing", "-j", "3", "-O2", "-Wno-fatal", "--top-module", "classifier_tb",
           "--Mdir", out, "-o", "classifier_tb"] + params + [
           os.path.join(os.path.dirname(os.path.abspath(__file__)), "classifier_tb.sv"),
           os.path.join(rtl, "source", "tile_classifier.v"), os.path.join(rtl, "common", "ram_sdp.v")]
    subprocess.run(cmd, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(out, "classifier_tb")

def pack(regs):
    return ((int(regs["CLS_TEXTURE_MAX"]) & 0x7F) << 25 | (int(regs["CLS_MID_MAX"]) & 0x7F) << 18
            | (int(regs["CLS_EDGE"]) & 0x3FF) << 8 | (int(regs["CLS_FLAT"]) & 0xFF))

def stimulus(frames, path):
    with open(path, "w") as out:
        for mode, regs, src in frames:
            # blanking before each frame: the last tiles of a frame are closed in the cycles after its last pair
            out.write("5 %x\n3 %x\n4 %x\n" % (BLANK, mode, pack(regs)))
            h, w = src.shape[:2]
            s = src.astype(np.uint64)
            pix = (s[..., 0] << 16) | (s[..., 1] << 8) | s[..., 2]
            pairs = pix[:, 0::2] | (pix[:, 1::2] << 24)
            for y in range(h):
                for k in range(w // 2):
                    kind = 2 if (y == 0 and k == 0) else (1 if k == 0 else 0)
                    out.write("%d %012x\n" % (kind, int(pairs[y, k])))

def expected(mode, regs, src):
    line_art, weight = pixel.classify(src, regs["CLS_FLAT"], regs["CLS_EDGE"], regs["CLS_MID_MAX"],
                                      regs["CLS_TEXTURE_MAX"])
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
        addr = int(addr); data = int(data, 16)
        if addr in current:
            return "address %d written twice in frame %d" % (addr, len(groups))
        current[addr] = data
    if current:
        return "entries after the last map_done"
    if len(groups) != len(frames):
        return "%d frames done, %d sent" % (len(groups), len(frames))
    bad = 0
    for index, ((mode, regs, src), got) in enumerate(zip(frames, groups)):
        want = expected(mode, regs, src)
        if sorted(got) != list(range(len(want))):
            outside = sorted(set(got) - set(range(len(want))))
            missing = sorted(set(range(len(want))) - set(got))
            return "frame %d: %d entries, expected %d, %d outside 0..%d (first %s), %d missing (first %s)" % (
                index, len(got), len(want), len(outside), len(want) - 1, outside[:1], len(missing), missing[:1])
        diff = [a for a in range(len(want)) if got[a] != want[a]]
        if diff:
            a = diff[0]
            return "frame %d: %d entries differ, first at %d: rtl %03x model %03x" % (index, len(diff), a, got[a], want[a])
    return None

def gradient(h, w, vertical, rng):
    a, b = rng.uniform(0, 255, 3), rng.uniform(0, 255, 3)
    t = np.linspace(0, 1, h if vertical else w)
    ramp = np.rint(a * (1 - t[:, None]) + b * t[:, None])
    return np.broadcast_to(ramp[:, None, :] if vertical else ramp[None, :, :], (h, w, 3)).astype(np.uint8)

def frames_for(kind, which, seed, modes):
    rng = np.random.default_rng(seed)
    defaults = registers.scene_registers({})
    out = []
    names = sorted(f for f in os.listdir(os.path.join(ROOT, "tests/cases")) if f.endswith(".json"))
    for mode in modes:
        w, h = geometry.source_size(kind, mode)
        if which == "scenes":
            for name in names:
                scene = scenes.load_scene(os.path.join(ROOT, "tests/cases", name))
                out.append((mode, registers.scene_registers(scene), scenes.render(scene, w, h).frame(0)))
        elif which == "synthetic":
            out.append((mode, defaults, rng.integers(0, 256, (h, w, 3), dtype=np.uint8)))
            out.append((mode, defaults, gradient(h, w, True, rng)))
            out.append((mode, defaults, gradient(h, w, False, rng)))
            noisy = np.clip(gradient(h, w, False, rng).astype(int) + rng.integers(-3, 4, (h, w, 1)), 0, 255)
            out.append((mode, defaults, noisy.astype(np.uint8)))
            low = np.clip(128 + rng.integers(-6, 7, (h, w, 3)), 0, 255).astype(np.uint8)
            for texture_max in (0, 5, 20, 64, 127):
                regs = dict(defaults, CLS_TEXTURE_MAX=texture_max, CLS_EDGE=int(rng.integers(1, 1024)),
                            CLS_FLAT=int(rng.integers(0, 8)), CLS_MID_MAX=int(rng.integers(0, 128)))
                out.append((mode, regs, low))
        else:
            for name in which.split(","):
                scene = scenes.load_scene(os.path.join(ROOT, "tests/cases", name + ".json"))
                out.append((mode, registers.scene_registers(scene), scenes.render(scene, w, h).frame(0)))
    return out

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", default="ci")
    parser.add_argument("--frames", default="scenes")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_classifier"))
    parser.add_argument("--gaps", type=int, default=30)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--modes", default="1,2")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    binary = build(args.geometry, args.rtl, os.path.join(args.out, "obj_" + args.geometry))
    modes = [int(mode) for mode in args.modes.split(",")]
    frames = frames_for(args.geometry, args.frames, args.seed, modes)
    stim = os.path.join(args.out, "stimulus.txt"); result = os.path.join(args.out, "result.txt")
    stimulus(frames, stim)
    subprocess.run([binary, "+in=" + stim, "+out=" + result, "+gaps=%d" % args.gaps, "+verilator+seed+%d" % args.seed],
                   check=True, stdout=subprocess.DEVNULL)
    error = compare(frames, result)
    tiles = sum(len(expected(*f)) for f in frames)
    if error:
        print("FAIL classifier %s %s modes %s: %s" % (args.geometry, args.frames, args.modes, error))
        sys.exit(1)
    print("PASS classifier %s %s modes %s: %d frames, %d map entries equal to the model"
          % (args.geometry, args.frames, args.modes, len(frames), tiles))
