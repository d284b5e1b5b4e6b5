#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.environ.get('MUTANTS_TABLE', os.path.join(ROOT, 'tests', 'mutants.tsv'))
WORK = os.environ.get('MUTANTS_WORK', os.path.join(ROOT, 'build', 'mutants'))
FIELDS = ['id', 'file', 'anchor', 'occurrence', 'operator', 'before', 'after', 'status']

RTL_OPERATORS = ['negate-condition', 'relational', 'logical', 'arithmetic', 'constant']
LPF_OPERATORS = ['site-to-wrong-pad', 'io-type', 'frequency']

CHECKS = [
    ('lint', ['make', '--no-print-directory', 'lint']),
    ('pins', ['make', '--no-print-directory', 'pins']),
    ('flow', ['python3', 'scripts/check_flow.py']),
    ('sim', ['bash', 'tb/run_sim.sh', '--jobs', '3', '--fail-fast']),
    ('unit', ['make', '--no-print-directory', 'unit']),
]

# Top-level cases that exercise a file most directly, run alone after the
# quick checks. A row that they miss still runs the whole list above, so the
# order saves time without dropping a check.
FIRST_CASES = [
    ('rtl/panel/panel_power.v', ['power_commit', 'power_pll_ul_loss']),
    ('rtl/host/commit_receiver.v', ['lvds_trim', 'panel_timing_commit', 'power_commit']),
    ('rtl/host/', ['spi_unmapped', 'panel_timing_commit', 'power_commit']),
    ('rtl/core/host_queue.v', ['spi_cut_word', 'spi_unmapped']),
    ('rtl/fstore/capture_report.v', ['capture_snapshot', 'capture_nominal', 'reset_mem']),
    ('rtl/fstore/capture_train.v', ['memtest_stuck0', 'capture_nominal', 'reset_mem']),
    ('rtl/fstore/capture_', ['capture_nominal', 'reset_mem']),
    ('rtl/fstore/memory_test.v', ['memtest_open_row', 'memtest_stuck0']),
    ('rtl/fstore/read_capture.v', ['capture_nominal']),
    ('rtl/host/table_check.v', ['table_refused_size', 'table_refused_last_x', 'table_centred_border']),
    ('rtl/host/timing_table.v', ['table_commit_locked', 'table_centred_border']),
    ('rtl/core/scaler_core.v', ['table_centred_border', 'table_top_border_latency', 'mode1_drift']),
    ('rtl/source/tile_classifier.v', ['table_width_2mod4', 'mode3_drift']),
    ('rtl/fstore/write_port.v', ['table_width_2mod4', 'mode1_drift']),
    ('rtl/source/mode_detect.v', ['mode3_cvt_normal', 'unsupported_blanking_in_window', 'loss_sync_stop']),
    ('rtl/fstore/buffer_manager.v', ['unsupported_same_total', 'unsupported_active_over_limit',
                                     'table_commit_locked']),
    ('rtl/source/', ['loss_vs_stop', 'loss_sync_stop']),
    ('rtl/core/lane_groups.v', ['mode3_drift', 'mode1_drift']),
    ('rtl/lanes/lane_window.v', ['mode3_drift', 'mode1_drift']),
    ('rtl/panel/link_trim.v', ['lvds_trim']),
    ('rtl/panel/panel_pattern.v', ['pattern_all_held', 'pattern_change']),
]


def read_table():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline='') as handle:
        return list(csv.DictReader(handle, delimiter='\t'))


def write_table(rows):
    with open(TABLE, 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter='\t', lineterminator='\n')
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def tracked_files():
    output = subprocess.run(['git', 'ls-files'], cwd=ROOT, capture_output=True, text=True, check=True)
    return [line for line in output.stdout.splitlines() if line]


def rtl_condition_line(text):
    stripped = text.strip()
    if stripped.startswith('//') or not stripped:
        return False
    return stripped.startswith('if (') or stripped.startswith('else if (') or \
        stripped.startswith('assign ') or ' ? ' in stripped


# A wire declared with its expression, and each continuation line of such an
# expression or of a condition, is drawn like an assign. rtl_condition_line
# alone sees neither, so no row could fall in a net like the watchdog's
# mode_steady.
def continues(lines, index):
    if index == 0:
        return False
    previous = lines[index - 1].partition('//')[0].rstrip()
    return previous.endswith(('&&', '||', '?', ':', '|', '&', '+', '-', '(', ','))


def rtl_expression_line(lines, index):
    stripped = lines[index].strip()
    if stripped.startswith('//') or not stripped:
        return False
    if re.match(r'wire\b[^=;]*\w\s*=[^=]', stripped):
        return True
    start = index
    while continues(lines, start):
        start -= 1
    if start == index:
        return False
    first = lines[start].strip()
    return rtl_condition_line(first) or bool(re.match(r'wire\b[^=;]*\w\s*=[^=]', first))


