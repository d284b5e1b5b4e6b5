#!/usr/bin/env python3
# usage: flow/output_stage_routes.py [--pull P] SEED_DIR...
# P defaults to OUTPUT_PULL of flow/place_near_pins.py, the pull of the runs read.
# SEED_DIR holds routed.json and routed.sdf of one run. exit status 2 on an
# unusable file or an output stage that cannot be traced.

import argparse
import json
import os
import re
import sys

SCOPE = 'memory.pins.'
EXPECTED_OUTPUT = 140
IO_LOGIC = ('IOLOGIC', 'SIOLOGIC')
INTERCONNECT = re.compile(r'\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)')
TIMESCALE = re.compile(r'\(TIMESCALE\s+([\d.]+)\s*(ps|ns)\)')
BEL = re.compile(r'X(\d+)/Y(\d+)/')


class InputError(Exception):
    pass


def load_routes(path):
    routes = {}
    scale = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'{path}: {error}')
    with handle:
        for line in handle:
            if scale is None:
                match = TIMESCALE.search(line)
                if match:
                    scale = float(match.group(1)) * (0.001 if match.group(2) == 'ps' else 1.0)
                continue
            match = INTERCONNECT.search(line)
            if match:
                source = match.group(1).replace('\\', '')
                sink = match.group(2).replace('\\', '')
                values = [float(v) * scale for v in match.group(3, 4, 5) if v]
                routes[(source, sink)] = max(values)
    if scale is None:
        raise InputError(f'{path}: no TIMESCALE, not an SDF file')
    return routes


def place(cell, name):
    match = BEL.match(cell['attributes'].get('NEXTPNR_BEL', ''))
    if not match:
        raise InputError(f'{name} is not placed')
    return int(match.group(1)), int(match.group(2))


def seed_routes(folder):
    try:
        with open(f'{folder}/routed.json') as handle:
            module = next(iter(json.load(handle)['modules'].values()))
    except (OSError, ValueError, StopIteration, KeyError) as error:
        raise InputError(f'{folder}/routed.json: {error}')
    routes = load_routes(f'{folder}/routed.sdf')
    cells = module['cells']
    driver, sinks = {}, {}
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            for bit in bits:
                if isinstance(bit, int):
                    if cell['port_directions'].get(port) == 'output':
                        driver[bit] = (name, port)
                    else:
                        sinks.setdefault(bit, []).append((name, port))

    stages = []
    for name, cell in cells.items():
        if cell['type'] != 'TRELLIS_FF' or not name.startswith(SCOPE):
            continue
        q = cell['connections'].get('Q', [None])[0]
        pins = [(user, port) for user, port in sinks.get(q, []) if cells[user]['type'] in IO_LOGIC]
        if not pins:
            continue
        data = cell['connections'].get('DI') or cell['connections'].get('M')
        if not data or data[0] not in driver:
            raise InputError(f'{name}: no driver on its data input')
        source, source_port = driver[data[0]]
        port = 'DI' if 'DI' in cell['connections'] else 'M'
        into = routes.get((f'{source}/{source_port}', f'{name}/{port}'))
        out = max((routes.get((f'{name}/Q', f'{user}/{pin}'), -1.0) for user, pin in pins))
        if into is None or out < 0:
            raise InputError(f'{name}: route not in the SDF')
        here = place(cell, name)
        there = place(cells[source], source)
        pin_site = place(cells[pins[0][0]], pins[0][0])
        stages.append({'name': name, 'in': into, 'out': out,
                       'in_tiles': abs(here[0] - there[0]) + abs(here[1] - there[1]),
                       'out_tiles': abs(here[0] - pin_site[0]) + abs(here[1] - pin_site[1])})
    if len(stages) != EXPECTED_OUTPUT:
        raise InputError(f'{folder}: {len(stages)} output stages, expected {EXPECTED_OUTPUT}')
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('seeds', nargs='+')
    parser.add_argument('--pull', type=float, help='the pull of the runs read, by default that of place_near_pins.py')
    arguments = parser.parse_args()
    if arguments.pull is None:
        with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), 'place_near_pins.py')) as handle:
            match = re.search(r'^OUTPUT_PULL = ([\d.]+)$', handle.read(), re.M)
        if not match:
            print('FAIL no OUTPUT_PULL line in place_near_pins.py')
            return 2
        arguments.pull = float(match.group(1))
    try:
        results = [(folder, seed_routes(folder)) for folder in arguments.seeds]
    except InputError as error:
        print(f'FAIL {error}')
        return 2

    # Moving a stage by a fraction of its pin-to-source distance moves about
    # that much route from one cycle into the other, so the pull that evens
    # the worst route of each cycle follows from the two worst stages.
    print('| run | worst route into a stage, ns (tiles) | worst route to the pins, ns (tiles) | ns per tile '
          '| even pull |')
    print('|---|---|---|---|---|')
    for folder, stages in results:
        total_delay = sum(s['in'] + s['out'] for s in stages)
        total_tiles = sum(s['in_tiles'] + s['out_tiles'] for s in stages)
        per_tile = total_delay / max(total_tiles, 1)
        into = max(stages, key=lambda s: s['in'])
        out = max(stages, key=lambda s: s['out'])
        span = max(into['in_tiles'] + into['out_tiles'], out['in_tiles'] + out['out_tiles'], 1)
        even = arguments.pull + (into['in'] - out['out']) / (2 * per_tile * span)
        print(f"| {folder} | {into['in']:.2f} ({into['in_tiles']}) | {out['out']:.2f} ({out['out_tiles']}) "
              f"| {per_tile:.3f} | {even:.2f} |")
    return 0


if __name__ == '__main__':
    sys.exit(main())
