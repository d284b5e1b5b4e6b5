#!/usr/bin/env python3
import re
import sys

COLUMNS = ['LUT4', 'CCU2C', 'TRELLIS_FF', 'DP16KD', 'MULT18X18D', 'TRELLIS_DPR16X4']


def parse(text):
    modules = {}
    for block in re.split(r'^=== ', text, flags=re.MULTILINE)[1:]:
        name = block.split(' ===', 1)[0].strip()
        if name == 'design hierarchy':
            continue
        counts = {}
        for count, kind in re.findall(r'^\s+(\d+)\s+(\S+)\s*$', block, re.MULTILINE):
            counts[kind] = counts.get(kind, 0) + int(count)
        modules[name] = counts
    return modules


def totals(name, modules, memo):
    if name in memo:
        return memo[name]
    result = {}
    for kind, count in modules[name].items():
        if kind in modules:
            for sub_kind, sub_count in totals(kind, modules, memo).items():
                result[sub_kind] = result.get(sub_kind, 0) + count * sub_count
        elif kind in COLUMNS:
            result[kind] = result.get(kind, 0) + count
    memo[name] = result
    return result


def short(name):
    return re.sub(r'^\$paramod(\$[0-9a-f]+)?\\', '', name).split('\\')[0]


def main():
    modules = parse(open(sys.argv[1]).read())
    top = sys.argv[2] if len(sys.argv) > 2 else 'scaler_top'
    if top not in modules:
        raise SystemExit(f'unit_utilisation: no statistics for {top} in {sys.argv[1]}')
    memo = {}
    rows = [(short(kind), count, totals(kind, modules, memo))
            for kind, count in modules[top].items() if kind in modules]
    rows.append(('whole design', 1, totals(top, modules, memo)))
    print('| unit | LUT4 equivalent | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |')
    print('|---|---|---|---|---|---|---|')
    for name, count, figures in rows:
        luts = figures.get('LUT4', 0) + 2 * figures.get('CCU2C', 0) + 4 * figures.get('TRELLIS_DPR16X4', 0)
        print(f"| {name} | {luts} | {figures.get('LUT4', 0)} | {figures.get('CCU2C', 0)} | "
              f"{figures.get('TRELLIS_FF', 0)} | {figures.get('DP16KD', 0)} | {figures.get('MULT18X18D', 0)} |")


if __name__ == '__main__':
    main()
