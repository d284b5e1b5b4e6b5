#!/usr/bin/env python3
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# clock table of the specification, section Clocks
CLOCKS = {
    'osc_sys': 25.0,
    'osc_panel': 30.0,
    'src_clk': 82.5,
    'core_clk': 75.0,
    'mem_clk': 125.0,
    'link_eclk': 210.0,
    'pnl_clk': 60.0,
}
DEVICE = '--85k --package CABGA554 --speed 7'
FORBIDDEN = ['--timing-allow-fail', '--allow-unconstrained', '--ignore-loops', '--force']
FLOW_FILES = ['Makefile', 'flow/pnr.sh', 'flow/ooc.sh', 'flow/ooc_panel.sh', 'flow/synth.sh', 'flow/full.sh']


def main():
    errors = []

    lpf_path = os.path.join(ROOT, 'constraints', 'scaler.lpf')
    found = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*;', re.IGNORECASE)
    for number, line in enumerate(open(lpf_path), 1):
        if not line.strip().upper().startswith('FREQUENCY'):
            continue
        match = pattern.match(line)
        if not match:
            errors.append(f'scaler.lpf:{number}: unparsed FREQUENCY line: {line.strip()}')
            continue
        found[match.group(2)] = float(match.group(3))
    for clock, frequency in CLOCKS.items():
        if clock not in found:
            errors.append(f'scaler.lpf: no FREQUENCY constraint for {clock}')
        elif abs(found[clock] - frequency) > 1e-6:
            errors.append(f'scaler.lpf: {clock} constrained to {found[clock]} MHz, the clock table says {frequency}')
    for clock in found:
        if clock not in CLOCKS:
            errors.append(f'scaler.lpf: FREQUENCY constraint on {clock}, which is not in the clock table')

    for name in FLOW_FILES:
        path = os.path.join(ROOT, name)
        if not os.path.isfile(path):
            errors.append(f'{name}: missing')
            continue
        text = open(path).read()
        for flag in FORBIDDEN:
            if flag in text:
                errors.append(f'{name}: uses {flag}')
        if 'nextpnr-ecp5' in text and DEVICE not in text and '$(DEVICE)' not in text:
            errors.append(f'{name}: nextpnr-ecp5 without "{DEVICE}"')
    makefile = open(os.path.join(ROOT, 'Makefile')).read()
    if f'DEVICE := {DEVICE}' not in makefile:
        errors.append(f'Makefile: DEVICE is not "{DEVICE}"')
    if 'synth_ecp5' not in open(os.path.join(ROOT, 'flow', 'synth.sh')).read():
        errors.append('flow/synth.sh: no synth_ecp5')

    for error in errors:
        print(error)
    print(f'flow check: {len(CLOCKS)} clocks, {len(FLOW_FILES)} flow files, {len(errors)} errors')
    sys.exit(1 if errors else 0)


if __name__ == '__main__':
    main()
