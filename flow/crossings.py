#!/usr/bin/env python3
# usage: flow/crossings.py ROUTED_JSON REPORT_JSON [--expected FILE] [--bound INSTANCE=NS] [--markdown FILE]
# REPORT_JSON comes from nextpnr --report with --detailed-timing-report.
# exit status 1 on a violation or an unsynchronized crossing, 2 on an unusable input

import argparse
import collections
import json
import os
import re
import sys
import threading


MODELLED = {'TRELLIS_FF', 'TRELLIS_COMB', 'TRELLIS_RAMW', 'MULT18X18D', 'DP16KD', 'IOLOGIC', 'SIOLOGIC',
             'TRELLIS_IO', 'EHXPLLL', 'DCCA', 'TRELLIS_ECLKBUF', 'ECLKSYNCB', 'ECLKBRIDGECS', 'CLKDIVF'}


class InputError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f'{path}: {error}')


def load_expected(path):
    syncs = {}
    storages = {}
    waivers = []
    loopbacks = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'{path}: {error}')
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split(None, 4)
        if fields[0] == 'sync' and len(fields) == 5 and fields[2] in ('gray', 'bus', 'level', 'toggle'):
            try:
                bound = float(fields[3])
            except ValueError:
                raise InputError(f'{path}:{number}: bad bound {fields[3]!r}')
            syncs[fields[1]] = {'kind': fields[2], 'doc_bound': bound, 'doc': fields[4]}
        elif fields[0] == 'storage' and len(fields) >= 3:
            fields = line.split(None, 2)
            storages[fields[1]] = {'kind': 'storage', 'doc_bound': None, 'doc': fields[2]}
        elif fields[0] == 'waiver' and len(fields) >= 4:
            fields = line.split(None, 3)
            waivers.append({'destination': re.compile(fields[1]), 'source': re.compile(fields[2]),
                            'doc': fields[3], 'used': 0})
        elif fields[0] == 'loopback' and len(fields) >= 4:
            fields = line.split(None, 3)
            loopbacks.append({'destination': re.compile(fields[1]), 'clock': fields[2], 'doc': fields[3],
                              'used': 0})
        else:
            raise InputError(f'{path}:{number}: cannot parse {line!r}')
    if not syncs:
        raise InputError(f'{path}: no synchronizer listed')
    return syncs, storages, waivers, loopbacks


# a 36-bit wide block RAM writes through port A and reads through port B
def ram_side(cell, port, side):
    width = cell['parameters'].get('DATA_WIDTH_A', '0')
    if int(width, 2 if set(width) <= {'0', '1'} and len(width) > 8 else 10) != 36:
        return side
    if port.startswith('DO') or re.match(r'(AD|CE|OCE|CS)B', port):
        return 'B'
    return 'A'


