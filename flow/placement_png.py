#!/usr/bin/env python3
import argparse
import json
import re
import struct
import zlib

import numpy as np

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128), (255, 255, 255),
    (100, 160, 255),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header)
                     + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def unit_of(name):
    parts = name.split('.')
    if len(parts) < 2:
        return 'top'
    if parts[0] == 'core' and len(parts) > 2:
        return 'core.' + parts[1].split('[')[0]
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('png')
    parser.add_argument('--scale', type=int, default=4)
    parser.add_argument('--legend', default=None)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = next(iter(design['modules'].values()))
    bel_pattern = re.compile(r'X(\d+)/Y(\d+)/')
    placed = []
    for name, cell in module['cells'].items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        if not bel:
            continue
        match = bel_pattern.match(bel)
        if not match:
            continue
        unit = unit_of(name)
        placed.append((int(match.group(1)), int(match.group(2)), unit))
    if not placed:
        raise SystemExit('placement_png: no placed cells in ' + args.netlist)

    units = sorted({unit for _, _, unit in placed})
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    width = max(x for x, _, _ in placed) + 1
    height = max(y for _, y, _ in placed) + 1
    scale = args.scale
    image = np.full((height * scale, width * scale, 3), 24, dtype=np.uint8)
    for x, y, unit in placed:
        image[y * scale:(y + 1) * scale - 1, x * scale:(x + 1) * scale - 1] = colour[unit]
    write_png(args.png, image)

    if args.legend:
        counts = {unit: 0 for unit in units}
        for _, _, unit in placed:
            counts[unit] += 1
        with open(args.legend, 'w') as handle:
            for unit in units:
                handle.write(f'{unit}\trgb{colour[unit]}\t{counts[unit]} cells\n')


if __name__ == '__main__':
    main()
