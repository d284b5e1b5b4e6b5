import argparse
import glob
import os
import sys

import numpy as np

from . import geometry, pixel, registers, scenes

BAR = 0.95
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
HELD_OUT = "held_out_seeds.tsv"
KIND_NAMES = {1: "line", 0: "natural"}
SET_ORDER = ("tuning", "added", "held-out")
CLASSIFIER_REGISTERS = ("CLS_FLAT", "CLS_EDGE", "CLS_MID_MAX", "CLS_TEXTURE_MAX")


def evaluate(scene, geometry_name, mode, overrides=None):
    regs = registers.scene_registers(scene)
    regs.update(overrides or {})
    flat = int(regs["CLS_FLAT"]) & 0xFF
    edge = int(regs["CLS_EDGE"]) & 0x3FF
    width, height = geometry.source_size(geometry_name, mode)
    rendered = scenes.render(scene, width, height)
    src = rendered.frame(0)
    n_mid = pixel.tile_mid_counts(src, flat, edge)
    n_texture = pixel.tile_texture_counts(src, edge)
    line_art, _ = pixel.classify_counts(n_mid, n_texture, height, int(regs["CLS_MID_MAX"]) & 0x7F,
                                        int(regs["CLS_TEXTURE_MAX"]) & 0x7F)
    truth, evaluated = scenes.tile_truth(rendered.kind)
    # tiles with at least one pair above the flat limit, the ones a flat-only scene would not test
    busy = evaluated & (pixel.tile_mid_counts(src, flat, 1021) > 0)
    agree = evaluated & (line_art == truth)
    misses = [(int(tx), int(ty), KIND_NAMES[int(truth[ty, tx])], int(n_mid[ty, tx]), int(n_texture[ty, tx]))
              for ty, tx in zip(*np.nonzero(evaluated & (line_art != truth)))]
    counts = {kind: int(np.sum(evaluated & (truth == kind))) for kind in (1, 0)}
    counts["busy"] = int(busy.sum())
    counts["busy_agree"] = int(np.sum(busy & agree))
    if not np.array_equal(evaluated[-1], last_row_scored(rendered.kind)):
        raise ValueError("%s at %dx%d: scored tiles of the last tile row differ from the region map"
                         % (scene["name"], width, height))
    counts["last"] = int(evaluated[-1].sum())
    counts["last_agree"] = int(agree[-1].sum())
    return int(evaluated.sum()), int(agree.sum()), counts, misses


