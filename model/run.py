import argparse
import json
import os
import sys
import time

import numpy as np

from . import geometry, pixel, ppm, registers, scenes, stamp, table


def write_map(path, tile_map):
    line_art, weight = tile_map
    with open(path, "w") as out:
        for ty in range(line_art.shape[0]):
            entries = ("%03x" % ((int(c) << 8) | int(w)) for c, w in zip(line_art[ty], weight[ty]))
            out.write(" ".join(entries) + "\n")


def read_map(path):
    rows = []
    with open(path) as source:
        for line in source:
            rows.append([int(entry, 16) for entry in line.split()])
    values = np.array(rows, dtype=np.int32)
    return values >> 8, values & 0xFF


def write_writes(path, writes):
    with open(path, "w") as out:
        for address, value in writes:
            out.write("%04x %04x\n" % (address, value))


def write_registers(path, regs):
    write_writes(path, registers.register_writes(regs))


def table_entry(parser, args, scene):
    if args.entry is not None:
        with open(args.entry) as source:
            fields = json.load(source)
    elif "entry" in scene:
        fields = scene["entry"]
    else:
        parser.error("mode %d needs a table entry (--entry or the scene's entry object)" % args.mode)
    try:
        item = table.scene_entry(fields, args.geometry)
    except (ValueError, KeyError) as problem:
        parser.error("table entry: %s" % problem)
    refused = table.commit_check(item, table.geometry_limits(args.geometry))
    if refused:
        parser.error("the commit check refuses the entry (TABLE_REFUSED 0x%02x)" % refused)
    return item


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.run")
    parser.add_argument("--scene", required=True)
    parser.add_argument("--geometry", choices=sorted(geometry.GEOMETRIES), default="ci")
    parser.add_argument("--mode", type=int, choices=range(1, 20), default=1, metavar="{1..19}",
                        help="1 to 3 built-in, 4 to 19 table entry 0 to 15")
    parser.add_argument("--entry", help="JSON object of the table entry, instead of the scene's entry")
    parser.add_argument("--frames", type=int, default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-paths", action="store_true", help="skip the interpolator and rule outputs")
    parser.add_argument("--stamps", type=int, default=0, help="number the frames 0 to N - 1 (stamp.txt)")
    args = parser.parse_args(argv)

    scene = scenes.load_scene(args.scene)
    regs = registers.scene_registers(scene)
    panel_w, panel_h = geometry.panel_size(args.geometry)
    item = None
    if args.mode in geometry.TABLE_CODES:
        item = table_entry(parser, args, scene)
        source_w, source_h = table.source_size(item)
        step = pixel.mapping(item)
    elif args.entry is not None:
        parser.error("--entry needs a mode code of 4 to 19")
    elif args.mode not in geometry.GEOMETRIES[args.geometry]:
        parser.error("mode %d is not defined for geometry %s" % (args.mode, args.geometry))
    else:
        source_w, source_h = geometry.source_size(args.geometry, args.mode)
        step = geometry.STEPS[args.mode]
    frames = args.frames if args.frames is not None else int(scene.get("frames", 1))
    os.makedirs(args.out, exist_ok=True)
    if item is not None:
        write_writes(os.path.join(args.out, "table.txt"), table.register_writes(item, args.mode - 4))
        with open(os.path.join(args.out, "entry.json"), "w") as out:
            json.dump(item._asdict(), out)
            out.write("\n")

    started = time.time()
    rendered = scenes.render(scene, source_w, source_h)
    write_registers(os.path.join(args.out, "registers.txt"), regs)
    ppm.write_ppm(os.path.join(args.out, "black.ppm"), pixel.scale_frame(None, step, panel_w, panel_h, regs))

    sources = []
    for index in range(frames):
        src = rendered.frame(index)
        sources.append(src)
        tile_map = stamp.classify_frame(src, regs)
        expected, paths = pixel.scale_frame(src, step, panel_w, panel_h, regs, tile_map=tile_map, paths=True)
        ppm.write_ppm(os.path.join(args.out, "src_%03d.ppm" % index), src)
        write_map(os.path.join(args.out, "map_%03d.txt" % index), tile_map)
        ppm.write_ppm(os.path.join(args.out, "exp_%03d.ppm" % index), expected)
        if not args.no_paths:
            ppm.write_ppm(os.path.join(args.out, "interp_%03d.ppm" % index), paths["interp"])
            ppm.write_ppm(os.path.join(args.out, "rule_%03d.ppm" % index), paths["rule"])

    if args.stamps:
        stamp.write_stamps(args.out, sources, step, panel_w, panel_h, regs, args.stamps)

    print("%s: %d frames of %dx%d (mode %d) to %dx%d in %s, %.1f s" % (
        scene["name"], frames, source_w, source_h, args.mode, panel_w, panel_h, args.out, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
