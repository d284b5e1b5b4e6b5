#!/usr/bin/env python3
# usage: flow/src_pin_routes.py ROUTED_JSON ROUTED_SDF CONFIG [--taps N] [--pins]
# exit status 1 on a source pin whose I/O register or input delay differs from --taps,
# 2 on a pin that cannot be traced or an unusable file

import argparse
import collections
import json
import re
import sys

PORTS = [('src_de', 1), ('src_hs', 1), ('src_vs', 1), ('src_data', 48)]
CLOCK_PORT = 'src_clk'

INTERCONNECT = re.compile(r'\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)')
INSTANCE = re.compile(r'\(INSTANCE\s*([^)]*)\)')
IOPATH = re.compile(r'\(IOPATH\s+(\S+)\s+(\S+)\s+\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)')
TIMESCALE = re.compile(r'\(TIMESCALE\s+([\d.]+)\s*(ps|ns)\)')
BEL = re.compile(r'^X(\d+)/Y(\d+)/(S?IOLOGIC)([A-D])$')


class InputError(Exception):
    pass


def unescape(name):
    return name.replace('\\', '')


def load_sdf(path):
    """every interconnect and cell path, (min, max) in ns"""
    wires, paths = {}, {}
    scale = None
    instance = None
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
            if '(INSTANCE' in line:
                instance = unescape(INSTANCE.search(line).group(1).strip())
                continue
            match = INTERCONNECT.search(line)
            if match:
                values = [float(v) * scale for v in match.group(3, 4, 5) if v]
                wires[(unescape(match.group(1)), unescape(match.group(2)))] = (min(values), max(values))
                continue
            match = IOPATH.search(line)
            if match:
                values = [float(v) * scale for v in match.group(3, 4, 5) if v]
                paths[(instance, match.group(1), match.group(2))] = (min(values), max(values))
    if scale is None:
        raise InputError(f'{path}: no TIMESCALE, not an SDF file')
    return wires, paths


def load_config(path):
    """words and enums of every tile of a textual configuration"""
    tiles = collections.defaultdict(dict)
    tile = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'{path}: {error}')
    with handle:
        for line in handle:
            if line.startswith('.tile '):
                tile = line.split()[1]
            elif tile and (line.startswith('word: ') or line.startswith('enum: ')):
                fields = line.split()
                if len(fields) >= 3:
                    tiles[tile][fields[1]] = fields[2]
    if not tiles:
        raise InputError(f'{path}: no tiles, not a textual configuration')
    return tiles


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise InputError(f'{path}: {error}')
        modules = design.get('modules', {})
        if len(modules) != 1:
            raise InputError(f'routed netlist has {len(modules)} modules, expected one')
        module = next(iter(modules.values()))
        self.ports = module.get('ports', {})
        self.cells = module['cells']
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell['connections'].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell['port_directions'].get(port) == 'output':
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))

    def bit(self, cell, port):
        bits = self.cells[cell]['connections'].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def pad(self, port, index):
        bits = self.ports.get(port, {}).get('bits') or []
        if index >= len(bits):
            raise InputError(f'{port} has {len(bits)} bits, expected more than {index}')
        bit = bits[index]
        pads = [name for name, pin in self.sinks.get(bit, []) + [self.driver.get(bit, (None, None))]
                if name and pin == 'B' and self.cells[name]['type'] == 'TRELLIS_IO']
        if len(pads) != 1:
            raise InputError(f'{port}[{index}]: {len(pads)} pad cells on the pin')
        return pads[0]


def clock_arrival(netlist, wires, paths, cell, port):
    """sum of routes and buffer paths from the clock pad to a clock input, and the cells passed"""
    total_min = total_max = 0.0
    chain = []
    for _ in range(8):
        bit = netlist.bit(cell, port)
        if bit not in netlist.driver:
            raise InputError(f'{cell}.{port} has no driver')
        driver, driver_port = netlist.driver[bit]
        wire = wires.get((f'{driver}/{driver_port}', f'{cell}/{port}'))
        if wire is None:
            raise InputError(f'no route {driver}/{driver_port} to {cell}/{port} in the SDF')
        total_min += wire[0]
        total_max += wire[1]
        chain.append(driver)
        kind = netlist.cells[driver]['type']
        if kind == 'TRELLIS_IO':
            return (total_min, total_max), chain, driver
        if kind != 'DCCA':
            raise InputError(f'{cell}.{port} is clocked through {kind} {driver}, expected DCCA to the pad')
        buffer = paths.get((driver, 'CLKI', 'CLKO'), (0.0, 0.0))
        total_min += buffer[0]
        total_max += buffer[1]
        cell, port = driver, 'CLKI'
    raise InputError(f'clock chain of {cell} longer than eight cells')