def last_row_scored(kind):
    # straight from the region map: every pixel of the tile and its neighbours in the frame is of one kind
    height, width = kind.shape
    top = 8 * ((height - 1) // 8) - 8
    scored = np.zeros(width // 8, dtype=bool)
    for tx in range(width // 8):
        box = kind[max(0, top):height, max(0, 8 * tx - 8):8 * tx + 16]
        scored[tx] = box.min() == box.max()
    return scored


def scene_paths(names, cases):
    if names:
        return names
    return sorted(glob.glob(os.path.join(cases, "*.json")))


def held_out_scenes(cases):
    # the scenes of tests/cases redrawn with seeds that never set a threshold
    path = os.path.join(cases, HELD_OUT)
    found = []
    with open(path) as source:
        lines = [line.split() for line in source if line.strip()]
    if not lines or lines[0] != ["scene", "seed"]:
        raise ValueError("%s: first line must be 'scene seed'" % path)
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != 2 or not fields[1].isdigit():
            raise ValueError("%s line %d: expected a scene name and a seed" % (path, number))
        scene = scenes.load_scene(os.path.join(cases, fields[0] + ".json"))
        if int(fields[1]) == int(scene["seed"]):
            raise ValueError("%s line %d: seed %s is the tuning seed of %s" % (path, number, fields[1], fields[0]))
        scene["seed"] = int(fields[1])
        scene["name"] = "%s/%s" % (fields[0], fields[1])
        found.append(scene)
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.classifier_bar")
    parser.add_argument("--scene", action="append", help="scene file (default every scene in tests/cases)")
    parser.add_argument("--geometry", choices=("ci", "full"), action="append",
                        help="only scenes of this geometry (default both)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a classifier register")
    parser.add_argument("--mode", type=int, choices=(1, 2, 3), action="append",
                        help="only this source mode (default every mode)")
    parser.add_argument("--cases", default=CASES, help="folder of scene files and the held-out seed list")
    parser.add_argument("--no-held-out", action="store_true", help="skip the held-out scenes")
    parser.add_argument("--max-misses", type=int, default=-1, help="misses printed per scene (-1 all)")
    args = parser.parse_args(argv)

    overrides = {}
    for item in args.set:
        name, value = item.split("=")
        if name not in CLASSIFIER_REGISTERS:
            parser.error("only classifier registers can be overridden")
        overrides[name] = int(value, 0)

    sets = [("tuning", [scenes.load_scene(path) for path in scene_paths(args.scene, args.cases)])]
    if not args.scene and not args.no_held_out:
        sets.append(("held-out", held_out_scenes(args.cases)))

    geometries = args.geometry or ["full", "ci"]
    modes = sorted(set(args.mode or (1, 2, 3)))
    totals = {}
    rows = []
    for listed, members in sets:
        for scene in members:
            # scenes drawn after the thresholds were fixed name their own set
            set_name = scene.get("set", listed) if listed == "tuning" else listed
            kind = scene.get("geometry", "full")
            if kind not in geometries:
                continue
            for mode in modes:
                evaluated, agree, counts, misses = evaluate(scene, kind, mode, overrides)
                total = totals.setdefault((set_name, kind, mode), [0, 0, 0, 0, 0, 0])
                total[0] += evaluated
                total[1] += agree
                total[2] += counts["busy"]
                total[3] += counts["busy_agree"]
                total[4] += counts["last"]
                total[5] += counts["last_agree"]
                width, height = geometry.source_size(kind, mode)
                rows.append((set_name, scene["name"], kind, "%dx%d" % (width, height), mode, evaluated, counts,
                             agree, misses))

    if not rows:
        print("no scenes matched")
        return 1

    failed = False
    print("%-8s %-21s %-10s %4s %9s %7s %7s %7s %8s %7s %8s %9s  %s" % (
        "set", "scene", "source", "mode", "evaluated", "line", "natural", "agree", "percent", "busy", "percent",
        "last row", "bar"))
    for set_name, name, kind, size, mode, evaluated, counts, agree, misses in rows:
        percent = 100.0 * agree / evaluated if evaluated else 0.0
        busy_percent = 100.0 * counts["busy_agree"] / counts["busy"] if counts["busy"] else 0.0
        # CI scenes hold too few tiles for a share of their own
        if kind == "ci":
            verdict = "-"
        else:
            verdict = "met" if evaluated and agree >= BAR * evaluated else "MISSED"
            failed |= verdict == "MISSED"
        print("%-8s %-21s %-10s %4d %9d %7d %7d %7d %7.2f%% %7d %7.2f%% %9s  %s" % (
            set_name, name, size, mode, evaluated, counts[1], counts[0], agree, percent, counts["busy"],
            busy_percent, "%d/%d" % (counts["last_agree"], counts["last"]), verdict))
    print()

    for set_name, name, kind, size, mode, evaluated, counts, agree, misses in rows:
        if not misses:
            continue
        shown = misses if args.max_misses < 0 else misses[:args.max_misses]
        print("misses in %s at %s (tile x, y, truth, n_mid, n_texture):" % (name, size))
        for start in range(0, len(shown), 6):
            print("  " + "  ".join("(%d,%d) %s %d %d" % miss for miss in shown[start:start + 6]))
        if len(shown) < len(misses):
            print("  ... %d more" % (len(misses) - len(shown)))
    print()

    for (set_name, kind, mode), (evaluated, agree, busy, busy_agree, last, last_agree) in sorted(
            totals.items(), key=lambda item: (SET_ORDER.index(item[0][0]), item[0][1], item[0][2])):
        percent = 100.0 * agree / evaluated if evaluated else 0.0
        busy_percent = 100.0 * busy_agree / busy if busy else 0.0
        verdict = "pass" if evaluated and agree >= BAR * evaluated else "FAIL"
        failed |= verdict == "FAIL"
        print("%s %s mode %d: %d of %d tiles agree, %.2f%% (bar %.0f%%) %s, busy tiles %d of %d, %.2f%%, "
              "last tile row %d of %d" % (set_name, kind, mode, agree, evaluated, percent, 100 * BAR, verdict,
                                          busy_agree, busy, busy_percent, last_agree, last))
    if any(set_name == "held-out" for set_name, _, _ in totals):
        print("held-out: the scenes of %s redrawn with the seeds of %s, none of which set a threshold"
              % (os.path.relpath(args.cases), HELD_OUT))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