def rtl_eligible(lines, index, match=None):
    if not (rtl_condition_line(lines[index]) or rtl_expression_line(lines, index)):
        return False
    if match is None:
        return True
    start = index
    while continues(lines, start):
        start -= 1
    return any(re.search(match, line) for line in lines[start:index + 1])


def rtl_mutation(text, operator):
    body, _, comment = text.partition('//')
    if operator == 'negate-condition':
        match = re.search(r'\bif \((.*)\)', body)
        if not match:
            return None
        before = match.group(0)
        return before, f'if (!({match.group(1)}))'
    if operator == 'relational':
        region = body.split('=', 1)[1] if body.strip().startswith('assign') else body
        offset = len(body) - len(region)
        swap = {'==': '!=', '!=': '==', '>=': '>', '<=': '<', '<': '<=', '>': '>='}
        for match in re.finditer(r'(==|!=|>=|<=|<|>)', region):
            token = match.group(1)
            start = offset + match.start()
            if token == '<=' and not re.search(r'\(', body[:start]):
                continue
            neighbours = body[max(0, start - 1):start] + body[start + len(token):start + len(token) + 1]
            if any(char in '<>=!' for char in neighbours):
                continue
            context = body[max(0, start - 12):start + len(token) + 12]
            return context, context.replace(token, swap[token], 1)
        return None
    if operator == 'logical':
        match = re.search(r'(&&|\|\|)', body)
        if not match:
            return None
        context = body[max(0, match.start() - 12):match.end() + 12]
        token = match.group(1)
        return context, context.replace(token, '||' if token == '&&' else '&&', 1)
    if operator == 'arithmetic':
        match = re.search(r'(?<=\s)([+-])(?=\s)', body)
        if not match:
            return None
        context = body[max(0, match.start() - 12):match.end() + 12]
        token = match.group(1)
        return context, context.replace(f' {token} ', ' - ' if token == '+' else ' + ', 1)
    if operator == 'constant':
        region_start = body.find('=') + 1 if '=' in body else 0
        for match in re.finditer(r"(\d+)'d(\d+)|(?<![\w'.])(\d+)(?![\w'.])", body[region_start:]):
            start = region_start + match.start()
            if match.group(2) is not None:
                width, value = match.group(1), int(match.group(2))
                new = f"{width}'d{value + 1}" if value + 1 < (1 << int(width)) else f"{width}'d{value - 1}"
            else:
                new = str(int(match.group(3)) + 1)
            context = body[max(0, start - 8):start + len(match.group(0)) + 8]
            local = start - max(0, start - 8)
            return context, context[:local] + new + context[local + len(match.group(0)):]
        return None
    raise SystemExit(f'unknown operator {operator}')


def lpf_mutation(text, operator):
    if operator == 'site-to-wrong-pad':
        match = re.search(r'SITE "([A-Z]+\d+)"', text)
        if not match:
            return None
        # a C pad of bank 2 is the wrong place for everything but an emulated clock pair
        replacement = 'N21' if match.group(1) != 'N21' else 'H22'
        return match.group(0), f'SITE "{replacement}"'
    if operator == 'io-type':
        match = re.search(r'IO_TYPE=(\w+)', text)
        if not match:
            return None
        replacement = 'LVCMOS33' if match.group(1) != 'LVCMOS33' else 'LVCMOS25'
        return match.group(0), f'IO_TYPE={replacement}'
    if operator == 'frequency':
        match = re.search(r'FREQUENCY (PORT|NET) "[^"]+" ([\d.]+) MHZ', text, re.IGNORECASE)
        if not match:
            return None
        before = text[match.start(2):match.end()]
        return before, f'{float(match.group(2)) * 0.9:.2f} MHZ'
    raise SystemExit(f'unknown operator {operator}')


def occurrence_of(lines, index):
    anchor = lines[index].strip()
    return sum(1 for line in lines[:index] if line.strip() == anchor)


