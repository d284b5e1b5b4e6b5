import argparse
import glob
import os
import sys

import numpy as np

from . import geometry, pixel, registers, scenes

BAR = 0.95
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
KIND_NAMES = {1: "line", 0: "natural"}


def evaluate(scene, geometry_name, mode, overrides=None):
    regs = registers.scene_registers(scene)
    regs.update(overrides or {})
    width, height = geometry.source_size(geometry_name, mode)
    rendered = scenes.render(scene, width, height)
    src = rendered.frame(0)
    n_mid = pixel.tile_mid_counts(src, int(regs["CLS_FLAT"]) & 0xFF, int(regs["CLS_EDGE"]) & 0x3FF)
    line_art, _ = pixel.classify_counts(n_mid, height, int(regs["CLS_MID_MAX"]) & 0x7F)
    truth, evaluated = scenes.tile_truth(rendered.kind)
    # tiles with at least one pair above the flat limit, the ones a flat-only scene would not test
    busy = evaluated & (pixel.tile_mid_counts(src, int(regs["CLS_FLAT"]) & 0xFF, 1021) > 0)
    agree = evaluated & (line_art == truth)
    misses = [(int(tx), int(ty), KIND_NAMES[int(truth[ty, tx])], int(n_mid[ty, tx]))
              for ty, tx in zip(*np.nonzero(evaluated & (line_art != truth)))]
    counts = {kind: int(np.sum(evaluated & (truth == kind))) for kind in (1, 0)}
    counts["busy"] = int(busy.sum())
    counts["busy_agree"] = int(np.sum(busy & agree))
    return int(evaluated.sum()), int(agree.sum()), counts, misses


def scene_paths(names, cases):
    if names:
        return names
    return sorted(glob.glob(os.path.join(cases, "*.json")))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.classifier_bar")
    parser.add_argument("--scene", action="append", help="scene file (default every scene in tests/cases)")
    parser.add_argument("--geometry", choices=("ci", "full"), action="append",
                        help="only scenes of this geometry (default both)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a classifier register")
    parser.add_argument("--cases", default=CASES, help="folder of scene files")
    parser.add_argument("--max-misses", type=int, default=-1, help="misses printed per scene (-1 all)")
    args = parser.parse_args(argv)

    overrides = {}
    for item in args.set:
        name, value = item.split("=")
        if name not in ("CLS_FLAT", "CLS_EDGE", "CLS_MID_MAX"):
            parser.error("only classifier registers can be overridden")
        overrides[name] = int(value, 0)

    geometries = args.geometry or ["full", "ci"]
    totals = {}
    rows = []
    for path in scene_paths(args.scene, args.cases):
        scene = scenes.load_scene(path)
        kind = scene.get("geometry", "full")
        if kind not in geometries:
            continue
        for mode in (1, 2):
            evaluated, agree, counts, misses = evaluate(scene, kind, mode, overrides)
            key = (kind, mode)
            total = totals.setdefault(key, [0, 0, 0, 0])
            total[0] += evaluated
            total[1] += agree
            total[2] += counts["busy"]
            total[3] += counts["busy_agree"]
            width, height = geometry.source_size(kind, mode)
            rows.append((scene["name"], "%dx%d" % (width, height), mode, evaluated, counts, agree, misses))

    if not rows:
        print("no scenes matched")
        return 1

    print("%-16s %-10s %4s %9s %7s %7s %7s %8s %7s %8s" % (
        "scene", "source", "mode", "evaluated", "line", "natural", "agree", "percent", "busy", "percent"))
    for name, size, mode, evaluated, counts, agree, misses in rows:
        percent = 100.0 * agree / evaluated if evaluated else 0.0
        busy_percent = 100.0 * counts["busy_agree"] / counts["busy"] if counts["busy"] else 0.0
        print("%-16s %-10s %4d %9d %7d %7d %7d %7.2f%% %7d %7.2f%%" % (
            name, size, mode, evaluated, counts[1], counts[0], agree, percent, counts["busy"], busy_percent))
    print()

    for name, size, mode, evaluated, counts, agree, misses in rows:
        if not misses:
            continue
        shown = misses if args.max_misses < 0 else misses[:args.max_misses]
        print("misses in %s at %s (tile x, y, truth, n_mid):" % (name, size))
        for start in range(0, len(shown), 6):
            print("  " + "  ".join("(%d,%d) %s %d" % miss for miss in shown[start:start + 6]))
        if len(shown) < len(misses):
            print("  ... %d more" % (len(misses) - len(shown)))
    print()

    failed = False
    for (kind, mode), (evaluated, agree, busy, busy_agree) in sorted(totals.items()):
        percent = 100.0 * agree / evaluated if evaluated else 0.0
        busy_percent = 100.0 * busy_agree / busy if busy else 0.0
        verdict = "pass" if evaluated and agree >= BAR * evaluated else "FAIL"
        failed |= verdict == "FAIL"
        print("%s mode %d: %d of %d tiles agree, %.2f%% (bar %.0f%%) %s, busy tiles %d of %d, %.2f%%" % (
            kind, mode, agree, evaluated, percent, 100 * BAR, verdict, busy_agree, busy, busy_percent))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
