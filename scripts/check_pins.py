#!/usr/bin/env python3
"""Check the pin and bank plan of constraints/scaler.lpf against the device.

Usage: scripts/check_pins.py [--lpf FILE] [--top FILE] [--iodb FILE]

Exits with status 1 on any mismatch and 2 when an input cannot be read.
"""

import argparse
import json
import re
import sys

IODB = '/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json'
PACKAGE = 'CABGA554'

# bank: (pins in the package, pins used, VCCIO)
PLAN = {
    0: (32, 32, 3.3),
    1: (40, 40, 3.3),
    3: (48, 48, 3.3),
    4: (14, 10, 3.3),
    6: (48, 48, 3.3),
    8: (13, 10, 3.3),
    7: (32, 23, 2.5),
    2: (32, 21, 2.5),
}
TOTAL_PINS = 259
TOTAL_USED = 232
SIDE_BANKS = (2, 3, 6, 7)

IO_TYPES = {
    3.3: {'LVCMOS33'},
    2.5: {'LVCMOS25', 'LVDS', 'LVDS25E'},
}
DIFFERENTIAL = {'LVDS': 'A', 'LVDS25E': 'C'}
COMPLEMENT = {'A': 'B', 'C': 'D'}
DRIVES = {'4', '8', '12', '16'}

CLOCKS = {
    'osc_sys': ('PORT', 25.0),
    'osc_panel': ('PORT', 30.0),
    'src_clk': ('PORT', 82.5),
    'core_clk': ('NET', 75.0),
    'mem_clk': ('NET', 125.0),
    'link_eclk': ('NET', 210.0),
    'pnl_clk': ('NET', 60.0),
}

# port: required pin function (substring of the iodb function name)
CLOCK_PINS = {
    'src_clk': 'PCLKT6_',
    'osc_sys': 'PCLKT2_0',
    'osc_panel': 'PCLKT7_0',
}
FLASH_FUNCTIONS = ('D0/MOSI', 'D1/MISO', 'CSSPIN')


class Failure(Exception):
    pass


def read_lpf(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    lines = []
    for line in text.splitlines():
        line = line.split('#', 1)[0].split('//', 1)[0]
        lines.append(line)
    body = ' '.join(lines)
    if body.strip() and not body.rstrip().endswith(';'):
        raise Failure(f'{path}: text after the last semicolon')

    locate, iobuf, frequency, problems = {}, {}, {}, []
    for statement in body.split(';'):
        words = statement.split()
        if not words:
            continue
        verb = words[0]
        if verb == 'LOCATE' and len(words) == 5 and words[1] == 'COMP' and words[3] == 'SITE':
            port, pin = words[2].strip('"'), words[4].strip('"')
            if port in locate:
                problems.append(f'{port} is located twice')
            locate[port] = pin
        elif verb == 'IOBUF' and len(words) >= 4 and words[1] == 'PORT':
            port = words[2].strip('"')
            settings = {}
            for word in words[3:]:
                if '=' not in word:
                    raise Failure(f'unparsed IOBUF setting "{word}" in "{statement.strip()}"')
                key, value = word.split('=', 1)
                settings[key] = value
            if port in iobuf:
                problems.append(f'{port} has two IOBUF statements')
            iobuf[port] = settings
        elif verb == 'FREQUENCY' and len(words) == 5 and words[1] in ('PORT', 'NET') \
                and words[4].upper() == 'MHZ':
            try:
                value = float(words[3])
            except ValueError:
                raise Failure(f'unparsed frequency in "{statement.strip()}"')
            frequency[words[2].strip('"')] = (words[1], value)
        elif verb == 'SYSCONFIG' and all('=' in word for word in words[1:]):
            pass
        else:
            raise Failure(f'unparsed LPF statement "{statement.strip()}"')
    return locate, iobuf, frequency, problems


def read_ports(path, module='scaler_top'):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error}')
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    header = re.search(r'\bmodule\s+' + module + r'\b\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;', text, re.S)
    if not header:
        raise Failure(f'{path}: module {module} header not found')
    ports = {}
    direction, width = None, None
    for item in header.group(2).split(','):
        item = item.strip()
        match = re.match(r'(?:(input|output|inout)\s+)?(?:(?:wire|reg)\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$',
                         item)
        if not match:
            raise Failure(f'{path}: unparsed port declaration "{item}"')
        if match.group(1):
            direction = match.group(1)
            width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
        if direction is None:
            raise Failure(f'{path}: port "{item}" has no direction')
        name = match.group(4)
        if width is None:
            ports[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f'{name}[{bit}]'] = direction
    if not ports:
        raise Failure(f'{path}: no ports found')
    return ports


