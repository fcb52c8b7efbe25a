#!/usr/bin/env python3
"""Count the hold repair buffers in each level's final netlist against a limit.

usage: hold_count.py BUILD LEVEL:LIMIT [LEVEL:LIMIT ...]

The repair names every cell that it inserts for hold hold<N>, so the count is the number of cell
instances with such a name in BUILD/LEVEL/6_final.v.
"""
import re
import sys
from pathlib import Path

MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)
INSTANCE = re.compile(r'^\s*(\w+)\s+(hold\d+)\s*\(', re.M)


def count(netlist, level):
    if not netlist.is_file():
        raise ValueError(f'{netlist} is missing')
    text = netlist.read_text()
    modules = MODULE.findall(text)
    if level not in modules:
        raise ValueError(f'{netlist}: cannot read a module {level}')
    cells = {}
    for master, name in INSTANCE.findall(text):
        cells[master] = cells.get(master, 0) + 1
    return cells


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    build = Path(argv[1])
    failed = 0
    for entry in argv[2:]:
        level, _, limit = entry.partition(':')
        if not limit.isdigit():
            print(f'hold count: cannot read the limit in {entry}')
            failed += 1
            continue
        try:
            cells = count(build / level / '6_final.v', level)
        except ValueError as error:
            print(f'hold count {level}: FAIL, {error}')
            failed += 1
            continue
        total = sum(cells.values())
        kinds = ', '.join(f'{number} {master}' for master, number in sorted(cells.items()))
        verdict = 'PASS' if total <= int(limit) else 'FAIL, over the limit'
        print(f'hold count {level}: {verdict}, {total} hold buffers against {limit} ({kinds or "none"})')
        if total > int(limit):
            failed += 1
    print(f'hold count: {len(argv) - 2 - failed} of {len(argv) - 2} levels pass')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
