#!/usr/bin/env python3
# usage: flow/plant_crossing_delay.py REPORT_JSON OUT_JSON --cell REGEX --delay NS
# Copies a nextpnr report with the routed delay of one endpoint raised, so
# that flow/crossings.py can be seen to fail on a route it must refuse. The
# endpoint is the first, by cell name, whose cell matches REGEX.

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('out')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--delay', type=float, required=True)
    arguments = parser.parse_args()

    report = json.load(open(arguments.report))
    pattern = re.compile(arguments.cell)
    matches = []
    for net in report.get('detailed_net_timings', []):
        for endpoint in net.get('endpoints', []):
            if pattern.search(endpoint.get('cell', '')):
                matches.append((endpoint['cell'], endpoint['port'], net['net'], endpoint))
    if not matches:
        print(f'plant_crossing_delay: no endpoint cell matches {arguments.cell}', file=sys.stderr)
        return 2

    cell, port, net, endpoint = min(matches, key=lambda match: (match[0], match[1]))
    before = endpoint['delay']
    endpoint['delay'] = arguments.delay
    json.dump(report, open(arguments.out, 'w'))
    print(f'{net} -> {cell}.{port}: routed {before} ns, planted {arguments.delay} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