def read_device(path):
    try:
        database = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f'cannot read {path}: {error}')
    meta = {(item['row'], item['col'], item['pio']): item for item in database['pio_metadata']}
    pins = {}
    for pin, place in database['packages'][PACKAGE].items():
        item = meta.get((place['row'], place['col'], place['pio']))
        if item is None:
            raise Failure(f'{path}: pin {pin} has no bank')
        pins[pin] = {
            'bank': item['bank'],
            'pio': place['pio'],
            'site': (place['row'], place['col']),
            'function': item.get('function', ''),
        }
    return pins


def partner(pins, pin):
    info = pins[pin]
    letter = COMPLEMENT[info['pio']]
    for other, other_info in pins.items():
        if other_info['site'] == info['site'] and other_info['pio'] == letter:
            return other
    return None


def check(lpf_path, top_path, iodb_path):
    locate, iobuf, frequency, errors = read_lpf(lpf_path)
    ports = read_ports(top_path)
    pins = read_device(iodb_path)

    # every port placed, nothing else
    for port in ports:
        if port not in locate:
            errors.append(f'{port}: no LOCATE')
        if port not in iobuf or 'IO_TYPE' not in iobuf.get(port, {}):
            errors.append(f'{port}: no IO_TYPE')
    for port in set(locate) | set(iobuf):
        if port not in ports:
            errors.append(f'{port}: constrained but not a port of scaler_top')

    # pads, types and complements
    used = {}
    for port, pin in sorted(locate.items()):
        if pin not in pins:
            errors.append(f'{port}: pin {pin} is not in the {PACKAGE} package')
            continue
        info = pins[pin]
        io_type = iobuf.get(port, {}).get('IO_TYPE', '')
        claimed = [pin]
        if io_type in DIFFERENTIAL:
            if info['pio'] != DIFFERENTIAL[io_type]:
                errors.append(f'{port}: {io_type} on {pin}, a {info["pio"]} pad '
                              f'(needs an {DIFFERENTIAL[io_type]} pad)')
            if info['bank'] not in SIDE_BANKS:
                errors.append(f'{port}: {io_type} on {pin} in bank {info["bank"]}, not a side bank')
            if info['pio'] in COMPLEMENT:
                other = partner(pins, pin)
                if other is None:
                    errors.append(f'{port}: {pin} has no complement pad')
                else:
                    claimed.append(other)
        for claim in claimed:
            if claim in used:
                errors.append(f'{claim} is used by {used[claim]} and {port}')
            used[claim] = port

        bank = info['bank']
        if bank not in PLAN:
            errors.append(f'{port}: bank {bank} is not in the plan')
            continue
        vccio = PLAN[bank][2]
        if io_type not in IO_TYPES[vccio]:
            errors.append(f'{port}: {io_type or "no IO_TYPE"} in bank {bank} at {vccio} V')

        direction = ports.get(port)
        settings = iobuf.get(port, {})
        # nextpnr sets DRIVE only on 3.3 V pins, so 2.5 V outputs keep the default
        if direction in ('output', 'inout') and io_type == 'LVCMOS33':
            if settings.get('DRIVE') not in DRIVES:
                errors.append(f'{port}: output without a legal DRIVE')
        if direction in ('output', 'inout') and io_type.startswith('LVCMOS'):
            if settings.get('SLEWRATE') not in ('FAST', 'SLOW'):
                errors.append(f'{port}: output without SLEWRATE')
        if 'DRIVE' in settings and (direction == 'input' or io_type != 'LVCMOS33'):
            errors.append(f'{port}: DRIVE on an input or a 2.5 V pin')

    # link ports by kind
    for port in ports:
        io_type = iobuf.get(port, {}).get('IO_TYPE')
        if port.startswith('lvds_data[') and io_type != 'LVDS':
            errors.append(f'{port}: data pair must be IO_TYPE=LVDS, found {io_type}')
        if port.startswith('lvds_clk[') and io_type != 'LVDS25E':
            errors.append(f'{port}: clock pair must be IO_TYPE=LVDS25E, found {io_type}')
        if port.startswith('lvds_') and port in locate and locate[port] in pins \
                and pins[locate[port]]['bank'] not in (2, 7):
            errors.append(f'{port}: link pair outside banks 2 and 7')

    # clock pins and the configuration flash
    for port, function in CLOCK_PINS.items():
        pin = locate.get(port)
        if pin in pins and function not in pins[pin]['function']:
            errors.append(f'{port}: pin {pin} is "{pins[pin]["function"]}", needs {function}')
    for pin, info in pins.items():
        if info['bank'] == 8 and any(name in info['function'] for name in FLASH_FUNCTIONS) and pin in used:
            errors.append(f'{pin} ({info["function"]}) belongs to the configuration flash, used by {used[pin]}')

    # sdram bytes stay in one bank with their mask
    for lane in range(12):
        members = [f'sdram_dq[{8 * lane + bit}]' for bit in range(8)] + [f'sdram_dqm[{lane}]']
        banks = {pins[locate[m]]['bank'] for m in members if locate.get(m) in pins}
        if len(banks) > 1:
            errors.append(f'sdram byte {lane} spans banks {sorted(banks)}')

    # counts by bank
    in_package = {bank: 0 for bank in PLAN}
    for info in pins.values():
        in_package[info['bank']] = in_package.get(info['bank'], 0) + 1
    per_bank = {bank: 0 for bank in PLAN}
    for pin in used:
        if pin in pins:
            per_bank[pins[pin]['bank']] = per_bank.get(pins[pin]['bank'], 0) + 1
    print(f'{"bank":>4} {"VCCIO":>6} {"pins":>5} {"plan":>5} {"used":>5}')
    for bank, (total, planned, vccio) in PLAN.items():
        print(f'{bank:>4} {vccio:>6} {in_package.get(bank, 0):>5} {planned:>5} {per_bank.get(bank, 0):>5}')
        if in_package.get(bank) != total:
            errors.append(f'bank {bank}: {in_package.get(bank)} pins in the package, plan says {total}')
        if per_bank.get(bank) != planned:
            errors.append(f'bank {bank}: {per_bank.get(bank)} pins used, plan says {planned}')
    for bank in in_package:
        if bank not in PLAN:
            errors.append(f'bank {bank} is in the package but not in the plan')
    print(f'total {len(used)} of {len(pins)} pins')
    if len(pins) != TOTAL_PINS:
        errors.append(f'{len(pins)} pins in the package, plan says {TOTAL_PINS}')
    if len(used) != TOTAL_USED:
        errors.append(f'{len(used)} pins used, plan says {TOTAL_USED}')

    # clock constraints
    for name, (kind, value) in CLOCKS.items():
        if name not in frequency:
            errors.append(f'clock {name}: no FREQUENCY')
        elif frequency[name] != (kind, value):
            errors.append(f'clock {name}: FREQUENCY {frequency[name]}, expected {kind} {value} MHz')
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--lpf', default='constraints/scaler.lpf')
    parser.add_argument('--top', default='rtl/top/scaler_top.v')
    parser.add_argument('--iodb', default=IODB)
    args = parser.parse_args()
    try:
        errors = check(args.lpf, args.top, args.iodb)
    except Failure as failure:
        print(f'check_pins: {failure}', file=sys.stderr)
        return 2
    for error in errors:
        print(f'error: {error}')
    print('check_pins: ' + ('FAIL' if errors else 'pass') + f' ({len(errors)} errors)')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