def draw(args):
    rng = random.Random(args.seed)
    rows = read_table()
    next_id = 1 + max([int(row['id'][1:]) for row in rows] or [0])
    files = tracked_files()
    if args.kind == 'rtl':
        candidates = [path for path in files if path.startswith('rtl/') and path.endswith('.v')
                      and not path.startswith('rtl/common/')]
        if args.files:
            candidates = [path for path in candidates if path in args.files]
    else:
        candidates = [path for path in files if path.startswith('constraints/') and path.endswith('.lpf')]
    if not candidates:
        raise SystemExit('draw: no candidate files')
    added = 0
    attempts = 0
    while added < args.add and attempts < 10000:
        attempts += 1
        path = rng.choice(candidates)
        lines = open(os.path.join(ROOT, path)).read().split('\n')
        if args.kind == 'rtl' and (args.match or args.expressions):
            eligible = [index for index in range(len(lines)) if rtl_eligible(lines, index, args.match)]
            operator = rng.choice(RTL_OPERATORS)
        elif args.kind == 'rtl':
            eligible = [index for index, line in enumerate(lines) if rtl_condition_line(line)]
            operator = rng.choice(RTL_OPERATORS)
        else:
            eligible = [index for index, line in enumerate(lines) if line.strip() and not line.strip().startswith('#')]
            operator = rng.choice(LPF_OPERATORS)
        if not eligible:
            continue
        index = rng.choice(eligible)
        if args.kind == 'rtl':
            change = rtl_mutation(lines[index], operator)
        else:
            change = lpf_mutation(lines[index], operator)
        if not change or change[0] == change[1] or change[0] not in lines[index]:
            continue
        row = {'id': f'M{next_id}', 'file': path, 'anchor': lines[index].strip(),
               'occurrence': str(occurrence_of(lines, index)), 'operator': operator,
               'before': change[0], 'after': change[1], 'status': 'drawn'}
        if any(r['file'] == row['file'] and r['anchor'] == row['anchor'] and r['operator'] == operator for r in rows):
            continue
        if args.kind == 'rtl' and not builds(row):
            print(f"not drawn, does not build: {row['file']}: {row['before']!r} -> {row['after']!r}")
            continue
        rows.append(row)
        next_id += 1
        added += 1
        print('\t'.join(row[field] for field in FIELDS))
    write_table(rows)


class Unplantable(Exception):
    pass


def planted(row, tree):
    path = os.path.join(tree, row['file'])
    if not os.path.isfile(path):
        raise Unplantable(f"{row['id']}: no file {row['file']}")
    lines = open(path).read().split('\n')
    matches = [index for index, line in enumerate(lines) if line.strip() == row['anchor']]
    occurrence = int(row['occurrence'])
    if len(matches) <= occurrence:
        raise Unplantable(f"{row['id']}: line not found in {row['file']}: {row['anchor']!r}")
    index = matches[occurrence]
    if row['before'] not in lines[index]:
        raise Unplantable(f"{row['id']}: text {row['before']!r} not on its line")
    lines[index] = lines[index].replace(row['before'], row['after'], 1)
    return '\n'.join(lines)


