#!/usr/bin/env python3
"""Sort the hold repair buffers of a routed design by the paths that they repair.

Reads the tables that flat_timing.tcl writes with HOLD_CENSUS set (functional mode, SS and FF) and
the final netlists of every level.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

HOLD_UNCERTAINTY = 8.0
HOLD_NAME = re.compile(r'^hold[0-9]+$')
CELL = re.compile(r'^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(', re.M)
PIN = re.compile(r'\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
OUTPUT_PINS = {'Y', 'GCLK', 'Q', 'QN', 'CON', 'SN'}
CLASSES = [
    'scan links',
    'into SRAMs',
    'out of SRAMs',
    'top inputs',
    'top outputs',
    'top to partition',
    'partition to top',
    'partition to partition',
    'channel stations',
    'register to register, gated capture',
    'register to register, ungated capture',
]


class CensusError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return name


def read_netlist(path):
    """Cells of a flat netlist: name -> (master, {pin: net})."""
    if not path.is_file():
        raise CensusError(f'{path} is missing')
    text = path.read_text()
    cells = {}
    starts = [(match.start(), match.group(1), clean(match.group(2))) for match in CELL.finditer(text)]
    for index, (start, master, name) in enumerate(starts):
        if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end].split(';', 1)[0]
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
    if not cells:
        raise CensusError(f'{path} holds no cells')
    return cells


def gated_registers(cells):
    """Registers whose clock pin lies behind a clock gate, through buffers and inverters."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, master)
    gated = set()
    for name, (master, pins) in cells.items():
        if 'CLK' not in pins or master.startswith('ICG'):
            continue
        net = pins['CLK']
        for _ in range(64):
            if net not in driver:
                break
            source, source_master = driver[net]
            if source_master.startswith('ICG'):
                gated.add(name)
                break
            if not re.match(r'^(BUF|INV|CKINV|HB)', source_master):
                break
            net = cells[source][1].get('A')
            if net is None:
                break
    return gated


def read_table(path, columns):
    if not path.is_file():
        raise CensusError(f'{path} is missing')
    lines = path.read_text().splitlines()
    if not lines or lines[0].split('\t') != columns:
        raise CensusError(f'{path}: cannot read its header')
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(columns):
            raise CensusError(f'{path}:{number}: cannot read this line')
        rows.append(dict(zip(columns, fields)))
    return rows


def read_instances(report):
    """Partition instances named in a flat report's header."""
    if not report.is_file():
        raise CensusError(f'{report} is missing')
    instances = {}
    for line in report.read_text().splitlines()[1:]:
        match = re.match(r'^  (\S+): (\S+)$', line)
        if not match:
            break
        instances[match.group(1)] = match.group(2)
    return instances