def config_tile(tiles, bel):
    """the tile holding the delay word of an I/O logic site"""
    match = BEL.match(bel)
    if not match:
        raise InputError(f'{bel} is not an I/O logic site')
    column, row, letter = int(match.group(1)), int(match.group(2)), match.group(4)
    word = f'IOLOGIC{letter}.DELAY.DEL_VALUE'
    # left and right sites keep C and D two rows down, top and bottom ones B one column over
    found = [name for name, settings in tiles.items() if word in settings
             and any(name.startswith(f'MIB_R{r}C{c}:') for r in range(row, row + 3) for c in (column, column + 1))]
    if len(found) != 1:
        raise InputError(f'{bel}: {len(found)} tiles hold {word}, expected one')
    return found[0], letter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('routed')
    parser.add_argument('sdf')
    parser.add_argument('config')
    parser.add_argument('--taps', type=int, help='fail on a source pin whose input delay is not this many taps')
    parser.add_argument('--pins', action='store_true', help='list every pin')
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.routed)
        wires, paths = load_sdf(arguments.sdf)
        tiles = load_config(arguments.config)
        clock_pad = netlist.pad(CLOCK_PORT, 0)
        rows = []
        for port, width in PORTS:
            for index in range(width):
                name = port if width == 1 else f'{port}[{index}]'
                pad = netlist.pad(port, index)
                logic = netlist.sinks.get(netlist.bit(pad, 'O'), [])
                if len(logic) != 1 or logic[0][1] != 'PADDI' or \
                        netlist.cells[logic[0][0]]['type'] not in ('IOLOGIC', 'SIOLOGIC'):
                    raise InputError(f'{name}: pad input feeds {logic}, expected one I/O logic PADDI')
                iologic = logic[0][0]
                cell = netlist.cells[iologic]
                bel = cell.get('attributes', {}).get('NEXTPNR_BEL', '')
                wire = wires.get((f'{pad}/O', f'{iologic}/PADDI'))
                if wire is None:
                    raise InputError(f'{name}: no pad wire to {iologic}/PADDI in the SDF')
                arrival, chain, source = clock_arrival(netlist, wires, paths, iologic, 'CLK')
                if source != clock_pad:
                    raise InputError(f'{name}: {iologic} is clocked from {source}, not {CLOCK_PORT}')
                tile, letter = config_tile(tiles, bel)
                settings = tiles[tile]
                rows.append({
                    'pin': name, 'iologic': iologic, 'bel': bel, 'tile': tile,
                    'mode': settings.get(f'IOLOGIC{letter}.FF.INREGMODE', ''),
                    'edge': settings.get(f'IOLOGIC{letter}.CLKIMUX', ''),
                    'taps': int(settings[f'IOLOGIC{letter}.DELAY.DEL_VALUE'], 2),
                    'netlist_taps': cell['parameters'].get('DELAY.DEL_VALUE', ''),
                    'outdel': settings.get(f'IOLOGIC{letter}.DELAY.OUTDEL', ''),
                    'wire': wire, 'clock': arrival, 'buffers': len(chain) - 1,
                })
    except InputError as error:
        print(f'source pin routes: {error}')
        print('FAIL')
        return 2

    if arguments.pins:
        print('| pin | site | input register | clock edge | taps | pad to register ns | clock arrival ns |')
        print('|---|---|---|---|---|---|---|')
        for row in rows:
            print(f"| {row['pin']} | {row['bel']} | {row['mode']} | {row['edge']} | {row['taps']} | "
                  f"{row['wire'][0]:.3f} to {row['wire'][1]:.3f} | {row['clock'][0]:.3f} to {row['clock'][1]:.3f} |")
        print()

    wire_low = min(row['wire'][0] for row in rows)
    wire_high = max(row['wire'][1] for row in rows)
    clock_low = min(row['clock'][0] for row in rows)
    clock_high = max(row['clock'][1] for row in rows)
    taps = collections.Counter(row['taps'] for row in rows)
    print(f'{len(rows)} source pins: pad to register {wire_low:.3f} to {wire_high:.3f} ns, '
          f'clock arrival {clock_low:.3f} to {clock_high:.3f} ns, clock skew {clock_high - clock_low:.3f} ns')
    print('input delay taps in the configuration: ' + ', '.join(f'{t} on {n} pins' for t, n in sorted(taps.items())))

    errors = []
    for row in rows:
        if row['mode'] != 'FF':
            errors.append(f"{row['pin']}: input register mode {row['mode'] or 'unset'} in {row['tile']}, expected FF")
        if row['edge'] != 'CLK':
            errors.append(f"{row['pin']}: clock select {row['edge'] or 'unset'} in {row['tile']}, expected CLK")
        if row['outdel'] == 'ENABLED':
            errors.append(f"{row['pin']}: the delay cell is on the output path in {row['tile']}")
        if arguments.taps is not None and row['taps'] != arguments.taps:
            errors.append(f"{row['pin']}: {row['taps']} taps in {row['tile']}, expected {arguments.taps}")
    for error in errors:
        print(f'error: {error}')
    print('FAIL' if errors else 'PASS')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