def apply(row, tree):
    text = planted(row, tree)
    with open(os.path.join(tree, row['file']), 'w') as handle:
        handle.write(text)


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    for path in tracked_files():
        source = os.path.join(ROOT, path)
        if not os.path.isfile(source):
            continue
        target = os.path.join(destination, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
    os.makedirs(os.path.join(destination, 'build'), exist_ok=True)


def builds(row):
    tree = os.path.join(WORK, 'draw')
    copy_tree(tree)
    apply(row, tree)
    result = subprocess.run(['make', '--no-print-directory', 'lint'], cwd=tree,
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return result.returncode == 0


def check_first_cases():
    # a misspelt case would fail its run and count as a catch
    sources = ''
    for name in sorted(os.listdir(os.path.join(ROOT, 'tb', 'top'))):
        if name.endswith('.cpp'):
            sources += open(os.path.join(ROOT, 'tb', 'top', name)).read()
    for _, cases in FIRST_CASES:
        for case in cases:
            if not re.search(r'(cases\["%s"\]|RegisterCase \w+\("%s")' % (case, case), sources):
                raise SystemExit(f'mutants: first case {case} is not a top-level case')


# Unit testbenches that exercise a file directly, run before any top-level
# case; like the first cases, they only come earlier, and the full list follows.
FIRST_UNITS = [
    ('rtl/source/mode_detect.v', ['bash', 'tb/unit/source/run.sh', '--fail-fast']),
    ('rtl/source/src_watchdog.v', ['bash', 'tb/unit/cdc/run.sh']),
    ('rtl/source/tile_classifier.v', ['bash', 'tb/unit/classifier/run.sh']),
    ('rtl/core/lane_groups.v', ['bash', 'tb/unit/lanes/run.sh']),
    ('rtl/core/scaler_core.v', ['bash', 'tb/unit/core/run.sh']),
    ('rtl/core/tilemap_store.v', ['bash', 'tb/unit/tilemap/run.sh']),
    ('rtl/lanes/', ['bash', 'tb/unit/lanes/run.sh']),
    ('rtl/fstore/buffer_manager.v', ['bash', 'tb/unit/buffers/run.sh']),
    ('rtl/fstore/write_port.v', ['bash', 'tb/unit/fstore/run.sh', '--quick']),
    ('rtl/host/table_check.v', ['bash', 'tb/unit/host/run.sh']),
    ('rtl/host/timing_table.v', ['bash', 'tb/unit/host/run.sh']),
]


def checks_for(row):
    checks = list(CHECKS)
    for prefix, cases in FIRST_CASES:
        if row['file'].startswith(prefix):
            command = ['bash', 'tb/run_sim.sh', '--jobs', str(len(cases)), '--fail-fast'] + cases
            checks.insert(3, ('first cases', command))
            break
    for prefix, command in FIRST_UNITS:
        if row['file'].startswith(prefix):
            checks.insert(3, ('first unit', command))
            break
    return checks


def run_one(row):
    tree = os.path.join(WORK, row['id'])
    copy_tree(tree)
    apply(row, tree)
    log_path = os.path.join(WORK, row['id'] + '.log')
    begin = time.time()
    with open(log_path, 'w') as log:
        for name, command in checks_for(row):
            start = time.time()
            log.write(f'== {name}: {" ".join(command)}\n')
            log.flush()
            result = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT)
            log.write(f'\n== {name}: exit {result.returncode} after {time.time() - start:.0f} s\n')
            log.flush()
            if result.returncode != 0:
                return name, time.time() - begin
    return None, time.time() - begin


def attempt(row):
    try:
        return (row, *run_one(row), None)
    except Exception as error:
        return row, None, 0, f'{type(error).__name__}: {error}'


def run(args):
    rows = read_table()
    if len(rows) < 3:
        raise SystemExit('mutants: the table holds fewer than three rows')
    os.makedirs(WORK, exist_ok=True)
    check_first_cases()
    selected = [row for row in rows if not args.only or row['id'] in args.only]
    # a row whose logic was deleted, or whose fault is equivalent, stays listed and is not run
    listed_only = ('deleted', 'equivalent')
    for row in [row for row in selected if row['status'].startswith(listed_only)]:
        print(f"{row['id']}\t{row['file']}\t{row['operator']}\tnot run, {row['status']}")
    selected = [row for row in selected if not row['status'].startswith(listed_only)]
    if len(selected) < 3 and not args.only:
        raise SystemExit('mutants: fewer than three rows can run')
    # a row that cannot be planted is a failure, reported with every other one
    unplantable = []
    for row in selected:
        try:
            planted(row, ROOT)
        except Unplantable as error:
            unplantable.append((row, str(error)))
            print(f'not plantable: {error}', flush=True)
    runnable = [row for row in selected if row not in [entry[0] for entry in unplantable]]
    # The rows of the mode detector start first, because its unit testbench is
    # the longest first check. The verdicts keep the table order.
    order = sorted(runnable, key=lambda row: not row['file'].startswith('rtl/source/mode_detect.v'))
    # every Verilator build of the run shares one object cache, started empty
    cache = os.path.join(WORK, 'objcache')
    shutil.rmtree(cache, ignore_errors=True)
    os.makedirs(cache)
    os.environ['OBJCACHE'] = f"python3 {os.path.join(ROOT, 'tb', 'objcache.py')}"
    os.environ['OBJCACHE_DIR'] = cache
    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = dict((row['id'], outcome) for row, outcome in zip(order, pool.map(attempt, order)))
    outcomes = [finished[row['id']] for row in runnable]
    survived = 0
    for row, caught_by, seconds, error in outcomes:
        verdict = f'caught by {caught_by}' if caught_by else f'NOT RUN, {error}' if error else 'SURVIVED'
        if not caught_by:
            survived += 1
        print(f"{row['id']}\t{row['file']}\t{row['operator']}\t{row['before']!r} -> {row['after']!r}\t"
              f"{verdict} ({seconds:.0f} s)")
    for row, error in unplantable:
        print(f"{row['id']}\t{row['file']}\t{row['operator']}\tNOT PLANTED, {error}")
    failed = survived + len(unplantable)
    print(f'{len(outcomes) - survived} passed, {failed} failed ({len(unplantable)} not plantable)')
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='command', required=True)
    draw_parser = sub.add_parser('draw')
    draw_parser.add_argument('--add', type=int, required=True)
    draw_parser.add_argument('--seed', type=int, required=True)
    draw_parser.add_argument('--kind', choices=['rtl', 'constraints'], required=True)
    draw_parser.add_argument('--files', nargs='*', help='draw only in these RTL files')
    draw_parser.add_argument('--expressions', action='store_true',
                             help='also draw in wire declarations and continuation lines')
    draw_parser.add_argument('--match', help='draw only in statements with a line matching this regex '
                                             '(implies --expressions)')
    run_parser = sub.add_parser('run')
    run_parser.add_argument('--jobs', type=int, default=6)
    run_parser.add_argument('--only', nargs='*')
    args = parser.parse_args()
    if args.command == 'draw':
        draw(args)
    else:
        run(args)


if __name__ == '__main__':
    main()