class Netlist:
    def __init__(self, design):
        modules = design.get('modules', {})
        if len(modules) != 1:
            raise InputError(f'routed netlist has {len(modules)} modules, expected one flat module')
        module = next(iter(modules.values()))
        self.cells = module['cells']
        self.names = {}
        for name, net in module['netnames'].items():
            for bit in net['bits']:
                if isinstance(bit, int) and (bit not in self.names or len(name) < len(self.names[bit])):
                    self.names[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell['connections'].items():
                if cell['port_directions'].get(port) == 'output':
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.clock_cache = {}

    def bit(self, cell, port):
        bits = self.cells[cell]['connections'].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    # clock source behind global and edge clock buffers
    def clock_name(self, bit):
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        start = bit
        for _ in range(8):
            driver = self.driver.get(bit)
            if driver is None:
                break
            cell = self.cells[driver[0]]
            if cell['type'] == 'DCCA':
                bit = self.bit(driver[0], 'CLKI')
            elif cell['type'] == 'TRELLIS_ECLKBUF':
                bit = self.bit(driver[0], 'ECLKI')
            else:
                break
        name = self.names.get(bit, f'net{bit}')
        name = name.replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')
        self.clock_cache[start] = name
        return name

    def output_model(self, name, port):
        cell = self.cells[name]
        kind = cell['type']
        if kind not in MODELLED:
            raise InputError(f'{name}: cell type {kind} has no clock model here')
        inputs = [p for p, d in cell['port_directions'].items()
                  if d == 'input' and cell['connections'].get(p)]

        if kind == 'TRELLIS_FF':
            return ('register', self.bit(name, 'CLK'))
        if kind == 'TRELLIS_COMB':
            if cell['parameters'].get('MODE') == 'DPRAM':
                read = [p for p in inputs if p in ('A', 'B', 'C', 'D')]
                return ('storage', self.bit(name, 'WCK'), read)
            return ('logic', inputs)
        if kind == 'MULT18X18D' and any(key.startswith('REG_') and value != 'NONE'
                                        for key, value in cell['parameters'].items()):
            raise InputError(f'{name}: registered multiplier has no clock model here')
        if kind in ('TRELLIS_RAMW', 'MULT18X18D'):
            return ('logic', inputs)
        if kind == 'DP16KD':
            side = re.match(r'DO([AB])\d+$', port)
            if side:
                return ('register', self.bit(name, 'CLK' + ram_side(cell, port, side.group(1))))
            return None
        if kind in ('IOLOGIC', 'SIOLOGIC'):
            if port == 'INFF':
                return ('register', self.bit(name, 'CLK'))
            return None
        if kind == 'TRELLIS_IO' and port == 'O':
            return ('async', 'pin ' + name.replace('$tr_io', ''))
        if kind == 'EHXPLLL' and port in ('LOCK', 'INTLOCK'):
            return ('async', f'{name} {port}')
        return None

    def endpoints(self):
        for name, cell in self.cells.items():
            kind = cell['type']
            connected = [p for p, d in cell['port_directions'].items()
                         if d == 'input' and cell['connections'].get(p)]
            if kind == 'TRELLIS_FF':
                clock = self.bit(name, 'CLK')
                asynchronous = cell['parameters'].get('SRMODE') == 'ASYNC'
                for port in connected:
                    if port in ('DI', 'M', 'CE'):
                        yield name, port, clock, 'data'
                    elif port == 'LSR':
                        yield name, port, clock, 'async reset' if asynchronous else 'data'
            elif kind == 'TRELLIS_COMB' and cell['parameters'].get('MODE') == 'DPRAM':
                clock = self.bit(name, 'WCK')
                for port in connected:
                    if re.match(r'(WAD\d|WD\d?|WRE)$', port):
                        yield name, port, clock, 'data'
            elif kind == 'DP16KD':
                for port in connected:
                    side = re.match(r'(DI|AD|CE|OCE|WE|CS|RST)([AB])\d*$', port)
                    if side:
                        yield name, port, self.bit(name, 'CLK' + ram_side(cell, port, side.group(2))), 'data'
            elif kind in ('IOLOGIC', 'SIOLOGIC'):
                clock = self.bit(name, 'CLK')
                asynchronous = cell['parameters'].get('SRMODE') == 'ASYNC'
                for port in connected:
                    if port in ('CE', 'TSDATA0', 'DIRECTION', 'LOADN', 'MOVE') or port.startswith('TXDATA'):
                        yield name, port, clock, 'data'
                    elif port == 'LSR':
                        yield name, port, clock, 'async reset' if asynchronous else 'data'
            elif kind == 'CLKDIVF' and 'RST' in connected:
                yield name, 'RST', self.bit(name, 'CLKI'), 'data'
            elif kind == 'ECLKSYNCB' and 'STOP' in connected:
                yield name, 'STOP', self.bit(name, 'ECLKO'), 'data'


class Cone:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clocks = {}

    def clocks_of(self, bit):
        if bit in self.clocks:
            return self.clocks[bit]
        self.clocks[bit] = frozenset()
        result = set()
        driver = self.netlist.driver.get(bit)
        if driver is not None:
            model = self.netlist.output_model(*driver)
            if model is None:
                pass
            elif model[0] == 'register':
                result.add(self.netlist.clock_name(model[1]))
            elif model[0] == 'storage':
                result.add(self.netlist.clock_name(model[1]))
                for port in model[2]:
                    result |= self.clocks_of(self.netlist.bit(driver[0], port))
            elif model[0] == 'async':
                result.add('<async>')
            else:
                for port in model[1]:
                    result |= self.clocks_of(self.netlist.bit(driver[0], port))
        self.clocks[bit] = frozenset(result)
        return self.clocks[bit]

    # launching elements of one clock behind a net, with the cells passed on the way
    def launchers(self, bit, clock, depth=0, seen=None):
        seen = set() if seen is None else seen
        if bit in seen or clock not in self.clocks_of(bit):
            return []
        seen.add(bit)
        driver = self.netlist.driver.get(bit)
        model = self.netlist.output_model(*driver)
        found = []
        if model[0] in ('register', 'storage') and self.netlist.clock_name(model[1]) == clock:
            found.append((driver[0], model[0], depth))
        if model[0] == 'async' and clock == '<async>':
            found.append((model[1], 'async', depth))
        if model[0] in ('logic', 'storage'):
            for port in model[-1]:
                found += self.launchers(self.netlist.bit(driver[0], port), clock, depth + 1, seen)
        return found


# nextpnr names the launch clock once per net, so an input reached from more
# than one launch clock gets the worst of its arrivals
def load_arrivals(report):
    timings = report.get('detailed_net_timings')
    if not timings:
        raise InputError('report has no detailed_net_timings; run nextpnr with --detailed-timing-report')
    arrivals = {}
    for net in timings:
        try:
            for endpoint in net['endpoints']:
                delay = endpoint['delay']
                delay = float(max(delay)) if isinstance(delay, list) else float(delay)
                entry = arrivals.setdefault((endpoint['cell'], endpoint['port']),
                                            {'delays': [], 'launch': net['event'], 'captures': set()})
                entry['delays'].append(delay)
                entry['captures'].add(endpoint['event'])
        except (KeyError, TypeError, ValueError) as error:
            raise InputError(f'cannot parse detailed net timing of {net.get("net")}: {error}')
    return arrivals


def load_setups(report):
    setups = {}
    for path in report.get('critical_paths', []):
        for segment in path.get('path', []):
            if segment.get('type') == 'setup':
                port = segment['to']['port']
                setups[port] = max(setups.get(port, 0.0), float(segment['delay']))
    if not setups:
        raise InputError('report has no setup segment in its critical paths')
    # ports without a reported setup take the largest one seen
    setups['*'] = max(setups.values())
    return setups


def load_periods(report, netlist):
    by_name = {}
    for name in report.get('fmax', {}):
        bits = [bit for bit, net in netlist.names.items() if net == name]
        by_name[name] = bits[0] if bits else None
    periods = {}
    for name, values in report.get('fmax', {}).items():
        clock = netlist.clock_name(by_name[name]) if by_name[name] is not None else name
        periods[clock] = 1000.0 / float(values['constraint'])
    if not periods:
        raise InputError('report has no fmax section, so no clock period is known')
    return periods


def event_clock(event, netlist, clock_bits):
    if event is None or event == '<async>':
        return '<async>'
    name = event.split(' ', 1)[-1]
    return netlist.clock_name(clock_bits[name]) if name in clock_bits else name


def classify(crossings, netlist, syncs, storages, waivers):
    groups = collections.OrderedDict()
    found = collections.defaultdict(list)
    for crossing in crossings:
        cell = netlist.cells[crossing['cell']]
        q_bit = netlist.bit(crossing['cell'], 'Q') if cell['type'] == 'TRELLIS_FF' else None
        first_stage = re.match(r'(.*)\.meta(\[\d+\])?$', netlist.names.get(q_bit, ''))
        reset_stage = 'reset_sync.v' in cell.get('attributes', {}).get('src', '')
        sources = crossing['sources']

        if first_stage and crossing['port'] in ('DI', 'M'):
            crossing['group'] = first_stage.group(1)
            groups.setdefault(crossing['group'], []).append(crossing)
            continue
        if crossing['role'] == 'async reset' and reset_stage:
            found['reset'].append(crossing)
            continue
        if crossing['launch'] == '<async>':
            found['pin'].append(crossing)
            continue
        storage = {s[0].split('.storage')[0] for s in sources if s[1] == 'storage'}
        if len(storage) == 1 and all(s[1] == 'storage' for s in sources) and next(iter(storage)) in storages:
            crossing['group'] = next(iter(storage))
            groups.setdefault(crossing['group'], []).append(crossing)
            continue
        for waiver in waivers:
            if sources and waiver['destination'].match(crossing['cell']) and all(
                    waiver['source'].match(s[0]) for s in sources):
                waiver['used'] += 1
                crossing['doc'] = waiver['doc']
                found['waived'].append(crossing)
                break
        else:
            found['unsynchronized'].append(crossing)
    return groups, found


# every first stage crosses a clock and feeds exactly one second stage in its own clock
def check_first_stages(netlist, groups):
    errors = []
    crossing_cells = {m['cell'] for members in groups.values() for m in members}
    first_stages = {}
    for bit, name in netlist.names.items():
        driver = netlist.driver.get(bit)
        if re.search(r'\.meta(\[\d+\])?$', name) and driver and netlist.cells[driver[0]]['type'] == 'TRELLIS_FF':
            first_stages[bit] = driver[0]
    sinks = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'input':
                for bit in bits:
                    if bit in first_stages:
                        sinks[bit].append((name, port))
    for bit, cell in first_stages.items():
        if cell not in crossing_cells:
            errors.append(f'{cell}: synchronizer first stage without a crossing into it')
        clock = netlist.clock_name(netlist.bit(cell, 'CLK'))
        loads = sinks[bit]
        if len(loads) != 1 or netlist.cells[loads[0][0]]['type'] != 'TRELLIS_FF' or loads[0][1] not in ('DI', 'M') \
                or netlist.clock_name(netlist.bit(loads[0][0], 'CLK')) != clock:
            errors.append(f'{cell}: first stage output drives {loads}, expected one second stage in {clock}')
    if not first_stages:
        errors.append('no synchronizer first stage (a net named meta) in the routed netlist')
    return errors


def find_crossings(netlist, arrivals, clock_bits, loopbacks=()):
    cone = Cone(netlist)
    crossings = []
    errors = []
    endpoint_count = 0
    modelled = set()
    for cell, port, clock_bit, role in netlist.endpoints():
        if clock_bit is None:
            continue
        endpoint_count += 1
        modelled.add((cell, port))
        capture = netlist.clock_name(clock_bit)
        data_bit = netlist.bit(cell, port)

        # the clock model here must agree with the one nextpnr timed
        timing = arrivals.get((cell, port))
        if timing is not None:
            reported = {event_clock(e, netlist, clock_bits) for e in timing['captures']} - {'<async>'}
            if reported and reported != {capture}:
                errors.append(f'{cell}.{port}: captured by {capture} here but by {sorted(reported)} '
                              f'in the report')
            launches = cone.clocks_of(data_bit)
            reported = event_clock(timing['launch'], netlist, clock_bits)
            # a register fed from a bidirectional pad is timed by nextpnr from
            # the pad's own output register, a path through the pad
            loopback = next((l for l in loopbacks if not launches and l['clock'] == reported
                             and l['destination'].match(cell)), None)
            if loopback is not None:
                loopback['used'] += 1
            elif len(timing['delays']) == 1 and reported not in launches:
                errors.append(f'{cell}.{port}: launched by {sorted(launches)} here but by {reported} '
                              f'in the report')

        for launch in sorted(cone.clocks_of(data_bit) - {capture}):
            crossing = {'cell': cell, 'port': port, 'capture': capture, 'launch': launch, 'role': role,
                        'sources': cone.launchers(data_bit, launch), 'delay': None}
            crossing['source_text'] = ', '.join(sorted({s[0] for s in crossing['sources']})) or '?'
            if timing is not None:
                crossing['delay'] = max(timing['delays'])
            crossings.append(crossing)

    for (cell, port), timing in arrivals.items():
        if (cell, port) in modelled:
            continue
        launch = event_clock(timing['launch'], netlist, clock_bits)
        captures = {event_clock(e, netlist, clock_bits) for e in timing['captures']}
        if netlist.cells[cell]['type'] == 'TRELLIS_IO' and captures == {'<async>'}:
            continue
        if captures != {launch}:
            errors.append(f'{cell}.{port}: timed from {launch} into {sorted(captures)} in the report '
                          f'but not modelled here')
    return crossings, errors, endpoint_count


def main():
    parser = argparse.ArgumentParser(description='check the clock crossings of a routed design')
    parser.add_argument('routed')
    parser.add_argument('report')
    parser.add_argument('--expected', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), 'crossings.txt'))
    parser.add_argument('--bound', action='append', default=[], metavar='INSTANCE=NS',
                        help='replace the bound of one listed instance')
    parser.add_argument('--markdown', help='write the grouped tables to this file')
    arguments = parser.parse_args()

    try:
        syncs, storages, waivers, loopbacks = load_expected(arguments.expected)
        listed = dict(syncs, **storages)
        for override in arguments.bound:
            instance, _, value = override.partition('=')
            if instance not in listed:
                raise InputError(f'--bound: {instance} is not listed in {arguments.expected}')
            listed[instance]['override'] = float(value)
        netlist = Netlist(load_json(arguments.routed))
        report = load_json(arguments.report)
        arrivals = load_arrivals(report)
        setups = load_setups(report)
        periods = load_periods(report, netlist)
    except InputError as error:
        print(f'crossings: {error}', file=sys.stderr)
        return 2

    clock_bits = {name: bit for bit, name in netlist.names.items()}
    try:
        crossings, errors, endpoint_count = find_crossings(netlist, arrivals, clock_bits, loopbacks)
    except InputError as error:
        print(f'crossings: {error}', file=sys.stderr)
        return 2
    if endpoint_count == 0:
        print('crossings: no clocked input found in the routed netlist', file=sys.stderr)
        return 2

    groups, found = classify(crossings, netlist, syncs, storages, waivers)
    if not groups:
        errors.append('no synchronized crossing found')
    errors += check_first_stages(netlist, groups)

    rows = []
    for instance, members in sorted(groups.items()):
        expected = listed.get(instance)
        if expected is None:
            errors.append(f'{instance}: crossing not listed in {arguments.expected}')
            expected = {'kind': 'bus' if len(members) > 1 else 'level', 'doc_bound': None, 'doc': 'not listed'}
        expected['found'] = True
        captures = sorted({m['capture'] for m in members})
        if len(captures) != 1:
            errors.append(f'{instance}: captured by {captures}, expected one clock')
        capture = captures[0]
        if capture not in periods:
            errors.append(f'{instance}: no period known for {capture}')
            continue
        setup = max(setups.get(m['port'], setups['*']) for m in members)
        rule = periods[capture] - setup if expected['kind'] in ('gray', 'bus', 'storage') else periods[capture]
        # a Gray pointer can move once per launching cycle, so its bits must
        # arrive within the faster of the two periods
        if expected['kind'] == 'gray':
            launch_periods = [periods[m['launch']] for m in members if m['launch'] in periods]
            if len(launch_periods) != sum(1 for m in members if m['launch'] != '<async>'):
                errors.append(f'{instance}: no period known for its launching clock')
            if launch_periods:
                rule = min(rule, min(launch_periods) - setup)
        bound = rule if expected['doc_bound'] is None else min(rule, expected['doc_bound'])
        bound = expected.get('override', bound)
        for member in members:
            if member['launch'] == '<async>':
                found['asynchronous'].append(member)
        members = [m for m in members if m['launch'] != '<async>']
        if not members:
            continue
        launches = sorted({m['launch'] for m in members})
        if len(launches) != 1 and expected['kind'] in ('gray', 'bus', 'storage'):
            errors.append(f'{instance}: launched from {launches}, expected one clock')
        missing = [m for m in members if m['delay'] is None]
        if missing:
            errors.append(f'{instance}: no routed arrival in the report for '
                          f'{", ".join(m["cell"] + "." + m["port"] for m in missing[:4])}')
            continue
        deep = [m for m in members if any(s[2] > 0 for s in m['sources'])]
        if deep and expected['kind'] in ('gray', 'bus'):
            errors.append(f'{instance}: logic between the launching register and the first stage of '
                          f'{len(deep)} bit(s)')
        for member in members:
            member['bound'] = bound
            if member['delay'] > bound:
                errors.append(f'{instance}: {member["source_text"]} -> {member["cell"]}.{member["port"]} '
                              f'routed {member["delay"]:.3f} ns above bound {bound:.3f} ns')
        delays = [m['delay'] for m in members]
        worst = max(members, key=lambda m: m['delay'])
        rows.append({'instance': instance, 'kind': expected['kind'], 'bits': len(members),
                     'launch': ', '.join(launches), 'capture': capture, 'worst': worst['delay'],
                     'skew': max(delays) - min(delays), 'bound': bound, 'rule': rule,
                     'doc_bound': expected['doc_bound'],
                     'status': 'pass' if worst['delay'] <= bound else 'FAIL',
                     'logic': max(s[2] for m in members for s in m['sources']) if deep else 0})

    for instance, expected in listed.items():
        if not expected.get('found'):
            errors.append(f'{instance}: listed in {arguments.expected} but not found as a clock crossing')
    for waiver in waivers:
        if not waiver['used']:
            errors.append(f'waiver {waiver["destination"].pattern} matched no path')
    for loopback in loopbacks:
        if not loopback['used']:
            errors.append(f'loopback {loopback["destination"].pattern} matched no register')
    for crossing in found['unsynchronized']:
        errors.append(f'unsynchronized: {crossing["source_text"]} ({crossing["launch"]}) -> '
                      f'{crossing["cell"]}.{crossing["port"]} ({crossing["capture"]})')

    def arrival(crossing):
        return '-' if crossing['delay'] is None else f'{crossing["delay"]:.3f}'

    print('crossing list: source (launch clock) -> destination (capture clock), routed ns, bound ns')
    for instance, members in groups.items():
        for member in sorted(members, key=lambda m: m['cell']):
            bound = f'{member["bound"]:.3f}' if 'bound' in member else '-'
            print(f'{instance}: {member["source_text"]} ({member["launch"]}) -> {member["cell"]}.{member["port"]} '
                  f'({member["capture"]}) {arrival(member)} {bound}')
    for category in ('asynchronous', 'reset', 'waived', 'unsynchronized'):
        for crossing in sorted(found[category], key=lambda c: (c['cell'], c['port'])):
            print(f'{category}: {crossing["source_text"]} ({crossing["launch"]}) -> {crossing["cell"]}.'
                  f'{crossing["port"]} ({crossing["capture"]}) {arrival(crossing)}')

    lines = ['| structure | instance | bits | launch | capture | cells between | worst ns | skew ns | rule ns '
             '| document ns | bound ns | result |',
             '|---|---|---|---|---|---|---|---|---|---|---|---|']
    for kind in ('gray', 'bus', 'storage', 'level', 'toggle'):
        for row in rows:
            if row['kind'] == kind:
                document = '-' if row['doc_bound'] is None else f'{row["doc_bound"]:.1f}'
                lines.append(f'| {kind} | {row["instance"]} | {row["bits"]} | {row["launch"]} | '
                             f'{row["capture"]} | {row["logic"]} | {row["worst"]:.3f} | {row["skew"]:.3f} | '
                             f'{row["rule"]:.2f} | {document} | {row["bound"]:.2f} | {row["status"]} |')
    lines += ['', '| first stage fed without a launching clock | capture | source | arrival ns |',
              '|---|---|---|---|']
    for crossing in sorted(found['asynchronous'], key=lambda c: c['cell']):
        lines.append(f'| {crossing["cell"]}.{crossing["port"]} | {crossing["capture"]} | '
                     f'{crossing["source_text"]} | {arrival(crossing)} |')
    lines += ['', '| asynchronous reset input | launch | capture | source | arrival ns |', '|---|---|---|---|---|']
    for crossing in sorted(found['reset'], key=lambda c: (c['cell'], c['launch'])):
        lines.append(f'| {crossing["cell"]}.{crossing["port"]} | {crossing["launch"]} | {crossing["capture"]} | '
                     f'{crossing["source_text"]} | {arrival(crossing)} |')
    for category in ('waived', 'unsynchronized'):
        lines += ['', f'| {category} destination | launch | capture | source | arrival ns | reference |',
                  '|---|---|---|---|---|---|']
        for crossing in sorted(found[category], key=lambda c: (c['cell'], c['port'])):
            lines.append(f'| {crossing["cell"]}.{crossing["port"]} | {crossing["launch"]} | {crossing["capture"]} | '
                         f'{crossing["source_text"]} | {arrival(crossing)} | {crossing.get("doc", "-")} |')
    text = '\n'.join(lines) + '\n'
    print()
    print(text)
    if arguments.markdown:
        with open(arguments.markdown, 'w') as handle:
            handle.write(text)

    print(f'{endpoint_count} clocked inputs, {len(rows)} synchronized or bounded structures with '
          f'{sum(r["bits"] for r in rows)} first stages, {len(found["reset"])} asynchronous reset inputs, '
          f'{len(found["asynchronous"])} first stages without a launching clock, '
          f'{len(found["waived"])} waived, {len(found["unsynchronized"])} unsynchronized, '
          f'{len(found["pin"])} fabric inputs fed from pins not checked, '
          f'{sum(l["used"] for l in loopbacks)} pad loopbacks')
    for error in errors:
        print(f'error: {error}')
    print('FAIL' if errors else 'PASS')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=lambda: outcome.append(main()))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 2)