def split_name(full, instances):
    """(instance or '', local name) of a flat name."""
    for instance in instances:
        if full.startswith(instance + '/'):
            return instance, full[len(instance) + 1:]
    return '', full


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('build', type=Path, help='build folder')
    parser.add_argument('design', help='level at which flat timing ran')
    parser.add_argument('--rst', type=Path, help='write the table here as reStructuredText')
    args = parser.parse_args()

    flat = args.build / 'flat' / args.design
    instances = read_instances(flat / 'func_FF.rpt')
    levels = {'': args.design, **instances}
    netlists = {level: read_netlist(args.build / level / '6_final.v') for level in sorted(set(levels.values()))}
    gated = {level: gated_registers(cells) for level, cells in netlists.items()}
    paths = read_table(flat / 'census_paths_func_FF.tsv', ['endpoint', 'startpoint', 'slack_ps', 'hold_delay_ps', 'buffers'])
    arrivals = {}
    for corner in ('SS', 'FF'):
        rows = read_table(flat / f'census_arrivals_func_{corner}.tsv', ['pin', 'mid_ps'])
        arrivals[corner] = {row['pin']: float(row['mid_ps']) for row in rows}

    def master(full):
        instance, local = split_name(full, instances)
        cell = netlists[levels[instance]].get(local)
        return cell[0] if cell else ''

    def clock_pin(full):
        """The clock pin of the register or SRAM behind a path's end, if there is one."""
        if '/' not in full:
            return None
        cell = full.rsplit('/', 1)[0]
        kind = master(cell)
        if kind.startswith('fakeram'):
            return cell + '/clk'
        if kind.startswith(('SDF', 'DFF', 'ASYNC', 'DHL', 'DLL')):
            return cell + '/CLK'
        return None

    def classify(row):
        end, start = row['endpoint'], row['startpoint']
        end_instance, end_local = split_name(end, instances)
        start_instance, start_local = split_name(start, instances)
        end_cell = end.rsplit('/', 1)[0] if '/' in end else ''
        start_cell = start.rsplit('/', 1)[0] if '/' in start else ''
        if end.endswith('/SI'):
            return 'scan links'
        if master(end_cell).startswith('fakeram'):
            return 'into SRAMs'
        if master(start_cell).startswith('fakeram'):
            return 'out of SRAMs'
        if '/' not in start:
            return 'top inputs'
        if '/' not in end:
            return 'top outputs'
        if start_instance != end_instance:
            if not start_instance:
                return 'top to partition'
            if not end_instance:
                return 'partition to top'
            return 'partition to partition'
        if re.match(r'^u_station', end_local) or re.match(r'^u_station', start_local):
            return 'channel stations'
        level = levels[end_instance]
        register = end_local.rsplit('/', 1)[0]
        if register in gated[level]:
            return 'register to register, gated capture'
        return 'register to register, ungated capture'

    # Each buffer counts once, with the worst endpoint whose path runs through it.
    seen = set()
    table = collections.defaultdict(lambda: {'buffers': 0, 'ends': 0, 'after': [], 'before': [],
                                             'launch': {'SS': [], 'FF': []}, 'capture': {'SS': [], 'FF': []}})
    for row in sorted(paths, key=lambda row: float(row['slack_ps'])):
        buffers = [name for name in row['buffers'].split(',') if name not in seen]
        seen.update(buffers)
        owner = levels[split_name(row['buffers'].split(',')[0], instances)[0]]
        entry = table[(owner, classify(row))]
        entry['buffers'] += len(buffers)
        entry['ends'] += 1
        slack = float(row['slack_ps'])
        entry['after'].append(slack)
        entry['before'].append(slack - float(row['hold_delay_ps']))
        for side, name in (('launch', row['startpoint']), ('capture', row['endpoint'])):
            pin = clock_pin(name)
            for corner in ('SS', 'FF'):
                if pin in arrivals[corner]:
                    entry[side][corner].append(arrivals[corner][pin])

    # Buffers on no endpoint's worst hold path.
    copies = collections.Counter(levels.values())
    totals = collections.Counter()
    for instance, level in levels.items():
        for name, (kind, _) in netlists[level].items():
            if HOLD_NAME.match(name):
                full = f'{instance}/{name}' if instance else name
                totals[level] += 1
                if full not in seen:
                    table[(level, 'on no worst path')]['buffers'] += 1
                    seen.add(full)

    def mean(values):
        return f'{sum(values) / len(values):.1f}' if values else 'n/a'

    header = ['Level', 'Class', 'Buffers', 'Endpoints', 'Launch SS', 'Capture SS', 'Launch FF', 'Capture FF',
              'Before, worst', 'Before, mean', 'After, worst']
    lines = []
    order = CLASSES + ['on no worst path']
    for level in sorted(copies, key=lambda level: (level == args.design, level)):
        for name in order:
            if (level, name) not in table:
                continue
            entry = table[(level, name)]
            share = copies[level]
            lines.append([level, name, f'{entry["buffers"] / share:.0f}', f'{entry["ends"] / share:.0f}',
                          mean(entry['launch']['SS']), mean(entry['capture']['SS']),
                          mean(entry['launch']['FF']), mean(entry['capture']['FF']),
                          f'{min(entry["before"]):.1f}' if entry['before'] else 'n/a', mean(entry['before']),
                          f'{min(entry["after"]):.1f}' if entry['after'] else 'n/a'])
        lines.append([level, 'all', f'{totals[level] / copies[level]:.0f}'] + [''] * (len(header) - 3))

    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    print('  '.join(text.ljust(width) for text, width in zip(header, widths)))
    for line in lines:
        print('  '.join(str(text).ljust(width) for text, width in zip(line, widths)))
    for level in sorted(copies):
        print(f'census {level}: {totals[level] // copies[level]} hold buffers a copy, {copies[level]} '
              f'cop{"ies" if copies[level] > 1 else "y"}')

    # Minimum port budgets: the earliest arrival at each partition input, and the hold requirement
    # that the top puts on each partition output, from the partition's own mean clock arrival.
    ports = read_table(flat / 'census_ports_func_FF.tsv', ['pin', 'direction', 'arrival_min_ps', 'slack_min_ps', 'mean_ps'])
    budgets = {}
    for row in ports:
        instance, pin = split_name(row['pin'], instances)
        group = re.sub(r'\[\d+\]$', '', pin)
        arrival, slack, mean = float(row['arrival_min_ps']), float(row['slack_min_ps']), float(row['mean_ps'])
        if row['direction'] == 'input':
            value = arrival - mean
        else:
            value = mean + HOLD_UNCERTAINTY - (arrival - slack)
        key = (levels[instance], row['direction'], group)
        if key not in budgets or value < budgets[key][0]:
            budgets[key] = (value, row['pin'])
    print()
    print('minimum external delay at FF, from the mean clock arrival of the partition (ps)')
    for (level, direction, group), (value, pin) in sorted(budgets.items()):
        print(f'{level:9s} {direction:7s} {group:28s} {value:8.1f}  {pin}')

    if args.rst:
        rule = '  '.join('=' * width for width in widths)
        with args.rst.open('w') as out:
            out.write(rule + '\n' + '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip()
                      + '\n' + rule + '\n')
            for line in lines:
                out.write('  '.join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() + '\n')
            out.write(rule + '\n')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CensusError as error:
        print(f'hold census: {error}', file=sys.stderr)
        sys.exit(1)
